// Self-checking top-level testbench of the congestion notification manager
`timescale 1ns/1ps

module cnm_tb;

  localparam int PORTS = 8;
  localparam int COUNTER_SLOTS = 80;
  localparam int ENTRIES = 512;
  localparam int HISTORY = 1024;

  // Core reset path: pin synchronizer (2), spine stage (1), partition stage (1)
  localparam int RESET_DEPTH = 4;

  // Events sampled this many edges after the first edge sampling rst_n high are the first counted
  localparam int COUNT_START = 5;

  // lookup_ready rises at this edge, counted from the first edge sampling rst_n high as edge 1
  localparam int READY_EDGE = 261;

  localparam int NOTIFY_BOUND = 12;
  localparam int LOOKUP_BOUND = 7;

  // Minimum reset lengths of the specification. rst_n is held for 8 clk cycles and for 30 ns (three
  // reg_clk cycles), whichever is longer, so 25 cycles at 1.2195 ns.
  localparam int CORE_RESET_MIN_CYCLES = 8;
  localparam real CORE_RESET_MIN_NS = 30.0;
  localparam int REG_RESET_CYCLES = 4;

  // Register addresses
  localparam int TOP_TILE_ID = 12'h000;
  localparam int TOP_INTERVAL = 12'h001;
  localparam int TOP_CONTROL = 12'h002;
  localparam int TOP_STATUS = 12'h003;
  localparam int TOP_SENT = 12'h010;
  localparam int TOP_DROPPED = 12'h011;
  localparam int TOP_RECEIVED = 12'h012;
  localparam int TOP_EXPIRES = 12'h013;
  localparam int TOP_SUPPRESSED = 12'h020;
  localparam int TOP_RX_LOW = 12'h030;
  localparam int TOP_RX_HIGH = 12'h031;
  localparam int BROADCAST = 12'h900;

  localparam int VC_HIGH = 8'h00;
  localparam int VC_LOW = 8'h01;
  localparam int GROUP_HIGH = 8'h02;
  localparam int GROUP_LOW = 8'h03;
  localparam int CUT_CONFIG = 8'h04;
  localparam int RESTORE_CONFIG = 8'h05;
  localparam int ECC_INJECT = 8'h06;
  localparam int PORT_STATUS = 8'h07;
  localparam int ENTRY_ADDR = 8'h08;
  localparam int ENTRY_DATA = 8'h09;
  localparam int ENTRY_COMMAND = 8'h0A;
  localparam int TIMESTAMP = 8'h0B;
  localparam int LAST_CUT = 8'h0C;
  localparam int LOOKUPS = 8'h10;
  localparam int ADMITS = 8'h11;
  localparam int UPDATE_WRITES = 8'h12;
  localparam int FORCED_READS = 8'h13;
  localparam int CUTS = 8'h14;
  localparam int RESTORES = 8'h15;
  localparam int ECC_CORRECTED = 8'h16;
  localparam int ECC_UNCORRECTABLE = 8'h17;
  localparam int COUNTER_ERRORS = 8'h18;
  localparam int GRANTS = 8'h19;
  localparam int AGED_EVENTS = 8'h1A;
  localparam int VC_COUNT_BASE = 8'h20;
  localparam int GROUP_COUNT_BASE = 8'h40;

  // Clocks
  real clk_period_ns = 1.2195;
  bit clk = 1'b0;
  bit reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // Pins
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [PORTS-1:0] enq_valid = '0;
  logic [13:0] enq_event [PORTS];
  logic [PORTS-1:0] deq_valid = '0;
  logic [13:0] deq_event [PORTS];
  logic [PORTS-1:0] lookup_valid = '0;
  logic [8:0] lookup_head [PORTS];
  wire [PORTS-1:0] lookup_ready;
  wire [PORTS-1:0] lookup_resp_valid;
  wire [PORTS-1:0] lookup_admit;
  wire notify_tx_valid;
  wire [63:0] notify_tx_data;
  logic notify_tx_ready = 1'b1;
  logic notify_rx_valid = 1'b0;
  logic [63:0] notify_rx_data = '0;
  wire notify_rx_ready;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [52:0] scan_in = '0;
  wire [52:0] scan_out;

  // Scan data changes at random in every run while scan_en stays low, so that every check of a run also shows that
  // the functional mode takes no scan data (the functional mode's setup exception on the scan inputs in the
  // constraints). The core chains change after the falling edge of clk and the register port's chain after that of
  // reg_clk. A generator of its own leaves the runs' other random draws as they were.
  logic [63:0] scan_random = 64'h9e37_79b9_7f4a_7c15;
  always @(negedge clk) begin
    if (scan_en !== 1'b0) begin
      fail("scan_en is not low in a functional run");
    end
    scan_random = scan_random ^ (scan_random << 13);
    scan_random = scan_random ^ (scan_random >> 7);
    scan_random = scan_random ^ (scan_random << 17);
    scan_in[51:0] = scan_random[51:0];
  end
  always @(negedge reg_clk) begin
    scan_in[52] = scan_random[63];
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      enq_event[p] = '0;
      deq_event[p] = '0;
      lookup_head[p] = '0;
    end
  end

  // Design
  cnm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq0_valid     (enq_valid[0]),
    .enq0_event     (enq_event[0]),
    .deq0_valid     (deq_valid[0]),
    .deq0_event     (deq_event[0]),
    .lookup0_valid  (lookup_valid[0]),
    .lookup0_head   (lookup_head[0]),
    .lookup0_ready  (lookup_ready[0]),
    .lookup0_resp_valid(lookup_resp_valid[0]),
    .lookup0_admit  (lookup_admit[0]),
    .enq1_valid     (enq_valid[1]),
    .enq1_event     (enq_event[1]),
    .deq1_valid     (deq_valid[1]),
    .deq1_event     (deq_event[1]),
    .lookup1_valid  (lookup_valid[1]),
    .lookup1_head   (lookup_head[1]),
    .lookup1_ready  (lookup_ready[1]),
    .lookup1_resp_valid(lookup_resp_valid[1]),
    .lookup1_admit  (lookup_admit[1]),
    .enq2_valid     (enq_valid[2]),
    .enq2_event     (enq_event[2]),
    .deq2_valid     (deq_valid[2]),
    .deq2_event     (deq_event[2]),
    .lookup2_valid  (lookup_valid[2]),
    .lookup2_head   (lookup_head[2]),
    .lookup2_ready  (lookup_ready[2]),
    .lookup2_resp_valid(lookup_resp_valid[2]),
    .lookup2_admit  (lookup_admit[2]),
    .enq3_valid     (enq_valid[3]),
    .enq3_event     (enq_event[3]),
    .deq3_valid     (deq_valid[3]),
    .deq3_event     (deq_event[3]),
    .lookup3_valid  (lookup_valid[3]),
    .lookup3_head   (lookup_head[3]),
    .lookup3_ready  (lookup_ready[3]),
    .lookup3_resp_valid(lookup_resp_valid[3]),
    .lookup3_admit  (lookup_admit[3]),
    .enq4_valid     (enq_valid[4]),
    .enq4_event     (enq_event[4]),
    .deq4_valid     (deq_valid[4]),
    .deq4_event     (deq_event[4]),
    .lookup4_valid  (lookup_valid[4]),
    .lookup4_head   (lookup_head[4]),
    .lookup4_ready  (lookup_ready[4]),
    .lookup4_resp_valid(lookup_resp_valid[4]),
    .lookup4_admit  (lookup_admit[4]),
    .enq5_valid     (enq_valid[5]),
    .enq5_event     (enq_event[5]),
    .deq5_valid     (deq_valid[5]),
    .deq5_event     (deq_event[5]),
    .lookup5_valid  (lookup_valid[5]),
    .lookup5_head   (lookup_head[5]),
    .lookup5_ready  (lookup_ready[5]),
    .lookup5_resp_valid(lookup_resp_valid[5]),
    .lookup5_admit  (lookup_admit[5]),
    .enq6_valid     (enq_valid[6]),
    .enq6_event     (enq_event[6]),
    .deq6_valid     (deq_valid[6]),
    .deq6_event     (deq_event[6]),
    .lookup6_valid  (lookup_valid[6]),
    .lookup6_head   (lookup_head[6]),
    .lookup6_ready  (lookup_ready[6]),
    .lookup6_resp_valid(lookup_resp_valid[6]),
    .lookup6_admit  (lookup_admit[6]),
    .enq7_valid     (enq_valid[7]),
    .enq7_event     (enq_event[7]),
    .deq7_valid     (deq_valid[7]),
    .deq7_event     (deq_event[7]),
    .lookup7_valid  (lookup_valid[7]),
    .lookup7_head   (lookup_head[7]),
    .lookup7_ready  (lookup_ready[7]),
    .lookup7_resp_valid(lookup_resp_valid[7]),
    .lookup7_admit  (lookup_admit[7]),
    .notify_tx_valid(notify_tx_valid),
    .notify_tx_data (notify_tx_data),
    .notify_tx_ready(notify_tx_ready),
    .notify_rx_valid(notify_rx_valid),
    .notify_rx_data (notify_rx_data),
    .notify_rx_ready(notify_rx_ready),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name = "workload";
  int unsigned seed = 1;
  int fail_count = 0;
  longint cyc = 0;
  longint reg_cyc = 0;
  bit figures_wanted = 1'b0;
  bit verbose = 1'b0;

  function automatic void fail(string cause);
    $display("BENCH FAIL %s (clk cycle %0d, %0t)", cause, cyc, $time);
    fail_count++;
    if (fail_count >= 20) begin
      $display("BENCH FAIL stopping after %0d failed checks", fail_count);
      $finish;
    end
  endfunction

  function automatic void check_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    end
  endfunction

  // Model sizes
  int group_counters = 64;

  function automatic int counter_of(int group);
    return group % group_counters;
  endfunction

  // Per-port configuration as the model holds it
  int cfg_vc_high [PORTS];
  int cfg_vc_low [PORTS];
  int cfg_group_high [PORTS];
  int cfg_group_low [PORTS];
  int cfg_shift [PORTS];
  int cfg_floor [PORTS];
  int cfg_step [PORTS];
  int cfg_prescale [PORTS];
  int cfg_tile = 0;
  int cfg_interval = 1000;
  int cfg_control = 1;

  // Occupancy and detector model
  int vc_count [PORTS][8];
  bit vc_congested [PORTS][8];
  int group_count [PORTS][COUNTER_SLOTS];
  bit group_congested [PORTS][COUNTER_SLOTS];
  int group_latest [PORTS][COUNTER_SLOTS];
  int group_latest_vc [PORTS][COUNTER_SLOTS];
  longint congested_since [PORTS][COUNTER_SLOTS];
  bit sent_since_congested [PORTS][COUNTER_SLOTS];
  bit status_vc_saturated [PORTS];
  bit status_group_saturated [PORTS];
  int counter_errors [PORTS];

  // Snapshots by edge for the notification check
  int unsigned history_group [HISTORY][PORTS][COUNTER_SLOTS];
  int unsigned history_vc [HISTORY][PORTS][8];

  // Window entries: marked entries hold a window range and a timestamp range in ticks
  bit entry_marked [PORTS][ENTRIES];
  int entry_low [PORTS][ENTRIES];
  int entry_high [PORTS][ENTRIES];
  longint entry_time_low [PORTS][ENTRIES];
  longint entry_time_high [PORTS][ENTRIES];
  longint entry_unsettled_until [PORTS][ENTRIES];
  int entry_old_high [PORTS][ENTRIES];
  longint entry_old_time_low [PORTS][ENTRIES];
  bit entry_old_marked [PORTS][ENTRIES];
  int cuts_sent [PORTS];

  // Tick model: tick t0 started at a cycle between start_low and start_high
  longint tick_base [PORTS];
  longint tick_start_low [PORTS];
  longint tick_start_high [PORTS];

  // Injection gate model
  logic [15:0] lfsr_state [PORTS];
  int lookup_latency = -1;
  int lookup_latency_max = 0;

  typedef struct {
    longint accepted;
    int entry;
    int window_low;
    int window_high;
    logic [11:0] sample;
  } lookup_t;
  lookup_t lookup_queue [PORTS][$];
  int lookups_accepted [PORTS];
  int lookups_answered [PORTS];
  int watched_entry [PORTS] = '{default: -1};
  int watched_answers [PORTS] = '{default: 0};
  int admits_seen [PORTS];

  // Lookup measurement window
  bit measure_lookups = 1'b0;
  longint offered_cycles [PORTS];
  longint accepted_in_window [PORTS];
  longint ready_low_in_window [PORTS];
  longint lookups_before [PORTS];

  // Notification scoreboard
  typedef struct {
    int port;
    int group;
    int class_id;
    int severity;
    int vc;
    int count;
    int vc_level;
    int sequence_number;
    int tile;
    int target;
    int timestamp;
    longint grant;
    longint first_edge;
    longint latency;
  } note_t;
  note_t notes [$];
  int tx_sequence = 0;
  bit tx_offset_known = 1'b0;
  int tx_offset = 0;
  longint tx_last_accept = -100;
  bit tx_prev_valid = 1'b0;
  bit tx_prev_ready = 1'b0;
  logic [63:0] tx_prev_data = '0;
  longint group_last_grant [128];
  longint group_expiry [128];
  longint trigger_edge [PORTS][128];
  int notify_latency_max = 0;

  // Receive side
  int rx_accepted = 0;
  longint rx_accept_edge = -1;
  logic [63:0] rx_last = '0;
  logic [15:0] last_cut [PORTS];

  // Receive link watch: first offer, last acceptance and the longest run of notify_rx_ready low
  bit link_watch = 1'b0;
  int link_count = 0;
  int link_taken = 0;
  longint link_first_offer = -1;
  longint link_last_accept = -1;
  int link_low_run = 0;
  int link_low_longest = 0;

  // Reset tracking
  bit core_reset_seen = 1'b0;
  bit core_in_reset = 1'b1;
  longint core_reset_fall = 0;
  longint core_reset_rise = -1;
  longint count_from = 64'h7fff_ffff_ffff;
  bit reg_in_reset = 1'b1;
  longint reg_reset_fall = 0;
  longint reg_reset_rise = -1;

  function automatic bit core_quiet(longint k);
    if (core_in_reset) begin
      return k >= core_reset_fall + RESET_DEPTH + 2;
    end
    return k <= core_reset_rise + RESET_DEPTH;
  endfunction

  function automatic bit core_unsettled(longint k);
    return core_in_reset || k <= core_reset_rise + RESET_DEPTH + 1;
  endfunction

  // Counter model
  function automatic void reset_occupancy_model();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < 8; v++) begin
        vc_count[p][v] = 0;
        vc_congested[p][v] = 1'b0;
      end
      for (int c = 0; c < COUNTER_SLOTS; c++) begin
        group_count[p][c] = 0;
        group_congested[p][c] = 1'b0;
        group_latest[p][c] = 0;
        group_latest_vc[p][c] = 0;
        congested_since[p][c] = 0;
        sent_since_congested[p][c] = 1'b0;
      end
      status_vc_saturated[p] = 1'b0;
      status_group_saturated[p] = 1'b0;
      counter_errors[p] = 0;
    end
  endfunction

  function automatic void reset_config_model();
    for (int p = 0; p < PORTS; p++) begin
      cfg_vc_high[p] = 16'h0800;
      cfg_vc_low[p] = 16'h0600;
      cfg_group_high[p] = 12'h200;
      cfg_group_low[p] = 12'h180;
      cfg_shift[p] = 2;
      cfg_floor[p] = 12'h100;
      cfg_step[p] = 16;
      cfg_prescale[p] = 255;
      last_cut[p] = '0;
      cuts_sent[p] = 0;
    end
    cfg_tile = 0;
    cfg_interval = 1000;
    cfg_control = 1;
  endfunction

  function automatic void reset_window_model(longint rise);
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_marked[p][e] = 1'b0;
        entry_low[p][e] = 4095;
        entry_high[p][e] = 4095;
        entry_time_low[p][e] = 0;
        entry_time_high[p][e] = 0;
        entry_unsettled_until[p][e] = -1;
        entry_old_high[p][e] = 4095;
        entry_old_time_low[p][e] = 0;
        entry_old_marked[p][e] = 1'b0;
      end
      tick_base[p] = 0;
      tick_start_low[p] = rise;
      tick_start_high[p] = rise + RESET_DEPTH + 4;
      lfsr_state[p] = 16'hACE1;
      lookup_queue[p].delete();
      lookups_accepted[p] = 0;
      lookups_answered[p] = 0;
      admits_seen[p] = 0;
    end
  endfunction

  function automatic void reset_notify_model();
    tx_sequence = 0;
    tx_offset_known = 1'b0;
    tx_last_accept = -100;
    tx_prev_valid = 1'b0;
    tx_prev_ready = 1'b0;
    for (int g = 0; g < 128; g++) begin
      group_last_grant[g] = -1000000;
      group_expiry[g] = -1000000;
      for (int p = 0; p < PORTS; p++) begin
        trigger_edge[p][g] = -1;
      end
    end
    rx_accepted = 0;
    rx_last = '0;
  endfunction

  function automatic bit next_congested(bit old, int value, int high, int low);
    if (value >= high) begin
      return 1'b1;
    end
    if (value < low) begin
      return 1'b0;
    end
    return old;
  endfunction

  function automatic void set_group_congested(int p, int c, bit value, longint k);
    if (value && !group_congested[p][c]) begin
      congested_since[p][c] = k;
      sent_since_congested[p][c] = 1'b0;
    end
    if (!value) begin
      sent_since_congested[p][c] = 1'b0;
    end
    group_congested[p][c] = value;
  endfunction

  function automatic void apply_events(int p, bit enq, logic [13:0] enq_word, bit deq, logic [13:0] deq_word, longint k);
    int enq_vc = enq_word[13:11];
    int enq_counter = counter_of(enq_word[10:4]);
    int deq_vc = deq_word[13:11];
    int deq_counter = counter_of(deq_word[10:4]);

    // VC counters
    for (int v = 0; v < 8; v++) begin
      int next = vc_count[p][v];
      bit touched = 1'b0;
      if (enq && enq_vc == v) begin
        next += enq_word[3:0];
        touched = 1'b1;
      end
      if (deq && deq_vc == v) begin
        next -= deq_word[3:0];
        touched = 1'b1;
      end
      if (touched) begin
        if (next > 65535) begin
          next = 65535;
          status_vc_saturated[p] = 1'b1;
          counter_errors[p]++;
        end else if (next < 0) begin
          next = 0;
          status_vc_saturated[p] = 1'b1;
          counter_errors[p]++;
        end
        vc_count[p][v] = next;
        vc_congested[p][v] = next_congested(vc_congested[p][v], next, cfg_vc_high[p], cfg_vc_low[p]);
      end
    end

    // Group counters
    for (int side = 0; side < 2; side++) begin
      int c = side == 0 ? enq_counter : deq_counter;
      int next;
      if (side == 0 && !enq) continue;
      if (side == 1 && (!deq || (enq && deq_counter == enq_counter))) continue;
      next = group_count[p][c];
      if (enq && c == enq_counter) begin
        next += enq_word[3:0];
      end
      if (deq && c == deq_counter) begin
        next -= deq_word[3:0];
      end
      if (next > 4095) begin
        next = 4095;
        status_group_saturated[p] = 1'b1;
        counter_errors[p]++;
      end else if (next < 0) begin
        next = 0;
        status_group_saturated[p] = 1'b1;
        counter_errors[p]++;
      end
      group_count[p][c] = next;
      set_group_congested(p, c, next_congested(group_congested[p][c], next, cfg_group_high[p], cfg_group_low[p]), k);
    end

    // Latest enqueue
    if (enq) begin
      group_latest[p][enq_counter] = enq_word[10:4];
      group_latest_vc[p][enq_counter] = enq_vc;
    end
  endfunction

  function automatic void store_history(longint k);
    int slot = int'(k % HISTORY);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < COUNTER_SLOTS; c++) begin
        history_group[slot][p][c] = {group_congested[p][c], 8'd0, group_latest_vc[p][c][2:0], group_latest[p][c][6:0], 1'b0, group_count[p][c][11:0]};
      end
      for (int v = 0; v < 8; v++) begin
        history_vc[slot][p][v] = {15'd0, vc_congested[p][v], vc_count[p][v][15:0]};
      end
    end
  endfunction

  // Ticks
  function automatic longint tick_low(int p, longint c);
    longint period = longint'(cfg_prescale[p]) + 1;
    if (c <= tick_start_high[p]) begin
      return tick_base[p];
    end
    return tick_base[p] + (c - tick_start_high[p]) / period;
  endfunction

  function automatic longint tick_high(int p, longint c);
    longint period = longint'(cfg_prescale[p]) + 1;
    if (c <= tick_start_low[p]) begin
      return tick_base[p];
    end
    return tick_base[p] + (c - tick_start_low[p]) / period;
  endfunction

  function automatic int restored(int window, longint age, int step);
    longint value;
    if (age < 0) begin
      age = 0;
    end
    value = longint'(window) + longint'(step == 0 ? 1 : step) * age;
    return value > 4095 ? 4095 : int'(value);
  endfunction

  function automatic int cut_window(int window, int shift, int floor_value);
    int value;
    if (window < floor_value) begin
      return window;
    end
    value = window - (window >> (shift == 0 ? 1 : shift));
    return value < floor_value ? floor_value : value;
  endfunction

  // Window range of entry e at port p as a lookup accepted at edge c sees it
  function automatic void window_range(int p, int e, longint c, output int low, output int high);
    int step = cfg_step[p];
    if (entry_marked[p][e]) begin
      low = restored(entry_low[p][e], tick_low(p, c) - entry_time_high[p][e], step);
      high = restored(entry_high[p][e], tick_high(p, c + 6) - entry_time_low[p][e], step);
    end else begin
      low = 4095;
      high = 4095;
    end
    if (c <= entry_unsettled_until[p][e]) begin
      int old_high = 4095;
      if (entry_old_marked[p][e]) begin
        old_high = restored(entry_old_high[p][e], tick_high(p, c + 6) - entry_old_time_low[p][e], step);
      end
      if (old_high > high) begin
        high = old_high;
      end
    end
  endfunction

  function automatic void keep_old_entry(int p, int e, longint deadline);
    if (entry_unsettled_until[p][e] < cyc) begin
      entry_old_marked[p][e] = entry_marked[p][e];
      entry_old_high[p][e] = entry_high[p][e];
      entry_old_time_low[p][e] = entry_time_low[p][e];
    end
    entry_unsettled_until[p][e] = deadline;
  endfunction

  // A cut accepted on notify_rx at edge c reaches its partition within a few cycles
  function automatic void model_cut(int p, int e, longint c);
    longint arrival_low = tick_low(p, c);
    longint arrival_high = tick_high(p, c + 64);
    int low_in = entry_marked[p][e] ? restored(entry_low[p][e], arrival_low - entry_time_high[p][e], cfg_step[p]) : 4095;
    int high_in = entry_marked[p][e] ? restored(entry_high[p][e], arrival_high - entry_time_low[p][e], cfg_step[p]) : 4095;
    keep_old_entry(p, e, c + 64);
    entry_low[p][e] = cut_window(low_in, cfg_shift[p], cfg_floor[p]);
    entry_high[p][e] = cut_window(high_in, cfg_shift[p], cfg_floor[p]);
    entry_time_low[p][e] = arrival_low;
    entry_time_high[p][e] = arrival_high;
    entry_marked[p][e] = entry_high[p][e] < 4095 || entry_low[p][e] < 4095;
    cuts_sent[p]++;
  endfunction

  // Fibonacci LFSR x^16 + x^14 + x^13 + x^11 + 1 shifting right, sampled before it advances
  function automatic logic [11:0] take_sample(int p);
    logic [15:0] state = lfsr_state[p];
    lfsr_state[p] = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    return state[11:0];
  endfunction

  function automatic void check_answer(int p, lookup_t item, bit admit);
    bit must_admit = item.sample <= item.window_low;
    bit must_hold = item.sample > item.window_high;
    if ((must_admit && !admit) || (must_hold && admit)) begin
      fail($sformatf("port %0d lookup %0d of entry 0x%0h (group %0d class %0d) accepted at edge %0d: sample 0x%03h, window %0d..%0d, answered %s",
                     p, lookups_answered[p], item.entry, item.entry >> 2, item.entry & 3, item.accepted, item.sample,
                     item.window_low, item.window_high, admit ? "admit" : "hold"));
    end
  endfunction


  // Notification check against the model's state at the grant
  function automatic void check_notification(logic [63:0] data, longint first_edge);
    note_t note;
    longint grant;
    longint expected_first;
    longint snapshot;
    int slot;
    int counter;
    int unsigned word;
    int unsigned vc_word;
    int distance;
    int interval;

    note.target = data[63:61];
    note.tile = data[60:58];
    note.port = data[57:55];
    note.group = data[54:48];
    note.class_id = data[47:46];
    note.severity = data[45:44];
    note.vc = data[43:41];
    note.count = data[40:29];
    note.vc_level = data[28:23];
    note.sequence_number = data[22:16];
    note.timestamp = data[15:0];
    note.first_edge = first_edge;
    note.latency = -1;

    // Grant cycle from the timestamp; the first notification after reset sets the time base
    if (!tx_offset_known) begin
      tx_offset = (note.timestamp - int'((first_edge - 2) & 64'hffff)) & 16'hffff;
      tx_offset_known = 1'b1;
    end
    distance = (int'((first_edge - 2) & 64'hffff) - (note.timestamp - tx_offset)) & 16'hffff;
    grant = first_edge - 2 - distance;
    note.grant = grant;
    expected_first = grant + 2;
    if (tx_last_accept + 1 > expected_first) begin
      expected_first = tx_last_accept + 1;
    end
    if (expected_first != first_edge) begin
      fail($sformatf("notification port %0d group %0d first seen at edge %0d, but its timestamp 0x%0h puts the grant at %0d and the buffer head at %0d",
                     note.port, note.group, first_edge, note.timestamp, grant, expected_first));
    end

    // Header fields
    check_equal($sformatf("notification %0d sequence", notes.size()), note.sequence_number, tx_sequence);
    tx_sequence = (tx_sequence + 1) & 127;
    if (!(pending_address == TOP_TILE_ID && note.tile == pending_data[2:0])) begin
      check_equal($sformatf("notification %0d source tile", notes.size()), note.tile, cfg_tile);
    end
    check_equal($sformatf("notification %0d target port", notes.size()), note.target, note.port);
    if (cfg_control[0] == 1'b0) begin
      fail("notification sent while CONTROL disables notifications");
    end

    // Request fields against the counters three edges before the grant
    snapshot = grant - 3;
    if (first_edge - snapshot >= HISTORY - 4 || snapshot < 0) begin
      fail($sformatf("notification port %0d group %0d granted at %0d is older than the model's history", note.port, note.group, grant));
    end else begin
      slot = int'(snapshot % HISTORY);
      counter = counter_of(note.group);
      word = history_group[slot][note.port][counter];
      vc_word = history_vc[slot][note.port][word[22:20]];
      if (word[31] != 1'b1 || word[19:13] != note.group[6:0]) begin
        fail($sformatf("notification port %0d group %0d (grant %0d): the model's counter %0d holds group %0d, congested %0d",
                       note.port, note.group, grant, counter, word[19:13], word[31]));
      end else begin
        check_equal($sformatf("notification port %0d group %0d counter value", note.port, note.group), note.count, word[11:0]);
        check_equal($sformatf("notification port %0d group %0d vc", note.port, note.group), note.vc, word[22:20]);
        check_equal($sformatf("notification port %0d group %0d class", note.port, note.group), note.class_id, word[22:21]);
        if (note.severity != {vc_word[16], word[11:0] >= cfg_group_high[note.port] ? 1'b1 : 1'b0}) begin
          fail($sformatf("notification port %0d group %0d severity %0d: the model has count %0d (high %0d) and VC %0d at %0d (high %0d, low %0d, congested %0d, one edge later %0d, one edge earlier %0d)",
                         note.port, note.group, note.severity, word[11:0], cfg_group_high[note.port], word[22:20], vc_word[15:0],
                         cfg_vc_high[note.port], cfg_vc_low[note.port], vc_word[16],
                         history_vc[(slot + 1) % HISTORY][note.port][word[22:20]][16], history_vc[(slot + HISTORY - 1) % HISTORY][note.port][word[22:20]][16]));
        end
        check_equal($sformatf("notification port %0d group %0d vc level", note.port, note.group), note.vc_level, vc_word[15:10]);
        check_hottest_choice(note, slot, grant);
      end
      sent_since_congested[note.port][counter] = 1'b1;
    end

    // Suppression: a group sent in cycle T can be sent again from its expiry broadcast, in cycle T + interval + 2
    // at the earliest
    if (grant < group_expiry[note.group]) begin
      fail($sformatf("group %0d notified again at grant %0d by port %0d; it was granted at %0d and may be sent again from %0d",
                     note.group, grant, note.port, group_last_grant[note.group], group_expiry[note.group]));
    end
    group_last_grant[note.group] = grant;
    interval = cfg_interval;
    if (pending_address == TOP_INTERVAL && pending_data[15:0] < interval) begin
      interval = pending_data[15:0];
    end
    group_expiry[note.group] = grant + (interval == 0 ? 1 : interval) + 2;

    // Latency from the triggering enqueue
    if (trigger_edge[note.port][note.group] >= 0) begin
      note.latency = first_edge - trigger_edge[note.port][note.group];
      if (note.latency > notify_latency_max) begin
        notify_latency_max = int'(note.latency);
      end
      if (note.latency > NOTIFY_BOUND) begin
        fail($sformatf("notification port %0d group %0d took %0d cycles from its enqueue, over the bound of %0d",
                       note.port, note.group, note.latency, NOTIFY_BOUND));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      trigger_edge[p][note.group] = -1;
    end
    notes.push_back(note);
  endfunction

  // No congested counter that is certainly not notified may beat the chosen one
  function automatic void check_hottest_choice(note_t note, int slot, longint grant);
    int chosen = counter_of(note.group);
    for (int d = 0; d < group_counters; d++) begin
      int unsigned word = history_group[slot][note.port][d];
      int group = word[19:13];
      bit maybe_notified;
      if (d == chosen || word[31] == 1'b0) continue;
      if (!(word[11:0] > note.count || (word[11:0] == note.count && d < chosen))) continue;
      if (!group_congested[note.port][d] || congested_since[note.port][d] > grant - 8) continue;
      if (group_latest[note.port][d] != group) continue;
      maybe_notified = sent_since_congested[note.port][d];
      if (group_last_grant[group] <= grant && group_expiry[group] + 64 >= congested_since[note.port][d]) begin
        maybe_notified = 1'b1;
      end
      if (!maybe_notified) begin
        fail($sformatf("port %0d notified group %0d (count %0d) at grant %0d while group %0d (count %0d), congested since %0d and never notified, is hotter",
                       note.port, note.group, note.count, grant, group, word[11:0], congested_since[note.port][d]));
        return;
      end
    end
  endfunction

  longint first_ready_edge [PORTS];

  // Drivers read these to follow handshakes
  bit [PORTS-1:0] lookup_taken = '0;
  bit rx_taken = 1'b0;

  // Core clock edge
  always @(posedge clk) begin
    cyc++;
    monitor_core_edge(cyc);
  end

  task automatic monitor_core_edge(longint k);
    bit quiet;

    // Reset tracking
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_fall = k;
      end
      core_reset_seen = 1'b1;
      count_from = 64'h7fff_ffff_ffff;
      reset_occupancy_model();
      reset_config_model();
      reset_notify_model();
      reset_window_model(k);
    end else if (core_in_reset && core_reset_seen) begin
      core_in_reset = 1'b0;
      core_reset_rise = k;
      count_from = k + COUNT_START;
      reset_window_model(k);
    end
    quiet = core_reset_seen && core_quiet(k);

    // First edge after the reset at which each port's lookup_ready is seen high
    for (int p = 0; p < PORTS; p++) begin
      if (core_in_reset) begin
        first_ready_edge[p] = -1;
      end else if (first_ready_edge[p] < 0 && lookup_ready[p]) begin
        first_ready_edge[p] = k;
      end
    end

    // Nothing is accepted or sent while the core is in reset
    if (quiet) begin
      if (lookup_ready != '0) fail($sformatf("lookup_ready 0x%0h while the core is in reset", lookup_ready));
      if (lookup_resp_valid != '0) fail("lookup_resp_valid while the core is in reset");
      if (notify_rx_ready) fail("notify_rx_ready while the core is in reset");
      if (notify_tx_valid) fail("notify_tx_valid while the core is in reset");
    end

    // Shared-buffer events
    for (int p = 0; p < PORTS; p++) begin
      if (!core_in_reset && k >= count_from) begin
        apply_events(p, enq_valid[p], enq_event[p], deq_valid[p], deq_event[p], k);
      end
    end
    store_history(k);

    // Lookups
    lookup_taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (lookup_valid[p] && lookup_ready[p]) begin
        lookup_taken[p] = 1'b1;
      end
      if (core_unsettled(k)) begin
        lookup_queue[p].delete();
        continue;
      end
      if (measure_lookups && lookup_valid[p]) begin
        offered_cycles[p]++;
        if (lookup_ready[p]) begin
          accepted_in_window[p]++;
        end else begin
          ready_low_in_window[p]++;
        end
      end
      if (lookup_resp_valid[p]) begin
        if (lookup_queue[p].size() == 0) begin
          fail($sformatf("port %0d lookup_resp_valid with no lookup outstanding", p));
        end else begin
          lookup_t item = lookup_queue[p].pop_front();
          int latency = int'(k - item.accepted);
          if (lookup_latency < 0) begin
            lookup_latency = latency;
          end
          if (latency != lookup_latency) begin
            fail($sformatf("port %0d lookup answered %0d cycles after acceptance, earlier answers took %0d", p, latency, lookup_latency));
          end
          if (latency > lookup_latency_max) begin
            lookup_latency_max = latency;
          end
          if (latency > LOOKUP_BOUND) begin
            fail($sformatf("port %0d lookup answered after %0d cycles, over the bound of %0d", p, latency, LOOKUP_BOUND));
          end
          lookups_answered[p]++;
          if (item.entry == watched_entry[p]) begin
            watched_answers[p]++;
          end
          if (lookup_admit[p]) begin
            admits_seen[p]++;
          end
          check_answer(p, item, lookup_admit[p]);
        end
      end
      if (lookup_queue[p].size() > 0 && k - lookup_queue[p][0].accepted > LOOKUP_BOUND + 1) begin
        fail($sformatf("port %0d lookup accepted at edge %0d was never answered", p, lookup_queue[p][0].accepted));
        void'(lookup_queue[p].pop_front());
      end
      if (lookup_valid[p] && lookup_ready[p]) begin
        lookup_t item;
        if (k < core_reset_rise + RESET_DEPTH + 256) begin
          fail($sformatf("port %0d accepted a lookup %0d cycles after reset, during SRAM initialization", p, k - core_reset_rise));
        end
        item.accepted = k;
        item.entry = lookup_head[p];
        window_range(p, item.entry, k, item.window_low, item.window_high);
        item.sample = take_sample(p);
        if (carry_watch[p]) begin
          carry_above[p] = item.sample > item.window_high && item.sample <= item.window_low + 64;
          carry_watch[p] = 1'b0;
        end
        lookup_queue[p].push_back(item);
        lookups_accepted[p]++;
      end
    end

    // Notifications out
    if (!core_unsettled(k)) begin
      if (notify_tx_valid) begin
        if (tx_prev_valid && !tx_prev_ready) begin
          if (notify_tx_data != tx_prev_data) begin
            fail("notify_tx_data changed while the beat waited for notify_tx_ready");
          end
        end else begin
          check_notification(notify_tx_data, k);
        end
        if (notify_tx_ready) begin
          tx_last_accept = k;
        end
      end else if (tx_prev_valid && !tx_prev_ready) begin
        fail("notify_tx_valid fell before the beat was accepted");
      end
      tx_prev_valid = notify_tx_valid;
      tx_prev_ready = notify_tx_ready;
      tx_prev_data = notify_tx_data;
    end else begin
      tx_prev_valid = 1'b0;
    end

    // Notifications in
    rx_taken = notify_rx_valid && notify_rx_ready;
    if (rx_taken && !core_in_reset) begin
      int target = notify_rx_data[63:61];
      int entry = {notify_rx_data[54:48], notify_rx_data[47:46]};
      rx_accepted++;
      rx_accept_edge = k;
      rx_last = notify_rx_data;
      last_cut[target] = {notify_rx_data[40:36], notify_rx_data[45:44], notify_rx_data[47:46], notify_rx_data[54:48]};
      model_cut(target, entry, k);
    end

    // Receive link watch
    if (link_watch) begin
      if (link_first_offer < 0 && notify_rx_valid) link_first_offer = k;
      if (link_first_offer >= 0 && link_taken < link_count) begin
        link_low_run = notify_rx_ready ? 0 : link_low_run + 1;
        if (link_low_run > link_low_longest) link_low_longest = link_low_run;
      end
      if (rx_taken && !core_in_reset) begin
        link_taken++;
        link_last_accept = k;
      end
    end
  endtask

  // Register port clock edge: reg_ack stays low while its domain is in reset
  bit reg_reset_seen = 1'b0;
  bit reg_ack_before = 1'b0;
  always @(posedge reg_clk) begin
    reg_cyc++;
    if (!reg_rst_n) begin
      if (!reg_in_reset) begin
        reg_in_reset = 1'b1;
        reg_reset_fall = reg_cyc;
      end
      reg_reset_seen = 1'b1;
    end else if (reg_in_reset && reg_reset_seen) begin
      reg_in_reset = 1'b0;
      reg_reset_rise = reg_cyc;
    end
    if (reg_reset_rise >= 0 && !reg_in_reset && reg_ack && !reg_ack_before && !reg_req) begin
      fail("reg_ack rose with no request");
    end
    reg_ack_before = reg_ack;
    if (reg_reset_seen && reg_ack) begin
      if ((reg_in_reset && reg_cyc >= reg_reset_fall + 3) || (!reg_in_reset && reg_cyc <= reg_reset_rise + 2)) begin
        fail("reg_ack high while the register port is in reset");
      end
    end
  end


  // Event scripts: each entry enqueues and dequeues its flits, 15 a cycle at most
  typedef struct {
    int enq_left;
    logic [9:0] enq_target;
    bit enq_empty;
    int deq_left;
    logic [9:0] deq_target;
    bit trigger;
    longint at_edge;
  } step_t;
  step_t script [PORTS][$];

  // Random event traffic
  bit [PORTS-1:0] random_events = '0;
  int random_enq_pct = 60;
  int random_deq_pct = 45;
  int random_group_max = 47;
  int random_count_cap = 900;
  int hot_group [PORTS][3];

  function automatic logic [13:0] event_word(int vc, int group, int flits);
    return {vc[2:0], group[6:0], flits[3:0]};
  endfunction

  function automatic bit events_allowed(longint edge_k);
    return !core_in_reset && edge_k >= count_from + 2;
  endfunction

  function automatic void random_step(int p, output bit enq, output logic [13:0] enq_word, output bit deq, output logic [13:0] deq_word);
    enq = 1'b0;
    deq = 1'b0;
    enq_word = '0;
    deq_word = '0;
    if ($urandom_range(99) < random_enq_pct) begin
      int group = $urandom_range(99) < 70 ? hot_group[p][$urandom_range(2)] : $urandom_range(random_group_max);
      int vc = $urandom_range(7);
      int flits = $urandom_range(15, 1);
      if (group_count[p][counter_of(group)] + flits <= random_count_cap && vc_count[p][vc] + flits < 60000) begin
        enq = 1'b1;
        enq_word = event_word(vc, group, flits);
      end
    end
    if ($urandom_range(99) < random_deq_pct) begin
      int start = $urandom_range(random_group_max);
      int vc_start = $urandom_range(7);
      for (int i = 0; i <= random_group_max; i++) begin
        int group = (start + i) % (random_group_max + 1);
        int c = counter_of(group);
        bit hot = group == hot_group[p][0] || group == hot_group[p][1] || group == hot_group[p][2];
        if (group_count[p][c] > 0 && !(hot && $urandom_range(3) != 0)) begin
          for (int j = 0; j < 8; j++) begin
            int vc = (vc_start + j) % 8;
            if (vc_count[p][vc] > 0) begin
              int flits = $urandom_range(15, 1);
              if (flits > group_count[p][c]) flits = group_count[p][c];
              if (flits > vc_count[p][vc]) flits = vc_count[p][vc];
              deq = 1'b1;
              deq_word = event_word(vc, group, flits);
              break;
            end
          end
          break;
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      automatic bit enq = 1'b0;
      automatic bit deq = 1'b0;
      automatic logic [13:0] enq_word = '0;
      automatic logic [13:0] deq_word = '0;
      if (script[p].size() > 0 && (script[p][0].at_edge >= 0 ? cyc + 1 >= script[p][0].at_edge : events_allowed(cyc + 1))) begin
        automatic step_t item = script[p].pop_front();
        automatic int enq_flits = item.enq_left > 15 ? 15 : item.enq_left;
        automatic int deq_flits = item.deq_left > 15 ? 15 : item.deq_left;
        enq = enq_flits > 0 || item.enq_empty;
        enq_word = {item.enq_target, enq_flits[3:0]};
        deq = deq_flits > 0;
        deq_word = {item.deq_target, deq_flits[3:0]};
        item.enq_left -= enq_flits;
        item.deq_left -= deq_flits;
        item.at_edge = -1;
        if (item.enq_left > 0 || item.deq_left > 0) begin
          script[p].push_front(item);
        end else if (item.trigger) begin
          trigger_edge[p][item.enq_target[6:0]] = cyc + 1;
        end
      end else if (random_events[p] && script[p].size() == 0 && events_allowed(cyc + 1)) begin
        random_step(p, enq, enq_word, deq, deq_word);
      end
      enq_valid[p] = enq;
      enq_event[p] = enq_word;
      deq_valid[p] = deq;
      deq_event[p] = deq_word;
    end
  end

  // Lookup traffic: each port offers in every cycle while its mode is on
  bit [PORTS-1:0] lookup_on = '0;
  int carry_entry [PORTS] = '{default: -1};
  bit [PORTS-1:0] carry_watch = '0;
  bit [PORTS-1:0] carry_above = '0;
  int lookup_group_min [PORTS];
  int lookup_group_max [PORTS];
  int lookup_class [PORTS];

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!lookup_on[p]) begin
        if (!lookup_valid[p] || lookup_taken[p] || core_in_reset) begin
          lookup_valid[p] = 1'b0;
        end
      end else if (!lookup_valid[p] || lookup_taken[p]) begin
        automatic int group = $urandom_range(lookup_group_max[p], lookup_group_min[p]);
        automatic int class_id = lookup_class[p] < 0 ? $urandom_range(3) : lookup_class[p];
        lookup_valid[p] = 1'b1;
        lookup_head[p] = {group[6:0], class_id[1:0]};
        if (carry_entry[p] >= 0 && carry_band_hit(p, cyc + 1)) begin
          lookup_head[p] = carry_entry[p][8:0];
          carry_entry[p] = -1;
          carry_watch[p] = 1'b1;
        end
      end
    end
    lookup_taken = '0;
  end

  // Notifications in: a queue of words and an optional random source of cuts
  logic [63:0] rx_queue [$];
  int rx_random_pct = 0;
  bit [PORTS-1:0] rx_random_ports = '1;
  int rx_random_class = -1;
  int rx_random_group_min = 0;
  int rx_random_group_max = 127;

  function automatic logic [63:0] rx_word(int target, int group, int class_id, int severity, int count);
    logic [63:0] word = {$urandom(), $urandom()};
    word[63:61] = target[2:0];
    word[54:48] = group[6:0];
    word[47:46] = class_id[1:0];
    word[45:44] = severity[1:0];
    word[40:29] = count[11:0];
    return word;
  endfunction

  always @(negedge clk) begin
    if (notify_rx_valid && rx_taken) begin
      notify_rx_valid = 1'b0;
    end
    if (!notify_rx_valid && rx_queue.size() == 0 && rx_random_pct > 0 && $urandom_range(99) < rx_random_pct) begin
      int target;
      do begin
        target = $urandom_range(7);
      end while (!rx_random_ports[target]);
      rx_queue.push_back(rx_word(target, $urandom_range(rx_random_group_max, rx_random_group_min),
                                 rx_random_class < 0 ? $urandom_range(3) : rx_random_class, $urandom_range(3), $urandom_range(4095)));
    end
    if (!notify_rx_valid && rx_queue.size() > 0) begin
      notify_rx_valid = 1'b1;
      notify_rx_data = rx_queue.pop_front();
    end
    rx_taken = 1'b0;
  end

  // notify_tx_ready: high, random stalls of 1 to 20 cycles, or low
  int tx_ready_mode = 0;
  int tx_ready_left = 0;

  always @(negedge clk) begin
    case (tx_ready_mode)
      0: notify_tx_ready = 1'b1;
      1: begin
        if (tx_ready_left == 0) begin
          notify_tx_ready = ~notify_tx_ready;
          tx_ready_left = notify_tx_ready ? $urandom_range(12, 1) : $urandom_range(20, 1);
        end
        tx_ready_left--;
      end
      default: notify_tx_ready = 1'b0;
    endcase
  end


  // Verdict
  function automatic void finish_run();
    if (figures_wanted) begin
      $display("FIGURE notify_latency_cycles %0d", notify_latency_max);
      $display("FIGURE lookup_latency_cycles %0d", lookup_latency_max);
      $display("FIGURE lookup_rate_pct %0d", lookup_rate_pct);
      $display("FIGURE notify_rate_pct %0d", notify_rate_pct);
    end
    $display("FIGURE cycles %0d", cyc);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", fail_count, test_name);
    end
    $finish;
  endfunction

  int lookup_rate_pct = 0;
  int notify_rate_pct = 0;

  // Register port master, four-phase
  longint access_start = 0;
  longint access_end = 0;
  int reg_timeout = 3000;

  task automatic reg_access_pins(input bit write, input int addr, input logic [31:0] write_data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr[11:0];
    reg_wdata = write_data;
    reg_req = 1'b1;
    access_start = cyc;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("register %s of 0x%03h got no reg_ack", write ? "write" : "read", addr));
        finish_run();
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    access_end = cyc;
    if (verbose) $display("bench: %0t %s 0x%03h data 0x%08h, %0d cycles", $time, write ? "write" : "read", addr, write ? write_data : read_data, access_end - access_start);
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("reg_ack stayed high after the request of 0x%03h fell", addr));
        finish_run();
      end
    end while (reg_ack);
  endtask

  // One process drives the register port; tests queue their accesses to it
  int register_requests = 0;
  int register_answers = 0;
  bit register_request_write = 1'b0;
  int register_request_address = 0;
  logic [31:0] register_request_data = '0;
  logic [31:0] register_answer = '0;

  // A write takes effect in the core before its acknowledge, so checks allow either value meanwhile
  int pending_address = -1;
  logic [31:0] pending_data = '0;

  initial begin
    forever begin
      wait (register_requests != register_answers);
      if (register_request_write) begin
        pending_address = register_request_address;
        pending_data = register_request_data;
        if (threshold_address(register_request_address)) begin
          model_register_write(register_request_address, register_request_data);
        end
      end
      reg_access_pins(register_request_write, register_request_address, register_request_data, register_answer);
      pending_address = -1;
      if (register_request_write) begin
        model_register_write(register_request_address, register_request_data);
      end
      register_answers++;
    end
  end

  task automatic reg_access(input bit write, input int addr, input logic [31:0] write_data, output logic [31:0] read_data);
    int ticket;
    wait (register_answers == register_requests);
    register_request_write = write;
    register_request_address = addr;
    register_request_data = write_data;
    register_requests++;
    ticket = register_requests;
    wait (register_answers >= ticket);
    read_data = register_answer;
  endtask

  task automatic read_register(input int addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic write_register(input int addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  function automatic int port_address(int p, int local_address);
    return 12'h100 * (p + 1) + local_address;
  endfunction

  task automatic read_expect(input int addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%03h (%s): expected 0x%08h, read 0x%08h", addr, what, expected, value));
    end
  endtask

  task automatic port_read(input int p, input int local_address, output logic [31:0] value);
    read_register(port_address(p, local_address), value);
  endtask

  // A threshold write compares every counter again, so the flags follow the new band
  function automatic void follow_thresholds(int p);
    for (int v = 0; v < 8; v++) begin
      vc_congested[p][v] = next_congested(vc_congested[p][v], vc_count[p][v], cfg_vc_high[p], cfg_vc_low[p]);
    end
    for (int c = 0; c < group_counters; c++) begin
      set_group_congested(p, c, next_congested(group_congested[p][c], group_count[p][c], cfg_group_high[p], cfg_group_low[p]), cyc);
    end
  endfunction

  function automatic bit threshold_address(int addr);
    return addr >= 12'h100 && (addr & 8'hFF) <= GROUP_LOW && addr < BROADCAST + 12'h100;
  endfunction

  // Configuration writes that the model follows
  function automatic void model_port_write(int p, int a, logic [31:0] value);
    case (a)
      VC_HIGH: cfg_vc_high[p] = value[15:0];
      VC_LOW: cfg_vc_low[p] = value[15:0];
      GROUP_HIGH: cfg_group_high[p] = value[11:0];
      GROUP_LOW: cfg_group_low[p] = value[11:0];
      default: ;
    endcase
    case (a)
      VC_HIGH, VC_LOW, GROUP_HIGH, GROUP_LOW: follow_thresholds(p);
      CUT_CONFIG: begin
        cfg_shift[p] = value[3:0];
        cfg_floor[p] = value[27:16];
      end
      RESTORE_CONFIG: begin
        cfg_step[p] = value[7:0] == 0 ? 1 : value[7:0];
        cfg_prescale[p] = value[31:16];
      end
      default: ;
    endcase
  endfunction

  // The model follows every configuration write when it is acknowledged
  function automatic void model_register_write(int addr, logic [31:0] value);
    if (addr >= BROADCAST && addr < BROADCAST + 12'h100) begin
      for (int p = 0; p < PORTS; p++) begin
        model_port_write(p, addr & 8'hFF, value);
      end
    end else if (addr >= 12'h100 && addr < BROADCAST) begin
      model_port_write(addr / 12'h100 - 1, addr & 8'hFF, value);
    end else if (addr == TOP_INTERVAL) begin
      cfg_interval = value[15:0];
    end else if (addr == TOP_TILE_ID) begin
      cfg_tile = value[2:0];
    end else if (addr == TOP_CONTROL) begin
      cfg_control = value[0];
    end
  endfunction

  task automatic set_port_register(input int p, input int a, input logic [31:0] value);
    write_register(port_address(p, a), value);
  endtask

  task automatic set_all_ports(input int a, input logic [31:0] value);
    write_register(BROADCAST + a, value);
  endtask

  task automatic set_interval(input int value);
    write_register(TOP_INTERVAL, value);
  endtask

  // Enabling takes effect before the acknowledge, so the model enables first
  task automatic set_control(input int value);
    if (value[0]) begin
      cfg_control = value;
    end
    write_register(TOP_CONTROL, value);
  endtask

  task automatic set_tile(input int value);
    write_register(TOP_TILE_ID, value);
  endtask

  // Minimum core reset in clk cycles. The period is read here too, because the first reset starts at time 0.
  function automatic int core_reset_cycles();
    int cycles = CORE_RESET_MIN_CYCLES;
    real period = clk_period_ns;
    void'($value$plusargs("period_ns=%f", period));
    while (real'(cycles) * period < CORE_RESET_MIN_NS) cycles++;
    return cycles;
  endfunction

  // Resets
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Partitions finish initialization 256 cycles after reset
  task automatic wait_init(input int ports = PORTS);
    logic [31:0] value;
    wait (!core_in_reset);
    while (cyc < core_reset_rise + RESET_DEPTH + 272) begin
      @(negedge clk);
    end
    for (int p = 0; p < ports; p++) begin
      port_read(p, PORT_STATUS, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("port %0d STATUS.init_done is 0 more than 256 cycles after reset (0x%08h)", p, value));
      end
    end
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(48);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_init(1);

    // Every port ends initialization together, lookup_ready rising at edge 261
    for (int p = 0; p < PORTS; p++) begin
      check_equal($sformatf("port %0d edge at which lookup_ready rose after reset", p), first_ready_edge[p] - core_reset_rise, READY_EDGE);
    end
  endtask

  // Timestamp of a port from its register; resynchronizes the tick model
  task automatic sync_tick(input int p);
    logic [31:0] value;
    longint first;
    longint estimate;
    longint tick;
    first = cyc;
    port_read(p, TIMESTAMP, value);
    estimate = tick_low(p, first);
    tick = (estimate & ~64'h3fff) | value[13:0];
    if (tick > estimate + 8192) tick -= 16384;
    if (tick < estimate - 8192) tick += 16384;
    tick_base[p] = tick;
    tick_start_low[p] = access_start - cfg_prescale[p] - 1;
    tick_start_high[p] = access_end;
  endtask

  // Event scripts
  function automatic void push_script(int p, int enq_vc, int enq_group, int enq_flits, int deq_vc, int deq_group, int deq_flits, bit trigger,
                                      longint at_edge = -1);
    step_t item;
    item.enq_left = enq_flits;
    item.enq_target = {enq_vc[2:0], enq_group[6:0]};
    item.enq_empty = 1'b0;
    item.deq_left = deq_flits;
    item.deq_target = {deq_vc[2:0], deq_group[6:0]};
    item.trigger = trigger;
    item.at_edge = at_edge;
    script[p].push_back(item);
  endfunction

  function automatic void push_enq(int p, int vc, int group, int flits, bit trigger = 1'b0);
    push_script(p, vc, group, flits, 0, 0, 0, trigger);
  endfunction

  // Enqueue sampled exactly at edge at_edge, with its notification latency measured
  function automatic void push_enq_at(int p, int vc, int group, int flits, longint at_edge);
    push_script(p, vc, group, flits, 0, 0, 0, 1'b1, at_edge);
  endfunction

  // Enqueue of zero flits sampled at edge at_edge: it changes no counter but names the latest enqueue
  function automatic void push_empty_enq_at(int p, int vc, int group, longint at_edge);
    step_t item;
    item.enq_left = 0;
    item.enq_target = {vc[2:0], group[6:0]};
    item.enq_empty = 1'b1;
    item.deq_left = 0;
    item.deq_target = '0;
    item.trigger = 1'b0;
    item.at_edge = at_edge;
    script[p].push_back(item);
  endfunction

  function automatic void push_deq(int p, int vc, int group, int flits);
    push_script(p, 0, 0, 0, vc, group, flits, 1'b0);
  endfunction

  function automatic void push_both(int p, int vc, int group, int enq_flits, int deq_flits);
    push_script(p, vc, group, enq_flits, vc, group, deq_flits, 1'b0);
  endfunction

  task automatic wait_scripts();
    int waited = 0;
    forever begin
      bit busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (script[p].size() > 0) busy = 1'b1;
      end
      if (!busy) break;
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        fail("event scripts did not finish");
        finish_run();
      end
    end
    wait_cycles(2);
  endtask

  // Dequeue every flit that the model holds, so all counters return to zero
  int drain_requests = 0;
  int drain_answers = 0;

  initial begin
    forever begin
      wait (drain_requests != drain_answers);
      drain_all_counters();
      drain_answers++;
    end
  end

  task automatic drain_counters();
    drain_requests++;
    wait (drain_answers == drain_requests);
  endtask

  task automatic drain_all_counters();
    int group_left [PORTS][COUNTER_SLOTS];
    int vc_left [PORTS][8];
    wait_scripts();
    for (int p = 0; p < PORTS; p++) begin
      int c = 0;
      int v = 0;
      for (int i = 0; i < group_counters; i++) group_left[p][i] = group_count[p][i];
      for (int i = 0; i < 8; i++) vc_left[p][i] = vc_count[p][i];
      forever begin
        int flits;
        while (c < group_counters && group_left[p][c] == 0) c++;
        while (v < 8 && vc_left[p][v] == 0) v++;
        if (c >= group_counters && v >= 8) break;

        // A saturated counter leaves the sums unequal; the rest goes from an empty counter
        if (c >= group_counters) begin
          push_deq(p, v, 0, vc_left[p][v]);
          vc_left[p][v] = 0;
          continue;
        end
        if (v >= 8) begin
          push_deq(p, 0, group_latest[p][c], group_left[p][c]);
          group_left[p][c] = 0;
          continue;
        end
        flits = group_left[p][c];
        if (flits > vc_left[p][v]) flits = vc_left[p][v];
        push_deq(p, v, group_latest[p][c], flits);
        group_left[p][c] -= flits;
        vc_left[p][v] -= flits;
      end
    end
    wait_scripts();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < group_counters; i++) begin
        if (group_count[p][i] != 0) begin
          fail($sformatf("bench could not drain port %0d counter %0d (%0d left)", p, i, group_count[p][i]));
          break;
        end
      end
    end
  endtask

  // Notifications
  task automatic wait_notes(input int count, input int limit);
    int waited = 0;
    while (notes.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("expected %0d notifications, saw %0d after %0d cycles", count, notes.size(), limit));
        return;
      end
    end
  endtask

  task automatic expect_no_notes(input int count, input int cycles, input string what);
    wait_cycles(cycles);
    if (notes.size() != count) begin
      fail($sformatf("%s: expected %0d notifications in all, saw %0d (last port %0d group %0d)", what, count, notes.size(),
                     notes[notes.size()-1].port, notes[notes.size()-1].group));
    end
  endtask

  function automatic void expect_note(int index, int port, int group, string what);
    if (index >= notes.size()) begin
      fail($sformatf("%s: notification %0d missing", what, index));
    end else if (notes[index].port != port || notes[index].group != group) begin
      fail($sformatf("%s: notification %0d is port %0d group %0d, expected port %0d group %0d", what, index,
                     notes[index].port, notes[index].group, port, group));
    end
  endfunction

  // Group counters per port, found from which GROUP_COUNT registers answer
  task automatic probe_group_counters();
    logic [31:0] value;
    int low = 48;
    int high = 80;
    for (int g = 48; g < 80; g++) begin
      push_enq(0, 0, g, 1);
    end
    wait_scripts();
    while (low < high) begin
      int middle = (low + high) / 2;
      port_read(0, GROUP_COUNT_BASE + middle, value);
      if (value[11:0] != 0) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    for (int g = 48; g < 80; g++) begin
      push_deq(0, 0, g, 1);
    end
    wait_scripts();
    group_counters = low;
    reset_occupancy_model();
    $display("bench: %0d group counters per port", group_counters);
  endtask


  // Common sequences
  function automatic void lookups_everywhere(int class_id);
    for (int p = 0; p < PORTS; p++) begin
      lookup_group_min[p] = 0;
      lookup_group_max[p] = 127;
      lookup_class[p] = class_id;
    end
    lookup_on = '1;
  endfunction

  // Pointer at position, then all eight ports cross the threshold in one cycle
  task automatic round_robin_phase(input int position, input int group_base);
    int previous = (position + PORTS - 1) % PORTS;
    int start = notes.size();
    int high = cfg_group_high[0];
    push_enq(previous, 1, group_base, high - 2);
    push_enq(previous, 1, group_base, 2, 1'b1);
    wait_notes(start + 1, 600);
    expect_note(start, previous, group_base, "round-robin pointer setup");
    for (int p = 0; p < PORTS; p++) begin
      push_enq(p, p, group_base + 1 + p, high - 2);
      push_enq(p, p, group_base + 1 + p, 2, 1'b1);
    end
    wait_notes(start + 9, 600);
    for (int i = 0; i < PORTS; i++) begin
      int p = (position + i) % PORTS;
      expect_note(start + 1 + i, p, group_base + 1 + p, $sformatf("eight ports crossing with the pointer at %0d", position));
    end
    drain_counters();
  endtask

  // Every port holds sixteen congested groups, then notifications are enabled
  task automatic notify_rate_phase(input int group_offset);
    int start;
    int high = cfg_group_high[0];
    longint first;
    longint last;
    set_control(0);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 16; j++) begin
        push_enq(p, j % 8, (group_offset + 16 * p + j) % 128, high + 16 * j + 2 * p);
      end
    end
    wait_scripts();
    wait_cycles(10);
    start = notes.size();
    set_control(1);
    wait_notes(start + 128, 3000);
    if (notes.size() >= start + 128) begin
      first = notes[start].first_edge;
      last = notes[start + 127].first_edge;
      notify_rate_pct = int'(128 * 100 / (last - first + 1));
      $display("bench: 128 notifications in %0d cycles", last - first + 1);
      for (int i = 0; i < 128; i++) begin
        note_t note = notes[start + i];
        int rank = 0;
        for (int m = 0; m < i; m++) begin
          if (notes[start + m].port == note.port) rank++;
        end
        if (note.group != (group_offset + 16 * note.port + 15 - rank) % 128) begin
          fail($sformatf("port %0d sent group %0d as its notification %0d, expected its hottest remaining group %0d",
                         note.port, note.group, rank, (group_offset + 16 * note.port + 15 - rank) % 128));
        end
        if (i > 0 && note.port != (notes[start + i - 1].port + 1) % PORTS) begin
          fail($sformatf("notification %0d of the rate phase came from port %0d after port %0d, not in round-robin order",
                         i, note.port, notes[start + i - 1].port));
        end
      end
    end
    drain_counters();
  endtask

  // Lookup rate: every port offers in every cycle from the start of the workload to its end
  task automatic start_lookup_window();
    set_all_ports(LOOKUPS, 0);
    set_all_ports(UPDATE_WRITES, 0);
    set_all_ports(FORCED_READS, 0);
    set_all_ports(CUTS, 0);
    for (int p = 0; p < PORTS; p++) begin
      cuts_sent[p] = 0;
      offered_cycles[p] = 0;
      accepted_in_window[p] = 0;
      ready_low_in_window[p] = 0;
      lookups_before[p] = lookups_accepted[p];
    end
    @(negedge clk);
    measure_lookups = 1'b1;
    lookups_everywhere(-1);
  endtask

  task automatic finish_lookup_window();
    logic [31:0] value;
    longint accepted = 0;
    longint offered = 0;
    longint writes_total = 0;
    rx_random_pct = 0;
    wait_cycles(300);
    measure_lookups = 1'b0;
    lookup_on = '0;
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      longint writes;
      longint forced;
      port_read(p, LOOKUPS, value);
      check_equal($sformatf("port %0d LOOKUPS", p), value, lookups_accepted[p] - lookups_before[p]);
      port_read(p, CUTS, value);
      check_equal($sformatf("port %0d CUTS", p), value, cuts_sent[p]);
      port_read(p, UPDATE_WRITES, value);
      writes = value;
      check_equal($sformatf("port %0d UPDATE_WRITES against the cuts it received", p), writes, cuts_sent[p]);
      port_read(p, FORCED_READS, value);
      forced = value;
      if (ready_low_in_window[p] > writes + forced) begin
        fail($sformatf("port %0d refused %0d offered lookups, but counted only %0d update writes and %0d forced reads",
                       p, ready_low_in_window[p], writes, forced));
      end
      read_expect(port_address(p, ECC_CORRECTED), 0, "ECC_CORRECTED after the workload");
      read_expect(port_address(p, ECC_UNCORRECTABLE), 0, "ECC_UNCORRECTABLE after the workload");
      $display("bench: port %0d accepted %0d of %0d offered lookups, %0d update writes, %0d forced reads",
               p, accepted_in_window[p], offered_cycles[p], writes, forced);
      accepted += accepted_in_window[p];
      offered += offered_cycles[p];
      writes_total += writes;
    end
    if (offered - writes_total > 0) begin
      lookup_rate_pct = int'(accepted * 100 / (offered - writes_total));
    end
  endtask

  function automatic void pick_hot_groups();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 3; i++) begin
        hot_group[p][i] = $urandom_range(random_group_max);
      end
    end
  endfunction

  // Random congestion on every port; lookups one class per port (2), class 0 everywhere (1) or mixed (0)
  task automatic random_traffic(input int cycles, input int class_mode);
    for (int p = 0; p < PORTS; p++) begin
      lookup_class[p] = class_mode == 2 ? (p % 4) : class_mode == 1 ? 0 : -1;
    end
    random_events = '1;
    for (int done = 0; done < cycles; done += 500) begin
      pick_hot_groups();
      wait_cycles(500);
    end
    random_events = '0;
    drain_counters();
    for (int p = 0; p < PORTS; p++) begin
      lookup_class[p] = -1;
    end
  endtask

  // Sustained workload
  task automatic test_workload();
    figures_wanted = 1'b1;
    probe_group_counters();
    set_interval(2000);
    start_lookup_window();
    rx_random_pct = 8;

    // All ports crossing together, pointer at each position
    for (int position = 0; position < PORTS; position++) begin
      round_robin_phase(position, 9 * position);
    end

    // Random congestion, one class per port, then one class for all, then mixed
    set_all_ports(GROUP_HIGH, 200);
    set_all_ports(GROUP_LOW, 150);
    set_all_ports(VC_HIGH, 400);
    set_all_ports(VC_LOW, 300);
    set_interval(300);
    random_traffic(1000, 2);
    random_traffic(500, 1);
    random_traffic(1000, 0);
    set_all_ports(GROUP_HIGH, 12'h200);
    set_all_ports(GROUP_LOW, 12'h180);
    set_all_ports(VC_HIGH, 16'h800);
    set_all_ports(VC_LOW, 16'h600);

    // Notification rate
    set_interval(4000);
    notify_rate_phase(0);
    finish_lookup_window();
  endtask


  // Arbitration: pointer positions, a second congested group, a dropped grant under full contention
  task automatic test_arbiter();
    logic [31:0] value;
    int start;
    int high;
    probe_group_counters();
    set_interval(600);
    lookups_everywhere(-1);
    for (int position = 0; position < PORTS; position++) begin
      round_robin_phase(position, 9 * position);
    end
    set_interval(20000);
    high = cfg_group_high[0];

    // Second congested group of one port is sent while the first stays suppressed
    start = notes.size();
    push_enq(0, 2, 100, high + 100);
    wait_notes(start + 1, 400);
    push_enq(0, 3, 101, high + 40);
    wait_notes(start + 2, 400);
    expect_note(start, 0, 100, "first congested group");
    expect_note(start + 1, 0, 101, "second congested group under a long interval");
    expect_no_notes(start + 2, 300, "two congested groups");

    // Hottest group suppressed by another port: dropped, and the next group follows
    read_register(TOP_DROPPED, value);
    check_equal("NOTIFY_DROPPED before the drop", value, 0);
    start = notes.size();
    push_enq(5, 4, 102, high + 10);
    wait_notes(start + 1, 400);
    push_enq(4, 4, 103, high + 5);
    push_enq(4, 5, 102, high + 200);
    wait_scripts();
    wait_notes(start + 2, 400);
    expect_note(start, 5, 102, "group of port 5");
    expect_note(start + 1, 4, 103, "port 4 after its suppressed hottest group");
    expect_no_notes(start + 2, 200, "suppressed hottest group");
    read_register(TOP_DROPPED, value);
    check_equal("NOTIFY_DROPPED after the suppressed hottest group", value, 1);
    drain_counters();

    // Full contention with port 3 holding a suppressed hottest group (the group of port 2)
    start = notes.size();
    push_enq(2, 0, 104, high);
    wait_notes(start + 1, 400);
    expect_note(start, 2, 104, "group 104 from port 2");
    set_control(0);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) begin
        push_enq(p, j, 40 + 4 * p + j, high + 10 * j + p);
      end
    end
    write_register(TOP_DROPPED, 0);
    push_enq(3, 7, 104, high + 300);
    wait_scripts();
    wait_cycles(8);
    start = notes.size();
    set_control(1);
    wait_notes(start + 32, 800);
    if (notes.size() >= start + 32) begin
      for (int i = 1; i < 32; i++) begin
        if (notes[start + i].first_edge != notes[start + i - 1].first_edge + 1) begin
          fail($sformatf("full contention: notification %0d came %0d cycles after the previous one", i,
                         notes[start + i].first_edge - notes[start + i - 1].first_edge));
        end
        if (notes[start + i].port != (notes[start + i - 1].port + 1) % PORTS) begin
          fail($sformatf("full contention: notification %0d from port %0d after port %0d", i, notes[start + i].port, notes[start + i - 1].port));
        end
      end
    end
    expect_no_notes(start + 32, 200, "full contention with a suppressed hottest group");
    read_register(TOP_DROPPED, value);
    check_equal("NOTIFY_DROPPED under full contention", value, 1);
    drain_counters();
  endtask

  // Incast: all ports on one group, then pairs of ports; one notification per group per interval
  task automatic test_incast();
    logic [31:0] value;
    int start;
    int high = cfg_group_high[0];
    int sent_before;
    set_interval(700);
    lookups_everywhere(-1);
    rx_random_pct = 5;
    start = notes.size();
    for (int p = 0; p < PORTS; p++) begin
      push_enq(p, p, 17, high - 2);
      push_enq(p, p, 17, 2, 1'b1);
    end
    wait_notes(start + 1, 400);
    expect_note(start, 0, 17, "incast on group 17 with the pointer at port 0");
    expect_no_notes(start + 1, 300, "incast on group 17");
    read_register(TOP_DROPPED, value);
    check_equal("NOTIFY_DROPPED after the incast", value, 7);

    // Two and two
    start = notes.size();
    for (int p = 0; p < PORTS; p++) begin
      push_enq(p, p, 20 + p / 2, high - 2);
      push_enq(p, p, 20 + p / 2, 2, 1'b1);
    end
    wait_notes(start + 4, 400);
    expect_no_notes(start + 4, 200, "pairs of ports on one group");
    for (int i = 0; i < 4; i++) begin
      bit found = 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (notes[start + m].group == 20 + i && notes[start + m].port / 2 == i) found = 1'b1;
      end
      if (!found) fail($sformatf("pairs: group %0d was not notified by port %0d or %0d", 20 + i, 2 * i, 2 * i + 1));
    end
    read_register(TOP_DROPPED, value);
    check_equal("NOTIFY_DROPPED after the pairs", value, 11);

    // Expiry: all five groups are still congested, so each is sent again after its interval
    start = notes.size();
    wait_cycles(800);
    for (int i = 0; i < 5; i++) begin
      int group = i == 0 ? 17 : 19 + i;
      bit found = 1'b0;
      for (int m = start; m < notes.size(); m++) begin
        if (notes[m].group == group) found = 1'b1;
      end
      if (!found) fail($sformatf("group %0d, still congested, was not sent again after its interval", group));
    end
    rx_random_pct = 0;
    wait_cycles(30);
    read_register(TOP_EXPIRES, value);
    if (value < 5) fail($sformatf("EXPIRE_BROADCASTS %0d after five expiries", value));
    read_register(TOP_SENT, value);
    check_equal("NOTIFY_SENT", value, notes.size());
    read_register(TOP_RECEIVED, value);
    check_equal("NOTIFY_RECEIVED", value, rx_accepted);
    drain_counters();
  endtask

  // Group of the hotter or the cooler counter of port p's pair in the first slice
  function automatic int slot_pair_group(int p, bit hotter);
    int low_slot = p % 4;
    int slot = (hotter ^ (p >= 4)) ? low_slot + 4 : low_slot;
    return p < 4 ? slot : group_counters + slot;
  endfunction

  // Random stalls of notify_tx_ready: no notification is lost or repeated
  task automatic test_stalls();
    logic [31:0] value;
    int start;
    probe_group_counters();
    tx_ready_mode = 1;
    lookups_everywhere(-1);
    rx_random_pct = 6;
    set_all_ports(GROUP_HIGH, 120);
    set_all_ports(GROUP_LOW, 80);
    set_interval(150);
    pick_hot_groups();
    random_events = '1;
    wait_cycles(1500);
    pick_hot_groups();
    wait_cycles(1500);
    random_events = '0;
    drain_counters();

    // Slots p % 4 and p % 4 + 4 of the first slice at each port, the higher slot the hotter at ports 0 to 3 and
    // the lower at ports 4 to 7, with nothing else eligible. The counts differ in two bits, so that a record
    // merged from both slots shows in the notified count.
    wait_expiries();
    set_control(0);
    for (int p = 0; p < PORTS; p++) begin
      push_enq(p, 2, slot_pair_group(p, 1'b1), cfg_group_high[p] + 12);
      push_enq(p, 3, slot_pair_group(p, 1'b0), cfg_group_high[p] + 10);
    end
    wait_scripts();
    wait_cycles(8);
    start = notes.size();
    set_control(1);
    wait_notes(start + 2 * PORTS, 600);
    for (int p = 0; p < PORTS; p++) begin
      int order [$];
      for (int i = start; i < notes.size(); i++) begin
        if (notes[i].port == p) order.push_back(notes[i].group);
      end
      if (order.size() != 2 || order[0] != slot_pair_group(p, 1'b1) || order[1] != slot_pair_group(p, 1'b0)) begin
        fail($sformatf("port %0d with two slots of its first slice eligible sent %0d notifications (first group %0d), expected group %0d, then %0d",
                       p, order.size(), order.size() > 0 ? order[0] : -1, slot_pair_group(p, 1'b1), slot_pair_group(p, 1'b0)));
      end
    end
    drain_counters();
    set_all_ports(GROUP_HIGH, 12'h200);
    set_all_ports(GROUP_LOW, 12'h180);

    // Burst of 128 distinct groups into a stalling link. The counts fall with the counter index, where the rate
    // phase of the workload has them rise, so that the maximum stages rank both orders.
    set_interval(20000);
    set_control(0);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 16; j++) begin
        push_enq(p, j % 8, 16 * p + j, cfg_group_high[p] + 15 - j);
      end
    end
    wait_scripts();
    wait_cycles(600);
    start = notes.size();
    set_control(1);
    wait_notes(start + 128, 8000);
    expect_no_notes(start + 128, 300, "burst into a stalling link");
    tx_ready_mode = 0;
    rx_random_pct = 0;
    wait_cycles(30);
    read_register(TOP_SENT, value);
    check_equal("NOTIFY_SENT against the notifications seen", value, notes.size());
    read_register(TOP_RECEIVED, value);
    check_equal("NOTIFY_RECEIVED", value, rx_accepted);
    drain_counters();
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first;
    int start;

    // Top reset values
    read_expect(TOP_TILE_ID, 0, "TILE_ID reset");
    read_expect(TOP_INTERVAL, 1000, "SUPPRESS_INTERVAL reset");
    read_expect(TOP_CONTROL, 1, "CONTROL reset");
    read_expect(TOP_SENT, 0, "NOTIFY_SENT reset");
    read_expect(TOP_DROPPED, 0, "NOTIFY_DROPPED reset");
    read_expect(TOP_RECEIVED, 0, "NOTIFY_RECEIVED reset");
    read_expect(TOP_EXPIRES, 0, "EXPIRE_BROADCASTS reset");
    for (int k = 0; k < 4; k++) read_expect(TOP_SUPPRESSED + k, 0, "SUPPRESSED reset");
    read_expect(TOP_RX_LOW, 0, "RX_LAST_LOW reset");
    read_expect(TOP_RX_HIGH, 0, "RX_LAST_HIGH reset");
    read_register(TOP_STATUS, first);
    read_register(TOP_STATUS, value);
    if (value[31:16] != 0 || first[15:0] == value[15:0]) fail($sformatf("STATUS time does not run (0x%08h then 0x%08h)", first, value));

    // Port reset values, all registers on port 0 and a few on every port
    read_expect(port_address(0, VC_HIGH), 32'h800, "VC_HIGH reset");
    read_expect(port_address(0, VC_LOW), 32'h600, "VC_LOW reset");
    read_expect(port_address(0, GROUP_HIGH), 32'h200, "GROUP_HIGH reset");
    read_expect(port_address(0, GROUP_LOW), 32'h180, "GROUP_LOW reset");
    read_expect(port_address(0, CUT_CONFIG), 32'h0100_0002, "CUT_CONFIG reset");
    read_expect(port_address(0, RESTORE_CONFIG), 32'h00FF_0010, "RESTORE_CONFIG reset");
    read_expect(port_address(0, ECC_INJECT), 0, "ECC_INJECT reset");
    read_expect(port_address(0, PORT_STATUS), 1, "STATUS after initialization");
    read_expect(port_address(0, ENTRY_ADDR), 0, "ENTRY_ADDR reset");
    read_expect(port_address(0, LAST_CUT), 0, "LAST_CUT reset");
    for (int a = LOOKUPS; a <= AGED_EVENTS; a++) read_expect(port_address(0, a), 0, "event counter reset");
    read_expect(port_address(0, VC_COUNT_BASE + 7), 0, "VC_COUNT reset");
    read_expect(port_address(0, GROUP_COUNT_BASE + 47), 0, "GROUP_COUNT reset");
    read_expect(port_address(0, GROUP_COUNT_BASE + 79), 0, "GROUP_COUNT reset");
    for (int p = 1; p < PORTS; p++) begin
      read_expect(port_address(p, p % 2 == 0 ? GROUP_HIGH : RESTORE_CONFIG), p % 2 == 0 ? 32'h200 : 32'h00FF_0010, "reset value");
    end

    // Read-write fields
    write_register(TOP_TILE_ID, 32'hFFFF_FFFF);
    read_expect(TOP_TILE_ID, 7, "TILE_ID field");
    write_register(TOP_INTERVAL, 32'hFFFF_FFFF);
    read_expect(TOP_INTERVAL, 32'hFFFF, "SUPPRESS_INTERVAL field");
    write_register(TOP_CONTROL, 32'hFFFF_FFFE);
    read_expect(TOP_CONTROL, 0, "CONTROL field");
    write_register(TOP_CONTROL, 32'h0000_0001);
    set_tile(5);
    set_interval(500);
    begin
      logic [31:0] word = 32'hA5A5_5A5A;
      int p = 2;
      write_register(port_address(p, VC_HIGH), word);
      write_register(port_address(p, VC_LOW), ~word);
      write_register(port_address(p, GROUP_HIGH), word);
      write_register(port_address(p, GROUP_LOW), ~word);
      write_register(port_address(p, CUT_CONFIG), word);
      write_register(port_address(p, RESTORE_CONFIG), word);
      write_register(port_address(p, ECC_INJECT), word);
      write_register(port_address(p, ENTRY_ADDR), word);
      read_expect(port_address(p, VC_HIGH), word & 32'hFFFF, "VC_HIGH field");
      read_expect(port_address(p, VC_LOW), ~word & 32'hFFFF, "VC_LOW field");
      read_expect(port_address(p, GROUP_HIGH), word & 32'hFFF, "GROUP_HIGH field");
      read_expect(port_address(p, GROUP_LOW), ~word & 32'hFFF, "GROUP_LOW field");
      read_expect(port_address(p, CUT_CONFIG), word & 32'h0FFF_000F, "CUT_CONFIG fields");
      read_expect(port_address(p, RESTORE_CONFIG), word & 32'hFFFF_00FF, "RESTORE_CONFIG fields");
      read_expect(port_address(p, ECC_INJECT), word, "ECC_INJECT field");
      read_expect(port_address(p, ENTRY_ADDR), word & 32'h1FF, "ENTRY_ADDR field");
      write_register(port_address(p, ECC_INJECT), 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      write_register(port_address(p, VC_HIGH), 16'h0100 + p);
    end
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_address(p, VC_HIGH), 16'h0100 + p, "VC_HIGH of each port");
    end

    // Every read data bit of every port, high and low
    for (int p = 0; p < PORTS; p++) begin
      write_register(port_address(p, ECC_INJECT), 32'hFFFF_FFFF);
      read_expect(port_address(p, ECC_INJECT), 32'hFFFF_FFFF, "ECC_INJECT with every bit set");
      write_register(port_address(p, ECC_INJECT), 0);
      read_expect(port_address(p, ECC_INJECT), 0, "ECC_INJECT with every bit clear");
    end

    // Broadcast writes reach every port and read as zero
    set_all_ports(VC_HIGH, 16'h0800);
    set_all_ports(VC_LOW, 16'h0600);
    set_all_ports(GROUP_HIGH, 12'h0C0);
    set_all_ports(GROUP_LOW, 12'h080);
    set_all_ports(CUT_CONFIG, 32'h0100_0002);
    set_all_ports(RESTORE_CONFIG, 32'h00FF_0010);
    // The low thresholds are read in every port, since no other test reads them back there
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_address(p, p % 2 == 0 ? GROUP_HIGH : VC_HIGH), p % 2 == 0 ? 12'h0C0 : 16'h0800, "register after a broadcast write");
      read_expect(port_address(p, VC_LOW), 16'h0600, "VC_LOW after a broadcast write");
      read_expect(port_address(p, GROUP_LOW), 12'h080, "GROUP_LOW after a broadcast write");
    end
    read_expect(BROADCAST + GROUP_HIGH, 0, "broadcast read");

    // Unmapped words read zero and ignore writes
    for (int i = 0; i < 4; i++) begin
      int addr = i == 0 ? 12'h004 : i == 1 ? 12'h014 : i == 2 ? 12'h032 : 12'hA00;
      write_register(addr, 32'hFFFF_FFFF);
      read_expect(addr, 0, "unmapped top word");
    end
    for (int i = 0; i < 3; i++) begin
      int a = i == 0 ? 8'h0D : i == 1 ? 8'h28 : 8'h90;
      write_register(port_address(3, a), 32'hFFFF_FFFF);
      read_expect(port_address(3, a), 0, "unmapped port word");
    end
  endtask

  task automatic test_registers_events();
    logic [31:0] value;
    int start;
    int high = cfg_group_high[1];

    // Sticky saturation bits, write one to clear, and the counter of saturations
    push_enq(1, 3, 9, 5);
    push_deq(1, 3, 10, 1);
    wait_scripts();
    read_expect(port_address(1, PORT_STATUS), 32'h5, "STATUS after a group counter saturated at zero");
    push_deq(1, 4, 9, 1);
    push_both(1, 3, 9, 4, 8);
    wait_scripts();
    read_expect(port_address(1, PORT_STATUS), 32'h7, "STATUS after a VC counter saturated at zero");
    read_expect(port_address(1, COUNTER_ERRORS), counter_errors[1], "COUNTER_ERRORS");
    read_expect(port_address(1, GROUP_COUNT_BASE + 9), (3 << 19) | (9 << 12), "GROUP_COUNT after a net zero cycle");
    write_register(port_address(1, PORT_STATUS), 32'h2);
    read_expect(port_address(1, PORT_STATUS), 32'h5, "STATUS after clearing bit 1");
    write_register(port_address(1, PORT_STATUS), 32'h5);
    read_expect(port_address(1, PORT_STATUS), 32'h1, "STATUS after clearing bit 2");
    write_register(port_address(1, COUNTER_ERRORS), 32'h1234);
    read_expect(port_address(1, COUNTER_ERRORS), 0, "COUNTER_ERRORS after a write");

    // Event counters count and clear on write
    lookup_group_min[2] = 0;
    lookup_group_max[2] = 127;
    lookup_class[2] = -1;
    lookup_on[2] = 1'b1;
    wait_cycles(37);
    lookup_on[2] = 1'b0;
    wait_cycles(20);
    read_expect(port_address(2, LOOKUPS), lookups_accepted[2], "LOOKUPS");
    read_expect(port_address(2, ADMITS), admits_seen[2], "ADMITS");
    write_register(port_address(2, LOOKUPS), 0);
    write_register(port_address(2, ADMITS), 32'hFFFF_FFFF);
    read_expect(port_address(2, LOOKUPS), 0, "LOOKUPS after a write");
    read_expect(port_address(2, ADMITS), 0, "ADMITS after a write");
    rx_queue.push_back(rx_word(4, 33, 2, 3, 12'hABC));
    rx_queue.push_back(rx_word(4, 34, 1, 1, 12'h123));
    rx_queue.push_back(rx_word(6, 35, 0, 2, 12'hFFF));
    wait_cycles(80);
    read_expect(port_address(4, CUTS), 2, "CUTS of port 4");
    read_expect(port_address(6, CUTS), 1, "CUTS of port 6");
    read_expect(port_address(4, LAST_CUT), last_cut[4], "LAST_CUT of port 4");
    read_expect(port_address(6, LAST_CUT), last_cut[6], "LAST_CUT of port 6");
    read_expect(TOP_RECEIVED, 3, "NOTIFY_RECEIVED");
    read_expect(TOP_RX_LOW, rx_last[31:0], "RX_LAST_LOW");
    read_expect(TOP_RX_HIGH, rx_last[63:32], "RX_LAST_HIGH");
    write_register(port_address(4, CUTS), 0);
    read_expect(port_address(4, CUTS), 0, "CUTS after a write");
    write_register(TOP_RECEIVED, 0);
    read_expect(TOP_RECEIVED, 0, "NOTIFY_RECEIVED after a write");

    // Notification fields, GROUP_COUNT, SUPPRESSED and GRANTS
    set_interval(1000);
    start = notes.size();
    push_enq(5, 6, 6, high + 3);
    wait_notes(start + 1, 400);
    check_equal("notification tile", notes[start].tile, 5);
    read_expect(port_address(5, GROUP_COUNT_BASE + 6),
                (1 << 25) | (1 << 24) | (6 << 19) | (6 << 12) | (high + 3), "GROUP_COUNT of a notified group");
    read_expect(port_address(5, VC_COUNT_BASE + 6), high + 3, "VC_COUNT");
    read_expect(TOP_SUPPRESSED, 1 << 6, "SUPPRESSED while the interval runs");
    read_expect(port_address(5, GRANTS), 1, "GRANTS");
    read_expect(TOP_SENT, 1, "NOTIFY_SENT");
    write_register(TOP_SENT, 0);
    read_expect(TOP_SENT, 0, "NOTIFY_SENT after a write");
    drain_counters();
    while (cyc < notes[start].grant + 1000 + 20) @(negedge clk);
    read_expect(TOP_SUPPRESSED, 0, "SUPPRESSED after the interval");
    read_expect(TOP_EXPIRES, 1, "EXPIRE_BROADCASTS");
  endtask


  task automatic expect_group(input int p, input int group, input bit notified, input string what);
    logic [31:0] expected;
    int c = counter_of(group);
    expected = {6'd0, notified, group_congested[p][c], 2'd0, group_latest_vc[p][c][2:0], group_latest[p][c][6:0], group_count[p][c][11:0]};
    read_expect(port_address(p, GROUP_COUNT_BASE + c), expected, what);
  endtask

  // Group and group + GROUP_COUNTERS share a counter. The counter is notified for group, then a
  // zero-flit enqueue of the other group makes that its latest group while group is suppressed. The
  // expiry of group clears the bit, so the lasting congestion is reported again with the latest group:
  // broadcast in cycle T + interval + 2, bit clear at the end of the next cycle, and the two maximum
  // stages put the request up for its grant in cycle T + interval + 6.
  task automatic shared_counter_expiry(input int p, input int group, input int interval);
    int shared = group + group_counters;
    int start;
    longint grant;
    string what = $sformatf("port %0d counter %0d notified for group %0d, then naming group %0d", p, counter_of(group), group, shared);
    wait_expiries();
    set_all_ports(GROUP_HIGH, 10);
    set_all_ports(GROUP_LOW, 5);
    set_interval(interval);

    start = notes.size();
    push_enq(p, 2, group, 12, 1'b1);
    wait_notes(start + 1, 100);
    expect_note(start, p, group, what);
    grant = notes[start].grant;
    push_empty_enq_at(p, 5, shared, cyc + 3);

    // Three intervals at most, so that a counter left notified shows as a miss
    while (notes.size() < start + 2 && cyc < grant + 3 * (interval + 6)) @(negedge clk);
    if (notes.size() < start + 2) begin
      fail($sformatf("%s: no notification in the %0d cycles after the grant of group %0d in cycle %0d, so its expiry left the counter notified",
                     what, 3 * (interval + 6), group, grant));
    end else begin
      expect_note(start + 1, p, shared, what);
      check_equal($sformatf("%s: count of the second notification", what), notes[start + 1].count, 12);
      check_equal($sformatf("%s: class of the second notification", what), notes[start + 1].class_id, 2);
      if (notes[start + 1].grant != grant + interval + 6) begin
        fail($sformatf("%s: second grant in cycle %0d, expected cycle %0d (interval %0d after the first grant in cycle %0d, plus 6)",
                       what, notes[start + 1].grant, grant + interval + 6, interval, grant));
      end
    end
    drain_counters();
    wait_expiries();
  endtask

  // Every counter of each listed port under a lasting congestion. Equal counts reach the threshold at one
  // edge, so counter c is granted for group c (code 1) in cycle T + c, and a zero-flit enqueue then makes
  // group c + GROUP_COUNTERS (code 2) its latest group. The expiries come one a cycle and nothing else
  // requests, so the expiry of group c brings counter c back with group c + GROUP_COUNTERS in cycle
  // T + c + interval + 6, and the expiry of that group brings it back once more, interval + 6 later.
  // The interval leaves room for the enqueues before the first expiry and for the dequeues before a
  // fourth round.
  task automatic every_counter_expiry(input int ports [], input int interval);
    int count = 4;
    wait_expiries();
    set_all_ports(GROUP_LOW, 4095);
    set_all_ports(GROUP_HIGH, 4095);
    set_interval(interval);

    // Counts below the threshold in every listed port
    foreach (ports[n]) begin
      for (int c = 0; c < group_counters; c++) begin
        push_enq(ports[n], 2, c, count);
      end
    end
    wait_scripts();

    foreach (ports[n]) begin
      int p;
      int start;
      int second [$];
      longint first;
      longint last;
      p = ports[n];
      start = notes.size();
      second.delete();

      // First round, one grant a cycle in counter order
      set_port_register(p, GROUP_HIGH, count);
      wait_notes(start + group_counters, 400);
      first = notes[start].grant;
      for (int c = 0; c < group_counters; c++) begin
        expect_note(start + c, p, c, $sformatf("port %0d lasting congestion, first round", p));
        if (start + c < notes.size() && notes[start + c].grant != first + c) begin
          fail($sformatf("port %0d lasting congestion: group %0d granted in cycle %0d, expected cycle %0d", p, c,
                         notes[start + c].grant, first + c));
        end
      end
      for (int c = 0; c < group_counters; c++) begin
        push_empty_enq_at(p, 5, c + group_counters, cyc + 2);
      end

      // Second and third rounds
      last = first + group_counters - 1 + 2 * (interval + 6);
      while (cyc < last + 4) @(negedge clk);
      for (int c = 0; c < group_counters; c++) begin
        int shared;
        int index;
        longint expected;
        shared = c + group_counters;
        index = find_note(start + group_counters, p, shared);
        expected = first + c + interval + 6;
        second.push_back(index);
        if (index < 0) begin
          fail($sformatf("port %0d counter %0d, notified for group %0d (code 1) in cycle %0d: not reported again after its expiry, expected group %0d granted in cycle %0d",
                         p, c, c, first + c, shared, expected));
        end else if (notes[index].grant != expected) begin
          fail($sformatf("port %0d counter %0d, notified for group %0d (code 1) in cycle %0d: reported again in cycle %0d, expected cycle %0d",
                         p, c, c, first + c, notes[index].grant, expected));
        end
      end
      for (int c = 0; c < group_counters; c++) begin
        int shared;
        int index;
        longint expected;
        if (second[c] < 0) continue;
        shared = c + group_counters;
        index = find_note(second[c] + 1, p, shared);
        expected = notes[second[c]].grant + interval + 6;
        if (index < 0) begin
          fail($sformatf("port %0d counter %0d, notified for group %0d (code 2) in cycle %0d: not reported again after its expiry, expected cycle %0d",
                         p, c, shared, notes[second[c]].grant, expected));
        end else if (notes[index].grant != expected) begin
          fail($sformatf("port %0d counter %0d, notified for group %0d (code 2) in cycle %0d: reported again in cycle %0d, expected cycle %0d",
                         p, c, shared, notes[second[c]].grant, notes[index].grant, expected));
        end
      end

      // Dequeues end the congestion before a fourth round
      for (int c = 0; c < group_counters; c++) begin
        push_deq(p, 2, c + group_counters, count);
      end
      wait_scripts();
      expect_no_notes(start + 3 * group_counters, 4, $sformatf("port %0d lasting congestion, three rounds", p));
    end
    wait_expiries();
  endtask

  // Thresholds, hysteresis, severity, shared counters and saturation
  task automatic test_hysteresis();
    logic [31:0] value;
    int start;
    int shared;
    probe_group_counters();
    shared_counter_expiry(3, 20, 50);
    every_counter_expiry('{0, 7}, 80);
    set_all_ports(GROUP_HIGH, 100);
    set_all_ports(GROUP_LOW, 60);
    set_all_ports(VC_HIGH, 300);
    set_all_ports(VC_LOW, 200);
    set_interval(800);

    // Group threshold edges
    start = notes.size();
    push_enq(0, 2, 3, 99);
    wait_scripts();
    expect_group(0, 3, 1'b0, "group count one below the high threshold");
    expect_no_notes(start, 10, "count one below the high threshold");
    push_enq(0, 2, 3, 1, 1'b1);
    wait_notes(start + 1, 100);
    expect_note(start, 0, 3, "count at the high threshold");
    check_equal("severity at the high threshold", notes[start].severity, 1);
    expect_group(0, 3, 1'b1, "group at the high threshold, notified");
    push_deq(0, 2, 3, 40);
    wait_scripts();
    expect_group(0, 3, 1'b1, "group at the low threshold");
    push_deq(0, 2, 3, 1);
    wait_scripts();
    expect_group(0, 3, 1'b0, "group one below the low threshold");
    push_enq(0, 2, 3, 40);
    wait_scripts();
    expect_group(0, 3, 1'b0, "group in the band from below");
    push_enq(0, 2, 3, 1);
    wait_scripts();
    wait_cycles(10);
    expect_group(0, 3, 1'b1, "group crossing again while suppressed, dropped");
    read_expect(TOP_DROPPED, 1, "NOTIFY_DROPPED for the suppressed group");
    push_deq(0, 2, 3, 20);
    wait_scripts();
    while (cyc < notes[start].grant + 800 - 50) @(negedge clk);
    expect_no_notes(start + 1, 10, "suppressed group before its expiry");
    wait_notes(start + 2, 200);
    expect_note(start + 1, 0, 3, "group in the band after expiry");
    check_equal("severity in the hysteresis band", notes[start + 1].severity, 0);
    check_equal("count in the hysteresis band", notes[start + 1].count, 80);

    // VC threshold edges and severity bit 1
    start = notes.size();
    push_enq(1, 5, 7, 100);
    wait_notes(start + 1, 100);
    check_equal("severity with the VC below its threshold", notes[start].severity, 1);
    push_enq(1, 5, 8, 199);
    wait_notes(start + 2, 200);
    read_expect(port_address(1, VC_COUNT_BASE + 5), 299, "VC count one below its high threshold");
    push_enq(1, 5, 9, 1);
    wait_scripts();
    read_expect(port_address(1, VC_COUNT_BASE + 5), 32'h1_0000 | 300, "VC count at its high threshold");
    push_enq(1, 5, 10, 100);
    wait_notes(start + 3, 100);
    expect_note(start + 2, 1, 10, "group on a congested VC");
    check_equal("severity with the VC congested", notes[start + 2].severity, 3);
    push_deq(1, 5, 8, 100);
    wait_scripts();
    read_expect(port_address(1, VC_COUNT_BASE + 5), 32'h1_0000 | 300 + 100 - 100, "VC count after dequeue");
    push_deq(1, 5, 10, 100);
    wait_scripts();
    read_expect(port_address(1, VC_COUNT_BASE + 5), 32'h1_0000 | 200, "VC count at its low threshold");
    push_deq(1, 5, 7, 1);
    wait_scripts();
    read_expect(port_address(1, VC_COUNT_BASE + 5), 199, "VC count one below its low threshold");

    // Class and VC of the latest enqueue
    start = notes.size();
    push_enq(3, 1, 11, 90);
    push_enq(3, 6, 11, 15, 1'b1);
    wait_notes(start + 1, 100);
    expect_note(start, 3, 11, "latest enqueue on VC 6");
    check_equal("class of the latest enqueue's VC", notes[start].class_id, 3);
    check_equal("VC of the latest enqueue", notes[start].vc, 6);

    // Groups g and g + GROUP_COUNTERS share a counter
    drain_counters();
    shared = 5 + group_counters;
    start = notes.size();
    push_enq(2, 2, 5, 50);
    push_enq(2, 6, shared, 50);
    wait_notes(start + 1, 100);
    expect_note(start, 2, shared, "shared counter names the group of its latest enqueue");
    check_equal("class of the shared counter's latest enqueue", notes[start].class_id, 3);
    push_enq(2, 1, 5, 1);
    wait_scripts();
    expect_group(2, 5, 1'b1, "shared counter after an enqueue of the other group");

    // The expiry of the notified group clears the bit although the counter now stores group 5
    wait_notes(start + 2, 800 + 100);
    expect_note(start + 1, 2, 5, "shared counter after the expiry of the group it was notified for");
    if (notes.size() > start + 1) check_equal("class of the shared counter's latest group after the expiry", notes[start + 1].class_id, 0);
    push_deq(2, 2, 5, 50);
    wait_scripts();
    push_enq(2, 6, shared, 50);
    wait_notes(start + 3, 100);
    expect_note(start + 2, 2, shared, "shared counter after leaving congestion");
    if (notes.size() > start + 2) check_equal("class after leaving congestion", notes[start + 2].class_id, 3);

    // Group counter saturation at full scale and at zero, and a VC counter at zero
    push_enq(4, 0, 12, 4095);
    push_enq(4, 0, 12, 15);
    wait_scripts();
    expect_group(4, 12, 1'b1, "group counter at full scale");
    read_expect(port_address(4, PORT_STATUS), 32'h5, "STATUS after a group counter saturated at full scale");
    push_deq(4, 0, 12, 4095);
    push_enq(4, 5, 13, 5);
    push_deq(4, 5, 12, 2);
    wait_scripts();
    expect_group(4, 12, 1'b0, "group counter saturated at zero");
    push_deq(4, 6, 13, 1);
    wait_scripts();
    read_expect(port_address(4, COUNTER_ERRORS), 3, "COUNTER_ERRORS after three saturations");
    read_expect(port_address(4, PORT_STATUS), 32'h7, "STATUS after a VC counter saturated at zero");
    read_expect(port_address(4, VC_COUNT_BASE + 6), 0, "VC counter saturated at zero");
    drain_counters();

    // A group counter of the second slice saturated at zero, its VC balanced by an enqueue
    push_script(0, 1, 9, 1, 1, 8, 1, 1'b0);
    wait_scripts();
    port_read(0, GROUP_COUNT_BASE + 8, value);
    check_equal("group counter 8 saturated at zero", value[11:0], 0);

    // Every port saturates one counter of each slice at full scale while it drains the one before
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k <= group_counters / 8; k++) begin
        int enq_group = 8 * k + p;
        int deq_group = 8 * (k - 1) + p;
        push_script(p, k % 8, enq_group, k < group_counters / 8 ? 4095 + 15 : 0, (k + 7) % 8, deq_group, k > 0 ? 4095 : 0, 1'b0);
      end
    end
    wait_scripts();
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_address(p, COUNTER_ERRORS), counter_errors[p], "COUNTER_ERRORS after saturating one counter of each slice");
    end
    detector_sweep();
  endtask

  // Every group counter of every port, made congested by one threshold write and notified hottest first
  task automatic detector_sweep();
    int count_of [PORTS][COUNTER_SLOTS];
    int group_of [PORTS][COUNTER_SLOTS];
    int order [$];
    int start;
    int threshold = 16;
    set_all_ports(GROUP_LOW, 4095);
    set_all_ports(GROUP_HIGH, 4095);
    set_all_ports(GRANTS, 0);
    for (int g = 0; g < 128; g++) begin
      while (cyc < group_expiry[g] + 20) @(negedge clk);
    end
    write_register(TOP_EXPIRES, 0);
    set_interval(150);

    // Counts rising along the counters in pairs or one by one, falling, alternating between slices of
    // eight, or drawn with ties
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < group_counters; c++) begin
        case (p)
          0: count_of[p][c] = threshold + 11 * (c / 2);
          1, 2, 3: count_of[p][c] = threshold + 11 * c;
          4, 7: count_of[p][c] = threshold + 256 + 5 * (group_counters - 1 - c);
          6: count_of[p][c] = threshold + 400 - 4 * ((c % 8) * (group_counters / 8) + c / 8);
          default: count_of[p][c] = threshold + 13 * $urandom_range(40);
        endcase
        case (p)
          2, 4, 7: group_of[p][c] = c + group_counters;
          3: group_of[p][c] = c + 2 * group_counters < 128 ? c + 2 * group_counters : c + group_counters;
          5: group_of[p][c] = c + 2 * group_counters < 128 ? c + 2 * group_counters : c;
          default: group_of[p][c] = c;
        endcase
        // Flits left in a counter by the saturation tests count toward its total
        if (count_of[p][c] < group_count[p][c]) count_of[p][c] = group_count[p][c];
        push_enq(p, $urandom_range(7), group_of[p][c], count_of[p][c] - group_count[p][c]);
      end
    end
    wait_scripts();

    // One port at a time, so that its grants come in consecutive cycles
    for (int p = 0; p < PORTS; p++) begin
      order.delete();
      for (int c = 0; c < group_counters; c++) begin
        int at = 0;
        while (at < order.size() && count_of[p][order[at]] >= count_of[p][c]) at++;
        order.insert(at, c);
      end
      start = notes.size();
      set_port_register(p, GROUP_HIGH, threshold);
      wait_notes(start + group_counters, 400);
      set_port_register(p, GROUP_HIGH, 4095);
      for (int i = 0; i < group_counters && start + i < notes.size(); i++) begin
        note_t note = notes[start + i];
        if (note.port != p || note.group != group_of[p][order[i]]) begin
          fail($sformatf("threshold sweep: notification %0d is port %0d group %0d, expected port %0d group %0d (count %0d)",
                         i, note.port, note.group, p, group_of[p][order[i]], count_of[p][order[i]]));
        end else if (i > 0 && note.first_edge != notes[start + i - 1].first_edge + 1) begin
          fail($sformatf("threshold sweep: port %0d notification %0d came %0d cycles after the previous one", p, i,
                         note.first_edge - notes[start + i - 1].first_edge));
        end
      end
      wait_cycles(100);
    end

    // Every group sent once, each expiry broadcast, nothing left suppressed
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_address(p, GRANTS), group_counters, "GRANTS after the threshold sweep");
    end
    for (int k = 0; k < 4; k++) begin
      read_expect(TOP_SUPPRESSED + k, 0, "SUPPRESSED after every interval of the threshold sweep");
    end
    read_expect(TOP_EXPIRES, PORTS * group_counters, "EXPIRE_BROADCASTS after the threshold sweep");

    // Requests held back by CONTROL when the core resets: none is sent after it, and the counters restart
    set_control(0);
    set_all_ports(GROUP_HIGH, threshold);
    wait_cycles(20);
    start = notes.size();
    pulse_core_reset(core_reset_cycles());
    wait (!core_in_reset);
    wait_cycles(300);
    expect_no_notes(start, 1, "requests held back across a core reset");
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_address(p, GRANTS), 0, "GRANTS after a core reset");
    end
  endtask

  // Window entries by register
  task automatic write_entry(input int p, input int e, input int window, input longint tick);
    set_port_register(p, ENTRY_ADDR, e);
    write_register(port_address(p, ENTRY_DATA), {6'd0, window[11:0], tick[13:0]});
    write_register(port_address(p, ENTRY_COMMAND), 1);
    keep_old_entry(p, e, access_end + 16);
    entry_marked[p][e] = window < 4095;
    entry_low[p][e] = window;
    entry_high[p][e] = window;
    entry_time_low[p][e] = tick;
    entry_time_high[p][e] = tick;
  endtask

  task automatic read_entry(input int p, input int e, output logic [31:0] value);
    set_port_register(p, ENTRY_ADDR, e);
    write_register(port_address(p, ENTRY_COMMAND), 0);
    port_read(p, ENTRY_DATA, value);
  endtask

  function automatic void only_lookups(int p, int group_min, int group_max, int class_id);
    lookup_group_min[p] = group_min;
    lookup_group_max[p] = group_max;
    lookup_class[p] = class_id;
    lookup_on[p] = 1'b1;
  endfunction

  task automatic send_cut(input int p, input int group, input int class_id);
    rx_queue.push_back(rx_word(p, group, class_id, $urandom_range(3), $urandom_range(4095)));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
  endtask

  task automatic expect_window(input int p, input int e, input string what);
    logic [31:0] value;
    int low;
    int high;
    read_entry(p, e, value);
    window_range(p, e, access_end, low, high);
    if (value[27] !== 1'b0) begin
      fail($sformatf("%s: port %0d entry 0x%0h reads as uncorrectable", what, p, e));
    end else if (!entry_marked[p][e] || low == 4095) begin
      if (!entry_marked[p][e] && value[26] !== 1'b0) fail($sformatf("%s: port %0d entry 0x%0h reads as marked (0x%08h)", what, p, e, value));
    end else if (value[26] !== 1'b1 || value[25:14] < entry_low[p][e] || value[25:14] > entry_high[p][e]) begin
      fail($sformatf("%s: port %0d entry 0x%0h reads 0x%08h, expected marked with window %0d..%0d", what, p, e, value,
                     entry_low[p][e], entry_high[p][e]));
    end
  endtask

  // Window engine and injection gate
  task automatic test_window();
    logic [31:0] value;
    logic [31:0] forced;
    int admits_before;
    set_all_ports(RESTORE_CONFIG, {16'd65535, 8'd0, 8'd1});
    for (int p = 0; p < PORTS; p++) sync_tick(p);

    // Full windows always admit
    lookups_everywhere(-1);
    wait_cycles(300);
    lookup_on = '0;
    wait_cycles(20);

    // Window 0 with floor 0 admits only sample 0
    set_port_register(0, CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd1});
    write_entry(0, {7'd5, 2'd0}, 0, tick_low(0, cyc));
    admits_before = admits_seen[0];
    only_lookups(0, 5, 5, 0);
    wait_cycles(300);
    lookup_on = '0;
    wait_cycles(20);
    if (admits_seen[0] - admits_before > 2) fail($sformatf("window 0 admitted %0d of 300 lookups", admits_seen[0] - admits_before));

    // Successive cuts of one entry
    set_port_register(1, CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd2});
    for (int i = 0; i < 3; i++) begin
      send_cut(1, 9, 1);
      wait_cycles(70);
      only_lookups(1, 9, 9, 1);
      wait_cycles(200);
      lookup_on = '0;
      wait_cycles(20);
    end
    expect_window(1, {7'd9, 2'd1}, "three cuts");
    check_equal("model window after three cuts", entry_low[1][{7'd9, 2'd1}], 1728);

    // Single-class lookups with cuts waiting for a lookup of their entry, in every port
    set_all_ports(CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd1});
    for (int g = 0; g < 16; g++) begin
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 0, $urandom_range(3), $urandom_range(4095)));
    end
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(100);
    set_all_ports(FORCED_READS, 0);
    set_all_ports(UPDATE_WRITES, 0);

    // Other entries keep bank 0 busy until the eight cuts are settled in the table, then lookups find them
    for (int p = 0; p < PORTS; p++) only_lookups(p, 16, 31, 0);
    for (int half = 0; half < 2; half++) begin
      for (int g = 8 * half; g < 8 * half + 8; g++) begin
        for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 0, $urandom_range(3), $urandom_range(4095)));
      end
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      wait_cycles(80);
      for (int p = 0; p < PORTS; p++) only_lookups(p, 8 * half, 8 * half + 7, 0);
      wait_cycles(100);
      for (int p = 0; p < PORTS; p++) only_lookups(p, 16, 31, 0);
    end
    wait_cycles(20);
    lookup_on = '0;
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_address(p, FORCED_READS), 0, "FORCED_READS with cuts served by lookups");
      read_expect(port_address(p, UPDATE_WRITES), 16, "UPDATE_WRITES of sixteen cuts");
    end
    for (int g = 0; g < 16; g += 5) expect_window(2, {g[6:0], 2'd0}, "cut served by a lookup's read");

    // A full cut table forces reads, in each bank of every port, and cuts hit their entries twice
    for (int p = 0; p < PORTS; p++) only_lookups(p, 64, 127, 0);
    wait_cycles(20);
    for (int g = 0; g < 14; g++) begin
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 0, 0, 0));
    end
    wait_cycles(200);
    lookup_on = '0;
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      port_read(p, FORCED_READS, forced);
      if (forced == 0) fail($sformatf("port %0d: a full cut table in bank 0 forced no read", p));
    end
    read_expect(port_address(2, UPDATE_WRITES), 30, "UPDATE_WRITES after fourteen more cuts");

    // Each entry cut twice more while bank 0 stays busy, so later cuts take earlier results by forwarding
    for (int p = 0; p < PORTS; p++) only_lookups(p, 64, 127, 0);
    for (int round = 0; round < 2; round++) begin
      for (int g = 0; g < 14; g++) begin
        for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 0, 0, 0));
      end
    end
    wait_cycles(300);
    lookup_on = '0;
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(60);
    for (int g = 64; g < 78; g++) begin
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 1, 0, 0));
    end
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) only_lookups(p, 100, 127, 1);
    wait_cycles(20);

    // The second cut to an entry waits behind the first, so the link stalls until the bank is free
    for (int round = 0; round < 2; round++) begin
      for (int g = 64; g < 78; g++) begin
        for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 1, 0, 0));
      end
    end
    wait_cycles(300);
    lookup_on = '0;
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(60);

    // A third cut to each entry once the table has drained, then lookups of the results
    for (int g = 64; g < 78; g++) begin
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 1, 0, 0));
    end
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) only_lookups(p, 64, 77, 1);
    wait_cycles(200);
    lookup_on = '0;
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      port_read(p, FORCED_READS, forced);
      if (forced == 0) fail($sformatf("port %0d: a full cut table forced no read", p));
      read_expect(port_address(p, UPDATE_WRITES), 30 + 28 + 14 + 28 + 14, "UPDATE_WRITES after the full tables");
    end
    for (int g = 0; g < 14; g += 3) expect_window(2, {g[6:0], 2'd0}, "cut after a forced read");
    expect_window(5, {7'd77, 2'd1}, "third cut after a forced read");

    // Two cuts to one entry wait behind each other; a cut to an unmarked entry goes ahead
    only_lookups(3, 64, 127, 0);
    set_port_register(3, CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd2});
    send_cut(3, 20, 0);
    wait_cycles(40);
    rx_queue.push_back(rx_word(3, 20, 0, 1, 0));
    rx_queue.push_back(rx_word(3, 20, 0, 2, 0));
    rx_queue.push_back(rx_word(3, 21, 0, 3, 0));
    wait_cycles(150);
    lookup_on = '0;
    wait_cycles(30);
    expect_window(3, {7'd20, 2'd0}, "two cuts to one entry");
    check_equal("model window after three cuts in arrival order", entry_low[3][{7'd20, 2'd0}], 1728);
    expect_window(3, {7'd21, 2'd0}, "cut to an unmarked entry");
    only_lookups(3, 20, 21, 0);
    wait_cycles(200);
    lookup_on = '0;

    // Restores catch up on elapsed ticks, and the sweep returns the entry to full
    set_port_register(4, RESTORE_CONFIG, {16'd3, 8'd0, 8'd40});
    sync_tick(4);
    set_port_register(4, CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd1});
    set_port_register(4, RESTORES, 0);
    send_cut(4, 30, 2);
    send_cut(4, 30, 2);
    only_lookups(4, 30, 30, 2);
    wait_cycles(150);
    lookup_on = '0;

    // The window is full about 310 cycles after the cuts, and the sweep passes every entry each 1,024 cycles
    wait_cycles(1300);
    port_read(4, RESTORES, value);
    if (value == 0) fail("RESTORES is 0 after a cut entry came back to full");
    expect_window(4, {7'd30, 2'd2}, "restored entry");
    window_every_port();
  endtask

  // Exact cut words in bank 1. At step 32, one under the floor after its restore and one restored to full over
  // a long age. At step 255 every partial product enters the restore, and the words stay below full over the
  // written ages and one or two ticks more. At ages 9 to 11, window 1,160 has a bit under a 1 of the product
  // of step bit 7 and a 0 of that of bit 6, so its restore needs the carry of the window with the product of
  // bit 7 in the first carry-save stage; each of the other three needs a carry of every stage.
  task automatic window_every_port();
    exact_cuts_every_port(32, '{ {7'd90, 2'd1}, {7'd91, 2'd3} }, '{ 160, 3000 }, '{ 5, 4040 });
    exact_cuts_every_port(255, '{ {7'd92, 2'd1}, {7'd93, 2'd3}, {7'd94, 2'd1}, {7'd95, 2'd3} },
                          '{ 1160, 506, 42, 1376 }, '{ 9, 11, 13, 5 });
    pending_cuts_every_port();
  endtask

  // Entries written at given ages and cut once in every port, then read back: each word must be the cut of
  // the written window restored at the given step over the age at the cut's arrival tick, with floor 100
  task automatic exact_cuts_every_port(input int step, input int entries [$], input int window_in [$],
                                       input int age_in [$]);
    longint start_tick [PORTS];
    longint written_tick [$];
    set_all_ports(CUT_CONFIG, {4'd0, 12'd100, 12'd0, 4'd1});
    set_all_ports(RESTORE_CONFIG, {16'd65535, 8'd0, 8'(step)});
    for (int p = 0; p < PORTS; p++) sync_tick(p);
    for (int i = 0; i < entries.size(); i++) begin
      written_tick.push_back(tick_low(0, cyc) - age_in[i]);
      write_entry_all(entries[i], window_in[i], written_tick[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      start_tick[p] = tick_low(p, cyc);
      for (int i = 0; i < entries.size(); i++) rx_queue.push_back(rx_word(p, entries[i] >> 2, entries[i] & 3, 0, 0));
    end
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(40);
    for (int i = 0; i < entries.size(); i++) begin
      read_entry_all(entries[i]);
      for (int p = 0; p < PORTS; p++) begin
        longint arrival = (start_tick[p] & ~64'h3fff) | entry_seen[p][13:0];
        int expected;
        if (arrival < start_tick[p] - 8192) arrival += 16384;
        expected = cut_window(restored(window_in[i], (arrival - written_tick[i]) & 16383, step), 1, 100);
        if (arrival < tick_low(p, cyc - 1000) || arrival > tick_high(p, cyc) || entry_seen[p][27:14] != {2'b01, 12'(expected)}) begin
          fail($sformatf("port %0d entry 0x%0h reads 0x%08h after a cut at step %0d, expected window %0d (floor 100) at the arrival tick",
                         p, entries[i], entry_seen[p], step, expected));
        end
        entry_low[p][entries[i]] = expected;
        entry_high[p][entries[i]] = expected;
        entry_time_low[p][entries[i]] = arrival;
        entry_time_high[p][entries[i]] = arrival;
      end
    end
  endtask

  // Pending cuts restored by 255 a tick: every lookup of them admits
  task automatic pending_cuts_every_port();
    set_all_ports(RESTORE_CONFIG, {16'd0, 8'd0, 8'd255});
    set_all_ports(CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd1});
    for (int p = 0; p < PORTS; p++) begin
      sync_tick(p);
      only_lookups(p, 100, 127, 0);
    end
    for (int round = 0; round < 2; round++) begin
      for (int g = 40; g < 48; g++) begin
        for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, g, 0, 0, 0));
      end
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      wait_cycles(round == 0 ? 20 : 200);
    end
    for (int p = 0; p < PORTS; p++) only_lookups(p, 40, 47, 0);
    wait_cycles(100);
    lookup_on = '0;
    wait_cycles(20);
    restore_carry_every_port();
  endtask

  // Cut restore of a pending cut across the carry into 64
  localparam int CARRY_ENTRY = {7'd110, 2'd2};

  // With step 3 an age of 48 to 63 ticks sets two of the three partial-product bits at weight 32, so
  // the restore of the cut's age depends on the carry into 64 of the first reduction row. The lookup
  // is offered only when its sample lies just above the model's window, within 64 of it.
  function automatic bit carry_band_hit(int p, longint c);
    int e = carry_entry[p];
    int low;
    int high;
    longint age_min = tick_low(p, c) - entry_time_high[p][e];
    longint age_max = tick_high(p, c + 6) - entry_time_low[p][e];
    logic [11:0] sample = lfsr_state[p][11:0];
    if (age_min < 48 || age_max > 63) begin
      return 1'b0;
    end
    window_range(p, e, c, low, high);
    return high < low + 48 && sample > high && sample <= low + 64;
  endfunction

  task automatic restore_carry_every_port();
    set_all_ports(RESTORE_CONFIG, {16'd63, 8'd0, 8'd3});
    set_all_ports(CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd1});
    for (int p = 0; p < PORTS; p++) sync_tick(p);

    // A first cut marks the entry, so the second waits in the table for a read
    for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, CARRY_ENTRY >> 2, CARRY_ENTRY & 3, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(100);

    // Lookups of other entries keep bank 0 busy in every cycle until the cut is 48 to 63 ticks old
    for (int p = 0; p < PORTS; p++) only_lookups(p, 48, 63, 0);
    wait_cycles(10);
    for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, CARRY_ENTRY >> 2, CARRY_ENTRY & 3, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    carry_above = '0;
    for (int p = 0; p < PORTS; p++) carry_entry[p] = CARRY_ENTRY;
    for (longint deadline = cyc + 64 * 66; cyc < deadline; ) begin
      int waiting = 0;
      for (int p = 0; p < PORTS; p++) waiting += carry_entry[p] >= 0 ? 1 : 0;
      if (waiting == 0) break;
      @(negedge clk);
    end
    wait_cycles(20);
    lookup_on = '0;
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (carry_entry[p] >= 0 || !carry_above[p]) begin
        fail($sformatf("port %0d: no lookup of the pending cut was taken with its sample in the 64 above the window", p));
      end
      carry_entry[p] = -1;
    end
  endtask


  // Single and double errors through ECC_INJECT and entry access
  localparam logic [31:0] SINGLE_ERROR_BITS = 32'hFE08_1089;

  task automatic test_ecc();
    logic [31:0] value;
    longint tick;
    int e;
    int reads = 0;
    int answered;
    set_port_register(0, RESTORE_CONFIG, {16'd65535, 8'd0, 8'd1});
    sync_tick(0);
    tick = tick_low(0, cyc);
    set_port_register(0, ECC_CORRECTED, 0);
    set_port_register(0, UPDATE_WRITES, 0);

    // Every check bit and a spread of data bits, bank 0 kept busy so that no sweep reads the entries
    only_lookups(0, 64, 127, 0);
    for (int b = 0; b < 32; b++) begin
      if (!SINGLE_ERROR_BITS[b]) continue;
      e = {b[6:0], 2'd0};
      set_port_register(0, ECC_INJECT, 32'd1 << b);
      write_entry(0, e, 1000 + b, tick);
      if (b == 0) read_expect(port_address(0, ECC_INJECT), 0, "ECC_INJECT after the write that used it");
      write_register(port_address(0, ENTRY_COMMAND), 0);
      port_read(0, ENTRY_DATA, value);
      reads++;
      check_equal($sformatf("entry read with codeword bit %0d flipped", b), value, {4'd0, 1'b0, 1'b1, 12'(1000 + b), tick[13:0]});
    end
    read_expect(port_address(0, ECC_CORRECTED), reads, "ECC_CORRECTED after one read of each entry");
    read_expect(port_address(0, ECC_UNCORRECTABLE), 0, "ECC_UNCORRECTABLE after single errors");

    // Lookups read the corrected word, and each read counts again. Lookups of full entries keep bank 0
    // busy before and after, so that the sweep reads none of the corrected entries.
    watched_entry[0] = 0;
    answered = watched_answers[0];
    only_lookups(0, 0, 0, 0);
    wait_cycles(150);
    only_lookups(0, 64, 127, 0);
    wait_cycles(20);
    read_expect(port_address(0, ECC_CORRECTED), reads + watched_answers[0] - answered, "ECC_CORRECTED after lookups of a corrected entry");

    // One single error in bank 1
    only_lookups(0, 64, 127, 1);
    set_port_register(0, ECC_INJECT, 32'd1 << 29);
    write_entry(0, {7'd3, 2'd1}, 777, tick);
    write_register(port_address(0, ENTRY_COMMAND), 0);
    port_read(0, ENTRY_DATA, value);
    check_equal("bank 1 entry read with a check bit flipped", value, {4'd0, 1'b0, 1'b1, 12'd777, tick[13:0]});

    // Double errors are detected, read as full, scrubbed and counted
    only_lookups(0, 64, 127, 0);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] mask = i == 0 ? 32'h0000_0003 : i == 1 ? 32'h4000_2000 : i == 2 ? 32'h0600_0000 : 32'h8000_0020;
      e = {7'(40 + i), 2'd0};
      set_port_register(0, ECC_INJECT, mask);
      write_entry(0, e, 500 + i, tick);
      write_register(port_address(0, ENTRY_COMMAND), 0);
      port_read(0, ENTRY_DATA, value);
      if (value[27] !== 1'b1) fail($sformatf("double error with mask 0x%08h not reported (0x%08h)", mask, value));
      entry_marked[0][e] = 1'b0;
      wait_cycles(30);
      write_register(port_address(0, ENTRY_COMMAND), 0);
      port_read(0, ENTRY_DATA, value);
      check_equal($sformatf("entry after the scrub of mask 0x%08h", mask), value[27:14], {2'b00, 12'd4095});
    end
    read_expect(port_address(0, ECC_UNCORRECTABLE), 4, "ECC_UNCORRECTABLE after four double errors");
    read_expect(port_address(0, PORT_STATUS), 32'h9, "STATUS after an uncorrectable error");
    write_register(port_address(0, PORT_STATUS), 32'h8);
    read_expect(port_address(0, PORT_STATUS), 32'h1, "STATUS after clearing bit 3");
    read_expect(port_address(0, UPDATE_WRITES), reads + 1 + 4 + 4, "UPDATE_WRITES after entry writes and scrubs");

    // A lookup of an uncorrectable entry admits, and a cut on it starts from 4095. Lookups that read the
    // word before its scrub is written take the scrubbed word, so one scrub serves them all.
    set_port_register(0, UPDATE_WRITES, 0);
    set_port_register(0, ECC_INJECT, 32'h0001_0100);
    write_entry(0, {7'd50, 2'd2}, 0, tick);
    entry_marked[0][{7'd50, 2'd2}] = 1'b0;
    only_lookups(0, 50, 50, 2);
    wait_cycles(60);
    lookup_on = '0;
    wait_cycles(20);
    read_expect(port_address(0, UPDATE_WRITES), 2, "UPDATE_WRITES after an entry write and the scrub that lookups of its double error asked for");
    set_port_register(0, ECC_INJECT, 32'h0000_1001);
    write_entry(0, {7'd51, 2'd2}, 100, tick);
    entry_marked[0][{7'd51, 2'd2}] = 1'b0;
    send_cut(0, 51, 2);
    wait_cycles(60);
    expect_window(0, {7'd51, 2'd2}, "cut on an uncorrectable entry");
    check_equal("model window of a cut on an uncorrectable entry", entry_low[0][{7'd51, 2'd2}], 3072);
    ecc_every_port();
    entry_write_race(10, 1, 0);
    entry_write_meets_refill();
    cut_table_capacity();
    entry_write_meets_compute();
    cut_table_capacity(2);

    // Entry writes meeting reads of a double error. The written windows stay below full over the
    // ages that the ports' ticks give them here, so that the sweep leaves them marked.
    entry_write_race(10, 4, 0, 2, 32'h0000_0300, 2000);
    lookups_meet_entry_write();
  endtask

  // Entry access in all ports at once: broadcast address and command, then each port's data
  logic [31:0] entry_seen [PORTS];

  task automatic read_entry_all(input int e);
    set_all_ports(ENTRY_ADDR, e);
    write_register(BROADCAST + ENTRY_COMMAND, 0);
    for (int p = 0; p < PORTS; p++) port_read(p, ENTRY_DATA, entry_seen[p]);
  endtask

  task automatic write_entry_all(input int e, input int window, input longint tick);
    set_all_ports(ENTRY_ADDR, e);
    set_all_ports(ENTRY_DATA, {6'd0, window[11:0], tick[13:0]});
    write_register(BROADCAST + ENTRY_COMMAND, 1);
    for (int p = 0; p < PORTS; p++) begin
      keep_old_entry(p, e, access_end + 16);
      entry_marked[p][e] = window < 4095;
      entry_low[p][e] = window;
      entry_high[p][e] = window;
      entry_time_low[p][e] = tick;
      entry_time_high[p][e] = tick;
    end
  endtask

  // Double errors in every port: one found by lookups while its bank stays busy, one under a second cut
  task automatic ecc_every_port();
    int e = {7'd60, 2'd1};
    int cut_entry = {7'd70, 2'd2};
    int single_entry = {7'd61, 2'd3};

    // Lookups find the error and scrub the entry; the sweep never gets its bank
    set_all_ports(ECC_INJECT, 32'h0004_0002);
    write_entry_all(e, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      entry_marked[p][e] = 1'b0;
      only_lookups(p, 60, 60, 1);
    end
    wait_cycles(60);
    read_entry_all(e);
    lookup_on = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (entry_seen[p][27:14] !== {2'b00, 12'd4095}) begin
        fail($sformatf("port %0d entry 0x%0h reads 0x%08h after lookups found its double error, expected the scrubbed word", p, e, entry_seen[p]));
      end
    end

    // The first of two cuts is written with a double error, so the second starts from 4095
    set_all_ports(ECC_INJECT, 32'h0000_0011);
    for (int p = 0; p < PORTS; p++) begin
      rx_queue.push_back(rx_word(p, 70, 2, 1, 0));
      rx_queue.push_back(rx_word(p, 70, 2, 2, 0));
    end
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(60);
    read_entry_all(cut_entry);
    for (int p = 0; p < PORTS; p++) begin
      int expected = cut_window(4095, cfg_shift[p], cfg_floor[p]);
      entry_low[p][cut_entry] = expected;
      entry_high[p][cut_entry] = 4095;
      if (!(entry_seen[p][27:14] == {2'b01, 12'(expected)} || entry_seen[p][27:14] == {2'b00, 12'd4095})) begin
        fail($sformatf("port %0d entry 0x%0h reads 0x%08h after a cut on a double error, expected window %0d or the scrubbed word",
                       p, cut_entry, entry_seen[p], expected));
      end
    end

    // A single error in every port, corrected by an entry read. The entry is full, so no sweep reads it.
    set_all_ports(ECC_INJECT, 32'h0000_0400);
    write_entry_all(single_entry, 4095, 0);
    read_entry_all(single_entry);
    for (int p = 0; p < PORTS; p++) begin
      check_equal($sformatf("port %0d entry read with data bit 10 flipped", p), entry_seen[p], {6'd0, 12'd4095, 14'd0});
    end
    for (int p = 1; p < PORTS; p++) begin
      read_expect(port_address(p, ECC_CORRECTED), 1, "ECC_CORRECTED after one corrected read and double errors");
    end
  endtask

  // Entry write by register racing a cut on its entry. The broadcast write reaches every port in one
  // cycle, and the cuts reach the ports one cycle apart, so the eight cuts meet the write at eight
  // successive points: written before it, waiting in the table, being read, or entering after it.
  // Each trial starts its cuts some cycles later than the one before, and with a rotation the
  // first cut of each trial goes to a port that many places further on. With a mask, the first
  // write stores the same word with a double error, so that a cut whose read is in flight when the
  // second write lands must not scrub the entry after it. The second write follows at once, which
  // leaves the sweep little time to find the double error first.
  task automatic entry_write_race(input int first_delay, input int trials, input int step, input int rotation = 0,
                                  input logic [31:0] first_mask = '0, input int written = 3000);
    int e = {7'd80, 2'd1};
    int before_seen = 0;
    int after_seen = 0;
    longint stamp;
    for (int trial = 0; trial < trials; trial++) begin
      longint request_cycle;
      logic [31:0] unused;

      // The oldest tick of the eight ports, so that every port restores over a short age
      stamp = tick_low(0, cyc);
      for (int p = 1; p < PORTS; p++) begin
        if (tick_low(p, cyc) < stamp) stamp = tick_low(p, cyc);
      end
      if (first_mask == 0) begin
        write_entry_all(e, 1000, stamp);
        set_all_ports(ENTRY_DATA, {6'd0, written[11:0], 14'(stamp)});
      end else begin
        set_all_ports(ECC_INJECT, first_mask);
        write_entry_all(e, written, stamp);
        for (int p = 0; p < PORTS; p++) entry_marked[p][e] = 1'b0;
      end
      @(negedge reg_clk);
      raw_request(1'b1, BROADCAST + ENTRY_COMMAND, 1);
      request_cycle = cyc;
      while (cyc < request_cycle + first_delay + step * trial) @(negedge clk);
      for (int i = 0; i < PORTS; i++) rx_queue.push_back(rx_word((i + rotation * trial) % PORTS, 80, 1, 0, 0));
      raw_finish(unused);
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      wait_cycles(30);

      // The written word, or the cut applied to it at the cut's arrival tick, but never the old word cut
      read_entry_all(e);
      for (int p = 0; p < PORTS; p++) begin
        longint arrival = stamp + ((longint'(entry_seen[p][13:0]) - stamp) & 16383);
        int expected = cut_window(restored(written, arrival - stamp, cfg_step[p]), cfg_shift[p], cfg_floor[p]);
        if (entry_seen[p][27:0] == {2'b01, written[11:0], 14'(stamp)}) begin
          before_seen++;
          arrival = stamp;
        end else if (entry_seen[p][27:14] == {2'b01, 12'(expected)} && arrival >= tick_low(p, request_cycle) && arrival <= tick_high(p, cyc)) begin
          after_seen++;
        end else begin
          fail($sformatf("port %0d entry 0x%0h reads 0x%08h after an entry write of window %0d met a cut, expected the written word or window %0d at the cut's arrival (trial %0d)",
                         p, e, entry_seen[p], written, expected, trial));
        end
        keep_old_entry(p, e, cyc);
        entry_marked[p][e] = 1'b1;
        entry_low[p][e] = entry_seen[p][25:14];
        entry_high[p][e] = entry_seen[p][25:14];
        entry_time_low[p][e] = arrival;
        entry_time_high[p][e] = arrival;
      end
    end
    if (before_seen == 0 || after_seen == 0) begin
      fail($sformatf("entry write race: %0d cuts before the write and %0d after it, so the cuts did not meet the write", before_seen, after_seen));
    end
  endtask

  // An entry write planned in the cycle that a cut refills the slot its entry last held. Slot 0
  // of bank 0 keeps a cut waiting for its read, so that the cuts below take slot 1 in turn. The
  // write is planned about 16 cycles after its request rises, and the refilling cut enters the
  // table 4 to 7 cycles after it is offered, so the trials move the cut across the plan cycle.
  localparam int REFILL_TRIALS = 12;
  localparam int REFILL_DELAY = 12;

  task automatic entry_write_meets_refill();
    int waiting = {7'd90, 2'd0};
    int written = {7'd91, 2'd0};
    logic [31:0] unused;
    longint stamp;

    // Entry 90 marked, then cut again while lookups of other entries keep bank 0 busy
    for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, waiting >> 2, 0, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) only_lookups(p, 100, 127, 0);
    wait_cycles(10);
    for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, waiting >> 2, 0, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(20);

    // Each trial: a cut of entry 91 takes slot 1 and leaves it, then a write of entry 91 meets a cut
    // of another entry that refills slot 1, the cut arriving one cycle later in each trial
    set_all_ports(ENTRY_ADDR, written);
    for (int trial = 0; trial < REFILL_TRIALS; trial++) begin
      longint request_cycle;
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, written >> 2, 0, 0, 0));
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      wait_cycles(30);
      stamp = tick_low(0, cyc);
      for (int p = 1; p < PORTS; p++) begin
        if (tick_low(p, cyc) < stamp) stamp = tick_low(p, cyc);
      end
      set_all_ports(ENTRY_DATA, {6'd0, 12'd4095, 14'(stamp)});
      @(negedge reg_clk);
      raw_request(1'b1, BROADCAST + ENTRY_COMMAND, 1);
      request_cycle = cyc;
      while (cyc < request_cycle + REFILL_DELAY + trial) @(negedge clk);
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, 92 + trial, 0, 0, 0));
      raw_finish(unused);
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++) begin
        keep_old_entry(p, written, cyc);
        entry_marked[p][written] = 1'b0;
        entry_low[p][written] = 4095;
        entry_high[p][written] = 4095;
        entry_time_low[p][written] = stamp;
        entry_time_high[p][written] = stamp;
      end
    end

    // Every refilling cut was applied: lookups of the cut entries hold the samples above their windows
    for (int p = 0; p < PORTS; p++) only_lookups(p, 90, 91 + REFILL_TRIALS, 0);
    wait_cycles(400);
    lookup_on = '0;
    wait_cycles(20);
  endtask

  // An entry write by register meeting lookups that read a double error. Each port starts its
  // lookups a cycle after the port before, all within the ten cycles in which a lookup can read the
  // double error and still be in flight when the write lands. Such a lookup takes the written word,
  // so it must neither unmark the entry nor ask for a scrub, which would replace the written word
  // with the reset word.
  localparam int LOOKUP_RACE_DELAY = 11;

  task automatic lookups_meet_entry_write();
    int e = {7'd95, 2'd2};
    longint stamp;
    longint request_cycle;
    logic [31:0] unused;

    stamp = tick_low(0, cyc);
    for (int p = 1; p < PORTS; p++) begin
      if (tick_low(p, cyc) < stamp) stamp = tick_low(p, cyc);
    end
    set_all_ports(ECC_INJECT, 32'h0000_0300);
    write_entry_all(e, 2000, stamp);

    // Until the same word is written again without the error, the double error reads as full
    for (int p = 0; p < PORTS; p++) begin
      entry_marked[p][e] = 1'b0;
      keep_old_entry(p, e, cyc + 400);
      entry_marked[p][e] = 1'b1;
      entry_low[p][e] = 2000;
      entry_high[p][e] = 2000;
      entry_time_low[p][e] = stamp;
      entry_time_high[p][e] = stamp;
    end
    @(negedge reg_clk);
    raw_request(1'b1, BROADCAST + ENTRY_COMMAND, 1);
    request_cycle = cyc;
    for (int p = 0; p < PORTS; p++) begin
      while (cyc < request_cycle + LOOKUP_RACE_DELAY + p) @(negedge clk);
      only_lookups(p, e >> 2, e >> 2, e & 3);
    end
    raw_finish(unused);
    wait_cycles(40);
    lookup_on = '0;
    wait_cycles(20);

    read_entry_all(e);
    for (int p = 0; p < PORTS; p++) begin
      if (entry_seen[p][27:0] !== {2'b01, 12'd2000, 14'(stamp)}) begin
        fail($sformatf("port %0d entry 0x%0h reads 0x%08h after an entry write met lookups of its double error, expected the written word 0x%07h",
                       p, e, entry_seen[p], {2'b01, 12'd2000, 14'(stamp)}));
      end
    end
  endtask

  // Eight cuts waiting for their reads, which a bank's table holds without forcing a read. A slot
  // that an entry write kills in the cycle its read returns, or in the cycle its computation is
  // issued, must come free for this.
  task automatic cut_table_capacity(input int class_id = 1);
    logic [31:0] value;

    // Eight marked entries of the bank in every port, from cuts that need no read
    for (int g = 0; g < 8; g++) begin
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, 81 + g, class_id, 0, 0));
    end
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(40);
    set_all_ports(FORCED_READS, 0);

    // Lookups of other entries keep the bank busy, so eight more cuts wait in its table for their reads
    for (int p = 0; p < PORTS; p++) only_lookups(p, 100, 127, class_id);
    wait_cycles(10);
    for (int g = 0; g < 8; g++) begin
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, 81 + g, class_id, 0, 0));
    end
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      port_read(p, FORCED_READS, value);
      if (value != 0) fail($sformatf("port %0d forced %0d reads with eight cuts waiting in the cut table of bank %0d, which holds eight", p, value, class_id & 1));
    end

    // Lookups of the eight entries then serve the reads
    for (int p = 0; p < PORTS; p++) only_lookups(p, 81, 88, class_id);
    wait_cycles(100);
    lookup_on = '0;
    wait_cycles(20);
    for (int g = 81; g < 89; g += 7) expect_window(6, {g[6:0], 2'(class_id)}, "cut served by a lookup's read");
  endtask

  // An entry write by register that kills a cut of its entry in the cycle the cut is issued for its
  // computation. A cut of entry (111, 2) waits in bank 0's table for its read while lookups keep
  // the bank busy. Two cuts of the written entry follow: the first needs no read and is written,
  // and the second takes that word by forwarding and waits only for its issue. Once lookup_ready
  // shows the first write, the port's lookups stop, so the read of entry (111, 2) takes the second
  // cycle after that write and the second cut is issued in the third. If the entry write's bank
  // cycle is that third cycle, lookup_ready falls three cycles after it fell for the first write,
  // and the port must drop the cut and keep the written word. The request rises in the high phase
  // of clk, which fixes the cycle in which the write reaches the ports. Each trial sends the pairs
  // two cycles earlier with port 0 one place further back, so port 0 meets the write in every
  // trial and the others elsewhere.
  localparam int COMPUTE_KILL_TRIALS = 3;
  localparam int COMPUTE_KILL_DELAY = 11;

  task automatic entry_write_meets_compute();
    int waiting = {7'd111, 2'd2};
    logic [31:0] unused;

    // The waiting entry marked in every port
    for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, waiting >> 2, waiting & 3, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(40);

    for (int trial = 0; trial < COMPUTE_KILL_TRIALS; trial++) begin
      int e = {7'(112 + trial), 2'd2};
      longint stamp;
      longint request_cycle;
      longint first_low [PORTS];
      longint second_low [PORTS];

      // A cut of the waiting entry held for its read
      for (int p = 0; p < PORTS; p++) only_lookups(p, 100, 127, 0);
      wait_cycles(10);
      for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, waiting >> 2, waiting & 3, 0, 0));
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      stamp = tick_low(0, cyc);
      for (int p = 1; p < PORTS; p++) begin
        if (tick_low(p, cyc) < stamp) stamp = tick_low(p, cyc);
      end
      set_all_ports(ENTRY_ADDR, e);
      set_all_ports(ENTRY_DATA, {6'd0, 12'd4095, 14'(stamp)});

      // The entry write, and two cuts of its entry for each port
      do @(negedge reg_clk); while (!clk);
      raw_request(1'b1, BROADCAST + ENTRY_COMMAND, 1);
      request_cycle = cyc;
      for (int p = 0; p < PORTS; p++) begin
        first_low[p] = -1;
        second_low[p] = -1;
      end
      while (cyc < request_cycle + COMPUTE_KILL_DELAY - 2 * trial) @(negedge clk);
      for (int i = 0; i < PORTS; i++) begin
        rx_queue.push_back(rx_word((i + PORTS - trial) % PORTS, e >> 2, e & 3, 0, 0));
        rx_queue.push_back(rx_word((i + PORTS - trial) % PORTS, e >> 2, e & 3, 0, 0));
      end

      // Each port's lookups stop in the second cycle after lookup_ready first falls
      while (cyc < request_cycle + 80) begin
        @(negedge clk);
        for (int p = 0; p < PORTS; p++) begin
          if (first_low[p] >= 0 && cyc == first_low[p] + 1) lookup_on[p] = 1'b0;
          if (!lookup_ready[p] && first_low[p] < 0) begin
            first_low[p] = cyc;
          end else if (!lookup_ready[p] && second_low[p] < 0 && cyc > first_low[p]) begin
            second_low[p] = cyc;
          end
        end
      end
      raw_finish(unused);
      lookup_on = '0;
      wait_cycles(30);
      if (second_low[0] != first_low[0] + 3) begin
        fail($sformatf("port 0 saw lookup_ready low %0d and %0d cycles after the entry write's request, so the write's bank cycle missed the cut's issue (trial %0d)",
                       first_low[0] - request_cycle, second_low[0] - request_cycle, trial));
      end

      // The written word, or the written word with the second cut or with both cuts applied at their
      // arrival ticks, the last cut's tick stored
      read_entry_all(e);
      for (int p = 0; p < PORTS; p++) begin
        longint arrival = stamp + ((longint'(entry_seen[p][13:0]) - stamp) & 16383);
        int once = cut_window(4095, cfg_shift[p], cfg_floor[p]);
        bit hit = second_low[p] == first_low[p] + 3;
        bit twice = 1'b0;
        for (longint first = tick_low(p, request_cycle); first <= arrival; first++) begin
          if (entry_seen[p][25:14] == cut_window(restored(once, arrival - first, cfg_step[p]), cfg_shift[p], cfg_floor[p])) twice = 1'b1;
        end
        if (verbose) $display("bench: trial %0d port %0d lookup_ready low at %0d and %0d after the request, entry 0x%08h",
                              trial, p, first_low[p] - request_cycle, second_low[p] - request_cycle, entry_seen[p]);
        if (entry_seen[p][27:0] == {2'b00, 12'd4095, 14'(stamp)}) begin
          arrival = stamp;
        end else if (hit) begin
          fail($sformatf("port %0d entry 0x%0h reads 0x%08h after an entry write met the issue of a cut to it, expected the written word 0x%07h (trial %0d)",
                         p, e, entry_seen[p], {12'd4095, 14'(stamp)}, trial));
        end else if (entry_seen[p][27:26] != 2'b01 || (entry_seen[p][25:14] != once && !twice) || arrival < tick_low(p, request_cycle) || arrival > tick_high(p, cyc)) begin
          fail($sformatf("port %0d entry 0x%0h reads 0x%08h after an entry write met two cuts, expected the written word, or window %0d or the second cut of it at the last cut's arrival (trial %0d)",
                         p, e, entry_seen[p], once, trial));
        end
        keep_old_entry(p, e, cyc);
        entry_marked[p][e] = entry_seen[p][26];
        entry_low[p][e] = entry_seen[p][25:14];
        entry_high[p][e] = entry_seen[p][25:14];
        entry_time_low[p][e] = arrival;
        entry_time_high[p][e] = arrival;
      end
    end
  endtask

  // Two groups expiring in one cycle
  task automatic test_two_expiries();
    logic [31:0] value;
    int start;
    int group_a;
    int group_b;
    longint grant_a;
    longint grant_b;
    bit aligned = 1'b0;
    int high = cfg_group_high[0];
    lookups_everywhere(-1);

    // Group A with interval 800, group B with interval 400, granted so that both expire together
    for (int attempt = 0; attempt < 3 && !aligned; attempt++) begin
      group_a = 30 + 2 * attempt;
      group_b = 31 + 2 * attempt;
      set_interval(800);
      start = notes.size();
      push_enq(0, 1, group_a, high);
      wait_notes(start + 1, 200);
      grant_a = notes[start].grant;
      set_interval(400);
      push_enq(1, 2, group_b, high - 2);
      push_enq_at(1, 2, group_b, 2, grant_a + 400 - 3);
      wait_notes(start + 2, 800);
      grant_b = notes[start + 1].grant;
      aligned = grant_b + 400 == grant_a + 800;
      if (!aligned) begin
        $display("bench: expiries %0d cycles apart, trying again", grant_b + 400 - grant_a - 800);
        wait_cycles(900);
        drain_counters();
      end
    end
    if (!aligned) begin
      fail("could not grant two groups with the same expiry");
    end else begin
      start = notes.size();
      while (cyc < grant_a + 800 + 40) @(negedge clk);
      if (notes.size() != start + 2) begin
        fail($sformatf("two groups expiring in one cycle: %0d notifications after the expiry, expected 2", notes.size() - start));
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (notes[start + i].grant < grant_a + 800 || notes[start + i].grant > grant_a + 800 + 12) begin
            fail($sformatf("group %0d renotified at grant %0d, expiry at %0d", notes[start + i].group, notes[start + i].grant, grant_a + 800));
          end
        end
        if (!((notes[start].group == group_a && notes[start + 1].group == group_b) ||
              (notes[start].group == group_b && notes[start + 1].group == group_a))) begin
          fail($sformatf("after two expiries in one cycle, groups %0d and %0d were sent, expected %0d and %0d",
                         notes[start].group, notes[start + 1].group, group_a, group_b));
        end
      end
    end
    read_register(TOP_EXPIRES, value);
    if (value < 2) fail($sformatf("EXPIRE_BROADCASTS %0d after two expiries", value));
    lookup_on = '0;
    drain_counters();
    expiry_order();
  endtask

  // Groups 42 and 90 expire in one cycle just after group 20: round robin from 20 broadcasts 42 first
  task automatic expiry_order();
    int start;
    longint grant_a;
    longint grant_b;
    longint grant_c;
    bit aligned = 1'b0;
    int high = cfg_group_high[0];
    for (int g = 0; g < 128; g++) begin
      while (cyc < group_expiry[g] + 20) @(negedge clk);
    end
    for (int attempt = 0; attempt < 3 && !aligned; attempt++) begin
      set_interval(800);
      start = notes.size();
      push_enq(0, 1, 42, high);
      wait_notes(start + 1, 200);
      grant_a = notes[start].grant;
      set_interval(500);
      push_enq(2, 3, 20, high);
      wait_notes(start + 2, 300);
      grant_c = notes[start + 1].grant;
      set_interval(400);
      push_enq(1, 2, 90, high - 2);
      push_enq_at(1, 2, 90, 2, grant_a + 400 - 3);
      wait_notes(start + 3, 800);
      grant_b = notes[start + 2].grant;
      aligned = grant_b + 400 == grant_a + 800 && grant_c + 500 < grant_a + 800 - 4;
      if (!aligned) begin
        $display("bench: expiries of groups 42 and 90 %0d cycles apart, trying again", grant_b + 400 - grant_a - 800);
        wait_cycles(900);
        drain_counters();
      end
    end
    if (!aligned) begin
      fail("could not grant groups 42 and 90 with the same expiry");
    end else begin
      start = notes.size();
      while (cyc < grant_a + 800 + 40) @(negedge clk);
      if (notes.size() != start + 3 || notes[start].group != 20 || notes[start + 1].group != 42 || notes[start + 2].group != 90) begin
        fail($sformatf("after groups 20, then 42 and 90 together, expired, %0d notifications were sent, expected groups 20, 42, 90 in that order",
                       notes.size() - start));
      end
    end
    drain_counters();
  endtask

  // Grant loop. An enqueue sampled at edge X raises a request that is presented, and granted when no other
  // port goes first, in cycle X + 3.
  function automatic int find_note(int from, int port, int group);
    for (int i = from; i < notes.size(); i++) begin
      if (notes[i].port == port && notes[i].group == group) return i;
    end
    return -1;
  endfunction

  function automatic void expect_grant(int port, int group, longint grant, int from, string what);
    int index = find_note(from, port, group);
    if (index < 0) begin
      fail($sformatf("%s: port %0d never sent group %0d, expected its grant in cycle %0d", what, port, group, grant));
    end else if (notes[index].grant != grant) begin
      fail($sformatf("%s: port %0d sent group %0d in cycle %0d, expected cycle %0d", what, port, group, notes[index].grant, grant));
    end
  endfunction

  // Round-robin pointer at position, after a notification from the port before it
  task automatic pointer_at(input int position, input int group);
    int previous = (position + PORTS - 1) % PORTS;
    int start = notes.size();
    push_enq(previous, 1, group, cfg_group_high[previous]);
    wait_notes(start + 1, 400);
    expect_note(start, previous, group, "round-robin pointer setup");
    push_deq(previous, 1, group, cfg_group_high[previous]);
    wait_scripts();
  endtask

  task automatic wait_expiries();
    for (int g = 0; g < 128; g++) begin
      while (cyc < group_expiry[g] + 20) @(negedge clk);
    end
  endtask

  // Ports 2 and 5 cross the threshold of one group at edge X, and port 2 sends it. Port 5 crosses a second
  // group at X + 1: a hotter one is presented from port 2's grant edge and must be sent in the next cycle; a
  // cooler one is presented after port 5's dropped grant and must be sent in the cycle after that.
  task automatic shared_group_loser(input int group, input int other, input bit hotter, input int setup_group);
    logic [31:0] value;
    int start;
    int index;
    longint crossing;
    longint grant;
    longint other_grant;
    int high = cfg_group_high[0];
    string what = hotter ? string'("port 5 switching groups at port 2's grant edge") : string'("port 5 reloading at its dropped grant");
    pointer_at(2, setup_group);
    write_register(TOP_DROPPED, 0);
    push_enq(2, 0, group, high - 1);
    push_enq(5, 0, group, high - 1);
    push_enq(5, 1, other, high - 1);
    wait_scripts();

    start = notes.size();
    crossing = cyc + 8;
    grant = crossing + 3;
    other_grant = grant + (hotter ? 1 : 2);
    push_enq_at(2, 0, group, hotter ? 1 : 15, crossing);
    push_enq_at(5, 0, group, hotter ? 1 : 15, crossing);
    push_enq_at(5, 1, other, hotter ? 15 : 1, crossing + 1);
    expect_no_notes(start + 2, 24, what);
    expect_grant(2, group, grant, start, what);
    expect_grant(5, other, other_grant, start, what);
    read_expect(TOP_DROPPED, 1, $sformatf("NOTIFY_DROPPED, %s", what));

    // Still congested, so port 5 reports its second group again after the interval
    while (cyc < other_grant + cfg_interval + 2 + 24) @(negedge clk);
    index = find_note(start + 2, 5, other);
    if (index < 0) begin
      fail($sformatf("%s: group %0d, still congested, was not sent again after its interval", what, other));
    end
    drain_counters();
  endtask

  // Port 3 sends a group, and port 6 presents it distance cycles later, either loaded at the grant edge of its
  // own group or because its hottest group changes while it waits. Ports 4 and 5 are granted in between as
  // needed. Port 6 must be dropped on the group.
  task automatic group_sent_elsewhere(input int distance, input bit after_grant, input int base, input int setup_group);
    int group = base + distance;
    int own = base + 5 + distance;
    int between [2] = '{base + 10 + distance, base + 15 + distance};
    int middle = after_grant ? distance - 2 : distance - 1;
    int start;
    longint crossing;
    longint grant;
    int high = cfg_group_high[0];
    string what = $sformatf("port 6 presenting group %0d %0d cycles after port 3 sent it, %s", group, distance,
                            after_grant ? string'("after its own grant") : string'("as its hottest group"));
    pointer_at(3, setup_group);
    write_register(TOP_DROPPED, 0);
    push_enq(3, 0, group, high - 1);
    push_enq(6, 1, own, high - 1);
    push_enq(6, 2, group, high - 1);
    for (int i = 0; i < middle; i++) push_enq(4 + i, 3, between[i], high - 1);
    wait_scripts();

    // Crossings: the hotter of port 6's groups is presented first
    start = notes.size();
    crossing = cyc + 8;
    grant = crossing + 3;
    push_enq_at(3, 0, group, 15, crossing);
    for (int i = 0; i < middle; i++) push_enq_at(4 + i, 3, between[i], 15, crossing);
    if (after_grant) begin
      push_enq_at(6, 1, own, 15, crossing);
      push_enq_at(6, 2, group, 1, crossing + 1);
    end else begin
      push_enq_at(6, 1, own, 1, crossing);
      push_enq_at(6, 2, group, 15, crossing + distance);
    end
    expect_no_notes(start + 2 + middle, 24, what);
    expect_grant(3, group, grant, start, what);
    for (int i = 0; i < middle; i++) expect_grant(4 + i, between[i], grant + 1 + i, start, what);
    expect_grant(6, own, after_grant ? grant + distance - 1 : grant + distance + 1, start, what);
    read_expect(TOP_DROPPED, 1, $sformatf("NOTIFY_DROPPED, %s", what));
    drain_counters();
  endtask

  // Ports first and second send groups hot and hot + 1 in cycles T and T + 1. Every other port presents hot in
  // cycle T + distance, distance 3 to 6 by port, then hot + 1 loaded at the edge of that dropped grant. The top
  // compares only with the sends of the last two cycles, so the port's own copy of the suppressed bits must drop
  // both.
  task automatic sent_to_every_port(input int first, input int second, input int hot);
    int cool = hot + 1;
    int presenters = 0;
    int start;
    longint crossing;
    longint grant;
    int high = cfg_group_high[0];
    string what = $sformatf("groups %0d and %0d sent by ports %0d and %0d, then presented by the other ports", hot, cool,
                            first, second);
    write_register(TOP_DROPPED, 0);
    push_enq(first, 0, hot, high - 1);
    push_enq(second, 0, cool, high - 1);
    for (int p = 0; p < PORTS; p++) begin
      if (p == first || p == second) continue;
      push_enq(p, 1, hot, high - 1);
      push_enq(p, 2, cool, high - 1);
      presenters++;
    end
    wait_scripts();

    // Latency is not measured for a request that meets a suppressed group
    start = notes.size();
    crossing = cyc + 8;
    grant = crossing + 3;
    push_enq_at(first, 0, hot, 15, crossing);
    push_enq_at(second, 0, cool, 15, crossing + 1);
    for (int p = 0; p < PORTS; p++) begin
      int distance = 3 + (p - second + PORTS - 1) % 4;
      if (p == first || p == second) continue;
      push_script(p, 1, hot, 15, 0, 0, 0, 1'b0, crossing + distance);
      push_script(p, 2, cool, 1, 0, 0, 0, 1'b0, crossing + distance + 1);
    end
    expect_no_notes(start + 2, 30, what);
    expect_grant(first, hot, grant, start, what);
    expect_grant(second, cool, grant + 1, start, what);
    read_expect(TOP_DROPPED, 2 * presenters, $sformatf("NOTIFY_DROPPED, %s", what));
    drain_counters();
  endtask

  // Port 1 sends a group in cycle T and leaves congestion, and the group's expiry is broadcast in cycle
  // T + interval + 2. Port 6 first presents the group offset cycles from that broadcast, as a new request or
  // loaded at the grant edge of another group. Before the broadcast the request is dropped, and the expiry must
  // still clear the counter's notified bit, so that port 6 sends the group soon after. From the broadcast on it
  // is sent at once.
  task automatic request_around_expiry(input int offset, input bit after_grant, input int group, input int own);
    int start;
    int index;
    longint sent;
    longint broadcast;
    longint presented;
    int high = cfg_group_high[0];
    string what = $sformatf("port 6 presenting group %0d %0d cycles from its expiry broadcast, %s", group, offset,
                            after_grant ? string'("after its own grant") : string'("as a new request"));
    wait_expiries();
    write_register(TOP_DROPPED, 0);
    push_enq(1, 4, group, high - 1);
    push_enq(6, 4, group, high - 1);
    if (after_grant) push_enq(6, 5, own, high - 1);
    wait_scripts();

    start = notes.size();
    push_enq_at(1, 4, group, 1, cyc + 8);
    wait_notes(start + 1, 40);
    expect_note(start, 1, group, what);
    sent = notes[start].grant;
    push_deq(1, 4, group, high);
    broadcast = sent + cfg_interval + 2;
    presented = broadcast + offset;

    // Latency is not measured for a request that meets a suppressed group
    if (after_grant) push_enq_at(6, 5, own, 15, presented - 4);
    push_script(6, 4, group, 1, 0, 0, 0, offset >= 0, presented - 3);
    if (presented - 4 <= cyc + 1) begin
      fail($sformatf("%s: the enqueues for cycle %0d could not be scheduled in time", what, presented));
    end
    while (cyc < broadcast + 24) @(negedge clk);
    if (after_grant) expect_grant(6, own, presented - 1, start + 1, what);

    // The expiry cancels the notified set of a send in the broadcast cycle or the one after it, so the group is
    // presented once more and dropped. Before the broadcast, the one drop is the first request's.
    read_expect(TOP_DROPPED, offset <= 1 ? 1 : 0, $sformatf("NOTIFY_DROPPED, %s", what));
    if (offset >= 0) begin
      expect_grant(6, group, presented, start + 1, what);
    end else begin
      index = find_note(start + 1, 6, group);
      if (index < 0) begin
        fail($sformatf("%s: the group was never sent after the broadcast, so the counter stayed notified", what));
      end else if (notes[index].grant < broadcast || notes[index].grant > broadcast + 12) begin
        fail($sformatf("%s: sent in cycle %0d, expected within 12 cycles from the broadcast in cycle %0d", what,
                       notes[index].grant, broadcast));
      end
    end
    drain_counters();
  endtask

  // Every group of a batch sent once, by port (group - base + round) % 8, and nothing else
  function automatic void expect_batch_sent(int start, int base, int round, string what);
    int sent [32] = '{default: 0};
    for (int i = start; i < notes.size(); i++) begin
      int j = notes[i].group - base;
      if (j < 0 || j >= 32 || notes[i].port != (j + round) % PORTS) begin
        fail($sformatf("%s: port %0d sent group %0d", what, notes[i].port, notes[i].group));
      end else begin
        sent[j]++;
      end
    end
    for (int j = 0; j < 32; j++) begin
      if (sent[j] != 1) begin
        fail($sformatf("%s: port %0d sent group %0d %0d times, expected once", what, (j + round) % PORTS, base + j, sent[j]));
      end
    end
  endfunction

  // Sweep of one batch of 32 groups through the copies. Port p sends groups base + p, base + 8 + p and so on,
  // then every port presents all 32 groups twice, from ten cycles after the last send on, where only the port's
  // own copy can drop them. The groups come in pairs three cycles apart, so that the first of a pair is loaded
  // with no grant at that edge and the second at the edge of the first one's dropped grant. The second pass
  // swaps each pair, so every group takes both lookups of every copy.
  localparam int SWEEP_PASS = 56;

  task automatic sweep_batch(input int base, input int high);
    int start;
    longint begin_edge;
    int enq_group [2 * SWEEP_PASS + 16];
    int enq_flits [2 * SWEEP_PASS + 16];
    int deq_group [2 * SWEEP_PASS + 16];
    int deq_flits [2 * SWEEP_PASS + 16];
    string what = $sformatf("sweep of groups %0d to %0d through every port's copy", base, base + 31);

    // Sends, the hottest group of each port first
    start = notes.size();
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) begin
        push_enq(p, 1, base + 8 * j + p, high + j);
      end
    end
    wait_notes(start + 32, 200);
    expect_batch_sent(start, base, 0, what);

    // The senders leave congestion, which clears their notified bits
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) begin
        push_deq(p, 1, base + 8 * j + p, high + j);
      end
    end

    // Both passes, each group dequeued again eight edges after its enqueue
    begin_edge = cyc + 10;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < 2 * SWEEP_PASS + 16; e++) begin
        enq_group[e] = -1;
        deq_group[e] = -1;
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 32; i++) begin
          int position = pass == 0 ? i : i ^ 1;
          int group = base + (position + 4 * p) % 32;
          int e = pass * SWEEP_PASS + 3 * (i / 2) + i % 2;
          enq_group[e] = group;
          enq_flits[e] = i % 2 == 0 ? high + 1 : high;
          deq_group[e + 8] = group;
          deq_flits[e + 8] = enq_flits[e];
        end
      end
      for (int e = 0; e < 2 * SWEEP_PASS + 16; e++) begin
        if (enq_group[e] < 0 && deq_group[e] < 0) continue;
        push_script(p, 1, enq_group[e] < 0 ? 0 : enq_group[e], enq_group[e] < 0 ? 0 : enq_flits[e],
                    1, deq_group[e] < 0 ? 0 : deq_group[e], deq_group[e] < 0 ? 0 : deq_flits[e], 1'b0, begin_edge + e);
      end
    end
    wait_scripts();
    expect_no_notes(start + 32, 4, what);
  endtask

  // Clear of one batch in one round. Each group of the batch is sent by port (group - base + round) % 8 alone,
  // from eight cycles after its previous expiry broadcast on, so the copy of that port must have cleared it.
  // Over eight rounds every port sends every group once.
  task automatic clear_batch(input int round, input int base, input int high);
    int start;
    longint ready = 0;
    string what = $sformatf("round %0d of the clear sweep, groups %0d to %0d", round, base, base + 31);
    for (int g = base; g < base + 32; g++) begin
      if (group_expiry[g] > ready) ready = group_expiry[g];
    end
    while (cyc < ready + 8) @(negedge clk);

    start = notes.size();
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) begin
        push_enq(p, 1, base + 8 * j + (p - round + PORTS) % PORTS, high + j);
      end
    end
    wait_notes(start + 32, 80);
    expect_batch_sent(start, base, round, what);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 4; j++) begin
        push_deq(p, 1, base + 8 * j + (p - round + PORTS) % PORTS, high + j);
      end
    end
  endtask

  // Sets of every group in every copy, then clears. No request of the clear sweep may be dropped.
  task automatic suppression_sweep();
    int high = 8;
    wait_expiries();
    set_all_ports(GROUP_HIGH, high);
    set_all_ports(GROUP_LOW, high / 2);
    set_interval(300);
    write_register(TOP_DROPPED, 0);
    for (int base = 0; base < 128; base += 32) begin
      sweep_batch(base, high);
    end
    read_expect(TOP_DROPPED, 2 * 128 * PORTS, "NOTIFY_DROPPED after the sweep of every group through every port's copy");

    set_interval(100);
    for (int round = 0; round < PORTS; round++) begin
      for (int base = 0; base < 128; base += 32) begin
        clear_batch(round, base, high);
      end
    end
    wait_scripts();
    read_expect(TOP_DROPPED, 2 * 128 * PORTS, "NOTIFY_DROPPED after the clear sweep");
    set_all_ports(GROUP_HIGH, 12'h200);
    set_all_ports(GROUP_LOW, 12'h180);
  endtask

  // Grant loop cases of the design review, G1 and G2
  task automatic test_loop();
    probe_group_counters();
    lookups_everywhere(-1);
    set_interval(300);
    shared_group_loser(17, 40, 1'b0, 100);
    shared_group_loser(18, 41, 1'b1, 101);
    for (int distance = 2; distance <= 4; distance++) begin
      group_sent_elsewhere(distance, 1'b1, 20, 100 + distance);
    end
    for (int distance = 1; distance <= 3; distance++) begin
      group_sent_elsewhere(distance, 1'b0, 50, 105 + distance);
    end
    sent_to_every_port(0, 1, 112);
    sent_to_every_port(6, 7, 114);
    set_interval(60);
    for (int offset = -3; offset <= 2; offset++) begin
      request_around_expiry(offset, 1'b0, 45 + offset, 0);
    end
    for (int offset = -2; offset <= 1; offset++) begin
      request_around_expiry(offset, 1'b1, 85 + offset, 75 + offset);
    end
    suppression_sweep();
  endtask


  // Timestamp wrap: one tick a cycle, a cut entry never read while its bank is busy
  task automatic test_wrap();
    logic [31:0] value;
    longint marks_from;
    longint marks_until;
    int bank1_marks [PORTS];
    int quarters;
    longint wrap_end;
    int start_notes;
    set_all_ports(RESTORE_CONFIG, {16'd0, 8'd0, 8'd1});
    set_port_register(3, CUT_CONFIG, {4'd0, 12'd0, 12'd0, 4'd1});

    // Port 0 fills VC 5 to full scale during the long waits. The flits are spread over 48 groups, which
    // never share a counter, so that no group counter saturates or congests.
    set_port_register(0, GROUP_HIGH, 4095);
    set_port_register(0, GROUP_LOW, 4095);
    for (int g = 0; g < 48; g++) push_enq(0, 5, g, 1370);
    for (int p = 0; p < PORTS; p++) sync_tick(p);
    marks_from = cyc;
    for (int i = 0; i < 4; i++) begin
      send_cut(3, 40, 0);
      wait_cycles(20);
    end
    only_lookups(3, 40, 40, 0);

    // Entry (40, 0) is cut in the other ports too. Entry (48, 0) lies in another map word at the
    // same bit, and it is cut in the middle of every quarter, so its acceptances must leave the age
    // bit of (40, 0) alone: otherwise (40, 0) is never unmarked and reads a low window after its age
    // wraps.
    for (int p = 0; p < PORTS; p++) begin
      if (p != 3) rx_queue.push_back(rx_word(p, 40, 0, 0, 0));
    end
    wrap_end = 0;
    fork
      begin
        longint cut_quarter = -1;
        while (wrap_end == 0 || cyc < wrap_end) begin
          longint tick = tick_low(3, cyc);
          if ((tick >> 12) != cut_quarter && tick % 4096 >= 1024 && tick % 4096 < 3072) begin
            cut_quarter = tick >> 12;
            for (int p = 0; p < PORTS; p++) rx_queue.push_back(rx_word(p, 48, 0, 0, 0));
          end
          @(negedge clk);
        end
      end
    join_none

    // Every other port keeps bank 0 busy too; cuts mark entries of bank 1, then every entry of bank 0
    for (int p = 0; p < PORTS; p++) begin
      bank1_marks[p] = 0;
      if (p != 3) only_lookups(p, 0, 127, 0);
    end
    for (int g = 0; g < 128; g++) begin
      for (int p = 0; p < PORTS; p++) begin
        rx_queue.push_back(rx_word(p, g, g % 2 == 0 ? 1 : 3, 0, 0));
        bank1_marks[p]++;
      end
    end
    for (int g = 0; g < 128; g++) begin
      for (int class_id = 0; class_id < 4; class_id += 2) begin
        for (int p = 0; p < PORTS; p++) begin
          if (g == 40 && class_id == 0) continue;
          rx_queue.push_back(rx_word(p, g, class_id, 0, 0));
        end
      end
    end
    fork
      begin
        while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
        marks_until = cyc + 64;
      end
    join_none

    wait_cycles(100);
    only_lookups(3, 41, 127, 0);
    wait_cycles(3000);
    only_lookups(3, 40, 40, 0);
    wait_cycles(100);
    only_lookups(3, 41, 127, 0);
    wrap_end = cyc + 13400;

    // VC counter clamped at full scale, counted, and counting down from 65535
    wait_scripts();
    read_expect(port_address(0, VC_COUNT_BASE + 5), 32'h1_FFFF, "VC counter saturated at full scale");
    read_expect(port_address(0, PORT_STATUS), 32'h3, "STATUS after a VC counter saturated at full scale");
    write_register(port_address(0, ENTRY_ADDR), 32'h0000_000E);
    read_expect(port_address(0, PORT_STATUS), 32'h3, "STATUS after a write of ones to another register");
    read_expect(port_address(0, COUNTER_ERRORS), counter_errors[0], "COUNTER_ERRORS after a VC counter saturated at full scale");
    push_deq(0, 5, 7, 15);
    wait_scripts();
    read_expect(port_address(0, VC_COUNT_BASE + 5), 32'h1_0000 | (65535 - 15), "VC counter after a dequeue from full scale");
    write_register(port_address(0, PORT_STATUS), 32'h2);
    read_expect(port_address(0, PORT_STATUS), 32'h1, "STATUS after clearing bit 1");
    while (cyc < wrap_end) @(negedge clk);
    for (int p = 0; p < PORTS; p++) only_lookups(p, 40, 40, 0);
    wait_cycles(300);
    lookup_on = '0;
    wait_cycles(20);

    // Entry (48, 0) goes back to full before its last cut is restored, so that the sweep finds
    // nothing to restore in bank 0
    write_entry_all({7'd48, 2'd0}, 4095, tick_low(0, cyc));
    port_read(3, AGED_EVENTS, value);
    if (value == 0) fail("AGED_EVENTS is 0 after the timestamp wrapped");
    expect_window(3, {7'd40, 2'd0}, "entry after the timestamp wrapped");

    // Ageing alone unmarked bank 0, the sweep alone bank 1, once per entry
    wait_cycles(1200);
    quarters = int'((tick_high(0, marks_until) >> 12) - (tick_low(0, marks_from) >> 12)) + 1;
    for (int p = 0; p < PORTS; p++) begin
      read_expect(port_address(p, RESTORES), bank1_marks[p], "RESTORES with bank 0 kept busy until its entries aged");
      port_read(p, AGED_EVENTS, value);
      if (value < 1 || value > quarters || value > 2) begin
        fail($sformatf("port %0d AGED_EVENTS %0d, expected 1 to %0d for marks over %0d quarters", p, value, quarters > 2 ? 2 : quarters, quarters));
      end
    end

    // Interval 1 with the top's time past 16,384: in the cycle after a grant the table compares the group's
    // expiry with the time through the stamp that its word is about to take, on all 16 bits, so a group that
    // stays congested is sent again three cycles after its grant
    set_interval(1);
    while (cyc < 16700) @(negedge clk);
    start_notes = notes.size();
    push_enq(5, 5, 17, cfg_group_high[5] - 2);
    push_enq(5, 5, 17, 2, 1'b1);
    wait_notes(start_notes + 1, 400);
    if (notes.size() > start_notes) begin
      if (!notes[start_notes].timestamp[14]) begin
        fail($sformatf("interval 1 case: grant at time 0x%04h, not past 16,384", notes[start_notes].timestamp));
      end
      wait_notes(start_notes + 2, 60);
      if (notes.size() > start_notes + 1 && (notes[start_notes + 1].group != 17 || notes[start_notes + 1].port != 5)) begin
        fail($sformatf("interval 1 case: second notification is port %0d group %0d, expected port 5 group 17",
                       notes[start_notes + 1].port, notes[start_notes + 1].group));
      end
    end
    set_interval(1000);
    drain_counters();
  endtask


  // Cuts of entry (21, 2) against entry writes by register. Lookups of entry (120, 0) keep bank 0,
  // which holds both, busy in every cycle, so no cut is read in an idle cycle. With a tick every four
  // cycles, a cut's arrival tick is well before the tick of a write that follows it.
  localparam int RACE_ENTRY = {7'd21, 2'd2};
  localparam int RACE_BUSY_GROUP = 120;

  function automatic longint tick_from(longint reference, logic [13:0] stamp);
    return reference + ((longint'(stamp) - reference) & 16383);
  endfunction

  // Two cuts two cycles apart: the first waits in the table for a read, and the second is parked behind
  // it, so neither forces a read while the lookups run. Once they stop, one read in an idle cycle serves
  // both. A later entry write replaces the result.
  task automatic cut_meets_entry_write(input int p);
    int e = RACE_ENTRY;
    logic [31:0] value;
    longint first_tick;
    longint written;
    longint accepted [2];
    longint stamp;
    bit found;
    set_port_register(p, CUT_CONFIG, 32'h0000_0001);
    set_port_register(p, RESTORE_CONFIG, 32'h0003_0001);
    sync_tick(p);
    first_tick = tick_low(p, cyc);
    write_entry(p, e, 3000, first_tick);
    only_lookups(p, RACE_BUSY_GROUP, RACE_BUSY_GROUP, 0);
    wait_cycles(10);
    set_port_register(p, FORCED_READS, 0);
    set_port_register(p, UPDATE_WRITES, 0);

    for (int i = 0; i < 2; i++) begin
      rx_queue.push_back(rx_word(p, e >> 2, e & 3, 0, 0));
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      accepted[i] = rx_accept_edge;
    end
    if (verbose) $display("bench: cuts of entry 0x%0h accepted at edges %0d and %0d", e, accepted[0], accepted[1]);

    // Both cuts applied at their arrival ticks, the second to the written result of the first
    wait_cycles(40);
    lookup_on[p] = 1'b0;
    wait_cycles(40);
    read_entry(p, e, value);
    stamp = tick_from(first_tick, value[13:0]);
    found = 1'b0;
    for (longint arrival = tick_low(p, accepted[0]); arrival <= stamp; arrival++) begin
      int once = cut_window(restored(3000, arrival - first_tick, 1), 1, 0);
      if (value[25:14] == cut_window(restored(once, stamp - arrival, 1), 1, 0)) found = 1'b1;
    end
    if (value[27:26] != 2'b01 || stamp < tick_low(p, accepted[1]) || stamp > tick_high(p, accepted[1] + 8) || !found) begin
      fail($sformatf("port %0d entry 0x%0h reads 0x%08h after the lookups of another entry stopped, expected both cuts of window %0d written at their arrival ticks (ticks %0d to %0d)",
                     p, e, value, 3000, tick_low(p, accepted[0]), tick_high(p, accepted[1] + 8)));
    end
    read_expect(port_address(p, FORCED_READS), 0, "FORCED_READS after a second cut of an entry met the first waiting for its read");
    read_expect(port_address(p, UPDATE_WRITES), 2, "UPDATE_WRITES after two cuts of one entry");

    // The entry write replaces the result. The written word stands: never a larger window, never an older tick.
    only_lookups(p, RACE_BUSY_GROUP, RACE_BUSY_GROUP, 0);
    written = tick_low(p, cyc);
    write_entry(p, e, 1000, written);
    lookup_on[p] = 1'b0;
    wait_cycles(30);
    read_entry(p, e, value);
    if (value[27:0] !== {2'b01, 12'd1000, 14'(written)}) begin
      fail($sformatf("port %0d entry 0x%0h reads window %0d at tick %0d after its cuts and then an entry write of window 1000 at tick %0d, expected the written word",
                     p, e, value[25:14], tick_from(written - 8192, value[13:0]), written));
    end
  endtask

  // A cut waits behind the head of the cut queue while its entry is written by register, then enters
  // the table and is applied to the written word, whose timestamp is later than the cut's arrival
  // tick: the window is cut without a restore and keeps the written timestamp. The head is the second
  // cut of the entry in slot 7 of a full table, so it waits for a free slot, which reads forced in slot
  // order make. The wait is short, so the cuts are offered at a fixed delay after the write's request.
  localparam int QUEUE_WRITE_DELAY = 20;
  localparam int QUEUE_CUT_DELAY = 9;

  task automatic cut_behind_head_meets_entry_write(input int p);
    int e = RACE_ENTRY;
    logic [31:0] value;
    logic [31:0] unused;
    longint start_cycle;
    longint request_cycle;
    longint accepted;
    longint written;

    // Eight marked entries of bank 0, from cuts that need no read
    lookup_on[p] = 1'b0;
    for (int g = 81; g < 89; g++) rx_queue.push_back(rx_word(p, g, 0, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(40);

    // Eight more cuts wait in the table for their reads
    only_lookups(p, RACE_BUSY_GROUP, RACE_BUSY_GROUP, 0);
    wait_cycles(10);
    set_port_register(p, FORCED_READS, 0);
    for (int g = 81; g < 89; g++) rx_queue.push_back(rx_word(p, g, 0, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    wait_cycles(20);

    // The written timestamp is the tick at which the write lands, after the cut's arrival
    set_port_register(p, ENTRY_ADDR, e);
    start_cycle = cyc + 150;
    written = tick_high(p, start_cycle + QUEUE_WRITE_DELAY + 8);
    set_port_register(p, ENTRY_DATA, {6'd0, 12'd1000, 14'(written)});
    while (cyc < start_cycle) @(negedge clk);
    @(negedge reg_clk);
    raw_request(1'b1, port_address(p, ENTRY_COMMAND), 1);
    request_cycle = cyc;
    while (cyc < request_cycle + QUEUE_CUT_DELAY) @(negedge clk);
    rx_queue.push_back(rx_word(p, 88, 0, 0, 0));
    rx_queue.push_back(rx_word(p, e >> 2, e & 3, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    accepted = rx_accept_edge;
    raw_finish(unused);
    if (verbose) $display("bench: cut of entry 0x%0h accepted at edge %0d, tick %0d to %0d, entry written at tick %0d", e, accepted,
                          tick_low(p, accepted), tick_high(p, accepted + 8), written);
    if (tick_high(p, accepted + 8) >= written) begin
      fail($sformatf("port %0d: the cut of entry 0x%0h accepted at edge %0d may arrive at tick %0d, not before the written tick %0d",
                     p, e, accepted, tick_high(p, accepted + 8), written));
    end
    keep_old_entry(p, e, cyc + 200);
    entry_low[p][e] = cut_window(1000, 1, 0);
    entry_high[p][e] = 1000;
    entry_time_low[p][e] = written;
    entry_time_high[p][e] = written;
    wait_cycles(60);
    port_read(p, FORCED_READS, value);
    if (verbose) $display("bench: port %0d FORCED_READS %0d with the head of the queue waiting for a full table", p, value);
    if (value == 0 || value > 8) begin
      fail($sformatf("port %0d forced %0d reads with the head of the queue waiting for a full table of eight cuts", p, value));
    end

    // The lookups stop, so the cut is read in an idle cycle
    lookup_on[p] = 1'b0;
    wait_cycles(40);
    read_entry(p, e, value);
    if (value[27:0] !== {2'b01, 12'(cut_window(1000, 1, 0)), 14'(written)}) begin
      fail($sformatf("port %0d entry 0x%0h reads window %0d at tick %0d after a cut that arrived before tick %0d waited in the queue while the entry was written with window 1000 at tick %0d, expected window %0d at tick %0d",
                     p, e, value[25:14], tick_from(written - 8192, value[13:0]), tick_high(p, accepted + 8) + 1, written,
                     cut_window(1000, 1, 0), written));
    end
    entry_low[p][e] = value[25:14];
    entry_high[p][e] = value[25:14];
  endtask

  // Two cuts of a marked entry, six cuts of other entries of the port and one cut for another port, one
  // offered a cycle, while lookups keep the entry's bank busy in every cycle. The second cut of the
  // entry is parked behind the first in the table, so it forces no read, and the first one's read
  // waits for an idle cycle after the lookups stop.
  localparam int LINK_SPAN_BOUND = 24;
  localparam int LINK_LOW_BOUND = 14;

  task automatic receive_link_held(input int p, input int q);
    int e = {7'd15, 2'd1};
    logic [31:0] value;
    longint start_cycle;
    set_port_register(p, RESTORE_CONFIG, 32'h0000_0001);
    sync_tick(p);
    write_entry(p, e, 1000, tick_low(p, cyc));
    only_lookups(p, 110, 110, 1);
    wait_cycles(10);
    set_port_register(p, FORCED_READS, 0);

    link_count = 9;
    link_taken = 0;
    link_first_offer = -1;
    link_last_accept = -1;
    link_low_run = 0;
    link_low_longest = 0;
    link_watch = 1'b1;
    rx_queue.push_back(rx_word(p, e >> 2, e & 3, 0, 0));
    rx_queue.push_back(rx_word(p, e >> 2, e & 3, 0, 0));
    for (int g = 16; g < 22; g++) rx_queue.push_back(rx_word(p, g, 1, 0, 0));
    rx_queue.push_back(rx_word(q, e >> 2, e & 3, 0, 0));
    start_cycle = cyc;
    while (link_taken < link_count && cyc < start_cycle + 10000) @(negedge clk);
    link_watch = 1'b0;
    if (link_taken < link_count) begin
      fail($sformatf("receive link: %0d of %0d notifications taken in 10000 cycles", link_taken, link_count));
    end else begin
      $display("bench: nine notifications taken %0d cycles after the first offer, notify_rx_ready low for %0d cycles at most",
               link_last_accept - link_first_offer, link_low_longest);
      if (link_last_accept - link_first_offer > LINK_SPAN_BOUND || link_low_longest > LINK_LOW_BOUND) begin
        fail($sformatf("receive link held by one entry: the ninth notification was taken %0d cycles after the first offer (bound %0d), notify_rx_ready low for %0d cycles in a row (bound %0d)",
                       link_last_accept - link_first_offer, LINK_SPAN_BOUND, link_low_longest, LINK_LOW_BOUND));
      end
    end
    wait_cycles(40);
    lookup_on[p] = 1'b0;
    wait_cycles(20);
    port_read(p, FORCED_READS, value);
    $display("bench: port %0d FORCED_READS %0d after the receive link case", p, value);
    check_equal("FORCED_READS after the receive link case", value, 0);
  endtask

  // Two cuts of a marked entry of bank 1 while lookups of other entries read the bank in every cycle. The
  // first waits in the table for its read and the second is parked behind it, so no read is forced and
  // the port keeps its whole lookup rate. Once the lookups stop, one read in an idle cycle serves both.
  localparam int PARKED_ENTRY = {7'd60, 2'd1};
  localparam int PARKED_CUT_GAP = 20;

  task automatic second_cut_no_forced_read(input int p);
    int e = PARKED_ENTRY;
    logic [31:0] value;
    longint written;
    longint accepted [2];
    longint stamp;
    longint writes;
    longint forced;
    int rate;
    bit found;
    set_port_register(p, CUT_CONFIG, 32'h0000_0001);
    set_port_register(p, RESTORE_CONFIG, 32'h0003_0001);
    sync_tick(p);
    written = tick_low(p, cyc);
    write_entry(p, e, 3000, written);
    only_lookups(p, 100, 127, 1);
    wait_cycles(10);
    set_port_register(p, FORCED_READS, 0);
    set_port_register(p, UPDATE_WRITES, 0);

    // Lookup rate over the two cuts
    offered_cycles[p] = 0;
    accepted_in_window[p] = 0;
    ready_low_in_window[p] = 0;
    measure_lookups = 1'b1;
    for (int i = 0; i < 2; i++) begin
      rx_queue.push_back(rx_word(p, e >> 2, e & 3, 0, 0));
      while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
      accepted[i] = rx_accept_edge;
      wait_cycles(i == 0 ? PARKED_CUT_GAP : 100);
    end
    measure_lookups = 1'b0;
    port_read(p, UPDATE_WRITES, value);
    writes = value;
    port_read(p, FORCED_READS, value);
    forced = value;
    rate = int'(accepted_in_window[p] * 100 / (offered_cycles[p] - writes));
    $display("bench: port %0d accepted %0d of %0d offered lookups over two cuts of one entry, %0d update writes, %0d forced reads, lookup rate %0d%%",
             p, accepted_in_window[p], offered_cycles[p], writes, forced, rate);
    if (rate < 100 || forced != 0) begin
      fail($sformatf("port %0d: a second cut of an entry whose first cut waits for its read gave lookup rate %0d%% (goal 100) and %0d forced reads (expected 0)",
                     p, rate, forced));
    end

    // Both cuts written after one read in an idle cycle, the second to the result of the first
    lookup_on[p] = 1'b0;
    wait_cycles(40);
    read_expect(port_address(p, UPDATE_WRITES), 2, "UPDATE_WRITES after two cuts of one entry and the lookups stopped");
    read_expect(port_address(p, FORCED_READS), 0, "FORCED_READS after two cuts of one entry and the lookups stopped");
    read_entry(p, e, value);
    stamp = tick_from(written, value[13:0]);
    found = 1'b0;
    for (longint arrival = tick_low(p, accepted[0]); arrival <= stamp; arrival++) begin
      int once = cut_window(restored(3000, arrival - written, 1), 1, 0);
      if (value[25:14] == cut_window(restored(once, stamp - arrival, 1), 1, 0)) found = 1'b1;
    end
    if (value[27:26] != 2'b01 || stamp < tick_low(p, accepted[1]) || stamp > tick_high(p, accepted[1] + 8) || !found) begin
      fail($sformatf("port %0d entry 0x%0h reads 0x%08h, expected both cuts of window %0d written at their arrival ticks (ticks %0d to %0d)",
                     p, e, value, 3000, tick_low(p, accepted[0]), tick_high(p, accepted[1] + 8)));
    end
  endtask

  // A second cut of an entry whose word the first cut wrote more than 8,192 ticks before. The stored
  // timestamp is the first cut's arrival tick, so the second cut restores the word over its real age, to
  // full here, and stores its own arrival tick. Taking the modular difference instead would make the
  // word look written after the cut. Lookups of another entry of bank 0 keep the bank busy in every
  // cycle until the second cut, and lookups of the entry after it, so the first cut is read only when its
  // age forces the read and the sweep never visits the entry.
  localparam int OLD_WORD_ENTRY = {7'd40, 2'd0};
  localparam int OLD_WORD_OFFSET = 500;
  localparam int OLD_WORD_SPAN = 16384;

  task automatic cut_on_old_word(input int p);
    int e = OLD_WORD_ENTRY;
    logic [31:0] value;
    longint written;
    longint accepted [2];
    longint arrival [2];
    longint quarter;
    int first_window;
    int second_window;
    int answered;
    int admitted;
    int held;

    // A tick every cycle, step 1, shift 1 and floor 0
    set_port_register(p, CUT_CONFIG, 32'h0000_0001);
    set_port_register(p, RESTORE_CONFIG, 32'h0000_0001);
    sync_tick(p);

    // Early in a quarter, so that the first cut arrives well inside it
    while (tick_low(p, cyc) >> 12 != tick_high(p, cyc) >> 12 || (tick_low(p, cyc) & 4095) < 100 || (tick_high(p, cyc) & 4095) > 2500) begin
      @(negedge clk);
    end
    written = tick_low(p, cyc);
    write_entry(p, e, 1000, written);
    only_lookups(p, RACE_BUSY_GROUP, RACE_BUSY_GROUP, 0);
    set_port_register(p, FORCED_READS, 0);

    // First cut, read when it has waited across two quarter boundaries
    rx_queue.push_back(rx_word(p, e >> 2, e & 3, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    accepted[0] = rx_accept_edge;
    quarter = tick_low(p, accepted[0]) >> 12;
    while (tick_low(p, cyc) < 4096 * (quarter + 2) + 100) @(negedge clk);
    read_entry(p, e, value);
    arrival[0] = tick_from(written, value[13:0]);
    first_window = cut_window(restored(1000, arrival[0] - written, 1), 1, 0);
    if (value[27:0] !== {2'b01, 12'(first_window), value[13:0]} || arrival[0] < tick_low(p, accepted[0]) || arrival[0] > tick_high(p, accepted[0] + 8)) begin
      fail($sformatf("port %0d entry 0x%0h reads window %0d at tick %0d (0x%08h) after the second quarter boundary, expected window %0d at the first cut's arrival, ticks %0d to %0d",
                     p, e, value[25:14], arrival[0], value, first_window, tick_low(p, accepted[0]), tick_high(p, accepted[0] + 8)));
      arrival[0] = tick_high(p, accepted[0] + 8);
    end else begin
      entry_low[p][e] = first_window;
      entry_high[p][e] = first_window;
      entry_time_low[p][e] = arrival[0];
      entry_time_high[p][e] = arrival[0];
    end
    read_expect(port_address(p, FORCED_READS), 1, "FORCED_READS after a cut waited across two quarter boundaries");

    // Second cut 500 ticks into the third quarter after the first, then lookups of the entry itself
    while (tick_low(p, cyc) < 4096 * (quarter + 3) + OLD_WORD_OFFSET) @(negedge clk);
    rx_queue.push_back(rx_word(p, e >> 2, e & 3, 0, 0));
    while (rx_queue.size() > 0 || notify_rx_valid) @(negedge clk);
    accepted[1] = rx_accept_edge;
    second_window = cut_window(restored(first_window, tick_low(p, accepted[1]) - arrival[0], 1), 1, 0);
    if (verbose) $display("bench: cuts of entry 0x%0h accepted at edges %0d and %0d, ticks %0d and %0d to %0d", e, accepted[0], accepted[1],
                          arrival[0], tick_low(p, accepted[1]), tick_high(p, accepted[1] + 8));
    wait_cycles(10);
    only_lookups(p, e >> 2, e >> 2, e & 3);

    // Right after the cut the window is near 2,048, so about half the lookups are held
    wait_cycles(LOOKUP_BOUND + 2);
    answered = lookups_answered[p];
    admitted = admits_seen[p];
    wait_cycles(200);
    answered = lookups_answered[p] - answered;
    admitted = admits_seen[p] - admitted;
    held = answered - admitted;
    $display("bench: port %0d held %0d of %0d lookups of entry 0x%0h in the 200 cycles after its second cut", p, held, answered, e);
    if (answered == 0 || held == 0) begin
      fail($sformatf("port %0d admitted all %0d lookups of entry 0x%0h after a cut to window %0d", p, answered, e, second_window));
    end

    read_entry(p, e, value);
    arrival[1] = tick_from(written, value[13:0]);
    if (value[27:0] !== {2'b01, 12'(second_window), value[13:0]} || arrival[1] < tick_low(p, accepted[1]) || arrival[1] > tick_high(p, accepted[1] + 8)) begin
      fail($sformatf("port %0d entry 0x%0h reads window %0d at tick %0d (0x%08h) after a cut %0d ticks after the cut that wrote it, expected window %0d at the second arrival, ticks %0d to %0d",
                     p, e, value[25:14], arrival[1], value, tick_low(p, accepted[1]) - arrival[0], second_window,
                     tick_low(p, accepted[1]), tick_high(p, accepted[1] + 8)));
      arrival[1] = tick_low(p, accepted[1]);
    end else begin
      entry_time_low[p][e] = arrival[1];
      entry_time_high[p][e] = arrival[1];
    end

    // The window is full long before the first arrival is 16,384 ticks old, so every lookup is admitted
    while (tick_low(p, cyc) < arrival[0] + OLD_WORD_SPAN) @(negedge clk);
    answered = lookups_answered[p];
    admitted = admits_seen[p];
    wait_cycles(300);
    answered = lookups_answered[p] - answered;
    admitted = admits_seen[p] - admitted;
    $display("bench: port %0d admitted %0d of %0d lookups of entry 0x%0h from 16,384 ticks after its first cut", p, admitted, answered, e);
    if (answered == 0 || admitted != answered) begin
      fail($sformatf("port %0d admitted %0d of %0d lookups of entry 0x%0h, %0d ticks after its first cut and %0d after its second, expected all",
                     p, admitted, answered, e, tick_low(p, cyc) - arrival[0], tick_low(p, cyc) - arrival[1]));
    end
    lookup_on[p] = 1'b0;
    wait_cycles(20);
  endtask

  task automatic test_cuts();
    cut_meets_entry_write(2);
    cut_behind_head_meets_entry_write(2);
    receive_link_held(5, 6);
    second_cut_no_forced_read(1);
    cut_on_old_word(3);
  endtask


  // Register port pins driven directly, for transfers that a reset cuts
  realtime ack_time = 0;

  task automatic raw_request(input bit write, input int addr, input logic [31:0] data);
    reg_write = write;
    reg_addr = addr[11:0];
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic raw_finish(output logic [31:0] data);
    int waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout) begin
        fail($sformatf("register access to 0x%03h after a reset got no reg_ack", reg_addr));
        finish_run();
      end
    end while (!reg_ack);
    data = reg_rdata;
    ack_time = $realtime;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
  endtask

  // TILE_ID write cut by a register-port reset some reg_clk cycles after its request
  task automatic tile_write_cut_by_reg_reset(input int cycles, input int value, input bit core_too);
    logic [31:0] first;
    int old = cfg_tile;
    @(negedge reg_clk);
    raw_request(1'b1, TOP_TILE_ID, value);
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    if (core_too) begin
      fork
        pulse_core_reset(core_reset_cycles());
      join_none
    end
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);

    // Access in the first cycle after the reset ends
    reg_rst_n = 1'b1;
    raw_request(1'b0, TOP_TILE_ID, 0);
    raw_finish(first);
    if (core_too) begin
      if (first != 0 && first != value) fail($sformatf("TILE_ID %0d after both resets cut its write of %0d", first, value));
    end else if (first != old && first != value) begin
      fail($sformatf("TILE_ID %0d after a register-port reset cut its write of %0d over %0d", first, value, old));
    end
    cfg_tile = first[2:0];
  endtask

  // Resets alone, together, at minimum length, in mid-traffic and in each cycle of a transfer
  task automatic test_resets();
    logic [31:0] value;
    longint rise;
    longint request_cycle;
    realtime fall_time;
    realtime rise_time;

    // From the random start state, both resets at their minimum length
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join_none
    repeat (core_reset_cycles()) @(negedge clk);
    rst_n = 1'b1;
    wait_init();

    // Core reset with traffic offered from its first cycle and enqueues in the first counted cycle
    set_port_register(1, VC_HIGH, 16'h0999);
    pulse_core_reset(core_reset_cycles());
    only_lookups(2, 0, 127, -1);
    rx_queue.push_back(rx_word(4, 60, 1, 2, 12'h5A5));
    fork
      read_expect(port_address(1, VC_HIGH), 16'h0800, "VC_HIGH read from the first cycle after a core reset");
    join_none
    wait (!core_in_reset);
    @(negedge clk);
    rise = core_reset_rise;
    push_enq_at(0, 1, 2, 8, count_from);
    push_enq_at(0, 1, 2, 8, count_from + 50);
    push_enq_at(7, 3, 2, 8, count_from);
    wait_init(1);
    lookup_on = '0;
    expect_group(0, 2, 1'b0, "enqueues in the first counted cycle and during initialization");
    expect_group(7, 2, 1'b0, "enqueue in the first counted cycle");
    read_expect(port_address(4, CUTS), 1, "cut offered from the first cycle after a core reset");
    read_expect(port_address(4, LAST_CUT), last_cut[4], "LAST_CUT of that cut");
    push_deq(0, 1, 2, 16);
    wait_scripts();
    read_expect(port_address(0, PORT_STATUS), 1, "STATUS after dequeuing what was enqueued at reset");

    // Core reset alone in mid-traffic
    set_tile(3);
    set_interval(150);
    set_all_ports(GROUP_HIGH, 120);
    set_all_ports(GROUP_LOW, 80);
    lookups_everywhere(-1);
    rx_random_pct = 6;
    pick_hot_groups();
    random_events = '1;
    wait_cycles(600);
    pulse_core_reset(core_reset_cycles());
    wait_cycles(300);
    read_expect(TOP_TILE_ID, 0, "TILE_ID after a core reset");
    set_tile(4);
    wait_cycles(200);

    // Register reset alone in mid-traffic, with an access in its first cycle
    pulse_reg_reset(REG_RESET_CYCLES);
    raw_request(1'b0, TOP_TILE_ID, 0);
    raw_finish(value);
    check_equal("TILE_ID read in the first cycle after a register-port reset", value, 4);
    wait_cycles(200);
    random_events = '0;
    drain_counters();
    wait_cycles(100);

    // Register reset in each cycle of a transfer
    for (int cycles = 0; cycles < 11; cycles++) begin
      tile_write_cut_by_reg_reset(cycles, cfg_tile == 7 ? 1 : cfg_tile + 1, 1'b0);
    end

    // Core reset in every third clk cycle of a transfer
    rx_random_pct = 0;
    lookup_on = '0;
    for (int offset = 0; offset < 76; offset += 3) begin
      logic [31:0] seen;
      @(negedge reg_clk);
      raw_request(1'b1, TOP_INTERVAL, 2000 + offset);
      request_cycle = cyc;
      fork
        begin
          while (cyc < request_cycle + offset) @(negedge clk);
          fall_time = $realtime;
          pulse_core_reset(core_reset_cycles());
          rise_time = $realtime;
        end
        raw_finish(seen);
      join
      read_register(TOP_INTERVAL, value);
      if (ack_time < fall_time) begin
        check_equal($sformatf("SUPPRESS_INTERVAL after a core reset %0d cycles into an acknowledged write", offset), value, 1000);
      end else if (ack_time > rise_time + 30.0) begin
        check_equal($sformatf("SUPPRESS_INTERVAL after a core reset %0d cycles into its write", offset), value, 2000 + offset);
      end else if (value != 1000 && value != 2000 + offset) begin
        fail($sformatf("SUPPRESS_INTERVAL %0d after a core reset %0d cycles into its write", value, offset));
      end
      cfg_interval = value;
    end

    // Both resets together at minimum length in each cycle of a transfer
    for (int cycles = 0; cycles < 11; cycles++) begin
      tile_write_cut_by_reg_reset(cycles, 6, 1'b1);
      wait_cycles(20);
    end

    // Register-port reset while the core waits on SRAM initialization
    pulse_core_reset(core_reset_cycles());
    wait (!core_in_reset);
    set_port_register(1, VC_HIGH, 16'h0ABC);
    set_port_register(0, ENTRY_ADDR, {7'd7, 2'd0});
    @(negedge reg_clk);
    raw_request(1'b1, port_address(0, ENTRY_COMMAND), 0);
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    raw_request(1'b0, port_address(1, VC_HIGH), 0);
    raw_finish(value);
    check_equal("first read after a register-port reset cut an entry read waiting on initialization", value, 16'h0ABC);
    read_expect(port_address(0, ENTRY_DATA), {6'd0, 12'd4095, 14'd0}, "entry read that the core finished after the register-port reset");
  endtask


  // Test selection and watchdog
  int watchdog_cycles = 200000;

  initial begin
    int limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    reset_occupancy_model();
    reset_config_model();
    reset_notify_model();
    reset_window_model(0);
    for (int p = 0; p < PORTS; p++) begin
      lookup_group_min[p] = 0;
      lookup_group_max[p] = 127;
      lookup_class[p] = -1;
      offered_cycles[p] = 0;
      accepted_in_window[p] = 0;
      ready_low_in_window[p] = 0;
      for (int i = 0; i < 3; i++) hot_group[p][i] = i;
    end
    case (test_name)
      "workload": limit = 60000;
      "wrap": limit = 40000;
      default: limit = 40000;
    endcase
    fork
      begin
        // A delay rather than a count of edges, so that the watchdog costs nothing per cycle
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        #(real'(limit) * clk_period_ns);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_run();
      end
    join_none
    if (test_name == "resets") begin
      test_resets();
    end else begin
      start_run();
      case (test_name)
        "workload": test_workload();
        "arbiter": test_arbiter();
        "incast": begin
          test_incast();
          test_two_expiries();
        end
        "stalls": test_stalls();
        "registers": begin
          test_registers();
          test_registers_events();
        end
        "hysteresis": test_hysteresis();
        "window": test_window();
        "ecc": test_ecc();
        "wrap": test_wrap();
        "loop": test_loop();
        "cuts": test_cuts();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    wait_cycles(20);
    finish_run();
  end

endmodule

