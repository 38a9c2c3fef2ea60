// ----------------------------------------------------------------------------
// sac_top.sv
// Store-atomicity witness checker, top level
// ----------------------------------------------------------------------------
module sac_top
  import sac_pkg::*;
(
  // observation port 0
  input  logic                      obs0_valid,
  output logic                      obs0_ready,
  input  logic                      obs0_kind,
  input  logic [3:0]                obs0_agent,
  input  logic [2:0]                obs0_line,
  input  logic [3:0]                obs0_field,
  input  logic [511:0]              obs0_data,

  // observation port 1
  input  logic                      obs1_valid,
  output logic                      obs1_ready,
  input  logic                      obs1_kind,
  input  logic [3:0]                obs1_agent,
  input  logic [2:0]                obs1_line,
  input  logic [3:0]                obs1_field,
  input  logic [511:0]              obs1_data,

  // observation port 2
  input  logic                      obs2_valid,
  output logic                      obs2_ready,
  input  logic                      obs2_kind,
  input  logic [3:0]                obs2_agent,
  input  logic [2:0]                obs2_line,
  input  logic [3:0]                obs2_field,
  input  logic [511:0]              obs2_data,

  // observation port 3
  input  logic                      obs3_valid,
  output logic                      obs3_ready,
  input  logic                      obs3_kind,
  input  logic [3:0]                obs3_agent,
  input  logic [2:0]                obs3_line,
  input  logic [3:0]                obs3_field,
  input  logic [511:0]              obs3_data,

  // violation trigger
  output logic                      trigger,

  // check clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // APB
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic [11:0]               apb_paddr,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [31:0]               apb_pwdata,
  input  logic [3:0]                apb_pstrb,
  input  logic [2:0]                apb_pprot,
  output logic                      apb_pready,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pslverr,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_PORTS-1:0]     scan_in,
  output logic [SCAN_PORTS-1:0]     scan_out
);

  localparam int INDEX_BITS = $clog2(LOG_DEPTH);

  logic                                  rst;
  logic                                  preset;

  // observation pins
  logic [PORTS-1:0]                      obs_valid;
  logic [PORTS-1:0]                      obs_ready;
  logic [PORTS-1:0]                      obs_kind;
  logic [PORTS-1:0][AGENT_BITS-1:0]      obs_agent;
  logic [PORTS-1:0][LINE_BITS-1:0]       obs_line;
  logic [PORTS-1:0][FIELD_BITS-1:0]      obs_field;
  logic [PORTS-1:0][ROW_WIDTH-1:0]       obs_data;

  // slice inputs
  logic [PORTS-1:0]                      in_valid;
  logic [PORTS-1:0]                      in_kind;
  logic [PORTS-1:0][AGENT_BITS-1:0]      in_agent;
  logic [PORTS-1:0][LINE_BITS-1:0]       in_line;
  logic [PORTS-1:0][FIELD_BITS-1:0]      in_field;
  logic [PORTS-1:0][ROW_WIDTH-1:0]       in_data;
  logic [PORTS-1:0]                      cfg_clear;
  logic [PORTS-1:0]                      cfg_map_we;
  logic [PORTS-1:0][AGENT_BITS-1:0]      cfg_map_agent;
  logic [PORTS-1:0]                      cfg_map_slot;
  logic [PORTS-1:0][MAP_WIDTH-1:0]       cfg_map_wdata;

  // slice outputs
  logic [PORTS-1:0]                      in_ready;
  logic [PORTS-1:0]                      flag_hit;
  logic [PORTS-1:0]                      flag_valid;
  logic [PORTS-1:0][AGENT_BITS-1:0]      flag_agent;
  logic [PORTS-1:0][LINE_BITS-1:0]       flag_line;
  logic [PORTS-1:0]                      flag_kind;
  logic [PORTS-1:0][FIELDS-1:0]          flag_mask;
  logic [PORTS-1:0][FIELD_WIDTH-1:0]     flag_value;
  logic [PORTS-1:0][FIELD_WIDTH-1:0]     flag_bound;
  logic [PORTS-1:0]                      unmapped;
  logic [PORTS-1:0][MAP_WIDTH-1:0]       cfg_map_rdata;

  // captured slice outputs
  logic [PORTS-1:0]                      record_valid;
  logic [PORTS-1:0][RECORD_WIDTH-1:0]    record;
  logic [PORTS-1:0]                      unmapped_store;
  logic [PORTS-1:0][MAP_WIDTH-1:0]       map_entry;

  // port status and events
  logic [PORTS-1:0]                      clear_request;
  logic [PORTS-1:0]                      clearing;
  logic [PORTS-1:0]                      ready;
  logic [PORTS-1:0]                      load_taken;
  logic [PORTS-1:0]                      store_taken;
  logic [PORTS-1:0]                      dropped;

  // log
  logic                                  write_enable;
  logic [INDEX_BITS-1:0]                 write_index;
  logic [ENTRY_WIDTH-1:0]                write_entry;
  logic [INDEX_BITS:0]                   log_count;
  logic                                  log_full;
  logic                                  log_read_request;
  logic                                  log_read_grant;
  logic [INDEX_BITS-1:0]                 log_index;
  logic [ENTRY_WIDTH-1:0]                log_data;

  // counters
  logic [PORTS-1:0][31:0]                loads;
  logic [PORTS-1:0][31:0]                stores;
  logic [PORTS-1:0][31:0]                violations;
  logic [PORTS-1:0][31:0]                drops;
  logic [PORTS-1:0][31:0]                unmapped_stores;
  logic [CYCLE_BITS-1:0]                 cycle;

  // APB crossing
  logic                                  request;
  logic [11:0]                           request_address;
  logic [31:0]                           request_wdata;
  logic                                  request_write;
  logic                                  request_strobe_full;
  logic                                  acknowledge;
  logic [31:0]                           read_data;
  logic                                  read_error;

  // register access
  logic                                  access;
  logic [11:0]                           address;
  logic [31:0]                           wdata;
  logic                                  write;
  logic                                  strobe_full;
  logic                                  log_word;
  logic [31:0]                           register_data;
  logic                                  register_error;
  logic                                  log_restart;
  logic                                  count_clear;
  logic                                  trigger_clear;

  // ------------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------------
  assign obs_valid[0] = obs0_valid;
  assign obs_kind[0]  = obs0_kind;
  assign obs_agent[0] = obs0_agent;
  assign obs_line[0]  = obs0_line;
  assign obs_field[0] = obs0_field;
  assign obs_data[0]  = obs0_data;
  assign obs0_ready   = obs_ready[0];

  assign obs_valid[1] = obs1_valid;
  assign obs_kind[1]  = obs1_kind;
  assign obs_agent[1] = obs1_agent;
  assign obs_line[1]  = obs1_line;
  assign obs_field[1] = obs1_field;
  assign obs_data[1]  = obs1_data;
  assign obs1_ready   = obs_ready[1];

  assign obs_valid[2] = obs2_valid;
  assign obs_kind[2]  = obs2_kind;
  assign obs_agent[2] = obs2_agent;
  assign obs_line[2]  = obs2_line;
  assign obs_field[2] = obs2_field;
  assign obs_data[2]  = obs2_data;
  assign obs2_ready   = obs_ready[2];

  assign obs_valid[3] = obs3_valid;
  assign obs_kind[3]  = obs3_kind;
  assign obs_agent[3] = obs3_agent;
  assign obs_line[3]  = obs3_line;
  assign obs_field[3] = obs3_field;
  assign obs_data[3]  = obs3_data;
  assign obs3_ready   = obs_ready[3];

  // The flow stitches the top's own chains onto these outputs.
  assign scan_out[SCAN_PORTS-1:PORTS*SLICE_CHAINS] = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  sac_reset u_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .pclk    (pclk),
    .presetn (presetn),
    .rst     (rst),
    .preset  (preset)
  );

  // ------------------------------------------------------------------------
  // Port registers and slice captures
  // ------------------------------------------------------------------------
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    sac_port u_port (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .obs_valid     (obs_valid[port]),
      .obs_ready     (obs_ready[port]),
      .obs_kind      (obs_kind[port]),
      .obs_agent     (obs_agent[port]),
      .obs_line      (obs_line[port]),
      .obs_field     (obs_field[port]),
      .obs_data      (obs_data[port]),
      .in_valid      (in_valid[port]),
      .in_kind       (in_kind[port]),
      .in_agent      (in_agent[port]),
      .in_line       (in_line[port]),
      .in_field      (in_field[port]),
      .in_data       (in_data[port]),
      .in_ready      (in_ready[port]),
      .cfg_clear     (cfg_clear[port]),
      .clear_request (clear_request[port]),
      .clearing      (clearing[port]),
      .ready         (ready[port]),
      .load_taken    (load_taken[port]),
      .store_taken   (store_taken[port])
    );

    sac_capture u_capture (
      .clk            (clk),
      .rst            (rst),
      .flag_valid     (flag_valid[port]),
      .flag_agent     (flag_agent[port]),
      .flag_line      (flag_line[port]),
      .flag_kind      (flag_kind[port]),
      .flag_mask      (flag_mask[port]),
      .flag_value     (flag_value[port]),
      .flag_bound     (flag_bound[port]),
      .unmapped       (unmapped[port]),
      .cfg_map_rdata  (cfg_map_rdata[port]),
      .record_valid   (record_valid[port]),
      .record         (record[port]),
      .unmapped_store (unmapped_store[port]),
      .map_entry      (map_entry[port])
    );
  end

  // ------------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------------
  sac_slice u_slice0 (
    .in_data       (in_data[0]),
    .in_valid      (in_valid[0]),
    .in_kind       (in_kind[0]),
    .in_agent      (in_agent[0]),
    .in_line       (in_line[0]),
    .in_field      (in_field[0]),
    .in_ready      (in_ready[0]),
    .flag_hit      (flag_hit[0]),
    .flag_valid    (flag_valid[0]),
    .flag_agent    (flag_agent[0]),
    .flag_line     (flag_line[0]),
    .flag_kind     (flag_kind[0]),
    .flag_mask     (flag_mask[0]),
    .flag_value    (flag_value[0]),
    .flag_bound    (flag_bound[0]),
    .unmapped      (unmapped[0]),
    .cfg_map_we    (cfg_map_we[0]),
    .cfg_map_agent (cfg_map_agent[0]),
    .cfg_map_slot  (cfg_map_slot[0]),
    .cfg_map_wdata (cfg_map_wdata[0]),
    .cfg_map_rdata (cfg_map_rdata[0]),
    .cfg_clear     (cfg_clear[0]),
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0+:SLICE_CHAINS]),
    .scan_out      (scan_out[0+:SLICE_CHAINS])
  );

  sac_slice u_slice1 (
    .in_data       (in_data[1]),
    .in_valid      (in_valid[1]),
    .in_kind       (in_kind[1]),
    .in_agent      (in_agent[1]),
    .in_line       (in_line[1]),
    .in_field      (in_field[1]),
    .in_ready      (in_ready[1]),
    .flag_hit      (flag_hit[1]),
    .flag_valid    (flag_valid[1]),
    .flag_agent    (flag_agent[1]),
    .flag_line     (flag_line[1]),
    .flag_kind     (flag_kind[1]),
    .flag_mask     (flag_mask[1]),
    .flag_value    (flag_value[1]),
    .flag_bound    (flag_bound[1]),
    .unmapped      (unmapped[1]),
    .cfg_map_we    (cfg_map_we[1]),
    .cfg_map_agent (cfg_map_agent[1]),
    .cfg_map_slot  (cfg_map_slot[1]),
    .cfg_map_wdata (cfg_map_wdata[1]),
    .cfg_map_rdata (cfg_map_rdata[1]),
    .cfg_clear     (cfg_clear[1]),
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8+:SLICE_CHAINS]),
    .scan_out      (scan_out[8+:SLICE_CHAINS])
  );

  sac_slice u_slice2 (
    .in_data       (in_data[2]),
    .in_valid      (in_valid[2]),
    .in_kind       (in_kind[2]),
    .in_agent      (in_agent[2]),
    .in_line       (in_line[2]),
    .in_field      (in_field[2]),
    .in_ready      (in_ready[2]),
    .flag_hit      (flag_hit[2]),
    .flag_valid    (flag_valid[2]),
    .flag_agent    (flag_agent[2]),
    .flag_line     (flag_line[2]),
    .flag_kind     (flag_kind[2]),
    .flag_mask     (flag_mask[2]),
    .flag_value    (flag_value[2]),
    .flag_bound    (flag_bound[2]),
    .unmapped      (unmapped[2]),
    .cfg_map_we    (cfg_map_we[2]),
    .cfg_map_agent (cfg_map_agent[2]),
    .cfg_map_slot  (cfg_map_slot[2]),
    .cfg_map_wdata (cfg_map_wdata[2]),
    .cfg_map_rdata (cfg_map_rdata[2]),
    .cfg_clear     (cfg_clear[2]),
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16+:SLICE_CHAINS]),
    .scan_out      (scan_out[16+:SLICE_CHAINS])
  );

  sac_slice u_slice3 (
    .in_data       (in_data[3]),
    .in_valid      (in_valid[3]),
    .in_kind       (in_kind[3]),
    .in_agent      (in_agent[3]),
    .in_line       (in_line[3]),
    .in_field      (in_field[3]),
    .in_ready      (in_ready[3]),
    .flag_hit      (flag_hit[3]),
    .flag_valid    (flag_valid[3]),
    .flag_agent    (flag_agent[3]),
    .flag_line     (flag_line[3]),
    .flag_kind     (flag_kind[3]),
    .flag_mask     (flag_mask[3]),
    .flag_value    (flag_value[3]),
    .flag_bound    (flag_bound[3]),
    .unmapped      (unmapped[3]),
    .cfg_map_we    (cfg_map_we[3]),
    .cfg_map_agent (cfg_map_agent[3]),
    .cfg_map_slot  (cfg_map_slot[3]),
    .cfg_map_wdata (cfg_map_wdata[3]),
    .cfg_map_rdata (cfg_map_rdata[3]),
    .cfg_clear     (cfg_clear[3]),
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24+:SLICE_CHAINS]),
    .scan_out      (scan_out[24+:SLICE_CHAINS])
  );

  // ------------------------------------------------------------------------
  // Trigger
  // ------------------------------------------------------------------------
  sac_trigger u_trigger (
    .clk           (clk),
    .rst           (rst),
    .flag_hit      (flag_hit),
    .trigger_clear (trigger_clear),
    .trigger       (trigger)
  );

  // ------------------------------------------------------------------------
  // Flag merge and log
  // ------------------------------------------------------------------------
  sac_log_writer u_writer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .cycle        (cycle[STAMP_BITS-1:0]),
    .log_restart  (log_restart),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_entry  (write_entry),
    .log_count    (log_count),
    .log_full     (log_full),
    .dropped      (dropped)
  );

  sac_log u_log (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_entry  (write_entry),
    .read_request (log_read_request),
    .read_index   (log_index),
    .read_grant   (log_read_grant),
    .read_data    (log_data)
  );

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------
  sac_counters u_counters (
    .clk             (clk),
    .rst             (rst),
    .count_clear     (count_clear),
    .load_taken      (load_taken),
    .store_taken     (store_taken),
    .violation       (record_valid),
    .dropped         (dropped),
    .unmapped        (unmapped_store),
    .loads           (loads),
    .stores          (stores),
    .violations      (violations),
    .drops           (drops),
    .unmapped_stores (unmapped_stores),
    .cycle           (cycle)
  );

  // ------------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------------
  sac_apb_slave u_apb_slave (
    .pclk                (pclk),
    .preset              (preset),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pready          (apb_pready),
    .apb_prdata          (apb_prdata),
    .apb_pslverr         (apb_pslverr),
    .request             (request),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_write       (request_write),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .read_error          (read_error)
  );

  sac_apb_target u_apb_target (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .request             (request),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_write       (request_write),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .read_error          (read_error),
    .access              (access),
    .address             (address),
    .wdata               (wdata),
    .write               (write),
    .strobe_full         (strobe_full),
    .log_word            (log_word),
    .log_read_request    (log_read_request),
    .log_read_grant      (log_read_grant),
    .register_data       (register_data),
    .register_error      (register_error)
  );

  sac_regfile u_regfile (
    .clk             (clk),
    .rst             (rst),
    .access          (access),
    .address         (address),
    .wdata           (wdata),
    .write           (write),
    .strobe_full     (strobe_full),
    .log_word        (log_word),
    .register_data   (register_data),
    .register_error  (register_error),
    .clear_request   (clear_request),
    .log_restart     (log_restart),
    .count_clear     (count_clear),
    .trigger_clear   (trigger_clear),
    .log_index       (log_index),
    .cfg_map_we      (cfg_map_we),
    .cfg_map_agent   (cfg_map_agent),
    .cfg_map_slot    (cfg_map_slot),
    .cfg_map_wdata   (cfg_map_wdata),
    .map_entry       (map_entry),
    .clearing        (clearing),
    .ready           (ready),
    .trigger         (trigger),
    .log_full        (log_full),
    .log_count       (log_count),
    .log_data        (log_data),
    .cycle           (cycle),
    .loads           (loads),
    .stores          (stores),
    .violations      (violations),
    .drops           (drops),
    .unmapped_stores (unmapped_stores)
  );

endmodule
