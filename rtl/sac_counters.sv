// ----------------------------------------------------------------------------
// sac_counters.sv
// Per-port event counters and the cycle counter
// ----------------------------------------------------------------------------
module sac_counters
  import sac_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        count_clear,

  input  logic [PORTS-1:0]            load_taken,
  input  logic [PORTS-1:0]            store_taken,
  input  logic [PORTS-1:0]            violation,
  input  logic [PORTS-1:0]            dropped,
  input  logic [PORTS-1:0]            unmapped,

  output logic [PORTS-1:0][31:0]      loads,
  output logic [PORTS-1:0][31:0]      stores,
  output logic [PORTS-1:0][31:0]      violations,
  output logic [PORTS-1:0][31:0]      drops,
  output logic [PORTS-1:0][31:0]      unmapped_stores,
  output logic [CYCLE_BITS-1:0]       cycle
);

  // ------------------------------------------------------------------------
  // Cycle counter
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst || count_clear) begin
        loads[port]           <= '0;
        stores[port]          <= '0;
        violations[port]      <= '0;
        drops[port]           <= '0;
        unmapped_stores[port] <= '0;
      end else begin
        loads[port]           <= loads[port] + 32'(load_taken[port]);
        stores[port]          <= stores[port] + 32'(store_taken[port]);
        violations[port]      <= violations[port] + 32'(violation[port]);
        drops[port]           <= drops[port] + 32'(dropped[port]);
        unmapped_stores[port] <= unmapped_stores[port] + 32'(unmapped[port]);
      end
    end
  end

endmodule
