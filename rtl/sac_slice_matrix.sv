// ----------------------------------------------------------------------------
// sac_slice_matrix.sv
// Observed-maximum matrix in eight register-file macros
// ----------------------------------------------------------------------------
module sac_slice_matrix
  import sac_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  output logic [ROW_WIDTH-1:0] read_data,
  input  logic                 sweep_active,
  input  logic [ROW_BITS-1:0]  sweep_row,
  input  logic                 write_load,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [ROW_WIDTH-1:0] write_data,
  input  logic [FIELDS-1:0]    write_fields
);

  localparam int MACRO_FIELDS = MACRO_WIDTH / FIELD_WIDTH;

  logic [ROW_BITS-1:0] macro_row;

  // write port shared with the sweep
  assign macro_row = sweep_active ? sweep_row : write_row;

  // macro m holds fields 2m and 2m+1
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic [MACRO_FIELDS-1:0] rose;
    logic                    macro_write;
    logic [MACRO_WIDTH-1:0]  macro_data;
    logic [MACRO_WIDTH-1:0]  macro_mask;

    assign rose        = write_fields[macro * MACRO_FIELDS +: MACRO_FIELDS];
    assign macro_write = sweep_active || (write_load && (|rose));
    assign macro_data  = sweep_active ? '0 : write_data[macro * MACRO_WIDTH +: MACRO_WIDTH];

    for (genvar field = 0; field < MACRO_FIELDS; field++) begin : g_mask
      assign macro_mask[field * FIELD_WIDTH +: FIELD_WIDTH] = {FIELD_WIDTH{sweep_active || rose[field]}};
    end

    sac_rf_128x64 u_rf (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (read_data[macro * MACRO_WIDTH +: MACRO_WIDTH]),
      .write_enable (macro_write),
      .write_row    (macro_row),
      .write_data   (macro_data),
      .write_mask   (macro_mask)
    );
  end

endmodule
