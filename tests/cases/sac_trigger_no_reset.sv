// ----------------------------------------------------------------------------
// sac_trigger_no_reset.sv
// Trigger without reset, a bad input for the reset check
// ----------------------------------------------------------------------------
// Stands in for rtl/sac_trigger.sv. The sticky bit has lost its reset, so it
// holds its unknown start value, and the four-state check must fail.
module sac_trigger
  import sac_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [PORTS-1:0] flag_hit,
  input  logic             trigger_clear,
  output logic             trigger
);

  always_ff @(posedge clk) begin
    trigger <= (|flag_hit) || (trigger && !trigger_clear);
  end

endmodule
