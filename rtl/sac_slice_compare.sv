// ----------------------------------------------------------------------------
// sac_slice_compare.sv
// Forward select, field compare and maximum merge
// ----------------------------------------------------------------------------
module sac_slice_compare
  import sac_pkg::*;
(
  input  logic                 forward,
  input  logic [ROW_WIDTH-1:0] forward_row,
  input  logic [ROW_WIDTH-1:0] read_data,
  input  logic [ROW_WIDTH-1:0] observed_row,
  output logic [FIELDS-1:0]    field_below,
  output logic [FIELDS-1:0]    field_rose,
  output logic [ROW_WIDTH-1:0] merged_row
);

  // The write mask is the rise of each field, so the macro takes the load data
  // itself and the maximum select stays off the write path.
  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    logic [FIELD_WIDTH-1:0] observed;
    logic [FIELD_WIDTH-1:0] held;

    assign observed = observed_row[field * FIELD_WIDTH +: FIELD_WIDTH];
    assign held     = forward ? forward_row[field * FIELD_WIDTH +: FIELD_WIDTH]
                              : read_data[field * FIELD_WIDTH +: FIELD_WIDTH];

    assign field_below[field] = observed < held;
    assign field_rose[field]  = observed > held;

    assign merged_row[field * FIELD_WIDTH +: FIELD_WIDTH] = field_rose[field] ? observed : held;
  end

endmodule
