// ----------------------------------------------------------------------------
// sac_port.sv
// Observation port register, ready and clear sequence
// ----------------------------------------------------------------------------
module sac_port
  import sac_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  obs_valid,
  output logic                  obs_ready,
  input  logic                  obs_kind,
  input  logic [AGENT_BITS-1:0] obs_agent,
  input  logic [LINE_BITS-1:0]  obs_line,
  input  logic [FIELD_BITS-1:0] obs_field,
  input  logic [ROW_WIDTH-1:0]  obs_data,

  output logic                  in_valid,
  output logic                  in_kind,
  output logic [AGENT_BITS-1:0] in_agent,
  output logic [LINE_BITS-1:0]  in_line,
  output logic [FIELD_BITS-1:0] in_field,
  output logic [ROW_WIDTH-1:0]  in_data,
  input  logic                  in_ready,
  output logic                  cfg_clear,

  input  logic                  clear_request,
  output logic                  clearing,
  output logic                  ready,
  output logic                  load_taken,
  output logic                  store_taken
);

  // Each gate covers one eighth of the data bits, which the byte-interleaved
  // pin order spreads over the whole south edge.
  localparam int DATA_GROUPS = 8;
  localparam int GROUP_WIDTH = ROW_WIDTH / DATA_GROUPS;

  // The clear command is registered at the fifth edge after ready falls, so
  // the slice takes it after five idle cycles at its input.
  localparam int DRAIN_LAST  = 4;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_WAIT_LOW,
    CLEAR_WAIT_HIGH
  } clear_state_t;

  clear_state_t clear_state;
  clear_state_t clear_next;
  logic [2:0]   drain_count;
  logic         ready_q;
  logic         slice_ready_q;
  logic         control_clk;

  // ------------------------------------------------------------------------
  // Valid and ready
  // ------------------------------------------------------------------------
  assign obs_ready = ready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid      <= 1'b0;
      ready_q       <= 1'b0;
      slice_ready_q <= 1'b0;
    end else begin
      in_valid      <= obs_valid && ready_q;
      ready_q       <= slice_ready_q && (clear_next == CLEAR_IDLE);
      slice_ready_q <= in_ready;
    end
  end

  assign ready       = ready_q;
  assign load_taken  = in_valid && !in_kind;
  assign store_taken = in_valid && in_kind;

  // ------------------------------------------------------------------------
  // Gated data registers
  // ------------------------------------------------------------------------
  sac_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (obs_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    in_kind  <= obs_kind;
    in_agent <= obs_agent;
    in_line  <= obs_line;
    in_field <= obs_field;
  end

  for (genvar group = 0; group < DATA_GROUPS; group++) begin : g_data
    logic                   group_clk;
    logic [GROUP_WIDTH-1:0] group_data;

    sac_clock_gate u_gate (
      .clk       (clk),
      .enable    (obs_valid),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= obs_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end

    assign in_data[group*GROUP_WIDTH +: GROUP_WIDTH] = group_data;
  end

  // ------------------------------------------------------------------------
  // Clear sequence
  // ------------------------------------------------------------------------
  always_comb begin
    clear_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (clear_request) begin
          clear_next = CLEAR_DRAIN;
        end
      end
      // A clear that arrives during the sweep after reset waits for that
      // sweep to end. Sent earlier, it would meet the sweep's last cycles and
      // ready would rise for one cycle between the two sweeps.
      CLEAR_DRAIN: begin
        if (drain_count == 3'(DRAIN_LAST) && slice_ready_q) begin
          clear_next = CLEAR_WAIT_LOW;
        end
      end
      CLEAR_WAIT_LOW: begin
        if (!slice_ready_q) begin
          clear_next = CLEAR_WAIT_HIGH;
        end
      end
      CLEAR_WAIT_HIGH: begin
        if (slice_ready_q) begin
          clear_next = CLEAR_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_state <= CLEAR_IDLE;
      drain_count <= 3'd0;
      cfg_clear   <= 1'b0;
    end else begin
      clear_state <= clear_next;
      cfg_clear   <= (clear_state == CLEAR_DRAIN) && (clear_next == CLEAR_WAIT_LOW);
      if (clear_state != CLEAR_DRAIN) begin
        drain_count <= 3'd0;
      end else if (drain_count != 3'(DRAIN_LAST)) begin
        drain_count <= drain_count + 3'd1;
      end
    end
  end

  assign clearing = (clear_state != CLEAR_IDLE);

endmodule
