// ----------------------------------------------------------------------------
// sac_trigger.sv
// Sticky violation trigger
// ----------------------------------------------------------------------------
module sac_trigger
  import sac_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [PORTS-1:0] flag_hit,
  input  logic             trigger_clear,
  output logic             trigger
);

  // A flag at the same edge as a clear sets the trigger again.
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger <= 1'b0;
    end else begin
      trigger <= (|flag_hit) || (trigger && !trigger_clear);
    end
  end

endmodule
