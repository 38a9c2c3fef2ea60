// ----------------------------------------------------------------------------
// sac_capture.sv
// Boundary registers for one slice's outputs
// ----------------------------------------------------------------------------
module sac_capture
  import sac_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    flag_valid,
  input  logic [AGENT_BITS-1:0]   flag_agent,
  input  logic [LINE_BITS-1:0]    flag_line,
  input  logic                    flag_kind,
  input  logic [FIELDS-1:0]       flag_mask,
  input  logic [FIELD_WIDTH-1:0]  flag_value,
  input  logic [FIELD_WIDTH-1:0]  flag_bound,
  input  logic                    unmapped,
  input  logic [MAP_WIDTH-1:0]    cfg_map_rdata,

  output logic                    record_valid,
  output logic [RECORD_WIDTH-1:0] record,
  output logic                    unmapped_store,
  output logic [MAP_WIDTH-1:0]    map_entry
);

  // ------------------------------------------------------------------------
  // Control bits
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid   <= 1'b0;
      unmapped_store <= 1'b0;
    end else begin
      record_valid   <= flag_valid;
      unmapped_store <= unmapped;
    end
  end

  // ------------------------------------------------------------------------
  // Record and map entry
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    record    <= {flag_agent, flag_line, flag_kind, flag_mask, flag_bound, flag_value};
    map_entry <= cfg_map_rdata;
  end

endmodule
