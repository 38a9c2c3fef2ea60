// ----------------------------------------------------------------------------
// sac_flag_queue.sv
// Two-entry record queue of one port
// ----------------------------------------------------------------------------
module sac_flag_queue
  import sac_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               push,
  input  logic [STAMP_BITS+RECORD_WIDTH-1:0] push_data,
  input  logic                               pop,
  output logic                               not_empty,
  output logic [STAMP_BITS+RECORD_WIDTH-1:0] head,
  output logic                               dropped
);

  localparam int WIDTH = STAMP_BITS + RECORD_WIDTH;

  logic [1:0]       count;
  logic [1:0]       kept;
  logic             accept;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] tail;

  // ------------------------------------------------------------------------
  // Pop first, then push
  // ------------------------------------------------------------------------
  assign kept      = count - {1'b0, pop};
  assign accept    = push && (kept != 2'd2);
  assign dropped   = push && (kept == 2'd2);
  assign not_empty = (count != 2'd0);

  assign head_load = (pop && (count == 2'd2)) || (accept && (kept == 2'd0));
  assign tail_load = accept && (kept == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= kept + {1'b0, accept};
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  sac_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  sac_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      head <= tail;
    end else begin
      head <= push_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail <= push_data;
  end

endmodule
