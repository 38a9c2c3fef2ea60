// ----------------------------------------------------------------------------
// sac_regfile.sv
// Register decode, commands, map access and read mux
// ----------------------------------------------------------------------------
module sac_regfile
  import sac_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                access,
  input  logic [11:0]                         address,
  input  logic [31:0]                         wdata,
  input  logic                                write,
  input  logic                                strobe_full,
  output logic                                log_word,
  output logic [31:0]                         register_data,
  output logic                                register_error,

  // commands
  output logic [PORTS-1:0]                    clear_request,
  output logic                                log_restart,
  output logic                                count_clear,
  output logic                                trigger_clear,
  output logic [$clog2(LOG_DEPTH)-1:0]        log_index,

  // slice map ports
  output logic [PORTS-1:0]                    cfg_map_we,
  output logic [PORTS-1:0][AGENT_BITS-1:0]    cfg_map_agent,
  output logic [PORTS-1:0]                    cfg_map_slot,
  output logic [PORTS-1:0][MAP_WIDTH-1:0]     cfg_map_wdata,
  input  logic [PORTS-1:0][MAP_WIDTH-1:0]     map_entry,

  // status
  input  logic [PORTS-1:0]                    clearing,
  input  logic [PORTS-1:0]                    ready,
  input  logic                                trigger,
  input  logic                                log_full,
  input  logic [$clog2(LOG_DEPTH):0]          log_count,
  input  logic [ENTRY_WIDTH-1:0]              log_data,
  input  logic [CYCLE_BITS-1:0]               cycle,
  input  logic [PORTS-1:0][31:0]              loads,
  input  logic [PORTS-1:0][31:0]              stores,
  input  logic [PORTS-1:0][31:0]              violations,
  input  logic [PORTS-1:0][31:0]              drops,
  input  logic [PORTS-1:0][31:0]              unmapped_stores
);

  // ------------------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h008;
  localparam logic [11:0] ADDRESS_TRIGGER   = 12'h00C;
  localparam logic [11:0] ADDRESS_LOG_INDEX = 12'h020;
  localparam logic [11:0] ADDRESS_CYCLE_LO  = 12'h040;
  localparam logic [11:0] ADDRESS_CYCLE_HI  = 12'h044;

  localparam logic [31:0] CHECKER_ID        = {24'h5AC000, 8'(LINES)};

  localparam int CONTROL_LOG_RESTART = 8;
  localparam int CONTROL_COUNT_CLEAR = 9;

  logic                  aligned;
  logic                  counter_word;
  logic                  map_word;
  logic [1:0]            port;
  logic [2:0]            counter_index;
  logic [AGENT_BITS-1:0] map_agent;
  logic                  map_slot;
  logic                  decoded;
  logic                  write_strobe;

  assign aligned       = (address[1:0] == 2'b00);
  assign log_word      = aligned && (address[11:4] == 8'h03);
  assign counter_word  = aligned && (address[11:7] == 5'b00010) && (address[4:2] <= 3'd4);
  assign map_word      = aligned && (address[11:9] == 3'b010);

  assign port          = map_word ? address[8:7] : address[6:5];
  assign counter_index = address[4:2];
  assign map_agent     = address[6:3];
  assign map_slot      = address[2];

  assign write_strobe  = access && write && strobe_full;

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_request <= '0;
      log_restart   <= 1'b0;
      count_clear   <= 1'b0;
      trigger_clear <= 1'b0;
      log_index     <= '0;
    end else begin
      clear_request <= '0;
      log_restart   <= 1'b0;
      count_clear   <= 1'b0;
      trigger_clear <= 1'b0;
      if (write_strobe && (address == ADDRESS_CONTROL)) begin
        clear_request <= wdata[PORTS-1:0];
        log_restart   <= wdata[CONTROL_LOG_RESTART];
        count_clear   <= wdata[CONTROL_COUNT_CLEAR];
      end
      if (write_strobe && (address == ADDRESS_TRIGGER)) begin
        trigger_clear <= wdata[0];
      end
      if (write_strobe && (address == ADDRESS_LOG_INDEX)) begin
        log_index <= wdata[$clog2(LOG_DEPTH)-1:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slice map ports
  // ------------------------------------------------------------------------
  // Only the addressed slice's registers load, so each slice keeps its own
  // copy beside its pins.
  for (genvar slice = 0; slice < PORTS; slice++) begin : g_map
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_map_we[slice] <= 1'b0;
      end else begin
        cfg_map_we[slice] <= write_strobe && map_word && (port == 2'(slice));
      end
    end

    always_ff @(posedge clk) begin
      if (access && map_word && (port == 2'(slice))) begin
        cfg_map_agent[slice] <= map_agent;
        cfg_map_slot[slice]  <= map_slot;
        cfg_map_wdata[slice] <= wdata[MAP_WIDTH-1:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read mux
  // ------------------------------------------------------------------------
  always_comb begin
    register_data = '0;
    decoded       = 1'b1;
    if (map_word) begin
      register_data[MAP_WIDTH-1:0] = map_entry[port];
    end else if (counter_word) begin
      case (counter_index)
        3'd0:    register_data = loads[port];
        3'd1:    register_data = stores[port];
        3'd2:    register_data = violations[port];
        3'd3:    register_data = drops[port];
        default: register_data = unmapped_stores[port];
      endcase
    end else if (log_word) begin
      register_data = log_data[32*address[3:2] +: 32];
    end else begin
      case (address)
        ADDRESS_ID:        register_data = CHECKER_ID;
        ADDRESS_CONTROL:   register_data[PORTS-1:0] = clearing;
        ADDRESS_STATUS:    register_data = {15'd0, log_count, 2'd0, log_full, trigger, ready};
        ADDRESS_TRIGGER:   register_data[0] = trigger;
        ADDRESS_LOG_INDEX: register_data[$clog2(LOG_DEPTH)-1:0] = log_index;
        ADDRESS_CYCLE_LO:  register_data = cycle[31:0];
        ADDRESS_CYCLE_HI:  register_data[CYCLE_BITS-33:0] = cycle[CYCLE_BITS-1:32];
        default:           decoded = 1'b0;
      endcase
    end
  end

  assign register_error = !decoded || (write && !strobe_full);

endmodule
