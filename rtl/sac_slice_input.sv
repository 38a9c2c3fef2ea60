// ----------------------------------------------------------------------------
// sac_slice_input.sv
// P0 input register of the slice
// ----------------------------------------------------------------------------
module sac_slice_input
  import sac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_kind,
  input  logic [AGENT_BITS-1:0] in_agent,
  input  logic [LINE_BITS-1:0]  in_line,
  input  logic [FIELD_BITS-1:0] in_field,
  input  logic [ROW_WIDTH-1:0]  in_data,
  output logic                  p0_valid,
  output logic                  p0_kind,
  output logic [AGENT_BITS-1:0] p0_agent,
  output logic [LINE_BITS-1:0]  p0_line,
  output logic [FIELD_BITS-1:0] p0_field,
  output logic [ROW_WIDTH-1:0]  p0_data
);

  logic data_clk;

  // stage valid
  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= in_valid;
    end
  end

  // observation, clocked only on a transfer
  sac_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    p0_kind  <= in_kind;
    p0_agent <= in_agent;
    p0_line  <= in_line;
    p0_field <= in_field;
    p0_data  <= in_data;
  end

endmodule
