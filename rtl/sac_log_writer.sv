// ----------------------------------------------------------------------------
// sac_log_writer.sv
// Flag queues and round-robin log writer
// ----------------------------------------------------------------------------
module sac_log_writer
  import sac_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [PORTS-1:0]                     record_valid,
  input  logic [PORTS-1:0][RECORD_WIDTH-1:0]   record,
  input  logic [STAMP_BITS-1:0]                cycle,
  input  logic                                 log_restart,

  output logic                                 write_enable,
  output logic [$clog2(LOG_DEPTH)-1:0]         write_index,
  output logic [ENTRY_WIDTH-1:0]               write_entry,
  output logic [$clog2(LOG_DEPTH):0]           log_count,
  output logic                                 log_full,
  output logic [PORTS-1:0]                     dropped
);

  localparam int QUEUE_WIDTH = STAMP_BITS + RECORD_WIDTH;
  localparam int PORT_BITS   = $clog2(PORTS);

  // A load taken at edge T gives its record at slice edge T+4, the capture
  // register holds it at T+5, and it is pushed at T+6. CYCLE has then
  // advanced six past the value it had in the cycle before T.
  localparam int STAMP_DELAY = 6;

  logic [STAMP_BITS-1:0]                  stamp;
  logic [PORTS-1:0]                       not_empty;
  logic [PORTS-1:0]                       pop;
  logic [PORTS-1:0]                       queue_dropped;
  logic [PORTS-1:0][QUEUE_WIDTH-1:0]      head;
  logic [PORT_BITS-1:0]                   pointer;
  logic [PORT_BITS-1:0]                   pick;
  logic                                   pick_found;
  logic [QUEUE_WIDTH-1:0]                 pick_head;

  // ------------------------------------------------------------------------
  // Queues
  // ------------------------------------------------------------------------
  assign stamp = cycle - STAMP_BITS'(STAMP_DELAY);

  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    sac_flag_queue u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (record_valid[port]),
      .push_data ({stamp, record[port]}),
      .pop       (pop[port]),
      .not_empty (not_empty[port]),
      .head      (head[port]),
      .dropped   (queue_dropped[port])
    );
  end

  // ------------------------------------------------------------------------
  // Round-robin pick
  // ------------------------------------------------------------------------
  always_comb begin
    pick_found = 1'b0;
    pick       = pointer;
    for (int offset = 0; offset < PORTS; offset++) begin
      if (!pick_found && not_empty[pointer + PORT_BITS'(offset)]) begin
        pick_found = 1'b1;
        pick       = pointer + PORT_BITS'(offset);
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[pick] = pick_found;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (pick_found) begin
      pointer <= pick + PORT_BITS'(1);
    end
  end

  // ------------------------------------------------------------------------
  // Log fill
  // ------------------------------------------------------------------------
  assign log_full     = log_count[$clog2(LOG_DEPTH)];
  assign write_enable = pick_found && !log_full;
  assign write_index  = log_count[$clog2(LOG_DEPTH)-1:0];
  assign pick_head    = head[pick];
  assign write_entry  = {pick_head[QUEUE_WIDTH-1 -: STAMP_BITS], pick, pick_head[RECORD_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (rst || log_restart) begin
      log_count <= '0;
    end else if (write_enable) begin
      log_count <= log_count + 1'b1;
    end
  end

  // Records removed while the log is full are discarded and counted.
  assign dropped = queue_dropped | (pop & {PORTS{log_full}});

endmodule
