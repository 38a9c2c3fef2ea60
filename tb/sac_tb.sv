// ----------------------------------------------------------------------------
// sac_tb.sv
// Self-checking testbench of the checker top
// ----------------------------------------------------------------------------
module sac_tb;

  // ==========================================================================
  // Sizes, case file layout and limits
  // ==========================================================================
  localparam int PORTS        = 4;
  localparam int MAX_LINES    = 8192;
  localparam int SEGMENTS     = 16;
  localparam int LOG_DEPTH    = 256;
  localparam int PENDING      = 64;
  localparam int HISTORY      = 4096;

  localparam int TYPE_OBSERVATION = 0;
  localparam int TYPE_MAP         = 1;
  localparam int TYPE_LOG         = 2;
  localparam int TYPE_COUNTERS    = 3;
  localparam int TYPE_END         = 15;

  // Ready timing in clk edges, counted from the first edge that samples a
  // reset pin change. Ready may rise any time after the minimum sweep and
  // must have risen RISE_SLACK edges later.
  localparam int RESET_LATENCY  = 2;
  localparam int SWEEP_EDGES    = 128;
  localparam int CLEAR_LOW      = 128;
  localparam int RISE_SLACK     = 64;
  localparam int TRIGGER_DELAY  = 4;

  localparam logic [31:0] ID_VALUE = 32'h5AC0_0008;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_TRIGGER   = 12'h00C;
  localparam logic [11:0] ADDR_LOG_INDEX = 12'h020;
  localparam logic [11:0] ADDR_LOG_WORD  = 12'h030;
  localparam logic [11:0] ADDR_CYCLE_LO  = 12'h040;
  localparam logic [11:0] ADDR_CYCLE_HI  = 12'h044;
  localparam logic [11:0] ADDR_COUNTERS  = 12'h100;
  localparam logic [11:0] ADDR_MAP       = 12'h400;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic [PORTS-1:0] obs_valid;
  logic [PORTS-1:0] obs_ready;
  logic [PORTS-1:0] obs_kind;
  logic [3:0]       obs_agent [PORTS];
  logic [2:0]       obs_line  [PORTS];
  logic [3:0]       obs_field [PORTS];
  logic [511:0]     obs_data  [PORTS];
  logic             trigger;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;

  logic         scan_en;
  logic [42:0]  scan_in;
  logic [42:0]  scan_out;

  sac_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .obs0_valid   (obs_valid[0]),
    .obs0_ready   (obs_ready[0]),
    .obs0_kind    (obs_kind[0]),
    .obs0_agent   (obs_agent[0]),
    .obs0_line    (obs_line[0]),
    .obs0_field   (obs_field[0]),
    .obs0_data    (obs_data[0]),
    .obs1_valid   (obs_valid[1]),
    .obs1_ready   (obs_ready[1]),
    .obs1_kind    (obs_kind[1]),
    .obs1_agent   (obs_agent[1]),
    .obs1_line    (obs_line[1]),
    .obs1_field   (obs_field[1]),
    .obs1_data    (obs_data[1]),
    .obs2_valid   (obs_valid[2]),
    .obs2_ready   (obs_ready[2]),
    .obs2_kind    (obs_kind[2]),
    .obs2_agent   (obs_agent[2]),
    .obs2_line    (obs_line[2]),
    .obs2_field   (obs_field[2]),
    .obs2_data    (obs_data[2]),
    .obs3_valid   (obs_valid[3]),
    .obs3_ready   (obs_ready[3]),
    .obs3_kind    (obs_kind[3]),
    .obs3_agent   (obs_agent[3]),
    .obs3_line    (obs_line[3]),
    .obs3_field   (obs_field[3]),
    .obs3_data    (obs_data[3]),
    .trigger      (trigger),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    clk_period;
  real    pclk_period;
  real    clk_origin;
  bit     clk_held;
  longint edge_count;

  // Run reset_start holds clk still until its check reset pulse, so that the
  // clk domain keeps its random start through the APB reset before it.
  initial begin
    clk = 0;
    clk_period = 0.8888;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_held = $test$plusargs("test=reset_start");
    wait (!clk_held);
    clk_origin = $realtime;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at an offset that no multiple of the clk period meets
  initial begin
    pclk = 0;
    pclk_period = 10.0;
    #2.7183;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // the first rising edge comes half a period after clk starts
  function automatic real edge_time(longint number);
    return clk_origin + (real'(number) - 0.5) * clk_period;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int    errors;
  int    max_errors;
  bit    trace;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, edge_count, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("test %s done at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================
  logic [639:0] case_lines [MAX_LINES];
  int           line_count;
  int           seg_first [SEGMENTS][PORTS];
  int           seg_count [SEGMENTS][PORTS];
  int           log_first [SEGMENTS];
  int           log_lines [SEGMENTS];
  int           counter_line [SEGMENTS][PORTS];

  function automatic int line_type(int index);
    return int'(case_lines[index][639:636]);
  endfunction

  function automatic int line_segment(int index);
    return int'(case_lines[index][623:616]);
  endfunction

  function automatic int line_port(int index);
    return int'(case_lines[index][615:614]);
  endfunction

  task automatic load_case(string name);
    string path;
    for (int i = 0; i < MAX_LINES; i++) case_lines[i] = '1;
    path = $sformatf("tests/cases/sac_%s.hex", name);
    $readmemh(path, case_lines);
    line_count = 0;
    while (line_count < MAX_LINES && line_type(line_count) != TYPE_END) line_count++;
    if (line_count == 0 || line_count == MAX_LINES) fail($sformatf("case file %s is missing or has no end line", path));
    for (int s = 0; s < SEGMENTS; s++) begin
      log_first[s] = -1;
      log_lines[s] = 0;
      for (int k = 0; k < PORTS; k++) begin
        seg_first[s][k] = -1;
        seg_count[s][k] = 0;
        counter_line[s][k] = -1;
      end
    end
    for (int i = 0; i < line_count; i++) begin
      int s;
      int k;
      s = line_segment(i);
      k = line_port(i);
      case (line_type(i))
        TYPE_OBSERVATION: begin
          if (seg_first[s][k] < 0) seg_first[s][k] = i;
          seg_count[s][k]++;
        end
        TYPE_LOG: begin
          if (log_first[s] < 0) log_first[s] = i;
          log_lines[s]++;
        end
        TYPE_COUNTERS: counter_line[s][k] = i;
        default: ;
      endcase
    end
    $display("case %s: %0d lines", path, line_count);
  endtask

  // ==========================================================================
  // Reference bookkeeping: counters, record queues, log, trigger
  // ==========================================================================
  logic [31:0]  model_loads      [PORTS];
  logic [31:0]  model_stores     [PORTS];
  logic [31:0]  model_violations [PORTS];
  logic [31:0]  model_dropped    [PORTS];
  logic [31:0]  model_unmapped   [PORTS];

  bit           pending_valid  [PENDING];
  longint       pending_edge   [PENDING];
  int           pending_port   [PENDING];
  logic [87:0]  pending_record [PENDING];
  longint       pending_take   [PENDING];

  logic [87:0]  queue_record [PORTS][2];
  longint       queue_take   [PORTS][2];
  int           queue_count  [PORTS];
  int           writer_pointer;

  logic [87:0]  log_record  [LOG_DEPTH];
  int           log_port    [LOG_DEPTH];
  longint       log_take    [LOG_DEPTH];
  longint       log_written [LOG_DEPTH];
  int           log_count;
  int           log_count_at [HISTORY];

  bit           trigger_due [16];
  longint       last_activity_edge;

  function automatic void model_reset();
    for (int k = 0; k < PORTS; k++) begin
      model_loads[k] = 0;
      model_stores[k] = 0;
      model_violations[k] = 0;
      model_dropped[k] = 0;
      model_unmapped[k] = 0;
      queue_count[k] = 0;
    end
    for (int i = 0; i < PENDING; i++) pending_valid[i] = 0;
    for (int i = 0; i < 16; i++) trigger_due[i] = 0;
    writer_pointer = 0;
    log_count = 0;
  endfunction

  function automatic void model_count_clear();
    for (int k = 0; k < PORTS; k++) begin
      model_loads[k] = 0;
      model_stores[k] = 0;
      model_violations[k] = 0;
      model_dropped[k] = 0;
      model_unmapped[k] = 0;
    end
  endfunction

  function automatic void schedule_record(int port, logic [87:0] record, longint take);
    for (int i = 0; i < PENDING; i++) begin
      if (!pending_valid[i]) begin
        pending_valid[i] = 1;
        pending_edge[i] = take + TRIGGER_DELAY;
        pending_port[i] = port;
        pending_record[i] = record;
        pending_take[i] = take;
        return;
      end
    end
    fail("bench record list overflow");
  endfunction

  // one clk edge of the writer: remove one head, then take arrivals
  function automatic void writer_edge(longint number);
    for (int step = 0; step < PORTS; step++) begin
      int port;
      port = (writer_pointer + step) % PORTS;
      if (queue_count[port] > 0) begin
        if (log_count < LOG_DEPTH) begin
          log_record[log_count] = queue_record[port][0];
          log_port[log_count] = port;
          log_take[log_count] = queue_take[port][0];
          log_written[log_count] = number;
          log_count++;
        end else begin
          model_dropped[port]++;
        end
        queue_record[port][0] = queue_record[port][1];
        queue_take[port][0] = queue_take[port][1];
        queue_count[port]--;
        writer_pointer = (port + 1) % PORTS;
        last_activity_edge = number;
        break;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < PENDING; i++) begin
        if (pending_valid[i] && pending_port[i] == port && pending_edge[i] == number) begin
          pending_valid[i] = 0;
          last_activity_edge = number;
          if (queue_count[port] < 2) begin
            queue_record[port][queue_count[port]] = pending_record[i];
            queue_take[port][queue_count[port]] = pending_take[i];
            queue_count[port]++;
          end else begin
            model_dropped[port]++;
          end
        end
      end
    end
    log_count_at[number % HISTORY] = log_count;
  endfunction

  function automatic bit model_quiet();
    for (int k = 0; k < PORTS; k++) if (queue_count[k] != 0) return 0;
    for (int i = 0; i < PENDING; i++) if (pending_valid[i]) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Check reset tracking
  // ==========================================================================
  // Edges are counted from the first posedge that samples the pin change.
  logic   rst_sampled;
  logic   rst_previous;
  longint rst_fall_edge;
  longint rst_rise_edge;
  real    rst_fall_time;
  real    rst_rise_time;
  bit     in_check_reset;
  longint cycle_zero_edge;
  bit     cycle_zero_known;
  longint cycle_zero_nominal;

  always @(posedge clk) rst_sampled <= rst_n;

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;

  // ==========================================================================
  // Ready expectations
  // ==========================================================================
  typedef enum int {READY_RUN, READY_FREE, READY_LOW, READY_ARMED} ready_mode_t;

  ready_mode_t ready_mode       [PORTS];
  longint      ready_low_until  [PORTS];
  longint      ready_high_by    [PORTS];
  longint      ready_fall_by    [PORTS];
  longint      ready_fell_edge  [PORTS];
  bit          ready_clearing   [PORTS];
  int          clear_low_edges  [PORTS];
  int          ready_changes    [PORTS];
  logic        ready_previous   [PORTS];
  bit          ready_by_test    [PORTS];

  function automatic void check_ready(longint number);
    for (int k = 0; k < PORTS; k++) begin
      if (obs_ready[k] !== ready_previous[k]) ready_changes[k]++;
      if (trace && obs_ready[k] !== ready_previous[k]) $display("edge %0d: obs%0d_ready %b", number, k, obs_ready[k]);
      if (obs_ready[k] !== 1'b0 && obs_ready[k] !== 1'b1)
        fail($sformatf("obs%0d_ready is unknown", k));
      if (ready_by_test[k]) begin
        ready_previous[k] = obs_ready[k];
        continue;
      end
      case (ready_mode[k])
        READY_RUN: begin
          if (obs_ready[k] !== 1'b1) fail($sformatf("obs%0d_ready low after edge %0d with no reset or clear", k, number));
        end
        READY_FREE: ;
        READY_LOW: begin
          if (obs_ready[k] === 1'b1) begin
            if (number <= ready_low_until[k])
              fail($sformatf("obs%0d_ready high after edge %0d, low expected until edge %0d", k, number, ready_low_until[k]));
            if (ready_clearing[k]) clear_low_edges[k] = int'(number - ready_fell_edge[k]);
            ready_mode[k] = READY_RUN;
            ready_clearing[k] = 0;
          end else if (number >= ready_high_by[k]) begin
            fail($sformatf("obs%0d_ready still low after edge %0d", k, number));
            ready_high_by[k] = number + 1000;
          end
        end
        READY_ARMED: begin
          if (obs_ready[k] === 1'b0) begin
            ready_mode[k] = READY_LOW;
            ready_clearing[k] = 1;
            ready_fell_edge[k] = number;
            ready_low_until[k] = number + CLEAR_LOW - 1;
            ready_high_by[k] = number + CLEAR_LOW + 5 + RISE_SLACK;
          end else if (number >= ready_fall_by[k]) begin
            fail($sformatf("obs%0d_ready did not fall for a CLEAR write by edge %0d", k, number));
            ready_mode[k] = READY_RUN;
          end
        end
      endcase
      ready_previous[k] = obs_ready[k];
    end
  endfunction

  function automatic void track_check_reset(longint number);
    if (rst_previous === 1'b1 && rst_sampled === 1'b0) begin
      rst_fall_edge = number;
      in_check_reset = 1;
      for (int k = 0; k < PORTS; k++) begin
        ready_mode[k] = READY_FREE;
        ready_clearing[k] = 0;
      end
    end
    if (in_check_reset && rst_sampled === 1'b0 && number == rst_fall_edge + RESET_LATENCY) begin
      model_reset();
      for (int k = 0; k < PORTS; k++) begin
        ready_mode[k] = READY_LOW;
        ready_low_until[k] = 64'h7FFF_FFFF_FFFF_FFFF;
        ready_high_by[k] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
    if (rst_previous === 1'b0 && rst_sampled === 1'b1) begin
      rst_rise_edge = number;
      for (int k = 0; k < PORTS; k++) begin
        ready_mode[k] = READY_LOW;
        ready_low_until[k] = number + RESET_LATENCY + SWEEP_EDGES - 1;
        ready_high_by[k] = number + RESET_LATENCY + SWEEP_EDGES + RISE_SLACK;
      end
      cycle_zero_nominal = number + RESET_LATENCY;
      cycle_zero_known = 0;
    end
    if (in_check_reset && rst_sampled === 1'b1 && number >= rst_rise_edge + RESET_LATENCY) in_check_reset = 0;
    rst_previous = rst_sampled;
  endfunction

  // ==========================================================================
  // Trigger expectations
  // ==========================================================================
  logic   trigger_previous;
  longint trigger_rise_edge;
  bit     trigger_free;
  bit     trigger_window;
  bit     trigger_window_fell;
  bit     trigger_window_due;
  bit     trigger_window_was_high;

  function automatic void check_trigger(longint number);
    bit due;
    due = trigger_due[number % 16];
    trigger_due[number % 16] = 0;
    if (trace && trigger !== trigger_previous) $display("edge %0d: trigger %b", number, trigger);
    if (in_check_reset || number <= rst_rise_edge + RESET_LATENCY) begin
      if (number >= rst_fall_edge + RESET_LATENCY + 2 && trigger !== 1'b0)
        fail($sformatf("trigger high in check reset after edge %0d", number));
      trigger_previous = trigger;
      return;
    end
    if (trigger !== 1'b0 && trigger !== 1'b1) fail("trigger is unknown");
    if (trigger === 1'b1 && trigger_previous !== 1'b1) trigger_rise_edge = number;
    if (trigger_free) begin
      trigger_previous = trigger;
      return;
    end
    if (due && trigger !== 1'b1)
      fail($sformatf("trigger low after edge %0d, four edges after a flagged load was taken", number));
    if (!due && trigger === 1'b1 && trigger_previous !== 1'b1)
      fail($sformatf("trigger rose at edge %0d with no flagged load taken four edges before", number));
    if (trigger === 1'b0 && trigger_previous === 1'b1) begin
      if (!trigger_window) fail($sformatf("trigger fell at edge %0d with no TRIGGER write", number));
      else if (trigger_window_fell) fail($sformatf("trigger fell twice for one TRIGGER write, at edge %0d", number));
      trigger_window_fell = 1;
    end
    if (trigger_window && due) trigger_window_due = 1;
    trigger_previous = trigger;
  endfunction

  function automatic void open_trigger_window();
    trigger_window = 1;
    trigger_window_fell = 0;
    trigger_window_due = 0;
    trigger_window_was_high = (trigger_previous === 1'b1);
  endfunction

  function automatic void close_trigger_window();
    if (trigger_window && trigger_window_was_high && !trigger_window_fell && !trigger_window_due && !in_check_reset)
      fail("a TRIGGER write of 1 did not clear the trigger");
    trigger_window = 0;
  endfunction

  // ==========================================================================
  // Observation streams
  // ==========================================================================
  int      stream_next    [PORTS];
  int      stream_end     [PORTS];
  int      stream_gap     [PORTS];
  int      stream_segment [PORTS];
  int      stream_jump    [PORTS];
  bit      stream_jumped  [PORTS];
  bit      stream_loop    [PORTS];
  bit      presenting     [PORTS];
  int      presented      [PORTS];

  // In free-flag mode the test judges the loads of a port from the log.
  bit      flags_free     [PORTS];
  longint  free_take      [PORTS][512];
  int      free_count     [PORTS];
  longint  latest_take    [PORTS];
  longint  previous_take  [PORTS];
  longint  flag_take_edge;

  // window and first-take bookkeeping
  longint  segment_first_take [SEGMENTS];
  longint  segment_last_take  [SEGMENTS];
  longint  segment_loads      [SEGMENTS];

  function automatic void drive_idle(int port);
    obs_valid[port] = 0;
    obs_kind[port]  = 1'($urandom);
    obs_agent[port] = 4'($urandom);
    obs_line[port]  = 3'($urandom);
    obs_field[port] = 4'($urandom);
    obs_data[port][31:0]    = $urandom;
    obs_data[port][511:480] = $urandom;
    obs_data[port][255:224] = $urandom;
  endfunction

  function automatic void present(int port, int index);
    logic [639:0] word;
    word = case_lines[index];
    obs_valid[port] = 1;
    obs_data[port]  = word[511:0];
    obs_kind[port]  = word[602];
    obs_agent[port] = word[606:603];
    obs_line[port]  = word[609:607];
    obs_field[port] = word[613:610];
    presenting[port] = 1;
    presented[port] = index;
  endfunction

  function automatic void take(int port, int index, longint number);
    logic [639:0] word;
    int segment;
    word = case_lines[index];
    segment = line_segment(index);
    if (trace) $display("edge %0d: port %0d takes line %0d, kind %b, flag %b", number, port, index, word[602], word[600]);
    if (segment_first_take[segment] < 0 || number < segment_first_take[segment]) segment_first_take[segment] = number;
    if (number > segment_last_take[segment]) segment_last_take[segment] = number;
    last_activity_edge = number;
    previous_take[port] = latest_take[port];
    latest_take[port] = number;
    if (word[602]) begin
      model_stores[port]++;
      if (word[601]) model_unmapped[port]++;
    end else if (flags_free[port]) begin
      model_loads[port]++;
      if (free_count[port] < 512) free_take[port][free_count[port]] = number;
      free_count[port]++;
    end else begin
      model_loads[port]++;
      segment_loads[segment]++;
      if (word[600]) begin
        flag_take_edge = number;
        model_violations[port]++;
        schedule_record(port, word[599:512], number);
        trigger_due[(number + TRIGGER_DELAY) % 16] = 1;
      end
    end
  endfunction

  function automatic void start_segment(int port, int segment);
    stream_segment[port] = segment;
    stream_next[port] = seg_first[segment][port];
    stream_end[port] = seg_first[segment][port] + seg_count[segment][port];
    if (seg_count[segment][port] == 0) stream_end[port] = stream_next[port];
    stream_gap[port] = seg_count[segment][port] > 0 ? int'(case_lines[stream_next[port]][631:624]) : 0;
    presenting[port] = 0;
  endfunction

  // The item driven here is sampled at the next edge, with the ready seen now.
  function automatic void drive_port(int port, longint number);
    if (stream_jump[port] >= 0 && obs_ready[port] === 1'b0) begin
      start_segment(port, stream_jump[port]);
      stream_jump[port] = -1;
      stream_jumped[port] = 1;
    end
    if (!presenting[port] && stream_loop[port] && stream_next[port] >= stream_end[port])
      start_segment(port, stream_segment[port]);
    if (!presenting[port]) begin
      if (stream_next[port] < stream_end[port] && stream_gap[port] == 0) begin
        present(port, stream_next[port]);
        stream_next[port]++;
        if (stream_next[port] < stream_end[port]) stream_gap[port] = int'(case_lines[stream_next[port]][631:624]);
      end else begin
        if (stream_gap[port] > 0) stream_gap[port]--;
        drive_idle(port);
      end
    end
    if (presenting[port] && obs_ready[port] === 1'b1) begin
      take(port, presented[port], number + 1);
      presenting[port] = 0;
    end
  endfunction

  function automatic bit stream_done(int port);
    return !presenting[port] && stream_next[port] >= stream_end[port];
  endfunction

  // ==========================================================================
  // Per-cycle step at the falling edge of clk
  // ==========================================================================
  // Outputs are sampled here, half a period after the edge that set them, and
  // inputs for the next edge are driven here.
  always @(negedge clk) begin
    longint number;
    number = edge_count;
    track_check_reset(number);
    check_ready(number);
    check_trigger(number);
    writer_edge(number);
    for (int k = 0; k < PORTS; k++) drive_port(k, number);
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  int     prst_low_edges;
  bit     apb_active;
  real    apb_setup_time;
  longint apb_start_edge;
  longint apb_end_edge;
  int     apb_timeout_cycles;
  int     transfers;
  bit     apb_start_now;
  bit     apb_keep_select;
  real    apb_setup_begin;
  real    apb_ready_time;
  int     apb_most_cycles;
  int     pready_rises;
  logic   pready_previous;

  always @(posedge pclk) begin
    if (presetn === 1'b0) prst_low_edges <= prst_low_edges + 1;
    else prst_low_edges <= 0;
  end

  // pready rises, counted just before each pclk edge
  always @(negedge pclk) begin
    #(pclk_period * 0.45);
    if (apb_pready === 1'b1 && pready_previous !== 1'b1) pready_rises++;
    pready_previous = apb_pready;
  end

  // outputs while the APB reset acts, sampled just before each pclk edge
  always @(negedge pclk) begin
    #(pclk_period * 0.4);
    if (presetn === 1'b0 && prst_low_edges >= 3) begin
      if (apb_pready !== 1'b0 || apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)
        fail($sformatf("APB reset acts but pready %b, prdata %h, pslverr %b", apb_pready, apb_prdata, apb_pslverr));
    end
  end

  function automatic bit decoded(logic [11:0] address);
    if (address[1:0] != 2'b00) return 0;
    if (address inside {ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_TRIGGER, ADDR_LOG_INDEX, ADDR_CYCLE_LO, ADDR_CYCLE_HI}) return 1;
    if (address >= ADDR_LOG_WORD && address <= ADDR_LOG_WORD + 12) return 1;
    if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 12'h080 && address[4:0] <= 5'h10) return 1;
    if (address >= ADDR_MAP && address <= 12'h5FC) return 1;
    return 0;
  endfunction

  task automatic apb_idle();
    apb_psel    = 0;
    apb_penable = 0;
    apb_paddr   = 12'($urandom);
    apb_pwrite  = 1'($urandom);
    apb_pwdata  = $urandom;
    apb_pstrb   = 4'($urandom);
    apb_pprot   = 3'($urandom);
  endtask

  // One transfer. Returns completed = 0 when an APB reset abandoned it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                              output bit completed);
    int  waited;
    bit  wait_for_reset;
    completed = 0;
    rdata = 'x;
    error = 'x;
    if (apb_start_now) apb_start_now = 0;
    else @(negedge pclk);
    while (presetn !== 1'b1) @(negedge pclk);
    apb_active = 1;
    apb_psel    = 1;
    apb_penable = 0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : $urandom;
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'($urandom);
    apb_setup_time = $realtime + pclk_period / 2.0;
    apb_setup_begin = $realtime - pclk_period / 2.0;
    apb_start_edge = edge_count;
    wait_for_reset = (rst_n === 1'b0 && $realtime - rst_fall_time > 4 * clk_period);
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    forever begin
      #(pclk_period * 0.4);

      // an APB reset abandons the transfer
      if (presetn !== 1'b1) break;

      if (apb_pready === 1'b1) begin
        if (waited == 0) fail($sformatf("APB transfer to %h completed with no wait state", address));
        apb_ready_time = $realtime - pclk_period * 0.9;
        completed = 1;
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_end_edge = edge_count;
        break;
      end
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown in a transfer to %h", address));
      waited++;
      if (waited > apb_timeout_cycles) begin
        fail($sformatf("APB %s at %h never completed", write ? "write" : "read", address));
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    if (apb_keep_select && completed) apb_start_now = 1;
    else apb_idle();
    apb_active = 0;
    transfers++;
    if (completed) check_completion_time(address);
    if (completed) begin
      if (wait_for_reset && rst_rise_time < apb_setup_time)
        fail($sformatf("APB transfer to %h completed during a check reset", address));
      if (error !== (!decoded(address) || (write && strobe != 4'hF)))
        fail($sformatf("APB %s at %h strobe %h: pslverr %b", write ? "write" : "read", address, strobe, error));
      if (!write && !decoded(address) && rdata !== 32'h0)
        fail($sformatf("read of undecoded address %h returned %h", address, rdata));
      if (!write && ^rdata === 1'bx) fail($sformatf("read of %h returned unknown bits %h", address, rdata));
    end
  endtask

  // A transfer completes within ten pclk cycles of the start of its setup
  // cycle, or of the end of a check reset at the logic that it met. A
  // LOG_WORD access may wait longer for the log writer.
  function automatic void check_completion_time(logic [11:0] address);
    real from;
    real reset_end;
    int  cycles;
    if (address >= ADDR_LOG_WORD && address <= ADDR_LOG_WORD + 12) return;
    if (in_check_reset || rst_n !== 1'b1) return;
    from = apb_setup_begin;
    reset_end = edge_time(rst_rise_edge + RESET_LATENCY);
    if (reset_end > from) from = reset_end;
    cycles = int'($ceil((apb_ready_time + pclk_period - from) / pclk_period - 0.01));
    if (cycles > apb_most_cycles) apb_most_cycles = cycles;
    if (cycles > 10)
      fail($sformatf("APB transfer to %h completed %0d pclk cycles after its setup or the end of a check reset", address, cycles));
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   completed;
    apb_transfer(0, address, 32'h0, 4'h0, data, error, completed);
    if (!completed) fail($sformatf("read of %h abandoned with no APB reset", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic error;
    bit   completed;
    if (address == ADDR_TRIGGER && data[0] && strobe == 4'hF) open_trigger_window();
    if (address == ADDR_CONTROL && strobe == 4'hF) arm_clears(data[3:0]);
    apb_transfer(1, address, data, strobe, unused, error, completed);
    if (!completed) fail($sformatf("write of %h abandoned with no APB reset", address));
    if (address == ADDR_CONTROL && strobe == 4'hF) settle_control(data);
    if (address == ADDR_TRIGGER && data[0] && strobe == 4'hF) begin
      repeat (2) @(negedge clk);
      close_trigger_window();
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h: read %h, expected %h", what, address, data, expected));
  endtask

  // ==========================================================================
  // Control side effects
  // ==========================================================================
  function automatic void arm_clears(logic [3:0] ports);
    for (int k = 0; k < PORTS; k++) begin
      if (ports[k] && ready_mode[k] == READY_RUN) begin
        ready_mode[k] = READY_ARMED;
        ready_fall_by[k] = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    end
  endfunction

  task automatic settle_control(logic [31:0] data);
    for (int k = 0; k < PORTS; k++)
      if (data[k] && ready_mode[k] == READY_ARMED) ready_fall_by[k] = edge_count + 3;
    if (data[8] || data[9]) begin
      // the log and counters change at one clk edge inside the transfer
      @(negedge clk);
      if (data[8]) log_count = 0;
      if (data[9]) model_count_clear();
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================
  logic [7:0] map_shadow [64][2];
  bit         map_known  [64][2];

  task automatic program_maps(int segment);
    for (int i = 0; i < line_count; i++) begin
      if (line_type(i) == TYPE_MAP && line_segment(i) == segment) begin
        int agent;
        int slot;
        agent = int'(case_lines[i][13:8]);
        slot = int'(case_lines[i][14]);
        reg_write(ADDR_MAP + 12'(8 * agent + 4 * slot), {24'h0, case_lines[i][7:0]});
        map_shadow[agent][slot] = case_lines[i][7:0];
        map_known[agent][slot] = 1;
      end
    end
  endtask

  task automatic check_maps();
    for (int g = 0; g < 64; g++)
      for (int s = 0; s < 2; s++)
        if (map_known[g][s]) reg_expect(ADDR_MAP + 12'(8 * g + 4 * s), {24'h0, map_shadow[g][s]}, $sformatf("MAP %0d slot %0d", g, s));
  endtask

  function automatic void forget_maps();
    for (int g = 0; g < 64; g++) begin
      map_known[g][0] = 0;
      map_known[g][1] = 0;
    end
  endfunction

  task automatic check_counters(int port);
    reg_expect(ADDR_COUNTERS + 12'(32 * port + 0),  model_loads[port],      $sformatf("LOADS %0d", port));
    reg_expect(ADDR_COUNTERS + 12'(32 * port + 4),  model_stores[port],     $sformatf("STORES %0d", port));
    reg_expect(ADDR_COUNTERS + 12'(32 * port + 8),  model_violations[port], $sformatf("VIOLATIONS %0d", port));
    reg_expect(ADDR_COUNTERS + 12'(32 * port + 12), model_dropped[port],    $sformatf("DROPPED %0d", port));
    reg_expect(ADDR_COUNTERS + 12'(32 * port + 16), model_unmapped[port],   $sformatf("UNMAPPED %0d", port));
  endtask

  task automatic check_all_counters();
    for (int k = 0; k < PORTS; k++) check_counters(k);
  endtask

  function automatic logic [37:0] expected_stamp(longint take);
    return 38'(take - 1 - cycle_zero_edge);
  endfunction

  // CYCLE is zero after the last edge at which the check reset acts
  function automatic void learn_cycle_zero(longint take, logic [37:0] stamp);
    longint zero;
    zero = take - 1 - longint'(stamp);
    if (zero != cycle_zero_nominal)
      fail($sformatf("log stamp %0d for the load taken at edge %0d puts CYCLE zero at edge %0d, expected %0d",
                     stamp, take, zero, cycle_zero_nominal));
    if (trace) $display("CYCLE zero at edge %0d, nominal %0d", zero, cycle_zero_nominal);
    cycle_zero_edge = zero;
    cycle_zero_known = 1;
  endfunction

  task automatic check_entry(int index, int skip_words = 0);
    logic [31:0] word [4];
    logic [127:0] seen;
    logic [127:0] expected;
    reg_write(ADDR_LOG_INDEX, 32'(index));
    for (int w = skip_words; w < 4; w++) reg_read(ADDR_LOG_WORD + 12'(4 * w), word[w]);
    seen = {word[3], word[2], word[1], word[0]};
    if (!cycle_zero_known) learn_cycle_zero(log_take[index], seen[127:90]);
    expected = {expected_stamp(log_take[index]), 2'(log_port[index]), log_record[index]};
    if (seen !== expected)
      fail($sformatf("log entry %0d: read %h, expected %h (port %0d, load taken at edge %0d)",
                     index, seen, expected, log_port[index], log_take[index]));
  endtask

  task automatic check_status_idle();
    logic [31:0] data;
    logic [3:0]  ready_now;
    reg_read(ADDR_STATUS, data);
    for (int k = 0; k < PORTS; k++) ready_now[k] = obs_ready[k];
    if (data[16:8] !== 9'(log_count) || data[5] !== (log_count == LOG_DEPTH) || data[3:0] !== ready_now
        || data[4] !== trigger || data[31:17] !== 0 || data[7:6] !== 0)
      fail($sformatf("STATUS read %h, expected count %0d, full %0d, ready %b, trigger %b",
                     data, log_count, log_count == LOG_DEPTH, ready_now, trigger));
  endtask

  task automatic check_log();
    check_status_idle();
    for (int i = 0; i < log_count; i++) check_entry(i);
  endtask

  // CYCLE is sampled at one edge inside the transfer
  task automatic check_cycle();
    logic [31:0] low;
    logic [31:0] high;
    longint first;
    longint last;
    reg_read(ADDR_CYCLE_LO, low);
    first = apb_start_edge;
    last = apb_end_edge;
    reg_read(ADDR_CYCLE_HI, high);
    if (cycle_zero_known && (longint'(low) < first - cycle_zero_edge - 1 || longint'(low) > last - cycle_zero_edge))
      fail($sformatf("CYCLE_LO read %0d, expected %0d to %0d", low, first - cycle_zero_edge - 1, last - cycle_zero_edge));
    if (!cycle_zero_known && (longint'(low) < first - cycle_zero_nominal - 2 || longint'(low) > last - cycle_zero_nominal + 1))
      fail($sformatf("CYCLE_LO read %0d, expected about %0d to %0d", low, first - cycle_zero_nominal, last - cycle_zero_nominal));
    if (high !== 32'h0) fail($sformatf("CYCLE_HI read %h, expected 0", high));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  // A looped segment repeats until stop_loops, so its items must give the
  // same result on every pass.
  task automatic start(int segment, logic [3:0] ports = 4'hF, int jump = -1, bit loop = 0);
    @(negedge clk);
    for (int k = 0; k < PORTS; k++) begin
      if (ports[k]) begin
        start_segment(k, segment);
        stream_jump[k] = jump;
        stream_jumped[k] = 0;
        stream_loop[k] = loop;
      end
    end
  endtask

  task automatic stop_loops();
    @(negedge clk);
    for (int k = 0; k < PORTS; k++) stream_loop[k] = 0;
  endtask

  task automatic wait_streams(logic [3:0] ports = 4'hF);
    bit done;
    do begin
      @(negedge clk);
      #0.01;
      done = 1;
      for (int k = 0; k < PORTS; k++) if (ports[k] && (!stream_done(k) || stream_jump[k] >= 0)) done = 0;
    end while (!done);
  endtask

  task automatic play(int segment, logic [3:0] ports = 4'hF);
    start(segment, ports);
    wait_streams(ports);
  endtask

  // counters lag the pins by up to 16 cycles
  task automatic wait_quiet();
    do @(negedge clk); while (!model_quiet() || edge_count < last_activity_edge + 20);
  endtask

  task automatic wait_ready_all();
    int waited;
    waited = 0;
    while (obs_ready !== 4'hF) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * SWEEP_EDGES + 400) begin
        fail("ready did not rise after reset");
        break;
      end
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_reset_pulse(real length);
    @(negedge clk);
    #0.1;
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real length);
    @(negedge pclk);
    #1.3;
    presetn = 0;
    #(length);
    presetn = 1;
  endtask

  task automatic startup();
    rst_n = 0;
    presetn = 0;
    #60.0;
    fork
      begin
        @(negedge pclk);
        #1.3;
        presetn = 1;
      end
      begin
        @(negedge clk);
        #0.1;
        rst_n = 1;
      end
    join
    wait_ready_all();
    idle_cycles(2);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    forget_maps();
  endtask

  // Runs that start from random registers are given +verilator+rand+reset+2.
  // Their pins before the first edge show that the start is not all zeros.
  task automatic check_random_start();
    logic [38:0] pins;
    #0.1;
    pins = {apb_prdata, apb_pready, apb_pslverr, obs_ready, trigger};
    $display("start state at the pins: prdata %h, pready %b, pslverr %b, ready %b, trigger %b",
             apb_prdata, apb_pready, apb_pslverr, obs_ready, trigger);
    if (pins === '0) fail("the design starts from zeros, not from random registers");
  endtask

  task automatic check_reset_values();
    check_cycle();
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_TRIGGER, 32'h0, "TRIGGER after reset");
    reg_expect(ADDR_LOG_INDEX, 32'h0, "LOG_INDEX after reset");
    check_status_idle();
    check_all_counters();
    for (int g = 0; g < 64; g++) begin
      reg_expect(ADDR_MAP + 12'(8 * g), 32'h0, "MAP after reset");
      reg_expect(ADDR_MAP + 12'(8 * g + 4), 32'h0, "MAP after reset");
    end
  endtask

  // both resets from a random start, falling at time zero and rising
  // together at their minimum length
  task automatic startup_together();
    rst_n = 0;
    presetn = 0;
    check_random_start();
    #(40.0 - $realtime);
    rst_n = 1;
    presetn = 1;
    wait_ready_all();
    idle_cycles(2);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    forget_maps();
    check_reset_values();
  endtask

  function automatic void compare_python_log(int segment);
    longint base;
    base = segment_first_take[segment];
    if (log_lines[segment] != log_count)
      fail($sformatf("bench log holds %0d entries, the model %0d", log_count, log_lines[segment]));
    for (int i = 0; i < log_lines[segment] && i < log_count; i++) begin
      logic [127:0] python;
      logic [127:0] bench;
      python = case_lines[log_first[segment] + i][127:0];
      bench = {38'(log_take[i] - base), 2'(log_port[i]), log_record[i]};
      if (python !== bench) fail($sformatf("entry %0d: bench %h, model %h", i, bench, python));
    end
  endfunction

  function automatic void compare_python_counters(int segment);
    for (int k = 0; k < PORTS; k++) begin
      logic [159:0] python;
      logic [159:0] bench;
      if (counter_line[segment][k] < 0) continue;
      python = case_lines[counter_line[segment][k]][159:0];
      bench = {model_unmapped[k], model_dropped[k], model_violations[k], model_stores[k], model_loads[k]};
      if (python !== bench) fail($sformatf("port %0d counters: bench %h, model %h", k, bench, python));
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: full-rate traffic on four ports
  // --------------------------------------------------------------------------
  task automatic test_workload();
    real bits;
    real window;
    startup();
    program_maps(0);
    play(1);
    play(2);
    window = (segment_last_take[2] - segment_first_take[2] + 1) * clk_period;
    bits = real'(segment_loads[2]) * 512.0;
    $display("FIGURE window_start_ns %0.3f", edge_time(segment_first_take[2]));
    $display("FIGURE window_end_ns %0.3f", edge_time(segment_last_take[2]));
    $display("FIGURE throughput_gbps %0.1f", bits / window);
    wait_quiet();
    check_all_counters();
    check_log();
    check_cycle();
  endtask

  // --------------------------------------------------------------------------
  // order: same-row spacing and store-load forwarding
  // --------------------------------------------------------------------------
  task automatic test_order();
    startup();
    program_maps(0);
    play(1);
    wait_quiet();
    check_all_counters();
    check_log();
  endtask

  // --------------------------------------------------------------------------
  // flood: every port flags every cycle, log reads meanwhile
  // --------------------------------------------------------------------------
  task automatic read_log_during_traffic();
    int next;
    logic [31:0] data;
    next = 0;
    while (!(stream_done(0) && stream_done(1) && stream_done(2) && stream_done(3))) begin
      longint first;
      int lowest;
      int highest;
      reg_read(ADDR_STATUS, data);
      first = apb_start_edge;
      lowest = log_count_at[(first - 8) % HISTORY];
      highest = log_count_at[apb_end_edge % HISTORY];
      if (int'(data[16:8]) < lowest || int'(data[16:8]) > highest)
        fail($sformatf("LOG_COUNT read %0d during writes, expected %0d to %0d", data[16:8], lowest, highest));
      if (next < log_count && log_written[next] + 16 < edge_count) begin
        check_entry(next);
        next++;
      end
    end
  endtask

  task automatic test_flood();
    logic [31:0] data;
    startup();
    play(1);
    wait_quiet();
    start(2);
    read_log_during_traffic();
    wait_streams();
    wait_quiet();
    compare_python_log(2);
    compare_python_counters(2);
    check_all_counters();
    check_log();

    // restart the log, refill a few entries
    reg_write(ADDR_CONTROL, 32'h100);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after LOG_RESTART");
    check_status_idle();
    play(3);
    wait_quiet();
    compare_python_log(3);
    compare_python_counters(3);
    check_all_counters();
    check_log();

    // counters to zero
    reg_write(ADDR_CONTROL, 32'h200);
    check_all_counters();
    reg_read(ADDR_CONTROL, data);
    if (data !== 32'h0) fail($sformatf("CONTROL read %h after COUNT_CLEAR", data));
  endtask

  // --------------------------------------------------------------------------
  // map: slot rules, unmapped stores, remapping during traffic
  // --------------------------------------------------------------------------
  task automatic test_map();
    startup();
    program_maps(0);
    check_maps();
    play(1);
    wait_quiet();
    check_all_counters();
    check_log();
    play(2);

    // agent 3 is silent in segment 3, so either map is right for it
    start(3);
    program_maps(3);
    if (stream_done(0) || stream_done(1) || stream_done(2) || stream_done(3))
      fail("traffic ended before the map writes completed");
    wait_streams();
    play(4);
    program_maps(4);
    play(5);
    wait_quiet();
    check_all_counters();
    check_log();

    // every slot of the last-store table
    program_maps(6);
    play(6);
    wait_quiet();
    check_all_counters();

    // map writes meet a store of agent 9 in the same cycle
    start(7, 4'hF, -1, 1);
    idle_cycles(10);
    program_maps(7);
    stop_loops();
    wait_streams();
    play(8);
    wait_quiet();
    check_all_counters();
    check_log();
    check_maps();
  endtask

  // --------------------------------------------------------------------------
  // clear: one port at a time, then all four, in mid-traffic
  // --------------------------------------------------------------------------
  task automatic check_control_clearing();
    logic [31:0] data;
    int changes_then [PORTS];
    for (int k = 0; k < PORTS; k++) changes_then[k] = ready_changes[k];
    reg_read(ADDR_CONTROL, data);
    for (int k = 0; k < PORTS; k++) begin
      if (ready_changes[k] != changes_then[k] || ready_mode[k] == READY_ARMED) continue;
      if (data[k] !== (ready_mode[k] == READY_LOW))
        fail($sformatf("CONTROL.CLEAR[%0d] read %b while port %s", k, data[k], ready_mode[k] == READY_LOW ? "clears" : "runs"));
    end
    if (data[31:4] !== 0) fail($sformatf("CONTROL read %h", data));
  endtask

  task automatic test_clear();
    int single_most;
    startup();
    program_maps(0);
    play(1);
    wait_quiet();

    start(2, 4'hF, 3);
    idle_cycles(10);
    for (int k = 0; k < PORTS; k++) begin
      reg_write(ADDR_CONTROL, 32'(1 << k));
      check_control_clearing();
      if (k == 0) reg_write(ADDR_CONTROL, 32'h1);
    end
    wait_streams();
    for (int k = 0; k < PORTS; k++) if (!stream_jumped[k]) fail($sformatf("port %0d traffic ended before its clear", k));
    wait_quiet();
    single_most = 0;
    for (int k = 1; k < PORTS; k++) if (clear_low_edges[k] > single_most) single_most = clear_low_edges[k];
    $display("ready low for %0d, %0d, %0d, %0d edges per clear", clear_low_edges[0], clear_low_edges[1], clear_low_edges[2], clear_low_edges[3]);
    if (clear_low_edges[0] > single_most + 2) fail("a second CLEAR write lengthened the clear");
    check_all_counters();
    check_log();

    start(4, 4'hF, 5);
    idle_cycles(7);
    reg_write(ADDR_CONTROL, 32'hF);
    check_control_clearing();
    wait_streams();
    for (int k = 0; k < PORTS; k++) if (!stream_jumped[k]) fail($sformatf("port %0d traffic ended before its clear", k));
    wait_quiet();
    check_control_clearing();
    check_all_counters();
    check_log();
  endtask

  // --------------------------------------------------------------------------
  // reset: each reset alone and both together, at the minimum length
  // --------------------------------------------------------------------------
  // An access to a MAP entry meets the reset. A read returns the entry as
  // written earlier or as reset, and a write leaves either value.
  task automatic access_across_reset(bit write, logic [11:0] address, logic [31:0] earlier, logic [31:0] value,
                                     output bit completed);
    logic [31:0] data;
    logic error;
    apb_transfer(write, address, value, 4'hF, data, error, completed);
    if (completed && !write && data !== earlier && (data !== 32'h0 || address < ADDR_MAP))
      fail($sformatf("read of %h across a reset returned %h, expected %h or 0", address, data, earlier));
  endtask

  // the APB reset pulse ends just earlier a pclk edge, which takes the setup
  task automatic first_access_after_apb_reset();
    while (apb_active) @(negedge pclk);
    apb_start_now = 1;
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after the APB reset");
  endtask

  task automatic arm_jump(int segment);
    @(negedge clk);
    for (int k = 0; k < PORTS; k++) begin
      stream_jump[k] = segment;
      stream_jumped[k] = 0;
    end
  endtask

  // Segment 1 follows every check reset and segment 2 is background traffic.
  task automatic reset_event(int number, bit check, bit apb, bit write, real offset);
    bit completed;
    logic [11:0] address;
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] data;
    address = ADDR_MAP + 12'(8 * (number % 64) + 4 * (number % 2));
    earlier = 32'(number % 127 + 1);
    value = 32'(earlier ^ 32'h55);

    // the post-reset segment has played; check it, then start the background
    wait_streams();
    wait_quiet();
    check_counters(number % PORTS);
    check_log();
    check_cycle();
    reg_write(address, earlier);
    start(2, 4'hF, check ? 1 : -1);
    idle_cycles(20 + 3 * number);

    // the reset starts at an offset from the transfer's first pclk edge
    @(negedge pclk);
    fork
      access_across_reset(write, address, earlier, value, completed);
      if (check) begin
        #(offset);
        check_reset_pulse(40.0);
      end
      if (apb) begin
        #(offset);
        apb_reset_pulse(40.0);
        first_access_after_apb_reset();
      end
    join
    if (!apb && !completed) fail("an APB transfer was abandoned with no APB reset");
    if (write) begin
      reg_read(address, data);
      if (check && data !== value && data !== 32'h0)
        fail($sformatf("MAP written across a check reset reads %h, expected %h or 0", data, value));
      if (!check && data !== value && data !== earlier)
        fail($sformatf("MAP written across an APB reset reads %h, expected %h or %h", data, value, earlier));
    end

    // the checking logic ran through the APB reset; finish with a check reset
    if (!check) begin
      for (int k = 0; k < PORTS; k++) if (stream_jumped[k]) fail($sformatf("port %0d jumped in an APB reset", k));
      wait_streams();
      wait_quiet();
      check_all_counters();
      check_log();
      arm_jump(1);
      check_reset_pulse(40.0);
    end
  endtask

  task automatic test_reset();
    startup_together();
    play(1);
    wait_quiet();
    check_all_counters();
    check_log();

    // offsets run from before the setup edge to past the completing edge
    for (int i = 0; i < 12; i++) reset_event(i, 1, 0, i % 3 == 2, 2.0 + 6.9 * i);
    for (int i = 12; i < 19; i++) reset_event(i, 0, 1, i % 2, 5.0 + 10.0 * (i - 12));
    for (int i = 19; i < 25; i++) reset_event(i, 1, 1, i % 2, 1.0 + 11.3 * (i - 19));
    wait_streams();
    wait_quiet();
    check_all_counters();
    check_log();
    both_resets_across_slot();
  endtask

  // --------------------------------------------------------------------------
  // reset_start: each reset alone at its minimum length from a random start
  // --------------------------------------------------------------------------
  task automatic test_reset_start();
    logic [31:0] data;

    // APB reset alone, with clk still held
    rst_n = 1;
    presetn = 0;
    check_random_start();
    #(40.0 - $realtime);
    presetn = 1;
    repeat (3) @(posedge pclk);
    #1.0;
    if (apb_pready !== 1'b0 || apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)
      fail($sformatf("after the APB reset alone: pready %b, prdata %h, pslverr %b", apb_pready, apb_prdata, apb_pslverr));

    // Check reset alone, from the first clk edge. No edge has sampled rst_n
    // yet, so the bench takes it as high until then.
    @(negedge pclk);
    rst_previous = 1'b1;
    rst_n = 0;
    clk_held = 0;
    #40.0;
    rst_n = 1;
    wait_ready_all();
    idle_cycles(2);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    forget_maps();
    check_reset_values();

    // traffic against the model, then a MAP entry written and read back
    play(1);
    wait_quiet();
    check_all_counters();
    check_log();
    check_cycle();
    reg_write(ADDR_MAP + 12'h018, 32'h0000_008A);
    reg_read(ADDR_MAP + 12'h018, data);
    if (data !== 32'h0000_008A) fail($sformatf("MAP read %h after the resets, expected 0000008a", data));
  endtask

  // --------------------------------------------------------------------------
  // trigger: latency, hold, clear, and set winning over clear
  // --------------------------------------------------------------------------
  // COUNT_CLEAR meets traffic at an unknown edge inside the transfer. Each
  // counter then holds the events after that edge. The counters lag the
  // bench by up to 16 edges, so the early snapshot is taken 17 edges ahead.
  logic [31:0] counts_early [PORTS][5];
  logic [31:0] counts_late  [PORTS][5];

  function automatic void snapshot_counts(output logic [31:0] counts [PORTS][5]);
    for (int k = 0; k < PORTS; k++) begin
      counts[k][0] = model_loads[k];
      counts[k][1] = model_stores[k];
      counts[k][2] = model_violations[k];
      counts[k][3] = model_dropped[k];
      counts[k][4] = model_unmapped[k];
    end
  endfunction

  task automatic count_clear_in_traffic();
    logic [31:0] unused;
    logic error;
    bit completed;
    @(negedge clk);
    snapshot_counts(counts_early);
    idle_cycles(17);
    apb_transfer(1, ADDR_CONTROL, 32'h200, 4'hF, unused, error, completed);
    @(negedge clk);
    snapshot_counts(counts_late);
  endtask

  task automatic check_counters_after_clear();
    logic [31:0] now [PORTS][5];
    logic [31:0] data;
    snapshot_counts(now);
    for (int k = 0; k < PORTS; k++) begin
      for (int c = 0; c < 5; c++) begin
        reg_read(ADDR_COUNTERS + 12'(32 * k + 4 * c), data);
        if (data < now[k][c] - counts_late[k][c] || data > now[k][c] - counts_early[k][c])
          fail($sformatf("counter %0d of port %0d read %0d after COUNT_CLEAR in traffic, expected %0d to %0d",
                         c, k, data, now[k][c] - counts_late[k][c], now[k][c] - counts_early[k][c]));
        case (c)
          0: model_loads[k] = data;
          1: model_stores[k] = data;
          2: model_violations[k] = data;
          3: model_dropped[k] = data;
          default: model_unmapped[k] = data;
        endcase
      end
    end
  endtask

  task automatic test_trigger();
    logic [31:0] data;
    startup();
    for (int k = 0; k < PORTS; k++) begin
      reg_expect(ADDR_TRIGGER, 32'h0, "TRIGGER before a flag");
      play(1, 4'(1 << k));
      idle_cycles(40);
      reg_expect(ADDR_TRIGGER, 32'h1, "TRIGGER after a flag");
      reg_read(ADDR_STATUS, data);
      if (data[4] !== 1'b1) fail("STATUS.trigger low while the trigger is high");
      reg_write(ADDR_TRIGGER, 32'h0);
      reg_write(ADDR_TRIGGER, 32'h1, 4'h1);
      idle_cycles(10);
      reg_write(ADDR_TRIGGER, 32'hFFFF_FFFF);
      reg_expect(ADDR_TRIGGER, 32'h0, "TRIGGER after clearing");
    end

    // a flag every cycle: a clear never shows
    start(2);
    idle_cycles(20);
    repeat (3) reg_write(ADDR_TRIGGER, 32'h1);
    count_clear_in_traffic();
    if (stream_done(0)) fail("the flagging traffic ended before COUNT_CLEAR");
    wait_streams();
    wait_quiet();
    check_counters_after_clear();
    idle_cycles(10);
    reg_write(ADDR_TRIGGER, 32'h1);
    play(3);
    wait_quiet();
    reg_write(ADDR_TRIGGER, 32'h1);
    check_all_counters();
  endtask

  // --------------------------------------------------------------------------
  // registers: decode, strobes, read-only and read-as-zero bits
  // --------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] undecoded [27] = '{12'h001, 12'h006, 12'h403, 12'h5FF, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h024, 12'h028, 12'h02C,
                                  12'h048, 12'h04C, 12'h080, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134,
                                  12'h158, 12'h17C, 12'h180, 12'h200, 12'h3FC, 12'h600, 12'h800, 12'hFFC};
    startup();
    check_reset_values();

    // map entries hold eight bits each
    program_maps(0);
    reg_write(ADDR_MAP + 12'h1F4, 32'hFFFF_FF00 | 32'(map_shadow[62][1]));
    check_maps();

    // undecoded addresses and partial strobes change nothing
    foreach (undecoded[i]) begin
      reg_write(undecoded[i], 32'hFFFF_FFFF);
      reg_read(undecoded[i], data);
    end
    for (int strobe = 0; strobe < 15; strobe++) begin
      reg_write(ADDR_MAP + 12'h008, 32'hFFFF_FFFF, 4'(strobe));
      reg_write(ADDR_LOG_INDEX, 32'hFFFF_FFFF, 4'(strobe));
      reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'(strobe));
    end
    check_maps();
    program_maps(2);
    check_maps();
    reg_expect(ADDR_LOG_INDEX, 32'h0, "LOG_INDEX after partial writes");
    reg_write(ADDR_LOG_INDEX, 32'h0000_01A5);
    reg_expect(ADDR_LOG_INDEX, 32'h0000_00A5, "LOG_INDEX");
    reg_write(ADDR_LOG_INDEX, 32'hFFFF_FF5A);
    reg_expect(ADDR_LOG_INDEX, 32'h0000_005A, "LOG_INDEX");

    // read-only registers ignore writes
    play(1);
    wait_quiet();
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (int k = 0; k < PORTS; k++)
      for (int c = 0; c < 5; c++) reg_write(ADDR_COUNTERS + 12'(32 * k + 4 * c), 32'h1234_5678);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_CYCLE_LO, 32'h0);
    reg_write(ADDR_LOG_WORD, 32'h0);
    check_all_counters();
    check_log();
    check_cycle();
    check_cycle();

    // log restart and counter clear read back as zero
    reg_write(ADDR_CONTROL, 32'h300);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after LOG_RESTART and COUNT_CLEAR");
    check_all_counters();
    check_status_idle();
    reg_write(ADDR_TRIGGER, 32'h1);
    check_status_idle();
  endtask

  // --------------------------------------------------------------------------
  // review: one case for each review finding
  // --------------------------------------------------------------------------
  task automatic test_review();
    bit completed;
    logic [31:0] data;
    startup();
    program_maps(0);

    // S1: stores of 1,000 and more until ready falls, then loads of 3
    start(1, 4'hF, 2);
    idle_cycles(30);
    reg_write(ADDR_CONTROL, 32'hF);
    wait_streams();
    wait_quiet();
    check_all_counters();
    check_log();

    // S3: slot 0 of agent 3 moves to a low field
    play(3);
    program_maps(3);
    play(4);

    // M3: unmapped stores
    play(5);
    wait_quiet();
    check_all_counters();
    check_log();

    // M1: four ports flag every cycle and a log read waits for the writer.
    // The first read is abandoned by an APB reset while it waits.
    start(6, 4'hF, 7);
    idle_cycles(20);
    reg_write(ADDR_LOG_INDEX, 32'h0);
    @(negedge pclk);
    fork
      access_across_reset(0, ADDR_LOG_WORD, 0, 0, completed);
      begin
        #25.0;
        apb_reset_pulse(40.0);
        first_access_after_apb_reset();
      end
    join
    if (completed) fail("a LOG_WORD read waiting for the writer completed through an APB reset");
    reg_read(ADDR_LOG_WORD, data);
    if (log_count == 0 || data !== log_record[0][31:0])
      fail($sformatf("LOG_WORD0 of entry 0 read %h during writes, expected %h", data, log_record[0][31:0]));
    if (stream_done(0)) fail("the flagging traffic ended before the log read");

    // S2 and S4: a check reset with valid held high and an ID read in flight
    @(negedge pclk);
    fork
      access_across_reset(0, ADDR_ID, ID_VALUE, 0, completed);
      begin
        #14.0;
        check_reset_pulse(40.0);
      end
    join
    if (!completed) fail("the ID read across the check reset was abandoned");
    wait_streams();
    wait_quiet();
    check_all_counters();
    check_log();
    check_cycle();
  endtask

  // --------------------------------------------------------------------------
  // apb: handshake cases of the APB model
  // --------------------------------------------------------------------------
  // MAP slot 0 of global agent 3, and its entry for valid, line 0, field 10
  localparam logic [11:0] ADDR_CASE_SLOT = 12'h418;
  localparam logic [31:0] CASE_ENTRY     = 32'h0000_008A;

  // pready rose after the edge at which the check reset started to act, and
  // no later than the edge at which it stopped
  function automatic bit ready_rose_in_reset();
    real acting;
    real released;
    acting = edge_time(rst_fall_edge + RESET_LATENCY);
    released = edge_time(rst_rise_edge + RESET_LATENCY);
    return rst_rise_edge > rst_fall_edge && apb_ready_time > acting && apb_ready_time <= released;
  endfunction

  // cycles from the start of the setup cycle to the completing pclk edge
  task automatic slot_transfer_cycles(bit write, output int cycles, input logic [31:0] entry = CASE_ENTRY);
    logic [31:0] data;
    logic error;
    bit   completed;
    apb_transfer(write, ADDR_CASE_SLOT, entry, 4'hF, data, error, completed);
    cycles = int'($ceil((apb_ready_time + pclk_period - apb_setup_begin) / pclk_period - 0.01));
  endtask

  // model cases A1 and A2: rst_n falls a whole number of clk periods after
  // the start of the setup cycle and stays low for exactly 40 ns
  task automatic slot_across_check_reset(bit write, int step);
    logic [31:0] data;
    logic [31:0] slot;
    logic error;
    bit   completed;
    bit   in_reset;
    bit   reset_later;
    int   rises;
    reg_write(ADDR_CASE_SLOT, write ? 32'h0 : CASE_ENTRY);
    rises = pready_rises;
    @(posedge pclk);
    fork
      apb_transfer(write, ADDR_CASE_SLOT, CASE_ENTRY, 4'hF, data, error, completed);
      begin
        #(step * clk_period);
        rst_n = 0;
        #40.0;
        rst_n = 1;
      end
    join
    wait_ready_all();
    idle_cycles(4);
    in_reset = ready_rose_in_reset();
    reset_later = rst_fall_time > apb_ready_time + pclk_period;
    if (!completed) fail($sformatf("model case A1/A2: transfer abandoned with the reset at step %0d", step));
    if (pready_rises != rises + 1)
      fail($sformatf("model case A1/A2: apb_pready rose %0d times for one transfer, reset at step %0d", pready_rises - rises, step));
    if (!write) begin
      // model case A1
      if (data !== CASE_ENTRY && data !== 32'h0)
        fail($sformatf("model case A1: read %h with the reset at step %0d, expected %h or 0", data, step, CASE_ENTRY));
      if ((in_reset || reset_later) && data !== CASE_ENTRY)
        fail($sformatf("model case A1: read %h with pready %s the check reset, step %0d", data, in_reset ? "inside" : "before", step));
    end else begin
      // model case A2
      reg_read(ADDR_CASE_SLOT, slot);
      if (slot !== CASE_ENTRY && slot !== 32'h0)
        fail($sformatf("model case A2: slot reads %h with the reset at step %0d, expected %h or 0", slot, step, CASE_ENTRY));
      if ((in_reset || reset_later) && slot !== 32'h0)
        fail($sformatf("model case A2: slot reads %h with pready %s the check reset, step %0d", slot, in_reset ? "inside" : "before", step));
    end
    if (trace) $display("step %0d: pready %s reset, data %h", step, in_reset ? "in" : reset_later ? "before" : "near", write ? slot : data);
  endtask

  // model case A3: presetn falls in each cycle of an ID read in turn
  task automatic id_across_apb_reset(int cycle);
    logic [31:0] data;
    logic error;
    bit   completed;
    int   rises;
    @(posedge pclk);
    fork
      begin
        apb_transfer(0, ADDR_ID, 32'h0, 4'h0, data, error, completed);
        if (completed && data !== ID_VALUE) fail($sformatf("model case A3: ID read %h", data));
      end
      begin
        #(cycle * pclk_period + pclk_period / 2.0 + 1.3);
        presetn = 0;
        #40.0;
        presetn = 1;
        while (apb_active) @(negedge pclk);
        rises = pready_rises;
        apb_start_now = 1;
        apb_transfer(0, ADDR_CASE_SLOT, 32'h0, 4'h0, data, error, completed);
        if (!completed || data !== CASE_ENTRY)
          fail($sformatf("model case A3: first read after the APB reset in cycle %0d returned %h, expected %h", cycle, data, CASE_ENTRY));
        if (pready_rises != rises + 1) fail("model case A3: apb_pready rose more than once");
      end
    join
  endtask

  // model case A4: reads alternate with apb_psel held high, each setup in
  // the cycle after the last pready
  task automatic alternate_reads(logic [11:0] address, logic [31:0] value, int pairs);
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    bit   completed;
    int   rises;
    rises = pready_rises;
    apb_keep_select = 1;
    for (int n = 0; n < 2 * pairs; n++) begin
      if (n == 2 * pairs - 1) apb_keep_select = 0;
      expected = n % 2 ? CASE_ENTRY : value;
      apb_transfer(0, n % 2 ? ADDR_CASE_SLOT : address, 32'h0, 4'h0, data, error, completed);
      if (!completed || data !== expected)
        fail($sformatf("model case A4: read %0d of %h returned %h, expected %h", n, n % 2 ? ADDR_CASE_SLOT : address, data, expected));
    end
    if (pready_rises != rises + 2 * pairs)
      fail($sformatf("model case A4: %0d pready rises for %0d transfers", pready_rises - rises, 2 * pairs));
  endtask

  task automatic test_apb();
    int read_cycles;
    int write_cycles;
    int steps;
    startup();
    reg_write(ADDR_CASE_SLOT, CASE_ENTRY);
    slot_transfer_cycles(0, read_cycles);
    slot_transfer_cycles(1, write_cycles);
    $display("slot read takes %0d pclk cycles, write %0d", read_cycles, write_cycles);

    // A1 and A2: from the setup cycle to two cycles after pready
    steps = int'($ceil((read_cycles + 2) * pclk_period / clk_period));
    for (int step = 0; step <= steps; step++) slot_across_check_reset(0, step);
    steps = int'($ceil((write_cycles + 2) * pclk_period / clk_period));
    for (int step = 0; step <= steps; step++) slot_across_check_reset(1, step);

    // A3
    reg_write(ADDR_CASE_SLOT, CASE_ENTRY);
    for (int cycle = 0; cycle < read_cycles; cycle++) id_across_apb_reset(cycle);

    // A4: ID, then LOG_WORD0 of entry 0 while port 0 flags in bursts
    alternate_reads(ADDR_ID, ID_VALUE, 50);
    reg_write(ADDR_LOG_INDEX, 32'h0);
    start(1, 4'h1);
    while (log_count == 0 || edge_count < log_written[0] + 16) @(negedge clk);
    alternate_reads(ADDR_LOG_WORD, log_record[0][31:0], 50);
    if (stream_done(0)) fail("model case A4: the flagging traffic ended before the reads");
    wait_streams(4'h1);
    wait_quiet();
    check_all_counters();
    check_status_idle();
    for (int i = 0; i < 8; i++) check_entry(i);
    check_entry(log_count - 1);
    $display("slowest transfer: %0d pclk cycles", apb_most_cycles);
  endtask

  // --------------------------------------------------------------------------
  // reset: both resets in each clk period of a MAP read and of a MAP write
  // --------------------------------------------------------------------------
  // The entry has its valid bit clear, so the traffic gives the same results
  // whichever value the slot holds.
  localparam logic [31:0] SPARE_ENTRY = 32'h0000_005A;

  // Both pins fall together a whole number of clk periods after the pclk edge
  // before the setup phase, in background traffic that jumps to the post-reset
  // segment when ready falls, and rise together 40 ns later.
  task automatic slot_across_both_resets(bit write, int step);
    logic [31:0] data;
    logic [31:0] slot;
    logic        error;
    bit          completed;
    bit          held_back;
    bit          done_first;
    real         fall_time;
    reg_write(ADDR_CASE_SLOT, write ? 32'h0 : SPARE_ENTRY);
    start(2, 4'hF, 1);
    idle_cycles(4);
    @(posedge pclk);
    fork
      apb_transfer(write, ADDR_CASE_SLOT, SPARE_ENTRY, 4'hF, data, error, completed);
      begin
        #(step * clk_period);
        fall_time = $realtime;
        rst_n = 0;
        presetn = 0;
        #40.0;
        rst_n = 1;
        presetn = 1;
      end
    join

    // A transfer that the APB reset held back runs after both resets. One
    // that completed before the pulse was performed before the check reset.
    held_back = apb_setup_time > fall_time + 40.0;
    done_first = completed && apb_ready_time < fall_time;
    reg_expect(ADDR_ID, ID_VALUE, $sformatf("ID after both resets at step %0d", step));
    if (held_back && !completed) fail($sformatf("both resets at step %0d: the transfer after them was abandoned", step));
    if (!write && completed && data !== (held_back ? 32'h0 : SPARE_ENTRY))
      fail($sformatf("both resets at step %0d: slot read %h, expected %h", step, data, held_back ? 32'h0 : SPARE_ENTRY));
    if (write) begin
      reg_read(ADDR_CASE_SLOT, slot);
      if (held_back && slot !== SPARE_ENTRY)
        fail($sformatf("both resets at step %0d: slot written after them reads %h", step, slot));
      if (done_first && slot !== 32'h0)
        fail($sformatf("both resets at step %0d: slot written before them reads %h, expected 0", step, slot));
      if (!held_back && !done_first && slot !== SPARE_ENTRY && slot !== 32'h0)
        fail($sformatf("both resets at step %0d: slot written across them reads %h, expected %h or 0", step, slot, SPARE_ENTRY));
    end
    if (trace) $display("both resets at step %0d: %s %s", step, write ? "write" : "read",
                        held_back ? "after" : done_first ? "before" : completed ? "completed" : "abandoned");

    // the post-reset segment against the model
    wait_streams();
    wait_quiet();
    for (int k = 0; k < PORTS; k++) if (!stream_jumped[k]) fail($sformatf("port %0d traffic ended before both resets", k));
    check_counters(step % PORTS);
    check_status_idle();
    if (log_count > 0) check_entry(step % log_count);
    check_cycle();
  endtask

  task automatic both_resets_across_slot();
    int read_cycles;
    int write_cycles;
    int steps;
    slot_transfer_cycles(0, read_cycles, SPARE_ENTRY);
    slot_transfer_cycles(1, write_cycles, SPARE_ENTRY);
    $display("slot read takes %0d pclk cycles, write %0d", read_cycles, write_cycles);
    steps = int'($ceil((read_cycles + 2) * pclk_period / clk_period));
    for (int step = 0; step <= steps; step++) slot_across_both_resets(0, step);
    steps = int'($ceil((write_cycles + 2) * pclk_period / clk_period));
    for (int step = 0; step <= steps; step++) slot_across_both_resets(1, step);
    wait_streams();
    wait_quiet();
    check_all_counters();
    check_log();
  endtask

  // --------------------------------------------------------------------------
  // port: port cases of the pipeline model
  // --------------------------------------------------------------------------
  task automatic read_entry(int index, output logic [127:0] entry);
    logic [31:0] word [4];
    reg_write(ADDR_LOG_INDEX, 32'(index));
    for (int w = 0; w < 4; w++) reg_read(ADDR_LOG_WORD + 12'(4 * w), word[w]);
    entry = {word[3], word[2], word[1], word[0]};
  endtask

  // Reads entries first to first + count - 1 and checks their record fields
  // against one expected record. Returns the ports that the entries name.
  task automatic expect_records(int first, int count, logic [87:0] expected, string label, output logic [3:0] ports);
    logic [127:0] entry;
    ports = 4'h0;
    for (int i = first; i < first + count; i++) begin
      read_entry(i, entry);
      if (entry[87:0] !== expected)
        fail($sformatf("%s: log entry %0d holds record %h, expected %h", label, i, entry[87:0], expected));
      ports[entry[89:88]] = 1'b1;
    end
  endtask

  function automatic logic [87:0] record_of(int agent, int line, bit kind, logic [15:0] mask,
                                            logic [31:0] value, logic [31:0] bound);
    return {4'(agent), 3'(line), kind, mask, bound, value};
  endfunction

  task automatic test_port();
    logic [31:0] data;
    logic [3:0]  ports;
    int          first;
    int          reads_low;
    int          changes;
    bit          low;
    longint      request_first;
    longint      request_last;
    startup();

    // model case P2: a store between two loads on one row flags nothing
    play(1);
    wait_quiet();
    if (trigger !== 1'b0) fail("model case P2: a load was flagged");
    for (int k = 0; k < PORTS; k++) reg_expect(ADDR_COUNTERS + 12'(32 * k + 16), 32'h1, "model case P2: UNMAPPED");
    check_all_counters();

    // model case P1: the second load 1, 2 and 3 edges after the first
    for (int spacing = 1; spacing <= 3; spacing++) begin
      first = log_count;
      play(1 + spacing);
      wait_quiet();
      if (latest_take[0] - previous_take[0] != spacing)
        fail($sformatf("model case P1: loads taken %0d edges apart, expected %0d", latest_take[0] - previous_take[0], spacing));
      if (trigger_rise_edge != flag_take_edge + TRIGGER_DELAY)
        fail($sformatf("model case P1: trigger rose at edge %0d for the load taken at edge %0d", trigger_rise_edge, flag_take_edge));
      expect_records(first, 4, record_of(3, 2, 0, 16'h0010, 32'd0, 32'd2), "model case P1", ports);
      if (ports !== 4'hF) fail($sformatf("model case P1: entries came from ports %b", ports));
      reg_write(ADDR_TRIGGER, 32'h1);
    end
    check_all_counters();
    check_log();

    // model case P6: clear in mid-traffic, every load with field 4 = 0
    // taken up to the ready fall is flagged, and nothing after it
    program_maps(5);
    first = log_count;
    start(5, 4'h1, 6);
    idle_cycles(10);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_streams(4'h1);
    wait_quiet();
    if (!stream_jumped[0]) fail("model case P6: traffic ended before the clear");
    if (log_count - first < 2) fail("model case P6: fewer than two flagged loads before the clear");
    expect_records(first, log_count - first, record_of(3, 2, 0, 16'h0010, 32'd0, 32'd2), "model case P6", ports);
    if (ports !== 4'h1) fail($sformatf("model case P6: entries came from ports %b", ports));
    check_all_counters();
    check_log();

    // model case P6 with back-to-back loads, each flag resting on the forward
    // register, and a zero load of the same row after the clear
    reg_write(ADDR_CONTROL, 32'h100);
    start(11, 4'h1, 12);
    idle_cycles(10);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_streams(4'h1);
    wait_quiet();
    if (!stream_jumped[0]) fail("model case P6: traffic ended before the clear");
    check_all_counters();
    check_status_idle();
    for (int i = log_count - 4; i < log_count; i++) if (i >= 0) check_entry(i);

    // model case P7: ready falls inside the CLEAR write and stays low for
    // 128 cycles with valid held high, and CLEAR[0] reads 1 meanwhile
    start(7, 4'h1, -1, 1);
    idle_cycles(10);
    reg_write(ADDR_CONTROL, 32'h1);
    request_first = apb_start_edge;
    request_last = apb_end_edge;
    if (!ready_clearing[0] || ready_fell_edge[0] <= request_first || ready_fell_edge[0] > request_last)
      fail($sformatf("model case P7: ready fell at edge %0d, outside the write at edges %0d to %0d",
                     ready_fell_edge[0], request_first, request_last));
    reads_low = 0;
    do begin
      changes = ready_changes[0];
      low = (obs_ready[0] === 1'b0);
      reg_read(ADDR_CONTROL, data);
      if (ready_changes[0] == changes) begin
        if (low && data[0] !== 1'b1) fail("model case P7: CONTROL.CLEAR[0] read 0 while ready was low");
        if (!low && data[0] !== 1'b0) fail("model case P7: CONTROL.CLEAR[0] read 1 after ready rose");
        if (low) reads_low++;
      end
    end while (!(ready_changes[0] == changes && !low) && edge_count < ready_fell_edge[0] + 1000);
    if (reads_low == 0) fail("model case P7: no CONTROL read fell inside the clear");
    stop_loops();
    wait_streams(4'h1);
    wait_quiet();
    check_all_counters();

    // model case P3: the slot moves while agent 3 loads zeros. A prefix of
    // the loads is flagged on field 1 through the old slot, the rest not.
    program_maps(9);
    reg_write(ADDR_TRIGGER, 32'h1);
    first = log_count;
    flags_free[0] = 1;
    free_count[0] = 0;
    trigger_free = 1;
    start(10, 4'h1);
    idle_cycles(20);
    reg_write(ADDR_CASE_SLOT, 32'hA0);
    request_first = apb_start_edge;
    request_last = apb_end_edge;
    if (stream_done(0)) fail("model case P3: traffic ended before the map write");
    wait_streams(4'h1);
    wait_quiet();
    idle_cycles(20);
    begin
      int flagged;
      int least;
      int most;
      logic [127:0] entry;
      reg_read(ADDR_STATUS, data);
      flagged = int'(data[16:8]) - first;
      least = 0;
      most = 0;
      for (int i = 0; i < free_count[0]; i++) begin
        if (free_take[0][i] <= request_first) least++;
        if (free_take[0][i] <= request_last) most++;
      end
      $display("model case P3: %0d of %0d loads flagged, %0d taken before the write, %0d by its end",
               flagged, free_count[0], least, most);
      if (flagged < least || flagged > most)
        fail($sformatf("model case P3: %0d loads flagged, expected %0d to %0d", flagged, least, most));
      for (int i = 0; i < flagged && i < free_count[0]; i++) begin
        read_entry(first + i, entry);
        if (entry !== {expected_stamp(free_take[0][i]), 2'd0, record_of(3, 2, 1, 16'h0002, 32'd0, 32'd1)})
          fail($sformatf("model case P3: log entry %0d reads %h for the load taken at edge %0d", first + i, entry, free_take[0][i]));
      end
      if (flagged > 0 && trigger_rise_edge != free_take[0][0] + TRIGGER_DELAY)
        fail($sformatf("model case P3: trigger rose at edge %0d, first load taken at edge %0d", trigger_rise_edge, free_take[0][0]));
      if (flagged == 0 && trigger !== 1'b0) fail("model case P3: trigger high with no load flagged");
      model_violations[0] += flagged;
      log_count = first + flagged;
    end
    flags_free[0] = 0;
    check_all_counters();
  endtask

  // --------------------------------------------------------------------------
  // sweep: a clear that meets the end of the sweep after reset
  // --------------------------------------------------------------------------
  // The CLEAR request reaches the port at the first clk edge after a fixed
  // delay from the pclk negedge that starts the write. The delay is bounded
  // by clears on a running port, which show the edge as the ready fall, and
  // the write is then placed where the bounds give one edge.
  real clear_delay_low;
  real clear_delay_high;

  function automatic longint first_edge_after(real moment);
    return longint'($floor((moment - clk_origin) / clk_period + 0.5)) + 1;
  endfunction

  task automatic wait_ready_level(int port, logic level, int limit, output longint seen);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (obs_ready[port] !== level && waited < limit);
    seen = edge_count;
    if (obs_ready[port] !== level) fail($sformatf("obs%0d_ready not %b after %0d edges", port, level, limit));
  endtask

  task automatic measure_clear_delay(int spacing);
    real    write_time;
    longint fell;
    longint rose;
    idle_cycles(spacing);
    @(negedge pclk);
    write_time = $realtime;
    fork
      begin
        apb_start_now = 1;
        reg_write(ADDR_CONTROL, 32'h1);
      end
      wait_ready_level(0, 1'b0, 200, fell);
    join
    if (edge_time(fell - 1) - write_time > clear_delay_low) clear_delay_low = edge_time(fell - 1) - write_time;
    if (edge_time(fell) - write_time < clear_delay_high) clear_delay_high = edge_time(fell) - write_time;
    wait_ready_level(0, 1'b1, CLEAR_LOW + 5 + RISE_SLACK, rose);
    if (rose - fell < CLEAR_LOW) fail($sformatf("obs0_ready low for %0d edges for a clear", rose - fell));
  endtask

  // model case P8: the request reaches the port a given number of edges after
  // the check reset ends at the logic, with obs0_valid held high
  task automatic clear_after_reset(int distance);
    real    write_time;
    real    rise_time;
    real    fall_time;
    longint request;
    longint reset_end;
    longint first_high;
    longint fell;
    longint rose;
    longint again;
    longint most;
    int     high_run;
    start(1, 4'h1, -1, 1);
    @(negedge pclk);
    write_time = $realtime + 30.0 * pclk_period;
    while (first_edge_after(write_time + clear_delay_low - 0.001) != first_edge_after(write_time + clear_delay_high + 0.001))
      write_time += pclk_period;
    request = first_edge_after(write_time + clear_delay_low);
    reset_end = request - distance;
    rise_time = edge_time(reset_end - RESET_LATENCY) - clk_period / 2.0 + 0.1;
    fall_time = rise_time - 50.0;
    first_high = -1;
    fell = -1;
    rose = -1;
    again = -1;
    fork
      begin
        #(fall_time - $realtime);
        rst_n = 0;
        #(rise_time - fall_time);
        rst_n = 1;
      end
      begin
        #(write_time - $realtime - 1.0);
        @(negedge pclk);
        apb_start_now = 1;
        reg_write(ADDR_CONTROL, 32'h1);
      end
      begin
        // ready after the reset: first high, a fall, a second rise
        most = reset_end + SWEEP_EDGES + RISE_SLACK + 5 + CLEAR_LOW + RISE_SLACK;
        high_run = 0;
        while (edge_count < reset_end) @(negedge clk);
        while (edge_count < most && !(high_run >= 16 && edge_count > request + 16)) begin
          @(negedge clk);
          if (obs_ready[0] === 1'b1) begin
            if (first_high < 0) first_high = edge_count;
            else if (fell >= 0 && rose < 0) rose = edge_count;
            high_run++;
          end else begin
            if (first_high >= 0 && fell < 0) fell = edge_count;
            else if (rose >= 0 && again < 0) again = edge_count;
            high_run = 0;
          end
        end
      end
    join
    if (rst_rise_edge + RESET_LATENCY != reset_end)
      fail($sformatf("model case P8: reset ended at edge %0d, placed at %0d", rst_rise_edge + RESET_LATENCY, reset_end));
    if (first_high < 0) begin
      fail($sformatf("model case P8: obs0_ready still low %0d edges after the reset", most - reset_end));
    end else if (first_high < request) begin
      // ready rose before the request, so this is a clear on a running port
      if (fell != request) fail($sformatf("model case P8: ready fell at edge %0d for a request at edge %0d", fell, request));
      if (rose >= 0 && rose - fell < CLEAR_LOW) fail($sformatf("model case P8: ready low for %0d edges", rose - fell));
      if (rose < 0) fail("model case P8: ready did not rise after the clear");
      if (again >= 0) fail($sformatf("model case P8: ready fell again at edge %0d", again));
    end else begin
      if (first_high < reset_end + 2 * SWEEP_EDGES)
        fail($sformatf("model case P8: request %0d edges after the reset, ready rose %0d edges after it, before both sweeps",
                       distance, first_high - reset_end));
      if (fell >= 0) fail($sformatf("model case P8: ready fell at edge %0d after rising at %0d", fell, first_high));
    end
    if (trace) $display("distance %0d: ready high at %0d, fell %0d, rose %0d edges after the reset", distance,
                        first_high - reset_end, fell < 0 ? -1 : fell - reset_end, rose < 0 ? -1 : rose - reset_end);
    stop_loops();
    wait_streams(4'h1);
    wait_quiet();
    check_counters(0);
  endtask

  task automatic test_sweep();
    startup();
    ready_by_test[0] = 1;
    clear_delay_low = -1.0e9;
    clear_delay_high = 1.0e9;
    start(1, 4'h1, -1, 1);
    for (int n = 0; n < 16; n++) measure_clear_delay(3 + 5 * n);
    $display("clear request %0.3f to %0.3f ns after the write starts", clear_delay_low, clear_delay_high);
    if (clear_delay_high - clear_delay_low > clk_period / 2.0)
      fail("the clear request delay is not bounded to half a clk period");
    stop_loops();
    wait_streams(4'h1);
    wait_quiet();
    for (int distance = 100; distance <= 140; distance++) clear_after_reset(distance);
  endtask

  // The bench holds its limit of twelve runs, so the port run goes on to the
  // sweep case, from a fresh reset.
  task automatic sweep_after_port();
    trigger_free = 0;
    load_case("sweep");
    test_sweep();
  endtask

  // --------------------------------------------------------------------------
  // logwait: APB reset while a LOG_WORD read waits for the writer
  // --------------------------------------------------------------------------
  // Each trial restarts the log and floods it from all four ports, so the
  // writer holds the log port until the log is full, 261 edges after the
  // first take. A LOG_WORD read waits for that, and presetn is pulsed for
  // exactly 40 ns at a given time before the port becomes free. A MAP write
  // starts in the first pclk cycle after presetn rises.
  localparam int LOG_FREE_EDGES = 261;

  int logwait_relations [3];
  int logwait_completed;

  task automatic logwait_trial(int trial, real shift, int lead);
    logic [11:0] word_address;
    logic [11:0] slot_address;
    logic [31:0] value;
    logic [31:0] data;
    logic [127:0] entry;
    logic        error;
    bit          completed;
    int          index;
    int          relation;
    real         fall_time;
    real         rise_time;
    real         free_time;
    longint      free_edge;

    index = (37 * trial) % LOG_DEPTH;
    word_address = ADDR_LOG_WORD + 12'(4 * (trial % 4));
    slot_address = ADDR_MAP + 12'(8 * (16 * (trial % 4) + trial % 6) + 4 * (trial % 2));
    value = 32'h80 | 32'((29 * trial) % 128);

    reg_write(ADDR_CONTROL, 32'h100);
    reg_write(ADDR_LOG_INDEX, 32'(index));
    segment_first_take[2] = -1;
    start(2, 4'hF, -1, 1);
    idle_cycles(lead);
    if (segment_first_take[2] < 0) fail("logwait: the flood did not start");
    free_edge = segment_first_take[2] + LOG_FREE_EDGES;
    fall_time = edge_time(free_edge) - shift;
    if (fall_time < $realtime + 2.0 * pclk_period) fail($sformatf("logwait trial %0d: the pulse cannot be placed", trial));

    // the read, and the pulse at its place before the port is free
    @(negedge pclk);
    apb_start_now = 1;
    fork
      apb_transfer(0, word_address, 32'h0, 4'h0, data, error, completed);
      begin
        #(fall_time - $realtime);
        presetn = 0;
        #40.0;
        presetn = 1;
        rise_time = $realtime;
      end
    join

    // the write that the old acknowledge must not complete
    @(negedge pclk);
    apb_start_now = 1;
    reg_write(slot_address, value);
    reg_expect(slot_address, value, $sformatf("logwait trial %0d: MAP written after the APB reset", trial));

    // a log read that follows, once the log is full
    while (log_count < LOG_DEPTH || edge_count < log_written[LOG_DEPTH - 1] + 16) @(negedge clk);
    if (log_written[LOG_DEPTH - 1] + 1 != free_edge)
      fail($sformatf("logwait trial %0d: the log filled at edge %0d, expected %0d", trial, log_written[LOG_DEPTH - 1], free_edge - 1));
    check_entry(index);
    stop_loops();
    wait_streams();
    wait_quiet();

    // a read that completed was granted before the reset met it
    free_time = edge_time(free_edge);
    relation = free_time < fall_time ? 0 : free_time < rise_time ? 1 : 2;
    logwait_relations[relation]++;
    if (completed) begin
      logwait_completed++;
      entry = {expected_stamp(log_take[index]), 2'(log_port[index]), log_record[index]};
      if (data !== entry[32 * (trial % 4) +: 32])
        fail($sformatf("logwait trial %0d: LOG_WORD%0d of entry %0d read %h, expected %h",
                       trial, trial % 4, index, data, entry[32 * (trial % 4) +: 32]));
      if (relation != 0) fail($sformatf("logwait trial %0d: the read completed, but the log was busy until the APB reset", trial));
    end
    if (trace) $display("logwait trial %0d: presetn low %0.3f to %0.3f ns, port free at %0.3f ns, read %s",
                        trial, fall_time, rise_time, free_time, completed ? "completed" : "abandoned");
  endtask

  task automatic test_logwait();
    startup();
    play(1);
    wait_quiet();

    // from a pulse that ends long before the port is free to one after it,
    // then in steps of about one clk period where the clk side sees the
    // request fall just as the port becomes free
    for (int i = 0; i < 26; i++) logwait_trial(i, 200.0 - 10.3 * i, 6 + i % 5);
    for (int j = 0; j < 26; j++) logwait_trial(26 + j, 14.0 + 0.93 * j, 6 + j % 3);
    $display("logwait: port free before the pulse %0d, during it %0d, after it %0d; %0d reads completed",
             logwait_relations[0], logwait_relations[1], logwait_relations[2], logwait_completed);
    for (int r = 0; r < 3; r++)
      if (logwait_relations[r] == 0) fail($sformatf("logwait: no trial had the port free %s the pulse", r == 0 ? "before" : r == 1 ? "during" : "after"));
    check_all_counters();
    check_status_idle();
  endtask

  // --------------------------------------------------------------------------
  // retrigger: a TRIGGER clear that meets a flag
  // --------------------------------------------------------------------------
  // The clearing edge is the first clk edge after a fixed delay from the
  // pclk negedge that starts the write. Writes with no flag bound the delay,
  // and each trial then places a flagged load so that its flag reaches the
  // trigger register one edge before, at or after that edge.
  real trigger_delay_low;
  real trigger_delay_high;
  int  retrigger_relations [4];

  task automatic wait_trigger_level(logic level, int limit, output longint seen);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (trigger !== level && waited < limit);
    seen = edge_count;
    if (trigger !== level) fail($sformatf("trigger not %b after %0d edges", level, limit));
  endtask

  task automatic measure_trigger_delay(int port, int spacing);
    real    write_time;
    longint fell;
    play(2, 4'(1 << port));
    idle_cycles(TRIGGER_DELAY + 2 + spacing);
    if (trigger !== 1'b1) fail("retrigger: trigger low before the TRIGGER write");
    @(negedge pclk);
    write_time = $realtime;
    fork
      begin
        apb_start_now = 1;
        reg_write(ADDR_TRIGGER, 32'h1);
      end
      wait_trigger_level(1'b0, 200, fell);
    join
    if (edge_time(fell - 1) - write_time > trigger_delay_low) trigger_delay_low = edge_time(fell - 1) - write_time;
    if (edge_time(fell) - write_time < trigger_delay_high) trigger_delay_high = edge_time(fell) - write_time;
  endtask

  // relation -1, 0 or 1 places the flag one edge before, at or after the
  // clearing edge, and 2 sends no flag
  task automatic clear_meets_flag(int port, int relation, int spacing);
    real    write_time;
    longint clearing;
    longint take_edge;
    logic   seen [4];
    logic   expected [4];
    string  name;
    play(2, 4'(1 << port));
    idle_cycles(spacing);
    @(negedge pclk);
    write_time = $realtime + 12.0 * pclk_period;
    while (first_edge_after(write_time + trigger_delay_low - 0.001) != first_edge_after(write_time + trigger_delay_high + 0.001))
      write_time += pclk_period;
    clearing = first_edge_after(write_time + trigger_delay_low);
    take_edge = clearing + relation - TRIGGER_DELAY;
    fork
      begin
        #(write_time - $realtime - 1.0);
        @(negedge pclk);
        apb_start_now = 1;
        reg_write(ADDR_TRIGGER, 32'h1);
      end
      if (relation != 2) begin
        @(negedge clk);
        #0.01;
        start_segment(port, 2);
        stream_gap[port] = int'(take_edge - edge_count - 2);
      end
      begin
        do @(negedge clk); while (edge_count < clearing - 1);
        for (int i = 0; i < 4; i++) begin
          seen[i] = trigger;
          if (i < 3) @(negedge clk);
        end
      end
    join
    wait_streams(4'(1 << port));
    idle_cycles(10);

    // the trigger after the edges before, at and after the clearing edge
    case (relation)
      -1:      begin name = "before"; expected = '{1'b1, 1'b0, 1'b0, 1'b0}; end
      0:       begin name = "at";     expected = '{1'b1, 1'b1, 1'b1, 1'b1}; end
      1:       begin name = "after";  expected = '{1'b1, 1'b0, 1'b1, 1'b1}; end
      default: begin name = "none";   expected = '{1'b1, 1'b0, 1'b0, 1'b0}; end
    endcase
    if (relation != 2 && latest_take[port] != take_edge)
      fail($sformatf("retrigger: load taken at edge %0d, placed at %0d", latest_take[port], take_edge));
    for (int i = 0; i < 4; i++)
      if (seen[i] !== expected[i])
        fail($sformatf("retrigger: flag %s the clearing edge %0d on port %0d: trigger %b after edge %0d, expected %b",
                       name, clearing, port, seen[i], clearing - 1 + i, expected[i]));
    reg_expect(ADDR_TRIGGER, 32'(relation == 0 || relation == 1), $sformatf("TRIGGER after a clear with the flag %s it", name));
    retrigger_relations[relation + 1]++;
    if (trace) $display("retrigger: port %0d, flag %s clearing edge %0d, trigger %b%b%b%b", port, name, clearing,
                        seen[0], seen[1], seen[2], seen[3]);
  endtask

  task automatic test_retrigger();
    startup();
    play(1);
    trigger_delay_low = -1.0e9;
    trigger_delay_high = 1.0e9;
    for (int n = 0; n < 16; n++) measure_trigger_delay(n % PORTS, 3 + 5 * n);
    $display("trigger clear %0.3f to %0.3f ns after the write starts", trigger_delay_low, trigger_delay_high);
    if (trigger_delay_high - trigger_delay_low > clk_period / 2.0)
      fail("the trigger clear delay is not bounded to half a clk period");
    for (int n = 0; n < 20; n++) clear_meets_flag((n + n / 4) % PORTS, n % 4 == 3 ? 2 : n % 4 - 1, 4 + 7 * n);
    $display("retrigger: flag before the clear %0d, at it %0d, after it %0d, none %0d",
             retrigger_relations[0], retrigger_relations[1], retrigger_relations[2], retrigger_relations[3]);
    for (int r = 0; r < 3; r++) if (retrigger_relations[r] == 0) fail("retrigger: a relation to the clearing edge was not placed");
    wait_quiet();
    check_all_counters();
    check_log();
  endtask

  // --------------------------------------------------------------------------
  // bound and lines: flag records of the second review
  // --------------------------------------------------------------------------
  // The bench log holds the model's records. Record number of a port must
  // also equal the record written out here from Interface, section 3.4.
  function automatic void expect_logged(int port, int number, logic [87:0] expected, string label);
    int found;
    found = 0;
    for (int i = 0; i < log_count; i++) begin
      if (log_port[i] != port) continue;
      if (found == number) begin
        if (log_record[i] !== expected)
          fail($sformatf("%s: record %0d of port %0d is %h, expected %h", label, number, port, log_record[i], expected));
        return;
      end
      found++;
    end
    fail($sformatf("%s: port %0d logged %0d records, expected record %0d", label, port, found, number));
  endfunction

  function automatic int logged_from(int port);
    int found;
    found = 0;
    for (int i = 0; i < log_count; i++) if (log_port[i] == port) found++;
    return found;
  endfunction

  task automatic test_bound();
    startup();
    program_maps(0);
    check_maps();
    play(1);
    wait_quiet();
    check_all_counters();
    check_log();
    for (int k = 0; k < PORTS; k++) begin
      expect_logged(k, 0, record_of(3, 2, 1, 16'h0020, 32'd8, 32'd20), "bound, last store larger");
      expect_logged(k, 1, record_of(3, 6, 1, 16'h0020, 32'd8, 32'd30), "bound, row maximum larger");
      expect_logged(k, 2, record_of(11, 2, 1, 16'h0020, 32'd8, 32'd20), "bound, last store larger");
      expect_logged(k, 3, record_of(11, 6, 1, 16'h0020, 32'd8, 32'd30), "bound, row maximum larger");
      if (logged_from(k) != 4) fail($sformatf("bound: port %0d logged %0d records, expected 4", k, logged_from(k)));
    end
  endtask

  task automatic test_lines();
    int number;
    startup();
    program_maps(0);
    play(1);
    wait_quiet();
    check_all_counters();
    check_log();
    for (int k = 0; k < PORTS; k++) begin
      number = 0;
      for (int line = 4; line < 8; line++) begin
        expect_logged(k, number, record_of(5, line, 0, 16'(1 << line), 32'd50, 32'(2000 + line)), "lines, upper line");
        expect_logged(k, number + 1, record_of(5, line - 4, 0, 16'(1 << (line - 4)), 32'd7, 32'(1000 + line)), "lines, lower line");
        number += 2;
      end
      expect_logged(k, number, record_of(12, 7, 1, 16'h0200, 32'd499, 32'd500), "lines, own field on line 7");
      expect_logged(k, number + 1, record_of(12, 3, 1, 16'h0200, 32'd39, 32'd45), "lines, own field on line 3");
      if (logged_from(k) != number + 2) fail($sformatf("lines: port %0d logged %0d records, expected %0d", k, logged_from(k), number + 2));
      reg_expect(ADDR_COUNTERS + 12'(32 * k + 16), 32'h1, "lines: UNMAPPED");
    end
  endtask

  // --------------------------------------------------------------------------
  // second review: its four cases follow the first review's in one run
  // --------------------------------------------------------------------------
  // The design's bench holds its limit of twelve runs, so the review run goes
  // on through each case file in turn, each from a fresh reset.
  task automatic second_review();
    load_case("bound");
    test_bound();
    load_case("lines");
    test_lines();
    load_case("retrigger");
    test_retrigger();
    load_case("logwait");
    test_logwait();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint limit_ns;
    limit_ns = 400_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    max_errors = 1;
    fail($sformatf("watchdog: test still running after %0d ns", limit_ns));
  end

  initial begin
    errors = 0;
    max_errors = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    apb_timeout_cycles = 400;

    // bench state, set before time moves
    edge_count = 0;
    rst_n = 0;
    presetn = 0;
    rst_previous = 1;
    rst_fall_edge = 0;
    rst_rise_edge = 0;
    rst_fall_time = 0.0;
    rst_rise_time = 0.0;
    in_check_reset = 0;
    cycle_zero_known = 0;
    cycle_zero_edge = 0;
    cycle_zero_nominal = 0;
    trigger_previous = 0;
    trigger_window = 0;
    prst_low_edges = 0;
    apb_active = 0;
    apb_start_now = 0;
    apb_keep_select = 0;
    apb_most_cycles = 0;
    pready_rises = 0;
    pready_previous = 0;
    transfers = 0;
    last_activity_edge = 0;
    scan_en = 0;
    scan_in = '0;
    model_reset();
    trigger_rise_edge = -1;
    trigger_free = 0;
    flag_take_edge = -1;
    for (int k = 0; k < PORTS; k++) begin
      ready_mode[k] = READY_FREE;
      ready_by_test[k] = 0;
      flags_free[k] = 0;
      free_count[k] = 0;
      latest_take[k] = -1;
      previous_take[k] = -1;
      ready_changes[k] = 0;
      ready_previous[k] = 0;
      clear_low_edges[k] = 0;
      ready_clearing[k] = 0;
      stream_jump[k] = -1;
      stream_jumped[k] = 0;
      stream_loop[k] = 0;
      stream_next[k] = 0;
      stream_end[k] = 0;
      stream_gap[k] = 0;
      presenting[k] = 0;
      drive_idle(k);
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_first_take[s] = -1;
      segment_last_take[s] = -1;
      segment_loads[s] = 0;
    end
    for (int i = 0; i < HISTORY; i++) log_count_at[i] = 0;
    forget_maps();
    apb_idle();

    // run reset_start replays the stimulus of run reset
    load_case(test_name == "reset_start" ? "reset" : test_name);
    case (test_name)
      "workload":  test_workload();
      "order":     test_order();
      "flood":     test_flood();
      "map":       test_map();
      "clear":     test_clear();
      "reset":     test_reset();
      "reset_start": test_reset_start();
      "trigger":   test_trigger();
      "registers": test_registers();
      "review":    begin
        test_review();
        second_review();
      end
      "apb":       test_apb();
      "port":      begin
        test_port();
        sweep_after_port();
      end
      "sweep":     test_sweep();
      "logwait":   test_logwait();
      "retrigger": test_retrigger();
      "bound":     test_bound();
      "lines":     test_lines();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d APB transfers, %0d clk edges", transfers, edge_count);
    finish_test();
  end

endmodule
