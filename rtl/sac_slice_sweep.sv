// ----------------------------------------------------------------------------
// sac_slice_sweep.sv
// Matrix clear sweep and port ready
// ----------------------------------------------------------------------------
module sac_slice_sweep
  import sac_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                cfg_clear,
  output logic                sweep_active,
  output logic [ROW_BITS-1:0] sweep_row,
  output logic                in_ready
);

  // One flop serves as ready and as the sweep state. Ready is low from reset
  // or a clear until the last row has been written.
  always_ff @(posedge clk) begin
    if (rst || cfg_clear) begin
      in_ready  <= 1'b0;
      sweep_row <= '0;
    end else if (!in_ready) begin
      sweep_row <= sweep_row + ROW_BITS'(1);
      if (sweep_row == ROW_BITS'(SWEEP_ROWS - 1)) begin
        in_ready <= 1'b1;
      end
    end
  end

  assign sweep_active = !in_ready;

endmodule
