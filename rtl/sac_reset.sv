// ----------------------------------------------------------------------------
// sac_reset.sv
// Check and APB reset synchronisers
// ----------------------------------------------------------------------------
module sac_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic rst,
  output logic preset
);

  logic check_run;
  logic apb_run;

  // check reset, registered for distribution
  sac_sync u_check_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (check_run)
  );

  always_ff @(posedge clk) begin
    rst <= !check_run;
  end

  // APB reset
  sac_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_run)
  );

  assign preset = !apb_run;

endmodule
