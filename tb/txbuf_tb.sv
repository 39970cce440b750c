// txbuf testbench
`timescale 1ns/1ps

module txbuf_tb;

  localparam int CLASSES = 8;
  localparam int LANES = 8;
  localparam int MAX_FRAME = 9600;
  localparam real RX_PERIOD_NS = 1.28;

  // A frame of a class whose pause_ack rose at time T may still start on the lanes until
  // T + one receive cycle (timer load) + PAUSE_CORE_CYCLES core cycles: three of synchronizer,
  // one for the eligibility flag, one for the registered winner, five from grant to the lanes
  // and one of margin.
  localparam int PAUSE_CORE_CYCLES = 11;

  // The specification gives no cycle count from the paused level to the frame fetch, so a
  // read of a parked frame first offered later than T + one receive cycle + PARK_CORE_CYCLES
  // is taken as an error (three of synchronizer and five of margin).
  localparam int PARK_CORE_CYCLES = 8;

  // descriptor read limits
  localparam int DESC_READS = 8;
  localparam int DESC_SLOTS = 16;
  localparam int DESC_MIN_READ = 2;
  localparam int SPARE_TAGS = 16;

  // The block counts the tags in use and lets a class pick a short read only while the count of
  // the cycle before the pick is at most 64 - SPARE_TAGS. The testbench cannot see the pick, so
  // it derives the cycles in which the pick can have been made from the request port, and a lower
  // bound of the count in each cycle from the ports: a tag is in use from the cycle in which its
  // request is first offered, and it leaves the count TAG_END_CYCLES after its last beat is taken
  // at the earliest.
  localparam int HISTORY = 65536;
  localparam int TAG_END_CYCLES = 3;

  // Inputs driven from timed processes change this long after the clock edge, so that no
  // simulator lets a flop sample them at the edge at which they were driven.
  localparam real DRIVE_DELAY_NS = 0.05;

  // global registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_PACE_GAIN = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_STALE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h7478_6201;

  // class register offsets
  localparam int RING_BASE_LO = 'h00;
  localparam int RING_BASE_HI = 'h04;
  localparam int RING_SIZE = 'h08;
  localparam int PROD = 'h0C;
  localparam int CONS = 'h10;
  localparam int DONE = 'h14;
  localparam int CLASS_CTRL = 'h18;
  localparam int QUANTUM = 'h1C;
  localparam int QUOTA = 'h20;
  localparam int FLOOR = 'h24;
  localparam int FRAMES = 'h28;
  localparam int BYTES_LO = 'h2C;
  localparam int BYTES_HI = 'h30;
  localparam int ABORTS = 'h34;
  localparam int DISCARDS = 'h38;
  localparam int PAUSES = 'h3C;
  localparam int DESC_ERRORS = 'h40;

  // ports
  logic core_clk;
  logic cfg_clk;
  logic rx_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n;
  logic por_n;

  wire host_rd_valid;
  logic host_rd_ready;
  wire [63:0] host_rd_addr;
  wire [9:0] host_rd_len;
  wire [6:0] host_rd_tag;
  logic host_cpl_valid;
  wire host_cpl_ready;
  logic [511:0] host_cpl_data;
  logic [6:0] host_cpl_tag;
  logic host_cpl_last;
  logic host_cpl_err;

  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  wire [LANES-1:0][63:0] lane_data;
  wire [LANES-1:0][7:0] lane_ctrl;
  wire [LANES-1:0] lane_clk;

  logic pause_req;
  wire pause_ack;
  logic [7:0] pause_class_en;
  logic [127:0] pause_quanta;

  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  txbuf dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .rx_clk         (rx_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_rst_n       (rx_rst_n),
    .por_n          (por_n),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_addr   (host_rd_addr),
    .host_rd_len    (host_rd_len),
    .host_rd_tag    (host_rd_tag),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_data  (host_cpl_data),
    .host_cpl_tag   (host_cpl_tag),
    .host_cpl_last  (host_cpl_last),
    .host_cpl_err   (host_cpl_err),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .lane0_data     (lane_data[0]),
    .lane0_ctrl     (lane_ctrl[0]),
    .lane0_clk      (lane_clk[0]),
    .lane1_data     (lane_data[1]),
    .lane1_ctrl     (lane_ctrl[1]),
    .lane1_clk      (lane_clk[1]),
    .lane2_data     (lane_data[2]),
    .lane2_ctrl     (lane_ctrl[2]),
    .lane2_clk      (lane_clk[2]),
    .lane3_data     (lane_data[3]),
    .lane3_ctrl     (lane_ctrl[3]),
    .lane3_clk      (lane_clk[3]),
    .lane4_data     (lane_data[4]),
    .lane4_ctrl     (lane_ctrl[4]),
    .lane4_clk      (lane_clk[4]),
    .lane5_data     (lane_data[5]),
    .lane5_ctrl     (lane_ctrl[5]),
    .lane5_clk      (lane_clk[5]),
    .lane6_data     (lane_data[6]),
    .lane6_ctrl     (lane_ctrl[6]),
    .lane6_clk      (lane_clk[6]),
    .lane7_data     (lane_data[7]),
    .lane7_ctrl     (lane_ctrl[7]),
    .lane7_clk      (lane_clk[7]),
    .pause_req      (pause_req),
    .pause_ack      (pause_ack),
    .pause_class_en (pause_class_en),
    .pause_quanta   (pause_quanta),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  txb_grant_check grant_check (.*);

  string test_name = "directed";
  int seed = 1;
  real core_period_ns = 1.066667;
  real core_high_ns = 0.533;
  real core_low_ns = 0.534;
  real rx_phase_ns = 0.3;
  int timeout_us = 0;
  int verbose = 0;
  int workload_cycles = 12000;
  int back_to_back_lengths[$] = {256, 257, 513, 300, 256, 1024, 777, 512};
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  longint cycle = 0;
  longint cfg_cycle = 0;
  longint rx_cycle = 0;
  int frames_checked = 0;
  bit finished = 0;


  // Memory is a pattern of the address except for written quadwords (descriptors).
  logic [63:0] quadword_store [longint unsigned];
  logic [63:0] data_salt = 64'h5DEE_CE66_D1CE_4E5B;

  typedef struct {
    int cls;
    logic [63:0] address;
    int length;
    bit discard;
    int error_read;
    int error_where;
    int reads_seen;
    int reads_done;
    bit flushed;
    int ring_index;
    longint posted;
  } frame_t;

  frame_t frame_table[$];
  int expected[CLASSES][$];
  int read_owner[longint unsigned];

  logic [63:0] ring_address[CLASSES];
  int ring_log2[CLASSES];
  logic [15:0] address_high[CLASSES];
  int quota_of[CLASSES];
  int producer[CLASSES];
  int prod_limit[CLASSES];
  int retired[CLASSES];
  logic [63:0] buffer_next[CLASSES];
  bit class_on[CLASSES];

  // model counters since the last core reset
  int model_frames[CLASSES];
  longint model_bytes[CLASSES];
  int model_aborts[CLASSES];
  int model_discards[CLASSES];
  int model_pauses[CLASSES];
  int model_desc_errors[CLASSES];
  int model_cons[CLASSES];
  int model_stale = 0;
  bit pauses_exact[CLASSES];
  bit counters_exact = 1;

  typedef struct {
    logic [63:0] address;
    int length;
    logic [6:0] tag;
    longint ready_cycle;
    int beats;
    int error_beat;
    int frame;
    int part;
    int cls;
    int entries;
    int descriptor;
    bit injected;
  } read_t;

  typedef struct {
    int cls;
    logic [63:0] address;
    int entries;
  } descriptor_read_t;

  read_t pending_reads[$];
  descriptor_read_t descriptor_log[$];
  bit tag_busy[128];
  int outstanding_tags = 0;
  int descriptor_errors_pending[CLASSES];
  int descriptor_error_percent = 0;

  // Latency and error of the next descriptor reads of a class, for directed cases. A read with
  // no plan takes the host's latency and errors.
  int plan_latency[CLASSES][$];
  bit plan_error[CLASSES][$];

  // Descriptor reads of the current epoch by number. A class keeps its live reads in issue order,
  // and a dropped read stays in the table until its beat arrives.
  typedef struct {
    int cls;
    int start;
    int entries;
    bit written;
    bit dropped;
    bit late;
    int number;
  } descriptor_state_t;

  descriptor_state_t descriptor_reads[int];
  int descriptor_serial = 0;
  int live_reads[CLASSES][$];
  int descriptor_outstanding[CLASSES];
  int fetch_next[CLASSES];
  int chain_next[CLASSES];
  int late_starts[CLASSES][$];
  int behind_reads = 0;
  int most_outstanding = 0;
  int reordered_reads = 0;
  int dropped_reads = 0;
  int discarded_reads = 0;
  int late_reads = 0;
  int short_reads = 0;
  int paused_short_reads = 0;
  int floor_short_reads = 0;
  int exact_picks = 0;
  int widest_pick = 0;
  int most_tags_at_short_read = -1;

  // Port history of the core cycles, by cycle modulo HISTORY: requests first offered, taken
  // beats, last beats of tags in use, and what follows from them.
  bit valid_at[HISTORY];
  int beats_at[HISTORY];
  int ends_at[HISTORY];
  longint loads_by[HISTORY];
  longint beats_by[HISTORY];
  longint ends_by[HISTORY];
  int tags_low[HISTORY];
  longint open_by[HISTORY];
  realtime time_at[HISTORY];
  longint last_serials[$];
  longint beat_serial = 0;
  longint tracked_from = -1;
  longint loads_base = 0;
  longint ends_base = 0;
  int certain_ends = 0;
  longint last_load = -1;
  longint request_first_cycle = 0;

  // pick cycles of the last descriptor request
  longint descriptor_load = -1;
  longint descriptor_open = -1;

  // Ring entries of each class whose frames have offered their first read, and the cycles in
  // which they did. The frame fetch had taken every entry up to such an entry by then.
  int taken_entries[CLASSES][$];
  longint taken_cycles[CLASSES][$];

  // fetch floor of each class, and the value before its last change
  int floor_of[CLASSES] = '{default: 2};
  int floor_before[CLASSES] = '{default: 2};
  longint floor_changed[CLASSES];

  // Descriptor reads of each class since the last core reset, and the reads dropped in flight
  // after an older read of their class failed, by their number (that count modulo DESC_READS).
  int class_reads[CLASSES];
  int flight_drops[CLASSES][DESC_READS];

  // Reads dropped in flight by number, counted only where the failed read left a read number of
  // its class unused.
  int partial_drops[CLASSES][DESC_READS];

  // failures that dropped both a written and an in-flight younger read
  int mixed_drops[CLASSES];

  // failures of the first read after a rewind
  bit rewound[CLASSES];
  int reread_serial[CLASSES];
  int reread_failures[CLASSES];

  // failures with late reads of the class outstanding
  int late_behind_failures[CLASSES];

  // Latency of late reads and of the re-read after a rewind, for the late-read rounds, and the
  // late read of a round that fails. A latency of 0 leaves the read to the plan or the host.
  int late_latency[CLASSES];
  int late_failing[CLASSES];
  int late_in_round[CLASSES];
  int reread_latency[CLASSES];
  bit reread_error[CLASSES];

  // late-read rounds by the count of late reads, with the other classes idle and busy
  int late_rounds[2][5];

  // A configuration reset drops the descriptor reads of every class, and a read offered after
  // it while the class is still disabled was picked before it. Descriptor beats are held back
  // around the reset, so that the bench knows which reads the block dropped.
  bit flush_late[CLASSES] = '{default: 0};
  bit descriptor_beats_held = 0;
  int reset_drops = 0;
  int reset_discards = 0;
  longint last_descriptor_beat = -1000;

  // PROD values of each class, from the cycle in which their write starts until the cycle after
  // the next write ends
  int prod_values[CLASSES][$];
  longint prod_from[CLASSES][$];
  longint prod_until[CLASSES][$];

  bit epoch_known = 0;
  logic epoch_expected = 1'b0;

  int host_latency_min = 2;
  int host_latency_max = 40;
  int host_ready_percent = 100;
  int host_gap_percent = 0;
  bit host_in_order = 0;
  bit inject_request = 0;
  logic [6:0] inject_tag = 7'h3F;
  int injected_total = 0;
  int host_reads_total = 0;

  bit request_waiting = 0;
  bit request_accepted = 0;
  realtime request_first_time;
  logic [63:0] request_address_held;
  logic [9:0] request_length_held;
  logic [6:0] request_tag_held;

  read_t active_read;
  bit active_valid = 0;
  int active_beat = 0;
  bit beat_presented = 0;

  // reset state as the bench sees it
  bit core_running = 0;
  bit cfg_running = 0;
  bit rx_running = 0;
  bit core_resetting = 0;
  bit lanes_checked = 0;
  bit lanes_must_idle = 0;

  // pause model
  realtime pause_start[CLASSES];
  realtime pause_expiry[CLASSES];
  realtime window_from[CLASSES][$];
  realtime window_until[CLASSES][$];
  bit pause_monitor_on = 0;
  int pause_loads = 0;

  // parked model: frame reads first offered on the request port, by frame, and the time of the
  // last such offer of each class
  int offered_reads[int];
  realtime last_offer_time[CLASSES] = '{default: -1.0e6};
  bit offer_held = 0;
  localparam int QUOTA_UNKNOWN = 0;
  localparam int QUOTA_ROOM = 1;
  localparam int QUOTA_FULL = 2;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_results[int];
  bit axi_aborts[int];
  bit axi_serving = 0;
  bit axi_raw = 0;
  logic [31:0] r_data;
  bit axi_aborted = 0;
  int axi_stall_percent = 0;
  logic [11:0] check_address[$];
  logic [31:0] check_mask[$];
  logic [31:0] check_value[$];
  string check_name[$];
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;

  typedef struct {
    logic [7:0] classes;
    logic [127:0] quanta;
    bit keep_margin;
    bit immediate;
  } pause_request_t;

  pause_request_t pause_requests[$];
  int pause_issued = 0;
  int pause_completed = 0;
  bit pause_serving = 0;
  logic [31:0] marker = 32'h0000_1357;
  int first_access_requested = 0;
  int first_access_handled = 0;
  int first_access_write[$];
  logic [31:0] first_access_marker[$];

  logic [63:0] lane_sample_data[LANES];
  logic [7:0] lane_sample_ctrl[LANES];
  longint lane_sample_cycle[LANES];
  realtime lane_sample_time;
  bit lane_in_frame[LANES];
  bit lane_sample_unknown[LANES];
  bit frame_unknown = 0;
  int aborted_unknown_frames = 0;

  typedef struct {
    int cls;
    int frame;
    int length;
    bit abort;
    longint start_cycle;
    longint end_cycle;
    int serial;
  } egress_t;

  egress_t egress_log[$];
  int class_frames_seen[CLASSES];

  bit frame_open = 0;
  int frame_words = 0;
  int frame_bytes = 0;
  longint frame_start_cycle;
  realtime frame_start_time;
  logic [511:0] frame_first_word;
  int candidate_class[$];
  int candidate_frame[$];
  bit candidate_alive[$];
  string candidate_reason[$];
  longint last_frame_cycle = 0;

  // Frames that match more than one class stay open. Each attribution counts the frames that it
  // has taken from every class beyond the committed heads, and names the class and frame of each
  // open frame. Attributions that have taken the same counts are merged, and once one is left,
  // its frames are committed.
  localparam int MAX_ATTRIBUTIONS = 64;
  localparam int MAX_OPEN_FRAMES = 256;
  int attribution_count = 1;
  int attribution_taken[MAX_ATTRIBUTIONS][CLASSES];
  int attribution_class[MAX_ATTRIBUTIONS][MAX_OPEN_FRAMES];
  int attribution_frame[MAX_ATTRIBUTIONS][MAX_OPEN_FRAMES];
  int next_taken[MAX_ATTRIBUTIONS][CLASSES];
  int next_class[MAX_ATTRIBUTIONS][MAX_OPEN_FRAMES];
  int next_frame[MAX_ATTRIBUTIONS][MAX_OPEN_FRAMES];
  int open_frames = 0;
  int open_serial[MAX_OPEN_FRAMES];
  bit open_abort[MAX_OPEN_FRAMES];
  int egress_serial = 0;
  int ambiguous_frames = 0;

  int core_edges_low = 0;
  int core_edges_high = 0;
  bit core_pulse = 0;
  int cfg_edges_low = 0;
  int cfg_edges_high = 0;
  bit cfg_pulse = 0;
  int rx_edges_low = 0;
  int rx_edges_high = 0;
  bit rx_pulse = 0;

  bit feeders_stop = 0;
  bit feeders_hold = 0;
  int feeders_running = 0;
  int feed_min_length = 64;
  int feed_max_length = 1518;
  int feed_placement_max = 2;
  int feed_error_percent = 0;
  int feed_discard_percent = 0;
  int feed_batch = 4;
  int feed_idle_percent = 20;
  int feed_mix = 0;

  bit pauser_stop = 0;
  bit pauser_running = 0;

  // Checks and models are functions of a class, so that they are compiled once rather than at
  // every call site.
  class bench;

    static function automatic int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0];
    endfunction

    static function automatic int random_range(input int low, input int high);
      int unsigned span;
      if (high <= low) begin
        return low;
      end
      span = 32'(high - low + 1);
      return low + int'(random_word() % span);
    endfunction

    static function automatic bit chance(input int percent);
      return random_range(0, 99) < percent;
    endfunction

    static function automatic void fail(input string text);
      if (!finished) begin
        finished = 1;
        $display("BENCH FAIL: test %s, cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, text);
        $finish;
      end
    endfunction

    static function automatic void note(input string text);
      if (!finished) begin
        $display("[%0d] %s", cycle, text);
      end
    endfunction

    static function automatic logic [63:0] quadword_at(input logic [63:0] address);
      logic [63:0] key;
      logic [63:0] mixed;
      key = address >> 3;
      if (quadword_store.exists(key)) begin
        return quadword_store[key];
      end
      mixed = (key ^ data_salt) * 64'h9E37_79B9_7F4A_7C15;
      mixed = mixed ^ (mixed >> 31);
      mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
      mixed = mixed ^ (mixed >> 29);
      return mixed;
    endfunction

    static function automatic logic [511:0] host_line(input logic [63:0] address);
      logic [511:0] line;
      logic [63:0] base;
      base = {address[63:6], 6'b0};
      for (int i = 0; i < 8; i++) begin
        line[64*i +: 64] = quadword_at(base + 64'(8 * i));
      end
      return line;
    endfunction

    static function automatic logic [511:0] host_bytes(input logic [63:0] address);
      logic [1023:0] pair;
      logic [63:0] base;
      base = {address[63:6], 6'b0};
      pair = {host_line(base + 64'd64), host_line(base)};
      pair = pair >> (8 * int'(address[5:0]));
      return pair[511:0];
    endfunction

    static function automatic int ring_entries(input int cls);
      return 1 << ring_log2[cls];
    endfunction

    static function automatic int effective_ring_log2(input int value);
      if (value < 3) begin
        return 3;
      end
      if (value > 12) begin
        return 12;
      end
      return value;
    endfunction

    static function automatic int effective_quota(input int cls);
      return (quota_of[cls] > 128) ? 128 : quota_of[cls];
    endfunction

    static function automatic int pages_of(input int length);
      return (length + 255) / 256;
    endfunction

    static function automatic int reads_of(input int length);
      return (length + 511) / 512;
    endfunction

    static function automatic bit in_pause_window(input int cls, input realtime when, input realtime on_delay);
      realtime off_margin;
      off_margin = 3 * RX_PERIOD_NS;
      if (pause_start[cls] >= 0.0) begin
        if (when > pause_start[cls] + on_delay && when < pause_expiry[cls] - off_margin) begin
          return 1;
        end
      end
      for (int i = 0; i < window_from[cls].size(); i++) begin
        if (when > window_from[cls][i] + on_delay && when < window_until[cls][i] - off_margin) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a pause of the class that the core may have seen between two times
    static function automatic bit paused_between(input int cls, input realtime from, input realtime to);
      realtime late;
      late = lane_delay();
      if (pause_start[cls] >= 0.0 && pause_start[cls] <= to && pause_expiry[cls] + late >= from) begin
        return 1;
      end
      for (int i = 0; i < window_until[cls].size(); i++) begin
        if (window_from[cls][i] <= to && window_until[cls][i] + late >= from) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a pause of the class that the block may have seen in the last span
    static function automatic bit paused_lately(input int cls, input realtime span);
      return paused_between(cls, $realtime - span, $realtime);
    endfunction

    // a PROD value of the class that the block may have used between two cycles
    static function automatic bit prod_between(input int cls, input int value, input longint first, input longint last);
      while (prod_until[cls].size() > 1 && prod_until[cls][0] < cycle - HISTORY) begin
        void'(prod_values[cls].pop_front());
        void'(prod_from[cls].pop_front());
        void'(prod_until[cls].pop_front());
      end
      if (((prod_limit[cls] - value) & 16'hFFFF) == 0) begin
        return 1;
      end
      for (int i = 0; i < prod_values[cls].size(); i++) begin
        if (((prod_values[cls][i] - value) & 16'hFFFF) == 0 && prod_from[cls][i] <= last && prod_until[cls][i] >= first) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function automatic void prod_written(input int cls, input int value, input longint from, input longint ended);
      for (int i = 0; i < prod_until[cls].size(); i++) begin
        if (prod_until[cls][i] > ended + 1) begin
          prod_until[cls][i] = ended + 1;
        end
      end
      prod_values[cls].push_back(value);
      prod_from[cls].push_back(from);
      prod_until[cls].push_back(64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    // The smallest stretch to the end of the line or to PROD that the class may have had for a
    // read from first, picked between two cycles.
    static function automatic int least_open(input int cls, input int first, input longint earliest, input longint latest);
      int least;
      int posted;
      least = 8 - first % 8;
      posted = (prod_limit[cls] - first) & 16'hFFFF;
      if (posted < least) begin
        least = posted;
      end
      for (int i = 0; i < prod_values[cls].size(); i++) begin
        posted = (prod_values[cls][i] - first) & 16'hFFFF;
        if (prod_from[cls][i] <= latest && prod_until[cls][i] >= earliest && posted < least) begin
          least = posted;
        end
      end
      return least;
    endfunction

    // Lower bound of the descriptors that the frame fetch of a class had taken in a cycle
    static function automatic int taken_low(input int cls, input longint when);
      int low;
      low = 0;
      while (taken_cycles[cls].size() > 1 && taken_cycles[cls][1] < cycle - HISTORY) begin
        void'(taken_entries[cls].pop_front());
        void'(taken_cycles[cls].pop_front());
      end
      foreach (taken_cycles[cls][i]) begin
        if (taken_cycles[cls][i] <= when && taken_entries[cls][i] + 1 > low) begin
          low = taken_entries[cls][i] + 1;
        end
      end
      return low;
    endfunction

    // A paused class cuts a read at its fetch floor, so that it ends where the frame fetch's head
    // plus FLOOR lies. It needs no spare tags when its free slots would have held the whole stretch.
    static function automatic bit floor_cut(input int cls, input int first, input int entries, input longint earliest,
                                            input longint latest, input bit whole);
      int floors[2];
      int ending;
      ending = first + entries;
      floors = '{floor_of[cls], floor_of[cls]};
      if (earliest <= floor_changed[cls] + 1) begin
        floors[1] = floor_before[cls];
      end
      foreach (floors[i]) begin
        if (floors[i] < DESC_SLOTS && ending - floors[i] <= taken_bound(cls) &&
            ending - floors[i] >= taken_low(cls, earliest)) begin
          if (!whole || DESC_SLOTS - floors[i] >= least_open(cls, first, earliest, latest) - entries) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Follow the request and completion ports one cycle behind, so that the processes that
    // sample them have finished with the cycle.
    static function automatic void follow_ports(input longint last);
      int slot;
      int previous;
      longint high;
      slot = int'(last % HISTORY);
      previous = int'((last + HISTORY - 1) % HISTORY);
      ends_at[(slot + 2) % HISTORY] = 0;
      beats_at[(slot + 2) % HISTORY] = 0;
      time_at[slot] = $realtime - core_period_ns;
      loads_by[slot] = loads_by[previous] + longint'(valid_at[slot] && !valid_at[previous]);
      beats_by[slot] = beats_by[previous] + beats_at[slot];
      ends_by[slot] = ends_by[previous] + ends_at[slot];
      if (valid_at[slot] && !valid_at[previous]) begin
        last_load = last - 1;
      end
      if (!core_running || core_resetting) begin
        tracked_from = -1;
        tags_low[slot] = 0;
        open_by[slot] = -1;
        return;
      end
      if (tracked_from < 0) begin
        tracked_from = last;
        loads_base = loads_by[previous];
        ends_base = ends_by[previous];
        last_serials.delete();
        certain_ends = 0;
        last_load = -1;
        descriptor_load = -1;
        descriptor_open = -1;
      end

      // count the tags that are certainly still in use
      if (last - TAG_END_CYCLES >= tracked_from) begin
        tags_low[slot] = int'(loads_by[slot] - loads_base - (ends_by[(last - TAG_END_CYCLES) % HISTORY] - ends_base));
      end else begin
        tags_low[slot] = int'(loads_by[slot] - loads_base);
      end

      // The beat pipeline holds at most three beats, so a tag has ended once three more beats
      // have been taken after its last one.
      while (certain_ends < last_serials.size() && last_serials[certain_ends] + 4 <= beats_by[previous]) begin
        certain_ends++;
      end
      high = loads_by[previous] - loads_base - certain_ends;
      open_by[slot] = open_by[previous];
      if (!valid_at[slot] && high < 64 && last > tracked_from) begin
        open_by[slot] = last;
      end
      if (last_load > open_by[slot]) begin
        open_by[slot] = last_load;
      end
    endfunction

    // Bound the cycles in which the block picked a descriptor request that was first offered in
    // cycle first. The request waited in the block's pick and request registers while the port
    // was closed, and a request behind another could be picked once the other left the pick.
    static function automatic void pick_window(input longint first, output longint earliest, output longint latest);
      longint load;
      longint open;
      load = first - 1;
      latest = load - 2;
      open = open_by[(load - 1) % HISTORY];
      if (descriptor_load >= 0 && open == descriptor_load) begin
        earliest = descriptor_open;
      end else begin
        earliest = open - 1;
      end
      if (earliest < tracked_from + 1) begin
        earliest = tracked_from + 1;
      end
      if (earliest > latest) begin
        earliest = latest;
      end
      descriptor_load = load;
      descriptor_open = open;
    endfunction

    static function automatic realtime lane_delay();
      return RX_PERIOD_NS + PAUSE_CORE_CYCLES * core_period_ns;
    endfunction

    static function automatic realtime park_delay();
      return RX_PERIOD_NS + PARK_CORE_CYCLES * core_period_ns;
    endfunction

    static function automatic int ring_class_of(input logic [63:0] address);
      for (int c = 0; c < CLASSES; c++) begin
        if (class_on[c] || ring_address[c] != 64'd0) begin
          if (address >= ring_address[c] && address < ring_address[c] + 64'(8 * ring_entries(c))) begin
            return c;
          end
        end
      end
      return -1;
    endfunction

    static function automatic int tags_in_epoch(input logic epoch);
      int count;
      count = 0;
      for (int t = 0; t < 64; t++) begin
        if (tag_busy[{epoch, 6'(t)}]) begin
          count++;
        end
      end
      return count;
    endfunction

    static function automatic void accept_request(input logic [63:0] address, input int length, input logic [6:0] tag);
      read_t read;
      int cls;
      int index;
      int entries;
      int start_entry;
      int first;
      int used;
      int late;
      int tags;
      longint earliest;
      longint latest;
      bit paused;
      bit at_floor;
      bit dropped;
      int available;
      logic [63:0] offset;
      frame_t frame;

      if (length < 1 || length > 512) begin
        fail($sformatf("host read of %0d bytes at %h: length must be 1 to 512", length, address));
      end
      if (tag_busy[tag]) begin
        fail($sformatf("host read with tag %h while that tag is outstanding", tag));
      end
      if (tags_in_epoch(tag[6]) >= 64) begin
        fail("host read beyond 64 outstanding tags");
      end
      if (!epoch_known) begin
        epoch_known = 1;
        epoch_expected = tag[6];
        note($sformatf("host: epoch %0d on the first read", tag[6]));
      end else if (tag[6] !== epoch_expected) begin
        fail($sformatf("host read with epoch %0d, expected %0d", tag[6], epoch_expected));
      end

      read.address = address;
      read.length = length;
      read.tag = tag;
      read.ready_cycle = cycle + random_range(host_latency_min, host_latency_max);
      read.beats = (int'(address[5:0]) + length + 63) / 64;
      read.error_beat = -1;
      read.frame = -1;
      read.part = 0;
      read.cls = -1;
      read.entries = 0;
      read.descriptor = -1;
      read.injected = 0;

      cls = ring_class_of(address);
      if (cls >= 0) begin
        // descriptor read
        if (address[2:0] != 3'd0 || length % 8 != 0 || length > 64) begin
          fail($sformatf("descriptor read of class %0d at %h, %0d bytes, is not whole entries", cls, address, length));
        end
        if (int'(address[5:0]) + length > 64) begin
          fail($sformatf("descriptor read of class %0d at %h, %0d bytes, crosses a line", cls, address, length));
        end
        if (descriptor_outstanding[cls] >= DESC_READS) begin
          fail($sformatf("descriptor read of class %0d while %0d of its reads are outstanding", cls,
                         descriptor_outstanding[cls]));
        end
        entries = length / 8;
        start_entry = int'((address - ring_address[cls]) >> 3);

        // A read issued before a failure took effect continues the chain of reads that the host
        // has seen, or starts where an earlier rewind left the class, and is dropped when it
        // completes. Any other read starts at the fetch index.
        dropped = 0;
        late = -1;
        for (int i = 0; i < late_starts[cls].size(); i++) begin
          if (start_entry == late_starts[cls][i] % ring_entries(cls)) begin
            late = i;
          end
        end
        if (start_entry == fetch_next[cls] % ring_entries(cls) && !(flush_late[cls] && !class_on[cls])) begin
          first = fetch_next[cls];
          late_starts[cls].delete();
        end else if (late >= 0) begin
          first = late_starts[cls][late];
          late_starts[cls][late] = first + entries;
          dropped = 1;
          late_reads++;
          note($sformatf("host: descriptor read of class %0d at entry %0d issued before its class rewound", cls,
                         first));
        end else begin
          fail($sformatf("descriptor read of class %0d at %h, expected entry %0d at %h", cls, address,
                         fetch_next[cls], ring_address[cls] + 64'(8 * (fetch_next[cls] % ring_entries(cls)))));
          first = fetch_next[cls];
        end
        chain_next[cls] = first + entries;
        // PROD further ahead than the ring lies behind the read
        available = (prod_limit[cls] - first) & 16'hFFFF;
        if (available > ring_entries(cls)) begin
          available = 0;
        end
        if (entries > available) begin
          fail($sformatf("descriptor read of class %0d covers %0d entries from %0d, PROD allows %0d", cls,
                         entries, first, available));
        end

        // check the slots that the read found filled or reserved
        used = first - taken_bound(cls);
        if (used + entries > DESC_SLOTS) begin
          fail($sformatf("descriptor read of class %0d covers %0d entries from %0d with at least %0d of %0d slots filled or reserved",
                         cls, entries, first, used, DESC_SLOTS));
        end

        // Check a read that stops short of its line end and of PROD. Tags were spare in the cycle
        // before the pick, and the read covers DESC_MIN_READ entries or ends at the floor of its
        // paused class. Or else the class was paused, its free slots held the whole stretch, and
        // the read ends at its floor.
        pick_window(request_first_cycle, earliest, latest);
        if (latest - earliest >= HISTORY - 8) begin
          fail($sformatf("bench: descriptor read of class %0d picked in a window of %0d cycles, beyond the history",
                         cls, latest - earliest + 1));
        end
        if (latest == earliest) begin
          exact_picks++;
        end
        if (latest - earliest + 1 > widest_pick) begin
          widest_pick = int'(latest - earliest + 1);
        end
        if ((first + entries) % 8 != 0 && !prod_between(cls, first + entries, earliest, latest)) begin
          short_reads++;
          tags = 64;
          for (longint n = earliest; n <= latest; n++) begin
            if (tags_low[(n - 1) % HISTORY] < tags) begin
              tags = tags_low[(n - 1) % HISTORY];
            end
          end
          paused = paused_between(cls, time_at[earliest % HISTORY], time_at[latest % HISTORY]);
          at_floor = paused && floor_cut(cls, first, entries, earliest, latest, 0);
          if (paused) begin
            paused_short_reads++;
          end
          if (at_floor) begin
            floor_short_reads++;
          end
          if (!(at_floor && floor_cut(cls, first, entries, earliest, latest, 1))) begin
            if (tags > most_tags_at_short_read) begin
              most_tags_at_short_read = tags;
            end
            if (entries < DESC_MIN_READ && !at_floor) begin
              fail($sformatf("descriptor read of class %0d covers %0d entries from %0d, fewer than %0d, short of its line end and of PROD %0d%s",
                             cls, entries, first, DESC_MIN_READ, prod_limit[cls],
                             paused ? ", while paused and not cut at its fetch floor" : ""));
            end
            if (tags > 64 - SPARE_TAGS) begin
              fail($sformatf("descriptor read of class %0d covers %0d entries from %0d, short of its line end and of PROD, picked in cycles %0d to %0d with at least %0d tags in use in the cycle before%s",
                             cls, entries, first, earliest, latest, tags, paused ? ", while paused and not cut at its fetch floor" : ""));
            end
          end
        end

        if (!dropped) begin
          fetch_next[cls] = first + entries;
          if (live_reads[cls].size() > 0) begin
            behind_reads++;
          end
          live_reads[cls].push_back(descriptor_serial);
        end
        if (descriptor_outstanding[cls] + 1 > most_outstanding) begin
          most_outstanding = descriptor_outstanding[cls] + 1;
        end
        if (!dropped && rewound[cls]) begin
          rewound[cls] = 0;
          reread_serial[cls] = descriptor_serial;
        end
        descriptor_reads[descriptor_serial] = '{cls, first, entries, 0, dropped, dropped, class_reads[cls] % DESC_READS};
        class_reads[cls]++;
        read.descriptor = descriptor_serial;
        descriptor_serial++;
        descriptor_outstanding[cls]++;
        read.cls = cls;
        read.entries = entries;
        if (dropped && late_latency[cls] > 0) begin
          late_in_round[cls]++;
          read.ready_cycle = cycle + late_latency[cls];
          if (late_in_round[cls] == late_failing[cls]) begin
            read.error_beat = 0;
          end
        end else if (!dropped && reread_latency[cls] > 0 && reread_serial[cls] == read.descriptor) begin
          read.ready_cycle = cycle + reread_latency[cls];
          if (reread_error[cls]) begin
            read.error_beat = 0;
          end
          reread_latency[cls] = 0;
        end else if (plan_latency[cls].size() > 0) begin
          read.ready_cycle = cycle + plan_latency[cls].pop_front();
          if (plan_error[cls].pop_front()) begin
            read.error_beat = 0;
          end
        end else if (descriptor_errors_pending[cls] > 0) begin
          descriptor_errors_pending[cls]--;
          read.error_beat = 0;
        end else if (descriptor_error_percent > 0 && chance(descriptor_error_percent)) begin
          read.error_beat = 0;
        end
        descriptor_log.push_back('{cls, address, entries});
      end else begin
        // frame read
        if (!read_owner.exists(address)) begin
          fail($sformatf("host read of %0d bytes at %h matches no read of a posted frame", length, address));
        end
        index = read_owner[address];
        frame = frame_table[index];
        offset = address - frame.address;
        if (frame.flushed) begin
          fail($sformatf("host read at %h of frame %0d of class %0d, which a reset removed or software abandoned",
                         address, index, frame.cls));
        end
        if (length != ((frame.length - int'(offset) > 512) ? 512 : frame.length - int'(offset))) begin
          fail($sformatf("host read %0d of frame %0d (class %0d, %0d bytes at %h) has %0d bytes", offset / 512,
                         index, frame.cls, frame.length, frame.address, length));
        end
        if (frame_table[index].reads_seen & (1 << int'(offset / 512))) begin
          fail($sformatf("host read %0d of frame %0d (class %0d) issued twice", offset / 512, index, frame.cls));
        end
        if (frame_table[index].reads_seen == 0) begin
          taken_entries[frame.cls].push_back(frame.ring_index);
          taken_cycles[frame.cls].push_back(request_first_cycle);
        end
        frame_table[index].reads_seen = frame_table[index].reads_seen | (1 << int'(offset / 512));
        if (pause_monitor_on && in_pause_window(frame.cls, request_first_time, park_delay())) begin
          fail($sformatf("read %0d of frame %0d of paused class %0d first offered at %0.3f ns (pause from %0.3f ns)",
                         offset / 512, index, frame.cls, request_first_time, pause_start[frame.cls]));
        end
        read.frame = index;
        read.part = int'(offset / 512);
        read.cls = frame.cls;
        if (frame.error_read == int'(offset / 512)) begin
          case (frame.error_where)
            0: read.error_beat = 0;
            1: read.error_beat = read.beats / 2;
            default: read.error_beat = read.beats - 1;
          endcase
        end
      end

      if (verbose > 1) begin
        note($sformatf("host: read tag %h, %0d bytes at %h, frame %0d class %0d", tag, length, address, read.frame,
                       read.cls));
      end
      tag_busy[tag] = 1;
      outstanding_tags++;
      host_reads_total++;
      pending_reads.push_back(read);
    endfunction

    // Upper bound of the descriptors that the frame fetch of a class has taken. It takes entries
    // only below CONS and holds one descriptor beyond its current frame. The current frame is at
    // most one past the first frame without a host read, because that frame's read can still wait
    // at the host port while the next frame is taken.
    static function automatic int taken_bound(input int cls);
      frame_t frame;
      int bound;
      bound = model_cons[cls];
      for (int i = 0; i < expected[cls].size(); i++) begin
        frame = frame_table[expected[cls][i]];
        if (!frame.discard && frame.reads_seen == 0) begin
          if (frame.ring_index + 3 < bound) begin
            bound = frame.ring_index + 3;
          end
          break;
        end
      end
      return bound;
    endfunction

    static function automatic void add_late_start(input int cls, input int entry);
      for (int i = 0; i < late_starts[cls].size(); i++) begin
        if (late_starts[cls][i] == entry) begin
          return;
        end
      end
      late_starts[cls].push_back(entry);
    endfunction

    // Drop every descriptor read that has not reached the slots in ring order, a written one at
    // once and one in flight when it completes, and fetch again from CONS. Reads still inside the
    // block continue the chain that the host has seen.
    static function automatic void config_flush();
      int serial;
      for (int c = 0; c < CLASSES; c++) begin
        while (live_reads[c].size() > 0) begin
          serial = live_reads[c].pop_front();
          if (descriptor_reads[serial].written) begin
            reset_discards++;
            descriptor_reads.delete(serial);
          end else begin
            reset_drops++;
            descriptor_reads[serial].dropped = 1;
          end
        end
        add_late_start(c, chain_next[c]);
        fetch_next[c] = model_cons[c];
        rewound[c] = 0;
        class_on[c] = 0;
        flush_late[c] = 1;
      end
      note($sformatf("host: configuration reset, %0d descriptor reads in flight and %0d written behind an older one dropped so far",
                     reset_drops, reset_discards));
    endfunction

    // Advance CONS over the written reads in ring order. A failed read rewinds its class and
    // drops every younger read, a written one at once and one in flight when its beat arrives.
    static function automatic void descriptor_finished(input int serial, input bit error);
      descriptor_state_t state;
      int cls;
      int position;
      int younger;
      int oldest;
      int written;
      int in_flight;
      int late;
      if (!descriptor_reads.exists(serial)) begin
        fail($sformatf("bench: descriptor read %0d completed but is not known", serial));
        return;
      end
      state = descriptor_reads[serial];
      cls = state.cls;
      descriptor_outstanding[cls]--;
      if (state.dropped) begin
        if (error) begin
          model_desc_errors[cls]++;
        end
        descriptor_reads.delete(serial);
        return;
      end
      position = -1;
      for (int i = 0; i < live_reads[cls].size(); i++) begin
        if (live_reads[cls][i] == serial) begin
          position = i;
        end
      end
      if (position < 0) begin
        fail($sformatf("bench: descriptor read %0d of class %0d is not live", serial, cls));
        return;
      end
      if (error) begin
        model_desc_errors[cls]++;

        // count second failures after a rewind
        late = 0;
        foreach (descriptor_reads[i]) begin
          if (descriptor_reads[i].cls == cls && descriptor_reads[i].late) begin
            late++;
          end
        end
        if (serial == reread_serial[cls]) begin
          reread_failures[cls]++;
          note($sformatf("host: first descriptor read of class %0d after its rewind, from entry %0d, failed too", cls,
                         state.start));
        end
        if (late > 0) begin
          late_behind_failures[cls]++;
          note($sformatf("host: descriptor read of class %0d from entry %0d failed with %0d late reads of its class outstanding",
                         cls, state.start, late));
        end
        rewound[cls] = 1;

        // Reads still inside the block continue the chain that the host has seen, or start at
        // a rewind point that no read has reached yet.
        add_late_start(cls, chain_next[cls]);
        add_late_start(cls, fetch_next[cls]);

        written = 0;
        in_flight = 0;
        while (live_reads[cls].size() > position + 1) begin
          younger = live_reads[cls].pop_back();
          dropped_reads++;
          if (descriptor_reads[younger].written) begin
            written++;
            discarded_reads++;
            descriptor_reads.delete(younger);
          end else begin
            in_flight++;
            descriptor_reads[younger].dropped = 1;
            flight_drops[cls][descriptor_reads[younger].number]++;
            if (descriptor_outstanding[cls] + 1 < DESC_READS) begin
              partial_drops[cls][descriptor_reads[younger].number]++;
            end
          end
        end
        if (written > 0 && in_flight > 0) begin
          mixed_drops[cls]++;
          note($sformatf("host: descriptor read of class %0d from entry %0d failed, %0d younger reads written and %0d in flight dropped",
                         cls, state.start, written, in_flight));
        end
        void'(live_reads[cls].pop_back());
        descriptor_reads.delete(serial);
        fetch_next[cls] = state.start;
        if (verbose > 1) begin
          note($sformatf("host: descriptor read of class %0d from entry %0d failed, class rewinds", cls, state.start));
        end
        return;
      end
      descriptor_reads[serial].written = 1;
      if (position > 0) begin
        reordered_reads++;
      end
      while (live_reads[cls].size() > 0 && descriptor_reads[live_reads[cls][0]].written) begin
        oldest = live_reads[cls].pop_front();
        model_cons[cls] = model_cons[cls] + descriptor_reads[oldest].entries;
        descriptor_reads.delete(oldest);
      end
    endfunction

    static function automatic void beat_accepted();
      bit last;
      bit error;
      bit stale;
      error = (active_beat == active_read.error_beat);
      last = error || active_beat == active_read.beats - 1;
      if (verbose > 1) begin
        note($sformatf("host: beat %0d of tag %h taken (frame %0d class %0d, last %0d, error %0d)", active_beat,
                       active_read.tag, active_read.frame, active_read.cls, last, error));
      end
      stale = active_read.injected || (epoch_known && active_read.tag[6] !== epoch_expected);
      if (active_read.descriptor >= 0) begin
        last_descriptor_beat = cycle;
      end
      beats_at[cycle % HISTORY]++;
      if (last && !stale && core_running) begin
        ends_at[cycle % HISTORY]++;
        last_serials.push_back(beat_serial);
      end
      beat_serial++;
      if (stale) begin
        if (core_running) begin
          model_stale++;
        end
      end else if (active_read.frame < 0 && active_read.cls >= 0 && last) begin
        descriptor_finished(active_read.descriptor, error);
      end else if (active_read.frame >= 0 && last) begin
        frame_table[active_read.frame].reads_done |= 1 << active_read.part;
      end
      if (last) begin
        if (!active_read.injected) begin
          tag_busy[active_read.tag] = 0;
          outstanding_tags--;
        end
        active_valid = 0;
        active_beat = 0;
      end else begin
        active_beat++;
      end
    endfunction

    static function automatic void pick_read();
      int choice;
      int count;
      if (inject_request) begin
        inject_request = 0;
        active_read.address = 64'd0;
        active_read.length = 64;
        active_read.tag = inject_tag;
        active_read.ready_cycle = cycle;
        active_read.beats = 1;
        active_read.error_beat = -1;
        active_read.frame = -1;
        active_read.part = 0;
        active_read.cls = -1;
        active_read.entries = 0;
        active_read.descriptor = -1;
        active_read.injected = 1;
        active_valid = 1;
        active_beat = 0;
        injected_total++;
        return;
      end
      choice = -1;
      count = 0;
      foreach (pending_reads[i]) begin
        if (descriptor_beats_held && pending_reads[i].descriptor >= 0) begin
          continue;
        end
        if (pending_reads[i].ready_cycle <= cycle) begin
          count++;
          if (choice < 0 || (!host_in_order && random_range(1, count) == 1)) begin
            choice = i;
          end
          if (host_in_order) begin
            break;
          end
        end
      end
      if (choice >= 0) begin
        active_read = pending_reads[choice];
        pending_reads.delete(choice);
        active_valid = 1;
        active_beat = 0;
      end
    endfunction

    static function automatic int current_reads();
      int count;
      count = 0;
      foreach (pending_reads[i]) begin
        if (!epoch_known || pending_reads[i].tag[6] === epoch_expected) begin
          count++;
        end
      end
      if (active_valid && !active_read.injected && active_read.tag[6] === epoch_expected) begin
        count++;
      end
      return count;
    endfunction

    static function automatic int stale_reads();
      int count;
      count = 0;
      foreach (pending_reads[i]) begin
        if (epoch_known && pending_reads[i].tag[6] !== epoch_expected) begin
          count++;
        end
      end
      if (active_valid && (active_read.injected || active_read.tag[6] !== epoch_expected)) begin
        count++;
      end
      return count;
    endfunction

    static function automatic bit is_bytes_lo(input logic [11:0] address);
      return address >= 12'h100 && address < 12'h500 && ((address - 12'h100) & 12'h07C) == 12'(BYTES_LO);
    endfunction

    static function automatic logic [11:0] class_register(input int cls, input int offset);
      return 12'(32'h100 + 32'h80 * cls + offset);
    endfunction

    static function automatic void load_pause(input realtime when, input logic [7:0] classes, input logic [127:0] quanta);
      int value;
      pause_loads++;
      for (int c = 0; c < CLASSES; c++) begin
        if (classes[c]) begin
          value = int'(quanta[16*c +: 16]);
          if (rx_rst_n !== 1'b1 && value > 4) begin
            value = 4;
          end
          if (value == 0) begin
            if (pause_start[c] >= 0.0 && pause_expiry[c] > when) begin
              pause_expiry[c] = when;
            end
          end else if (pause_start[c] >= 0.0 && pause_expiry[c] > when) begin
            pause_expiry[c] = when + value * RX_PERIOD_NS;
          end else begin
            if (pause_start[c] >= 0.0) begin
              window_from[c].push_back(pause_start[c]);
              window_until[c].push_back(pause_expiry[c]);
              if (window_from[c].size() > 32) begin
                void'(window_from[c].pop_front());
                void'(window_until[c].pop_front());
              end
            end
            pause_start[c] = when;
            pause_expiry[c] = when + value * RX_PERIOD_NS;
            model_pauses[c]++;
          end
        end
      end
    endfunction

    static function automatic bit class_paused_now(input int cls);
      return pause_start[cls] >= 0.0 && pause_expiry[cls] > $realtime;
    endfunction

    // a pause of the class that the core saw for a while after the given time
    static function automatic bit paused_after(input int cls, input realtime from, input realtime margin);
      if (pause_start[cls] >= 0.0 && (pause_start[cls] > from ? pause_start[cls] : from) + 2 * margin < pause_expiry[cls]) begin
        return 1;
      end
      for (int i = 0; i < window_until[cls].size(); i++) begin
        if ((window_from[cls][i] > from ? window_from[cls][i] : from) + 2 * margin < window_until[cls][i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // the frame of a class that has offered some of its reads but not all, or -1
    static function automatic int fetching_frame(input int cls);
      frame_t frame;
      foreach (expected[cls][i]) begin
        frame = frame_table[expected[cls][i]];
        if (!frame.flushed && !frame.discard && offered_reads.exists(expected[cls][i]) &&
            offered_reads[expected[cls][i]] != (1 << reads_of(frame.length)) - 1) begin
          return expected[cls][i];
        end
      end
      return -1;
    endfunction

    // Parked flag of a class that STATUS sampled between two times: 1 or 0, or -1 where a read offer
    // or a pause edge lies too near to tell. A frame is parked when its class is paused after some
    // of its reads and before the rest, and stays parked after the pause until its next read while
    // the class holds fewer pages than its quota. The pages held are not seen at the ports, so the
    // caller states them for the time since the pause ended: QUOTA_UNKNOWN, QUOTA_ROOM or QUOTA_FULL.
    static function automatic int expected_parked(input int cls, input realtime read_start, input realtime read_end,
                                                  input int quota_state);
      realtime margin;
      int frame;
      margin = 12 * RX_PERIOD_NS;
      if (!core_running || core_resetting || last_offer_time[cls] > read_start - margin - 4.0) begin
        return -1;
      end
      frame = fetching_frame(cls);
      if (frame < 0 || !paused_between(cls, last_offer_time[cls] - margin, read_end)) begin
        return 0;
      end
      if (pause_start[cls] >= 0.0 && pause_start[cls] > last_offer_time[cls] && pause_start[cls] + margin < read_start - 4.0 &&
          pause_expiry[cls] > read_end + margin) begin
        return 1;
      end
      if (quota_state != QUOTA_UNKNOWN && paused_after(cls, last_offer_time[cls], margin) &&
          (pause_start[cls] < 0.0 || pause_expiry[cls] < read_start - margin - 4.0)) begin
        return quota_state == QUOTA_ROOM ? 1 : 0;
      end
      return -1;
    endfunction

    // check one lane on its own clock
    static function automatic void check_lane_alone(input int lane, input logic [63:0] data, input logic [7:0] ctrl);
      int count;
      if ($isunknown(ctrl[6:0])) begin
        fail($sformatf("lane %0d control %b is unknown", lane, ctrl));
      end
      count = int'(ctrl[3:0]);
      if (count > 8) begin
        fail($sformatf("lane %0d valid count %0d", lane, count));
      end
      // Unknown data, and so parity, is accepted only in a frame that ends with abort, whose words
      // may never have been written; close_frame decides.
      lane_sample_unknown[lane] = $isunknown({data, ctrl[7]});
      if (lane_sample_unknown[lane]) begin
        if (!lane_in_frame[lane] && !ctrl[4]) begin
          fail($sformatf("lane %0d carries unknown data %h or parity %b outside a frame", lane, data, ctrl[7]));
        end
      end else if ((^{data, ctrl[7]}) !== 1'b0) begin
        fail($sformatf("lane %0d parity bit %b wrong for data %h", lane, ctrl[7], data));
      end
      if (ctrl[6] && !ctrl[5]) begin
        fail($sformatf("lane %0d abort without end of frame", lane));
      end
      if (!lane_in_frame[lane]) begin
        if (ctrl[4]) begin
          lane_in_frame[lane] = 1;
        end else if (ctrl !== 8'd0 || data !== 64'd0) begin
          fail($sformatf("lane %0d carries control %h data %h outside a frame", lane, ctrl, data));
        end
      end else if (ctrl[4]) begin
        fail($sformatf("lane %0d start of frame inside a frame", lane));
      end
      if (lane_in_frame[lane]) begin
        if (!ctrl[5] && count != 8) begin
          if (ctrl === 8'd0 && core_resetting) begin
            lane_in_frame[lane] = 0;
          end else begin
            fail($sformatf("lane %0d holds %0d bytes in a word that is not the last of its frame", lane, count));
          end
        end
        if (ctrl[5]) begin
          lane_in_frame[lane] = 0;
        end
      end
    endfunction

    // the frame that a class sends after the given number of its queued frames
    static function automatic int queued_frame(input int cls, input int skip);
      int seen;
      seen = 0;
      for (int i = 0; i < expected[cls].size(); i++) begin
        if (!frame_table[expected[cls][i]].discard) begin
          if (seen == skip) begin
            return expected[cls][i];
          end
          seen++;
        end
      end
      return -1;
    endfunction

    static function automatic bit reads_complete(input int index);
      return frame_table[index].reads_done == (1 << reads_of(frame_table[index].length)) - 1;
    endfunction

    // A frame is a candidate once every one of its reads has returned its last beat, because the
    // block makes a frame ready only after all its reads have ended.
    static function automatic void open_candidates();
      int index;
      bit known;
      candidate_class.delete();
      candidate_frame.delete();
      candidate_alive.delete();
      candidate_reason.delete();
      for (int a = 0; a < attribution_count; a++) begin
        for (int c = 0; c < CLASSES; c++) begin
          index = queued_frame(c, attribution_taken[a][c]);
          if (index < 0) begin
            continue;
          end
          known = 0;
          foreach (candidate_frame[i]) begin
            if (candidate_frame[i] == index) begin
              known = 1;
            end
          end
          if (known) begin
            continue;
          end
          candidate_class.push_back(c);
          candidate_frame.push_back(index);
          if (reads_complete(index)) begin
            candidate_alive.push_back(1);
            candidate_reason.push_back("");
          end else begin
            candidate_alive.push_back(0);
            candidate_reason.push_back($sformatf("frame %0d has reads without their last beat (done %b, issued %b)",
                                                 index, frame_table[index].reads_done, frame_table[index].reads_seen));
          end
        end
      end
    endfunction

    static function automatic void compare_word(input logic [511:0] word, input int valid_bytes);
      frame_t frame;
      logic [511:0] want;
      logic [511:0] mask;
      mask = (valid_bytes >= 64) ? {512{1'b1}} : ((512'd1 << (8 * valid_bytes)) - 512'd1);
      foreach (candidate_frame[i]) begin
        if (candidate_alive[i]) begin
          frame = frame_table[candidate_frame[i]];
          if (frame_words * 64 >= frame.length) begin
            candidate_alive[i] = 0;
            candidate_reason[i] = $sformatf("frame %0d has only %0d bytes", candidate_frame[i], frame.length);
          end else if (frame.error_read < 0) begin
            // the data of a frame sent with abort is unspecified
            want = host_bytes(frame.address + 64'(64 * frame_words));
            if ((word & mask) !== (want & mask)) begin
              candidate_alive[i] = 0;
              candidate_reason[i] = $sformatf("frame %0d word %0d differs: got %h, want %h", candidate_frame[i],
                                              frame_words, word[127:0], want[127:0]);
            end
          end
        end
      end
    endfunction

    // name the frames and words whose data a word carries, to tell a reordered, repeated or
    // misplaced frame apart
    static function automatic string identify_word(input logic [511:0] word);
      string text;
      int found;
      int position;
      frame_t frame;
      text = "";
      found = 0;
      foreach (frame_table[f]) begin
        frame = frame_table[f];
        if (frame.discard || found >= 4) begin
          continue;
        end
        for (int k = 0; k * 64 < frame.length; k++) begin
          if (word[127:0] === host_bytes(frame.address + 64'(64 * k))[127:0]) begin
            position = -1;
            for (int i = 0; i < expected[frame.cls].size(); i++) begin
              if (expected[frame.cls][i] == f) begin
                position = i;
              end
            end
            text = {text, $sformatf("word %0d of frame %0d (class %0d, %0d bytes, ring entry %0d, %s); ", k, f, frame.cls,
                                    frame.length, frame.ring_index,
                                    frame.flushed ? "removed" : (position >= 0 ? $sformatf("queue position %0d", position) : "already sent"))};
            found++;
          end
        end
      end
      return (found == 0) ? "data of no posted frame" : {"data of ", text};
    endfunction

    static function automatic void retire_entries(input int cls, input int frame_index);
      int entry;
      forever begin
        entry = expected[cls].pop_front();
        retired[cls]++;
        if (entry == frame_index) begin
          break;
        end
        model_discards[cls]++;
      end
    endfunction

    // take the frames of one attribution as sent, in the order in which they left
    static function automatic void commit_attribution(input int choice);
      int cls;
      int index;
      frame_t frame;
      for (int k = 0; k < open_frames; k++) begin
        cls = attribution_class[choice][k];
        index = attribution_frame[choice][k];
        frame = frame_table[index];
        retire_entries(cls, index);
        if (open_abort[k]) begin
          model_aborts[cls]++;
        end else begin
          model_frames[cls]++;
          model_bytes[cls] += frame.length;
        end
        class_frames_seen[cls]++;
        for (int i = egress_log.size() - 1; i >= 0; i--) begin
          if (egress_log[i].serial == open_serial[k]) begin
            egress_log[i].cls = cls;
            egress_log[i].frame = index;
            break;
          end
        end
      end
      open_frames = 0;
      attribution_count = 1;
      for (int c = 0; c < CLASSES; c++) begin
        attribution_taken[0][c] = 0;
      end
    endfunction

    static function automatic bit same_taken(input int first, input int first_class, input int second,
                                             input int second_class);
      for (int c = 0; c < CLASSES; c++) begin
        if (attribution_taken[first][c] + (c == first_class) != attribution_taken[second][c] + (c == second_class)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function automatic void close_frame(input bit abort);
      int source[$];
      int choice[$];
      int cls;
      int index;
      bit duplicate;
      frame_t frame;
      string detail;
      string paused_text;
      string classes_text;

      // drop candidates of the wrong length or abort
      foreach (candidate_frame[i]) begin
        if (candidate_alive[i]) begin
          frame = frame_table[candidate_frame[i]];
          if (frame.length != frame_bytes) begin
            candidate_alive[i] = 0;
            candidate_reason[i] = $sformatf("frame %0d has %0d bytes", candidate_frame[i], frame.length);
          end else if ((frame.error_read >= 0) != abort) begin
            candidate_alive[i] = 0;
            candidate_reason[i] = $sformatf("frame %0d expects abort %0d", candidate_frame[i], frame.error_read >= 0);
          end
        end
      end

      // extend every attribution by each candidate that is its head frame
      paused_text = "";
      for (int a = 0; a < attribution_count; a++) begin
        foreach (candidate_frame[i]) begin
          if (!candidate_alive[i]) begin
            continue;
          end
          cls = candidate_class[i];
          if (queued_frame(cls, attribution_taken[a][cls]) != candidate_frame[i]) begin
            continue;
          end
          if (pause_monitor_on && in_pause_window(cls, frame_start_time, lane_delay())) begin
            paused_text = $sformatf("frame %0d of class %0d started at %0.3f ns while its pause from %0.3f ns is in effect",
                                    candidate_frame[i], cls, frame_start_time, pause_start[cls]);
            continue;
          end
          duplicate = 0;
          foreach (source[p]) begin
            if (same_taken(source[p], candidate_class[choice[p]], a, cls)) begin
              duplicate = 1;
            end
          end
          if (!duplicate) begin
            source.push_back(a);
            choice.push_back(i);
          end
        end
      end

      if (source.size() == 0) begin
        if (paused_text != "") begin
          fail(paused_text);
        end
        detail = "";
        foreach (candidate_frame[i]) begin
          index = candidate_frame[i];
          detail = {detail, $sformatf("\n  class %0d: %s (frame %0d: %0d bytes at %h, error read %0d, reads issued %b)",
                                      candidate_class[i], candidate_alive[i] ? "not the head of an open attribution" :
                                      candidate_reason[i], index, frame_table[index].length,
                                      frame_table[index].address, frame_table[index].error_read,
                                      frame_table[index].reads_seen)};
        end
        fail($sformatf("frame of %0d bytes (abort %0d) started in cycle %0d matches no class; first bytes %h%s\n  %s",
                       frame_bytes, abort, frame_start_cycle, frame_first_word[127:0], detail,
                       identify_word(frame_first_word)));
        return;
      end
      if (source.size() > MAX_ATTRIBUTIONS || open_frames >= MAX_OPEN_FRAMES) begin
        fail($sformatf("bench: %0d attributions over %0d frames are open, too many to follow", source.size(),
                       open_frames + 1));
        return;
      end
      if (frame_unknown && !abort) begin
        fail($sformatf("frame %0d of class %0d carries unknown data or parity", candidate_frame[choice[0]],
                       candidate_class[choice[0]]));
      end
      if (frame_unknown) begin
        if (aborted_unknown_frames == 0) begin
          note($sformatf("egress: aborted frame %0d of class %0d carries unknown data and parity",
                         candidate_frame[choice[0]], candidate_class[choice[0]]));
        end
        aborted_unknown_frames++;
      end

      // build the new attributions
      foreach (source[p]) begin
        for (int c = 0; c < CLASSES; c++) begin
          next_taken[p][c] = attribution_taken[source[p]][c] + (c == candidate_class[choice[p]]);
        end
        for (int k = 0; k < open_frames; k++) begin
          next_class[p][k] = attribution_class[source[p]][k];
          next_frame[p][k] = attribution_frame[source[p]][k];
        end
        next_class[p][open_frames] = candidate_class[choice[p]];
        next_frame[p][open_frames] = candidate_frame[choice[p]];
      end
      attribution_count = source.size();
      for (int a = 0; a < attribution_count; a++) begin
        attribution_taken[a] = next_taken[a];
        for (int k = 0; k <= open_frames; k++) begin
          attribution_class[a][k] = next_class[a][k];
          attribution_frame[a][k] = next_frame[a][k];
        end
      end
      open_serial[open_frames] = egress_serial;
      open_abort[open_frames] = abort;
      open_frames++;

      cls = candidate_class[choice[0]];
      index = candidate_frame[choice[0]];
      egress_log.push_back('{cls, index, frame_bytes, abort, frame_start_cycle, cycle, egress_serial});
      egress_serial++;
      frames_checked++;
      last_frame_cycle = cycle;
      if (attribution_count > 1) begin
        ambiguous_frames++;
        classes_text = "";
        foreach (candidate_frame[i]) begin
          duplicate = 1;
          foreach (choice[p]) begin
            if (choice[p] == i) begin
              duplicate = 0;
            end
          end
          if (!duplicate) begin
            classes_text = {classes_text, $sformatf(" %0d (frame %0d)", candidate_class[i], candidate_frame[i])};
          end
        end
        note($sformatf("scoreboard: frame of %0d bytes (abort %0d) may be of class%s, kept open", frame_bytes, abort,
                       classes_text));
      end else begin
        if (open_frames > 1) begin
          note($sformatf("scoreboard: %0d open frames resolved", open_frames));
        end
        commit_attribution(0);
      end
      if (verbose > 1) begin
        note($sformatf("egress: class %0d frame %0d, %0d bytes, abort %0d", cls, index, frame_bytes, abort));
      end
      if (frames_checked % 250 == 0) begin
        note($sformatf("egress: %0d frames checked", frames_checked));
      end
    endfunction

    static function automatic void assemble_word();
      logic [511:0] word;
      logic [2:0] flags;
      bit idle;
      int counts[LANES];
      int valid_bytes;
      int lane;
      for (int n = 0; n < LANES; n++) begin
        if (lane_sample_cycle[n] != cycle) begin
          fail($sformatf("lane %0d clock did not rise in cycle %0d", n, cycle));
        end
        word[64*n +: 64] = lane_sample_data[n];
        counts[n] = int'(lane_sample_ctrl[n][3:0]);
      end
      flags = lane_sample_ctrl[0][6:4];
      idle = 1;
      for (int n = 0; n < LANES; n++) begin
        if (lane_sample_ctrl[n][6:4] !== flags) begin
          fail($sformatf("lanes disagree on start, end or abort: lane 0 %b, lane %0d %b", flags, n,
                         lane_sample_ctrl[n][6:4]));
        end
        if (lane_sample_ctrl[n] !== 8'd0) begin
          idle = 0;
        end
      end
      if (idle) begin
        if (frame_open) begin
          if (core_resetting) begin
            note($sformatf("egress: frame cut by the core reset after %0d words", frame_words));
            frame_open = 0;
          end else begin
            fail($sformatf("idle word inside a frame after %0d words", frame_words));
          end
        end
        return;
      end
      if (flags[0]) begin
        if (frame_open) begin
          fail("start of frame inside a frame");
        end
        frame_open = 1;
        frame_words = 0;
        frame_bytes = 0;
        frame_start_cycle = cycle;
        frame_start_time = lane_sample_time;
        frame_first_word = word;
        frame_unknown = 0;
        open_candidates();
      end else if (!frame_open) begin
        fail("word without start of frame");
      end
      valid_bytes = 0;
      if (!flags[1]) begin
        for (int n = 0; n < LANES; n++) begin
          if (counts[n] != 8) begin
            fail($sformatf("lane %0d holds %0d bytes before the end of the frame", n, counts[n]));
          end
        end
        valid_bytes = 64;
      end else begin
        lane = 0;
        while (lane < LANES && counts[lane] == 8) begin
          lane++;
        end
        if (lane < LANES) begin
          lane++;
        end
        for (int n = lane; n < LANES; n++) begin
          if (counts[n] != 0) begin
            fail($sformatf("last word not packed from byte 0: lane counts %0d %0d %0d %0d %0d %0d %0d %0d", counts[0],
                           counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]));
          end
        end
        for (int n = 0; n < LANES; n++) begin
          valid_bytes += counts[n];
        end
        if (valid_bytes == 0) begin
          fail("last word of a frame holds no byte");
        end
      end
      for (int n = 0; n < LANES; n++) begin
        frame_unknown |= lane_sample_unknown[n];
      end
      compare_word(word, valid_bytes);
      frame_words++;
      frame_bytes += valid_bytes;
      if (flags[1]) begin
        frame_open = 0;
        close_frame(flags[2]);
      end
    endfunction

    static function automatic void flush_core_state();
      if (open_frames > 0) begin
        note($sformatf("scoreboard: %0d open frames committed by the core reset", open_frames));
        commit_attribution(0);
      end
      descriptor_reads.delete();
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < expected[c].size(); i++) begin
          frame_table[expected[c][i]].flushed = 1;
        end
        expected[c].delete();
        model_frames[c] = 0;
        model_bytes[c] = 0;
        model_aborts[c] = 0;
        model_discards[c] = 0;
        model_desc_errors[c] = 0;
        model_cons[c] = 0;
        model_pauses[c] = 0;
        producer[c] = 0;
        prod_limit[c] = 0;
        retired[c] = 0;
        descriptor_outstanding[c] = 0;
        live_reads[c].delete();
        fetch_next[c] = 0;
        chain_next[c] = 0;
        late_starts[c].delete();
        flush_late[c] = 0;
        rewound[c] = 0;
        reread_serial[c] = -1;
        prod_values[c].delete();
        prod_from[c].delete();
        prod_until[c].delete();
        taken_entries[c].delete();
        taken_cycles[c].delete();
        class_reads[c] = 0;
        pauses_exact[c] = !class_paused_now(c);
      end
      model_stale = 0;
      frame_open = 0;
      for (int n = 0; n < LANES; n++) begin
        lane_in_frame[n] = 0;
      end
    endfunction

    // Buffer placement: 0 on a line, 1 anywhere, 2 across a 4 KiB boundary.
    static function automatic logic [63:0] take_buffer(input int cls, input int length, input int placement);
      logic [63:0] address;
      int offset;
      address = buffer_next[cls];
      case (placement)
        0: offset = 0;
        1: offset = random_range(1, 63);
        default: offset = 4096 - ((length > 1) ? random_range(1, (length < 4096 ? length : 4096) - 1) : 1);
      endcase
      if (placement == 2) begin
        address = {address[63:12], 12'd0} + 64'd4096;
      end
      address = address + 64'(offset);
      buffer_next[cls] = {address[63:6], 6'd0} + 64'(((length + 63) / 64) * 64) + 64'd128;
      return address;
    endfunction

    // write one descriptor into the ring without moving PROD, and expect its frame
    static function automatic int post_entry(input int cls, input int length, input logic [63:0] address,
                                             input int error_read, input int error_where);
      frame_t frame;
      int entry;
      int index;
      entry = producer[cls] % ring_entries(cls);
      quadword_store[(ring_address[cls] + 64'(8 * entry)) >> 3] = {2'b00, 14'(length), address[47:0]};
      frame.cls = cls;
      frame.address = {address_high[cls], address[47:0]};
      frame.length = length;
      frame.discard = (length == 0 || length > MAX_FRAME || pages_of(length) > effective_quota(cls));
      frame.error_read = frame.discard ? -1 : error_read;
      frame.error_where = error_where;
      frame.reads_seen = 0;
      frame.reads_done = 0;
      frame.flushed = 0;
      frame.ring_index = producer[cls];
      frame.posted = cycle;
      index = frame_table.size();
      frame_table.push_back(frame);
      if (!frame.discard) begin
        for (int i = 0; i < reads_of(length); i++) begin
          read_owner[frame.address + 64'(512 * i)] = index;
        end
      end
      expected[cls].push_back(index);
      producer[cls]++;
      return index;
    endfunction

    // registers that check_counters compares
    static function automatic void counter_table();
      register_checks_clear();
      if (counters_exact) begin
        register_check(REG_STALE, 32'hFFFF_FFFF, 32'(model_stale), "STALE");
      end
      for (int c = 0; c < CLASSES; c++) begin
        register_check(class_register(c, CONS), 32'h0000_FFFF, 32'(model_cons[c]), $sformatf("CONS[%0d]", c));
        register_check(class_register(c, DONE), 32'h0000_FFFF, 32'(retired[c]), $sformatf("DONE[%0d]", c));
        if (counters_exact) begin
          register_check(class_register(c, FRAMES), 32'hFFFF_FFFF, 32'(model_frames[c]), $sformatf("FRAMES[%0d]", c));
          register_check(class_register(c, ABORTS), 32'hFFFF_FFFF, 32'(model_aborts[c]), $sformatf("ABORTS[%0d]", c));
          register_check(class_register(c, DISCARDS), 32'hFFFF_FFFF, 32'(model_discards[c]),
                         $sformatf("DISCARDS[%0d]", c));
          register_check(class_register(c, DESC_ERRORS), 32'hFFFF_FFFF, 32'(model_desc_errors[c]),
                         $sformatf("DESC_ERRORS[%0d]", c));
          if (pauses_exact[c]) begin
            register_check(class_register(c, PAUSES), 32'hFFFF_FFFF, 32'(model_pauses[c]),
                           $sformatf("PAUSES[%0d]", c));
          end
        end
      end
    endfunction

    // registers at their reset values
    static function automatic void reset_table();
      register_checks_clear();
      register_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      register_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
      register_check(REG_PACE_GAIN, 32'hFFFF, 32'd160, "PACE_GAIN");
      register_check(REG_STATUS, 32'hFFFF, 32'h0, "STATUS");
      register_check(REG_STALE, 32'hFFFF_FFFF, 32'(model_stale), "STALE");
      for (int c = 0; c < CLASSES; c++) begin
        register_check(class_register(c, RING_BASE_LO), 32'hFFFF_FFFF, 0, "RING_BASE_LO");
        register_check(class_register(c, RING_BASE_HI), 32'hFFFF_FFFF, 0, "RING_BASE_HI");
        register_check(class_register(c, RING_SIZE), 32'hF, 3, "RING_SIZE");
        register_check(class_register(c, PROD), 32'hFFFF, 0, "PROD");
        register_check(class_register(c, CONS), 32'hFFFF, 0, "CONS");
        register_check(class_register(c, DONE), 32'hFFFF, 0, "DONE");
        register_check(class_register(c, CLASS_CTRL), 32'h3, 0, "CLASS_CTRL");
        register_check(class_register(c, QUANTUM), 32'hFFFF, 2048, "QUANTUM");
        register_check(class_register(c, QUOTA), 32'h1FF, 32, "QUOTA");
        register_check(class_register(c, FLOOR), 32'h1F, 2, "FLOOR");
        for (int offset = FRAMES; offset <= DESC_ERRORS; offset += 4) begin
          register_check(class_register(c, offset), 32'hFFFF_FFFF, 0, $sformatf("counter at offset %h", offset));
        end
      end
    endfunction

    static function automatic void register_checks_clear();
      check_address.delete();
      check_mask.delete();
      check_value.delete();
      check_name.delete();
    endfunction

    static function automatic void register_check(input logic [11:0] address, input logic [31:0] mask,
                                                  input logic [31:0] value, input string name);
      check_address.push_back(address);
      check_mask.push_back(mask);
      check_value.push_back(value);
      check_name.push_back(name);
    endfunction

    static function automatic int frames_expected();
      int count;
      count = 0;
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < expected[c].size(); i++) begin
          if (!frame_table[expected[c][i]].discard) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    static function automatic string state_summary();
      string text;
      text = $sformatf("host reads pending %0d, tags out %0d, open frames %0d in %0d attributions", pending_reads.size(),
                       outstanding_tags, open_frames, attribution_count);
      for (int c = 0; c < CLASSES; c++) begin
        if (expected[c].size() > 0) begin
          text = {text, $sformatf("\n  class %0d: %0d entries left, head frame %0d (%0d bytes at %h), posted %0d, cons model %0d, fetch index %0d, descriptor reads out %0d",
                                  c, expected[c].size(), expected[c][0], frame_table[expected[c][0]].length,
                                  frame_table[expected[c][0]].address, producer[c], model_cons[c], fetch_next[c],
                                  descriptor_outstanding[c])};
        end
      end
      return text;
    endfunction

    static function automatic int pick_length(input int cls);
      int limit;
      int choice;
      limit = effective_quota(cls) * 256;
      if (limit > MAX_FRAME) begin
        limit = MAX_FRAME;
      end
      choice = random_range(0, 99);
      if (feed_mix == 2) begin
        return 256;
      end
      if (feed_mix == 1) begin
        // workload sizes: 256, 257 and 513 often, else up to 1518
        if (choice < 15) return 256;
        if (choice < 30) return 257;
        if (choice < 40) return 513;
        return random_range(256, 1518);
      end
      if (choice < 10) return feed_min_length;
      if (choice < 15 && limit >= 4096) return random_range(1519, limit);
      return random_range(feed_min_length, feed_max_length < limit ? feed_max_length : limit);
    endfunction

    static function automatic longint egress_rate_window(input int first, input int last, output longint bytes);
      bytes = 0;
      for (int i = first; i < last; i++) begin
        bytes += egress_log[i].length + 20;
      end
      return egress_log[last].start_cycle - egress_log[first].start_cycle;
    endfunction

    static function automatic bit all_reads_seen();
      frame_t frame;
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < expected[c].size(); i++) begin
          frame = frame_table[expected[c][i]];
          if (!frame.discard && frame.reads_seen != (1 << reads_of(frame.length)) - 1) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    static function automatic void abandon_after(input int cls, input int cons);
      int keep;
      int entry;
      keep = (cons - retired[cls]) & 16'hFFFF;
      while (expected[cls].size() > keep) begin
        entry = expected[cls].pop_back();
        frame_table[entry].flushed = 1;
      end
    endfunction
  endclass

  // cfg_clk toggles on every rising core edge, so it rises with core_clk at half its rate
  task automatic drive_core_clock();
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  endtask

  task automatic drive_rx_clock();
    #(rx_phase_ns);
    forever begin
      #(RX_PERIOD_NS / 2.0);
      rx_clk = !rx_clk;
    end
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic wait_rx(input int count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic inject_beat_now();
    inject_tag = epoch_known ? {!epoch_expected, 6'(bench::random_range(0, 63))} : 7'h3F;
    inject_request = 1;
  endtask

  // Wait for a cfg_clk edge, keep what the DUT drove before it, and return a little later, so
  // that drives that follow reach the DUT at the next edge in every simulator.
  task automatic cfg_step();
    @(posedge cfg_clk);
    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_bvalid = axi_bvalid;
    seen_bresp = axi_bresp;
    seen_arready = axi_arready;
    seen_rvalid = axi_rvalid;
    seen_rdata = axi_rdata;
    seen_rresp = axi_rresp;
    #(DRIVE_DELAY_NS);
  endtask

  // Every register access goes through one server process, so that a call site stays small.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axi_call(1, address, data, strobe, unused);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_call(0, address, 32'd0, 4'h0, data);
  endtask

  task automatic axi_call(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] result);
    int number;
    number = axi_issued;
    axi_issued++;
    axi_requests.push_back('{write, address, data, strobe});
    while (axi_completed <= number) begin
      @(posedge cfg_clk);
    end
    result = axi_results[number];
    axi_aborted = axi_aborts[number];
    axi_results.delete(number);
    axi_aborts.delete(number);
  endtask

  task automatic axi_server();
    axi_request_t request;
    logic [31:0] data;
    bit aborted;
    forever begin
      cfg_step();
      if (axi_raw || axi_requests.size() == 0) begin
        continue;
      end
      request = axi_requests.pop_front();
      axi_serving = 1;
      data = 32'd0;
      if (request.write) begin
        axi_serve_write(request.address, request.data, request.strobe, aborted);
      end else begin
        axi_serve_read(request.address, data, aborted);
      end
      axi_results[axi_completed] = data;
      axi_aborts[axi_completed] = aborted;
      axi_completed++;
      axi_serving = 0;
    end
  endtask

  // take the port for a hand-driven sequence
  task automatic axi_raw_begin();
    axi_raw = 1;
    while (axi_serving) begin
      cfg_step();
    end
    cfg_step();
  endtask

  task automatic axi_drop();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // called at a cfg_clk edge; the request is offered in the next cycle
  task automatic axi_serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output bit aborted);
    int order;
    int waited;
    bit address_done;
    bit data_done;
    longint both_cycle;
    longint response_cycle;
    aborted = 1;
    if (cfg_rst_n !== 1'b1) begin
      return;
    end
    order = bench::random_range(0, 2);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = (order != 2);
    axi_wvalid = (order != 1);
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      cfg_step();
      if (cfg_rst_n !== 1'b1) begin
        axi_drop();
        return;
      end
      if (axi_awvalid === 1'b1 && seen_awready === 1'b1) begin
        address_done = 1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid === 1'b1 && seen_wready === 1'b1) begin
        data_done = 1;
        axi_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && axi_wvalid !== 1'b1) begin
        axi_wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done && axi_awvalid !== 1'b1) begin
        axi_awvalid = 1'b1;
      end
      waited++;
      if (waited > 1000 && cfg_running) begin
        bench::fail($sformatf("AXI write to %h not accepted", address));
      end
    end
    both_cycle = cfg_cycle;
    response_cycle = -1;
    axi_bready = !bench::chance(axi_stall_percent);
    waited = 0;
    forever begin
      cfg_step();
      if (cfg_rst_n !== 1'b1) begin
        axi_drop();
        return;
      end
      if (seen_bvalid === 1'b1 && response_cycle < 0) begin
        response_cycle = cfg_cycle;
        if (response_cycle - both_cycle != 1) begin
          bench::fail($sformatf("AXI write to %h: BVALID seen %0d edges after the write was accepted, expected 1",
                                address, response_cycle - both_cycle));
        end
      end
      if (seen_bvalid === 1'b1 && axi_bready === 1'b1) begin
        if (seen_bresp !== 2'b00) begin
          bench::fail($sformatf("AXI write to %h: BRESP %b", address, seen_bresp));
        end
        break;
      end
      axi_bready = !bench::chance(axi_stall_percent);
      waited++;
      if (waited > 1000) begin
        bench::fail($sformatf("AXI write to %h: no response", address));
      end
    end
    axi_bready = 1'b0;
    aborted = 0;
  endtask

  task automatic axi_serve_read(input logic [11:0] address, output logic [31:0] data, output bit aborted);
    int waited;
    longint address_cycle;
    longint response_cycle;
    int response_delay;
    data = 32'hDEAD_BEEF;
    aborted = 1;
    if (cfg_rst_n !== 1'b1) begin
      return;
    end
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      cfg_step();
      if (cfg_rst_n !== 1'b1) begin
        axi_drop();
        return;
      end
      if (axi_arvalid === 1'b1 && seen_arready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 1000) begin
        bench::fail($sformatf("AXI read of %h not accepted", address));
      end
    end
    address_cycle = cfg_cycle;
    response_cycle = -1;
    response_delay = bench::is_bytes_lo(address) ? 4 : 2;
    axi_arvalid = 1'b0;
    axi_rready = !bench::chance(axi_stall_percent);
    waited = 0;
    forever begin
      cfg_step();
      if (cfg_rst_n !== 1'b1) begin
        axi_drop();
        return;
      end
      if (seen_rvalid === 1'b1 && response_cycle < 0) begin
        response_cycle = cfg_cycle;
        if (response_cycle - address_cycle != response_delay) begin
          bench::fail($sformatf("AXI read of %h: RVALID seen %0d edges after the address was accepted, expected %0d",
                                address, response_cycle - address_cycle, response_delay));
        end
      end
      if (seen_rvalid === 1'b1 && axi_rready === 1'b1) begin
        data = seen_rdata;
        if (seen_rresp !== 2'b00) begin
          bench::fail($sformatf("AXI read of %h: RRESP %b", address, seen_rresp));
        end
        break;
      end
      axi_rready = !bench::chance(axi_stall_percent);
      waited++;
      if (waited > 1000) begin
        bench::fail($sformatf("AXI read of %h: no response", address));
      end
    end
    axi_rready = 1'b0;
    aborted = 0;
  endtask

  task automatic write_class(input int cls, input int offset, input logic [31:0] data);
    longint from;
    from = cycle;
    if (offset == FLOOR) begin
      floor_before[cls] = floor_of[cls];
      floor_of[cls] = int'(data[4:0]);
    end
    axi_write(bench::class_register(cls, offset), data);
    if (offset == FLOOR) begin
      floor_changed[cls] = cycle;
    end
    if (offset == PROD) begin
      bench::prod_written(cls, int'(data[15:0]), from, cycle);
    end
    if (offset == QUOTA) begin
      quota_written(cls, int'(data[8:0]), from, cycle);
    end
  endtask

  task automatic read_class(input int cls, input int offset, output logic [31:0] data);
    axi_read(bench::class_register(cls, offset), data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      bench::fail($sformatf("register %s at %h reads %h, expected %h (mask %h)", name, address, data, value, mask));
    end
  endtask

  // Wait while a named class's timer is near expiry, so that each load is clearly a new pause
  // or a reload and the PAUSES count stays exact.
  task automatic wait_pause_margin(input logic [7:0] classes);
    bit near;
    realtime margin;
    margin = 24 * RX_PERIOD_NS;
    forever begin
      near = 0;
      for (int c = 0; c < CLASSES; c++) begin
        if (classes[c] && pause_start[c] >= 0.0) begin
          if (pause_expiry[c] > $realtime - margin && pause_expiry[c] < $realtime + margin) begin
            near = 1;
          end
        end
      end
      if (!near) begin
        break;
      end
      @(posedge rx_clk);
    end
  endtask

  // The MAC is one server process; callers queue a request and wait for its handshake to end.
  task automatic pause_handshake(input logic [7:0] classes, input logic [127:0] quanta, input bit keep_margin,
                                 input bit immediate = 0);
    int number;
    number = pause_issued;
    pause_issued++;
    pause_requests.push_back('{classes, quanta, keep_margin, immediate});
    while (pause_completed <= number) begin
      @(posedge rx_clk);
    end
  endtask

  task automatic pause_server();
    pause_request_t request;
    forever begin
      @(posedge rx_clk);
      if (pause_requests.size() == 0) begin
        continue;
      end
      request = pause_requests.pop_front();
      pause_serving = 1;
      pause_serve(request.classes, request.quanta, request.keep_margin, request.immediate);
      pause_completed++;
      pause_serving = 0;
    end
  endtask

  function automatic bit pause_idle();
    return !pause_serving && pause_requests.size() == 0;
  endfunction

  task automatic pause_serve(input logic [7:0] classes, input logic [127:0] quanta, input bit keep_margin,
                             input bit immediate);
    int waited;
    if (keep_margin) begin
      wait_pause_margin(classes);
    end
    if (!immediate) begin
      #(bench::random_range(0, 1200) * 0.001);
    end
    pause_class_en = classes;
    pause_quanta = quanta;
    if (!immediate) begin
      @(posedge rx_clk);
      #(bench::random_range(0, 1200) * 0.001);
    end
    pause_req = 1'b1;
    waited = 0;
    while (pause_ack !== 1'b1) begin
      @(posedge rx_clk);
      waited++;
      if (waited > 400) begin
        bench::fail($sformatf("pause_ack did not rise for classes %b", classes));
      end
    end
    wait_rx(bench::random_range(0, 2));
    #(bench::random_range(0, 1200) * 0.001);
    pause_req = 1'b0;
    waited = 0;
    while (pause_ack !== 1'b0) begin
      @(posedge rx_clk);
      waited++;
      if (waited > 400) begin
        bench::fail("pause_ack did not fall");
      end
    end
  endtask

  task automatic pause_classes(input logic [7:0] classes, input int quanta);
    logic [127:0] value;
    for (int c = 0; c < CLASSES; c++) begin
      value[16*c +: 16] = 16'(quanta);
    end
    pause_handshake(classes, value, 1);
  endtask

  // Release each pin a quarter cycle after its last required edge, so that it is low for at
  // least the minimum number of cycles and never moves on a clock edge.
  task automatic hold_core_reset();
    #(8 * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_cfg_reset();
    #(16 * core_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic hold_rx_reset();
    #(8 * RX_PERIOD_NS);
    rx_rst_n = 1'b1;
  endtask

  // move to a random point inside a core cycle, away from both edges
  task automatic off_edge();
    @(posedge core_clk);
    #(core_period_ns * bench::random_range(10, 40) / 100.0);
  endtask

  // Apply the chosen resets together, each for its minimum length, and offer an access on every
  // port in the first cycle after each pin rises.
  task automatic pulse_resets(input bit core, input bit cfg, input bit rx, input bit first_access);
    string names;
    names = "";
    if (core) names = {names, " core"};
    if (cfg) names = {names, " cfg"};
    if (rx) names = {names, " rx"};
    bench::note($sformatf("reset:%s", names));
    if (core && bench::stale_reads() > 0) begin
      bench::fail("bench: core reset while completions of the previous epoch are still pending");
    end
    // let every descriptor beat that the host has sent reach the slots before the reset
    if (cfg && !core) begin
      descriptor_beats_held = 1;
      while ((active_valid && active_read.descriptor >= 0) || cycle - last_descriptor_beat < 64) begin
        wait_core(1);
      end
    end
    off_edge();
    if (core) begin
      core_resetting = 1;
      core_running = 0;
      core_rst_n = 1'b0;
    end
    if (cfg && !core) begin
      bench::config_flush();
    end
    if (cfg) begin
      cfg_running = 0;
      cfg_rst_n = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        floor_before[c] = floor_of[c];
        floor_of[c] = 2;
        floor_changed[c] = cycle + 64;
        bench::prod_written(c, 0, cycle, cycle + 64);
      end
    end
    if (rx) begin
      rx_running = 0;
      rx_rst_n = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (bench::class_paused_now(c)) begin
          pause_expiry[c] = $realtime + 5 * RX_PERIOD_NS;
        end
      end
    end
    fork
      if (core) begin
        hold_core_reset();
        bench::flush_core_state();
        if (epoch_known) begin
          epoch_expected = !epoch_expected;
        end
        if (first_access) begin
          first_cycle_accesses();
        end
      end
      if (cfg) begin
        hold_cfg_reset();
        descriptor_beats_held = 0;
        if (first_access) begin
          first_cycle_accesses();
        end
      end
      if (rx) begin
        hold_rx_reset();
        if (first_access) begin
          first_cycle_accesses();
        end
      end
    join
    wait (core_running && cfg_running && rx_running);
    core_resetting = 0;
    wait_core(4);
    wait_first_accesses();
  endtask

  // Offer a completion beat, a register write and a pause request in the first cycle after a reset
  // pin rises. Each must be held until its port is ready. The write is checked in the background.
  task automatic first_cycle_accesses();
    if (!active_valid && !inject_request) begin
      inject_beat_now();
    end
    if (pause_idle()) begin
      pause_requests.push_back('{8'h80, 128'd0, 0, 1});
      pause_issued++;
    end
    marker = marker + 32'h111;
    first_access_write.push_back(axi_issued);
    first_access_marker.push_back(marker);
    axi_requests.push_back('{1, bench::class_register(7, QUANTUM), {16'd0, marker[15:0]}, 4'hF});
    axi_issued++;
    first_access_requested++;
  endtask

  task automatic first_access_checker();
    int number;
    logic [31:0] value;
    logic [31:0] data;
    forever begin
      wait_cfg(1);
      if (first_access_write.size() == 0) begin
        continue;
      end
      number = first_access_write.pop_front();
      value = first_access_marker.pop_front();
      while (axi_completed <= number) begin
        wait_cfg(1);
      end
      if (!axi_aborts[number]) begin
        axi_read(bench::class_register(7, QUANTUM), data);
        if (!axi_aborted && data[15:0] !== value[15:0]) begin
          bench::fail($sformatf("register write offered in the first cycle after a reset was lost: QUANTUM of class 7 reads %h, wrote %h",
                                data[15:0], value[15:0]));
        end
        axi_write(bench::class_register(7, QUANTUM), 32'd2048);
      end
      axi_results.delete(number);
      axi_aborts.delete(number);
      first_access_handled++;
    end
  endtask

  task automatic wait_first_accesses();
    while (first_access_handled < first_access_requested) begin
      wait_cfg(1);
    end
  endtask

  task automatic configure_class(input int cls, input logic [63:0] ring, input int size_value, input bit strict,
                                 input int quantum, input int quota, input int floor_value);
    class_on[cls] = 0;
    ring_address[cls] = {ring[63:6], 6'd0};
    ring_log2[cls] = bench::effective_ring_log2(size_value);
    address_high[cls] = ring[63:48];
    quota_of[cls] = quota;
    write_class(cls, RING_BASE_LO, ring[31:0]);
    write_class(cls, RING_BASE_HI, ring[63:32]);
    write_class(cls, RING_SIZE, 32'(size_value));
    write_class(cls, QUANTUM, 32'(quantum));
    write_class(cls, QUOTA, 32'(quota));
    write_class(cls, FLOOR, 32'(floor_value));
    write_class(cls, CLASS_CTRL, {30'd0, strict, 1'b0});
    buffer_next[cls] = {address_high[cls], 48'h0}
                       + 64'h0000_0100_0000_0000 + (64'(cls) << 36) + 64'(bench::random_range(0, 255) * 4096);
  endtask

  task automatic enable_class(input int cls, input bit strict);
    if (flush_late[cls]) begin
      flush_late[cls] = 0;
      late_starts[cls].delete();
    end
    class_on[cls] = 1;
    write_class(cls, CLASS_CTRL, {30'd0, strict, 1'b1});
  endtask

  task automatic disable_class(input int cls, input bit strict);
    class_on[cls] = 0;
    write_class(cls, CLASS_CTRL, {30'd0, strict, 1'b0});
  endtask

  task automatic commit(input int cls);
    prod_limit[cls] = producer[cls];
    write_class(cls, PROD, 32'(producer[cls] & 16'hFFFF));
  endtask

  // wait for ring space, moving PROD if that is what holds the ring
  task automatic wait_ring_space(input int cls);
    int waited;
    waited = 0;
    while (producer[cls] - retired[cls] >= bench::ring_entries(cls)) begin
      if (prod_limit[cls] != producer[cls]) begin
        commit(cls);
      end
      wait_core(8);
      waited += 8;
      if (waited > 200000) begin
        bench::fail($sformatf("bench: class %0d ring stays full", cls));
      end
    end
  endtask

  task automatic post_frame(input int cls, input int length, input int placement, input int error_read = -1,
                            input int error_where = 0);
    wait_ring_space(cls);
    void'(bench::post_entry(cls, length, bench::take_buffer(cls, length, placement), error_read, error_where));
  endtask

  // wait until every posted frame has left, then count the trailing discards
  task automatic drain(input int limit = 200000);
    longint start;
    start = cycle;
    while (bench::frames_expected() > 0 || bench::current_reads() > 0) begin
      wait_core(16);
      if (cycle - start > limit || (cycle - last_frame_cycle > 30000 && bench::frames_expected() > 0 &&
          cycle - start > 30000)) begin
        bench::fail($sformatf("frames not sent: %s", bench::state_summary()));
      end
    end
    wait_core(300);
    for (int c = 0; c < CLASSES; c++) begin
      while (expected[c].size() > 0) begin
        void'(expected[c].pop_front());
        retired[c]++;
        model_discards[c]++;
      end
    end
  endtask

  task automatic check_counters(input string phase);
    logic [31:0] data;
    logic [31:0] high;
    logic [47:0] bytes_read;
    bench::note($sformatf("%s: checking counters", phase));
    bench::counter_table();
    expect_table();
    for (int c = 0; c < CLASSES && counters_exact; c++) begin
      read_class(c, BYTES_LO, data);
      read_class(c, BYTES_HI, high);
      bytes_read = {high[15:0], data};
      if (bytes_read !== 48'(model_bytes[c])) begin
        bench::fail($sformatf("BYTES of class %0d reads %0d, expected %0d", c, bytes_read, model_bytes[c]));
      end
    end
  endtask

  task automatic expect_table();
    foreach (check_address[i]) begin
      expect_register(check_address[i], check_mask[i], check_value[i], check_name[i]);
    end
  endtask

  // parked flags compared with the model, by value
  int parked_checked[2];

  // STATUS against the pause and parked models, skipping classes near a change
  task automatic check_status();
    logic [31:0] data;
    realtime read_start;
    realtime now;
    realtime margin;
    int parked;
    margin = 12 * RX_PERIOD_NS;
    read_start = $realtime;
    axi_read(REG_STATUS, data);
    now = $realtime;
    for (int c = 0; c < CLASSES; c++) begin
      parked = bench::expected_parked(c, read_start, now, QUOTA_UNKNOWN);
      if (parked >= 0 && data[8 + c] !== 1'(parked)) begin
        bench::fail($sformatf("STATUS %b: class %0d should read parked %0d", data[15:8], c, parked));
      end
      if (parked >= 0) begin
        parked_checked[parked]++;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (pause_start[c] >= 0.0 && pause_expiry[c] > now + margin && pause_start[c] + margin < now - 4.0) begin
        if (data[c] !== 1'b1) begin
          bench::fail($sformatf("STATUS %b: class %0d should be paused", data[7:0], c));
        end
      end else if (pause_start[c] < 0.0 || pause_expiry[c] < now - margin - 4.0) begin
        if (data[c] !== 1'b0) begin
          bench::fail($sformatf("STATUS %b: class %0d should be running", data[7:0], c));
        end
      end
    end
  endtask

  task automatic feeder(input int cls, input int count);
    int length;
    int batch;
    int error_read;
    feeders_running++;
    batch = 0;
    for (int i = 0; i < count && !feeders_stop; i++) begin
      length = bench::pick_length(cls);
      error_read = -1;
      if (bench::chance(feed_discard_percent)) begin
        case (bench::random_range(0, 2))
          0: length = 0;
          1: length = bench::random_range(MAX_FRAME + 1, 16383);
          default: length = (bench::effective_quota(cls) * 256 + 1 <= MAX_FRAME) ? bench::effective_quota(cls) * 256 + 1 : 0;
        endcase
      end else if (bench::chance(feed_error_percent)) begin
        error_read = bench::random_range(0, bench::reads_of(length) - 1);
      end
      post_frame(cls, length, bench::random_range(0, feed_placement_max), error_read, bench::random_range(0, 2));
      batch++;
      while (feeders_hold) begin
        wait_core(4);
      end
      if (batch >= feed_batch) begin
        commit(cls);
        batch = 0;
      end
      if (bench::chance(feed_idle_percent)) begin
        wait_core(bench::random_range(1, 40));
      end
    end
    if (producer[cls] != prod_limit[cls]) begin
      commit(cls);
    end
    feeders_running--;
  endtask

  task automatic start_feeders(input logic [7:0] classes, input int count);
    feeders_stop = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (classes[c]) begin
        fork
          automatic int cls = c;
          feeder(cls, count);
        join_none
      end
    end
    wait_core(1);
  endtask

  task automatic stop_feeders();
    feeders_stop = 1;
    while (feeders_running > 0) begin
      wait_core(4);
    end
  endtask

  task automatic pauser(input logic [7:0] classes, input int gap_min, input int gap_max, input int quanta_max);
    logic [7:0] chosen;
    int quanta;
    pauser_running = 1;
    pauser_stop = 0;
    while (!pauser_stop) begin
      wait_rx(bench::random_range(gap_min, gap_max));
      if (pauser_stop) begin
        break;
      end
      chosen = 8'(bench::random_word()) & classes;
      if (chosen == 8'd0) begin
        continue;
      end
      quanta = bench::chance(25) ? 0 : bench::random_range(1, quanta_max);
      pause_classes(chosen, quanta);
    end
    pauser_running = 0;
  endtask

  task automatic stop_pauser();
    pauser_stop = 1;
    while (pauser_running) begin
      wait_rx(4);
    end
  endtask

  // resume every class and wait for the core to see it
  task automatic resume_all();
    pause_handshake(8'hFF, 128'd0, 0);
    wait_core(20);
  endtask

  task automatic power_up();
    bench::note("power-up: resets at their minimum lengths");
    fork
      begin
        hold_core_reset();
        por_n = 1'b1;
        first_cycle_accesses();
      end
      begin
        hold_cfg_reset();
        first_cycle_accesses();
      end
      begin
        #(rx_phase_ns);
        hold_rx_reset();
        first_cycle_accesses();
      end
    join
    wait (core_running && cfg_running && rx_running);
    core_resetting = 0;
    pause_monitor_on = 1;
    wait_first_accesses();
    wait_core(2);
    lanes_checked = 1;
    wait_core(40);
    bench::note("power-up: done");
  endtask

  task automatic default_classes(input int size_value = 5);
    for (int c = 0; c < CLASSES; c++) begin
      configure_class(c, 64'h0000_0040_0000_0000 + (64'(c) << 24), size_value, 0, 2048, 32, 2);
    end
  endtask

  // wait for the offered write (1) or read address (2), or for B (0) or R (3)
  task automatic hold_phase(input int phase);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done) begin
      cfg_step();
      case (phase)
        1: begin
          if (axi_awvalid === 1'b1 && seen_awready === 1'b1) begin
            axi_awvalid = 1'b0;
          end
          if (axi_wvalid === 1'b1 && seen_wready === 1'b1) begin
            axi_wvalid = 1'b0;
          end
          done = (axi_awvalid !== 1'b1 || seen_awready === 1'b1) && (axi_wvalid !== 1'b1 || seen_wready === 1'b1);
        end
        2: begin
          if (axi_arvalid === 1'b1 && seen_arready === 1'b1) begin
            axi_arvalid = 1'b0;
            done = 1;
          end
        end
        0: done = (seen_bvalid === 1'b1 && axi_bready === 1'b1);
        default: begin
          if (seen_rvalid === 1'b1 && axi_rready === 1'b1) begin
            r_data = seen_rdata;
            done = 1;
          end
        end
      endcase
      waited++;
      if (waited > 200) begin
        bench::fail($sformatf("AXI handshake of phase %0d did not complete", phase));
      end
    end
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] old_value;
    longint aw_cycle;
    longint w_cycle;
    longint ar_cycle;
    longint b_cycle;
    bit b_seen;
    bit r_seen;
    int waited;

    bench::note("registers: reset values");
    bench::reset_table();
    expect_table();

    bench::note("registers: fields, strobes, read-only and unmapped addresses");
    write_class(2, RING_BASE_LO, 32'hFFFF_FFFF);
    expect_register(bench::class_register(2, RING_BASE_LO), 32'hFFFF_FFFF, 32'hFFFF_FFC0, "RING_BASE_LO");
    write_class(2, RING_BASE_LO, 0);
    write_class(3, QUANTUM, 32'h0000_0800);
    axi_write(bench::class_register(3, QUANTUM), 32'hAAAA_BBCC, 4'b0001);
    expect_register(bench::class_register(3, QUANTUM), 32'hFFFF, 32'h08CC, "QUANTUM after a byte write");
    axi_write(bench::class_register(3, QUANTUM), 32'h0000_5500, 4'b0010);
    expect_register(bench::class_register(3, QUANTUM), 32'hFFFF, 32'h55CC, "QUANTUM after a second byte write");
    axi_write(bench::class_register(3, QUANTUM), 32'h1234_0000, 4'b1100);
    expect_register(bench::class_register(3, QUANTUM), 32'hFFFF, 32'h55CC, "QUANTUM after a write of bits 31:16");
    write_class(3, QUANTUM, 2048);
    write_class(4, QUOTA, 32'hFFFF_FFFF);
    expect_register(bench::class_register(4, QUOTA), 32'h1FF, 32'h1FF, "QUOTA");
    write_class(4, QUOTA, 32);
    write_class(4, FLOOR, 32'hFFFF_FFFF);
    expect_register(bench::class_register(4, FLOOR), 32'h1F, 32'h1F, "FLOOR");
    write_class(4, FLOOR, 2);
    axi_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    axi_write(REG_STATUS, 32'hFF);
    expect_register(REG_STATUS, 32'hFF, 32'h0, "STATUS after a write");
    write_class(5, CONS, 32'h55);
    write_class(5, FRAMES, 32'h55);
    expect_register(bench::class_register(5, CONS), 32'hFFFF, 0, "CONS after a write");
    expect_register(bench::class_register(5, FRAMES), 32'hFFFF_FFFF, 0, "FRAMES after a write");
    axi_write(12'h014, 32'h1234_5678);
    axi_write(12'h144, 32'h1234_5678);
    axi_write(12'h800, 32'h1234_5678);
    expect_register(12'h014, 32'hFFFF_FFFF, 0, "unmapped 0x014");
    expect_register(12'h0FC, 32'hFFFF_FFFF, 0, "unmapped 0x0FC");
    expect_register(12'h144, 32'hFFFF_FFFF, 0, "unmapped 0x144");
    expect_register(12'h4FC, 32'hFFFF_FFFF, 0, "unmapped 0x4FC");
    expect_register(12'h800, 32'hFFFF_FFFF, 0, "unmapped 0x800");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 0, "unmapped 0xFFC");
    expect_register(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID at 0x003");
    axi_write(12'h00B, 32'd77);
    expect_register(REG_PACE_GAIN, 32'hFFFF, 32'd77, "PACE_GAIN written at 0x00B");
    axi_write(REG_PACE_GAIN, 32'd160);

    // A write takes effect at the edge that ends its first cycle with BVALID high, and a read
    // samples its register in the cycle after its address is accepted.
    for (int offset = 0; offset < 4; offset++) begin
      bench::note($sformatf("registers: a read of the register being written, offered %0d cycles after the write", offset));
      axi_read(bench::class_register(6, QUANTUM), old_value);
      axi_raw_begin();
      axi_awaddr = bench::class_register(6, QUANTUM);
      axi_wdata = {16'd0, old_value[15:0] ^ 16'h0ABC};
      axi_wstrb = 4'hF;
      axi_araddr = bench::class_register(6, QUANTUM);
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_arvalid = (offset == 0);
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      aw_cycle = -1;
      w_cycle = -1;
      ar_cycle = -1;
      b_cycle = -1;
      b_seen = 0;
      r_seen = 0;
      waited = 0;
      while (!(b_seen && r_seen)) begin
        cfg_step();
        if (axi_awvalid === 1'b1 && seen_awready === 1'b1) begin
          aw_cycle = cfg_cycle;
          axi_awvalid = 1'b0;
        end
        if (axi_wvalid === 1'b1 && seen_wready === 1'b1) begin
          w_cycle = cfg_cycle;
          axi_wvalid = 1'b0;
        end
        if (axi_arvalid === 1'b1 && seen_arready === 1'b1) begin
          ar_cycle = cfg_cycle;
          axi_arvalid = 1'b0;
        end
        if (seen_bvalid === 1'b1 && b_cycle < 0) begin
          b_cycle = cfg_cycle;
        end
        if (seen_bvalid === 1'b1 && axi_bready === 1'b1) begin
          b_seen = 1;
          axi_bready = 1'b0;
        end
        if (seen_rvalid === 1'b1 && axi_rready === 1'b1) begin
          r_seen = 1;
          r_data = seen_rdata;
          axi_rready = 1'b0;
        end
        waited++;
        if (waited == offset && ar_cycle < 0) begin
          axi_arvalid = 1'b1;
        end
        if (waited > 200) begin
          bench::fail("AXI read and write of one register did not both complete");
        end
      end
      axi_raw = 0;
      bench::note($sformatf("registers: AW in %0d, W in %0d, B in %0d, AR in %0d", aw_cycle, w_cycle, b_cycle, ar_cycle));
      if (b_cycle <= ar_cycle && r_data[15:0] !== (old_value[15:0] ^ 16'h0ABC)) begin
        bench::fail($sformatf("read accepted in %0d, after the write took effect in %0d, returned %h", ar_cycle, b_cycle,
                              r_data[15:0]));
      end
      if (b_cycle > ar_cycle && r_data[15:0] !== old_value[15:0]) begin
        bench::fail($sformatf("read accepted in %0d, before the write took effect in %0d, returned %h, not the old %h",
                              ar_cycle, b_cycle, r_data[15:0], old_value[15:0]));
      end
    end
    write_class(6, QUANTUM, 2048);

    bench::note("registers: a second write held behind an open write, a second read behind an open read");
    axi_raw_begin();
    axi_awaddr = bench::class_register(6, QUANTUM);
    axi_wdata = 32'h0000_0444;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    hold_phase(1);
    axi_wdata = 32'h0000_0555;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    repeat (8) begin
      cfg_step();
      if (seen_awready === 1'b1 || seen_wready === 1'b1) begin
        bench::fail("second AXI write accepted while the first write response was open");
      end
    end
    axi_bready = 1'b1;
    hold_phase(1);
    hold_phase(0);
    axi_bready = 1'b0;
    axi_araddr = bench::class_register(6, QUANTUM);
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    hold_phase(2);
    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    repeat (8) begin
      cfg_step();
      if (seen_arready === 1'b1) begin
        bench::fail("second AXI read accepted while the first read response was open");
      end
    end
    if (seen_rvalid !== 1'b1 || seen_rdata[15:0] !== 16'h0555) begin
      bench::fail($sformatf("first read returned %h, expected 0555 from the second write", seen_rdata[15:0]));
    end
    axi_rready = 1'b1;
    hold_phase(2);
    hold_phase(3);
    axi_rready = 1'b0;
    if (r_data !== ID_VALUE) begin
      bench::fail($sformatf("second read returned %h, expected ID", r_data));
    end
    axi_raw = 0;
    write_class(6, QUANTUM, 2048);
  endtask

  // wait until every posted frame has all its data in the block
  task automatic wait_frames_loaded();
    longint start;
    start = cycle;
    while (!bench::all_reads_seen() || bench::current_reads() > 0) begin
      wait_core(8);
      if (cycle - start > 30000) begin
        bench::fail($sformatf("frames not loaded: %s", bench::state_summary()));
      end
    end
    wait_core(300);
  endtask

  // Strict classes 3 and 4 with short frames against DRR classes 5 and 6 with long ones. Pacing
  // at a gain of 1 stalls egress behind a primer frame until every frame is ready.
  task automatic strict_against_drr();
    int left[CLASSES];
    int previous;
    int cls;
    bench::note("strict priority: loading strict and round robin classes behind a primer frame");
    axi_write(REG_PACE_GAIN, 32'd1);
    axi_write(REG_CONTROL, 32'd1);
    configure_class(2, 64'h0000_0040_0200_0000, 4, 0, 2048, 32, 2);
    configure_class(3, 64'h0000_0040_0300_0000, 4, 1, 2048, 32, 2);
    configure_class(4, 64'h0000_0040_0400_0000, 4, 1, 2048, 32, 2);
    configure_class(5, 64'h00AB_0040_0500_0000, 4, 0, 2048, 32, 2);
    configure_class(6, 64'h0000_0040_0600_0000, 4, 0, 1024, 32, 2);
    for (int c = 2; c <= 6; c++) begin
      enable_class(c, c == 3 || c == 4);
    end
    post_frame(2, 1500, 0);
    commit(2);
    while (class_frames_seen[2] == 0) begin
      wait_core(8);
      if (cycle > 20000) begin
        bench::fail($sformatf("primer frame not sent: %s", bench::state_summary()));
      end
    end
    egress_log.delete();
    for (int i = 0; i < 6; i++) begin
      post_frame(3, 64 + 20 * i, 1);
      post_frame(4, 64 + 24 * i, 0);
    end
    for (int i = 0; i < 3; i++) begin
      post_frame(5, 2000 - 100 * i, 1);
      post_frame(6, 1900 + 50 * i, 2);
    end
    for (int c = 3; c <= 6; c++) begin
      commit(c);
    end
    wait_frames_loaded();
    if (egress_log.size() != 0) begin
      bench::fail($sformatf("class %0d sent a frame while pacing held egress", egress_log[0].cls));
    end
    axi_write(REG_CONTROL, 32'd0);
    drain();
    left[3] = 6;
    left[4] = 6;
    previous = -1;
    foreach (egress_log[i]) begin
      cls = egress_log[i].cls;
      if (cls == 3 || cls == 4) begin
        // both strict classes have every frame ready, so rotation alternates while both have one
        if (cls == previous && left[7 - cls] > 0) begin
          bench::fail($sformatf("strict class %0d granted twice in a row while class %0d had %0d ready frames", cls,
                         7 - cls, left[7 - cls]));
        end
        left[cls]--;
        previous = cls;
      end else if (left[3] + left[4] > 0) begin
        bench::fail($sformatf("round robin class %0d sent frame %0d while %0d strict frames were ready", cls,
                       egress_log[i].frame, left[3] + left[4]));
      end
    end
    bench::note("strict priority: every strict frame went first");
    axi_write(REG_PACE_GAIN, 32'd160);
  endtask

  task automatic frame_sizes();
    int lengths[$];
    int cls;
    bench::note("frame sizes: 1 to 9600 bytes, aligned, unaligned and across 4 KiB");
    lengths = {1, 2, 63, 64, 65, 127, 128, 129, 191, 255, 256, 257, 320, 511, 512, 513, 640, 1000, 1023, 1024,
                1025, 1500, 1518, 2048, 2049, 4095, 4096, 4097, 8191, 8192, 9000, 9599, 9600};
    write_class(0, QUOTA, 40);
    quota_of[0] = 40;
    write_class(1, QUOTA, 24);
    quota_of[1] = 24;
    for (int c = 0; c < CLASSES; c++) begin
      if (!class_on[c]) begin
        enable_class(c, 0);
      end
    end
    for (int placement = 0; placement < 3; placement++) begin
      foreach (lengths[i]) begin
        if (lengths[i] > 8192) begin
          cls = 0;
        end else if (lengths[i] > 6144) begin
          cls = 7;
        end else begin
          cls = 1 + (i + placement) % 7;
        end
        post_frame(cls, lengths[i], placement);
        if (i % 4 == 3) begin
          commit(cls);
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        commit(c);
      end
    end
    drain();
    bench::note($sformatf("frame sizes: %0d frames checked", frames_checked));
  endtask

  task automatic three_descriptors();
    int first_log;
    int reads;
    bench::note("three descriptors posted to an empty ring");
    first_log = descriptor_log.size();
    enable_class(7, 0);
    for (int i = 0; i < 3; i++) begin
      post_frame(7, 100 + 40 * i, 0);
    end
    commit(7);
    drain();
    wait_core(500);
    if (class_frames_seen[7] != 3) begin
      bench::fail($sformatf("class 7 sent %0d frames for three descriptors", class_frames_seen[7]));
    end
    expect_register(bench::class_register(7, CONS), 32'hFFFF, 32'd3, "CONS after three descriptors");
    expect_register(bench::class_register(7, DONE), 32'hFFFF, 32'd3, "DONE after three descriptors");
    post_frame(7, 200, 0);
    commit(7);
    drain();
    if (class_frames_seen[7] != 4) begin
      bench::fail($sformatf("class 7 sent %0d frames after entry 3 was posted", class_frames_seen[7]));
    end
    reads = 0;
    for (int i = first_log; i < descriptor_log.size(); i++) begin
      if (descriptor_log[i].cls == 7) begin
        bench::note($sformatf("three descriptors: read of %0d entries at %h", descriptor_log[i].entries,
                       descriptor_log[i].address));
        reads++;
      end
    end
    if (reads < 2) begin
      bench::fail("entry 3 was not read again from its line");
    end
    expect_register(bench::class_register(7, CONS), 32'hFFFF, 32'd4, "CONS after the fourth descriptor");
  endtask

  // A disabled class with a whole line posted from the start of a line, while the next class
  // reads three entries. Every read of the other class must cover only its own entries.
  task automatic posted_while_disabled();
    int reader;
    int held_entries;
    int held_reads;
    bench::note("disabled class: a whole line posted on each class in turn while the next class reads three entries");
    for (int held = 0; held < CLASSES; held++) begin
      reader = (held + 1) % CLASSES;

      // bring the held class to the start of a line
      if (producer[held] % 8 != 0) begin
        enable_class(held, 0);
        while (producer[held] % 8 != 0) begin
          post_frame(held, 64, 0);
        end
        commit(held);
        drain();
      end
      disable_class(held, 0);
      wait_class_descriptor_reads(held);
      held_reads = class_reads[held];

      // post the held line, then read three entries on the next class
      held_entries = (bench::ring_entries(held) < 10) ? bench::ring_entries(held) : 10;
      for (int i = 0; i < held_entries; i++) begin
        post_frame(held, 90 + 30 * i, i % 3);
      end
      commit(held);
      enable_class(reader, 0);
      for (int i = 0; i < 3; i++) begin
        post_frame(reader, 70 + 40 * i, 1);
      end
      commit(reader);
      wait_class_descriptor_reads(reader);
      wait_core(100);
      if (class_reads[held] != held_reads) begin
        bench::fail($sformatf("disabled class %0d issued %0d descriptor reads", held, class_reads[held] - held_reads));
      end
      expect_register(bench::class_register(held, CONS), 32'hFFFF, 32'(model_cons[held] & 16'hFFFF),
                      "CONS of a disabled class");
      enable_class(held, 0);
      drain();
    end
  endtask

  task automatic ring_sizes();
    bench::note("ring sizes: RING_SIZE 0 acts as 3, 15 as 12");
    disable_class(6, 0);
    wait_class_descriptor_reads(6);
    configure_class(6, 64'h0000_0040_0666_0000, 0, 0, 2048, 32, 2);
    sync_ring(6);
    enable_class(6, 0);
    disable_class(5, 0);
    wait_class_descriptor_reads(5);
    configure_class(5, 64'h0000_0040_5550_0000, 15, 0, 2048, 32, 2);
    sync_ring(5);
    enable_class(5, 0);
    for (int i = 0; i < 20; i++) begin
      post_frame(6, bench::random_range(60, 300), bench::random_range(0, 2));
      post_frame(5, bench::random_range(60, 300), bench::random_range(0, 2));
      if (i % 3 == 2) begin
        commit(6);
        commit(5);
      end
    end
    commit(6);
    commit(5);
    drain();
  endtask

  task automatic wait_class_descriptor_reads(input int cls);
    longint start;
    wait_core(20);
    start = cycle;
    while (descriptor_outstanding[cls] > 0) begin
      wait_core(4);
      if (cycle - start > 20000) begin
        bench::fail($sformatf("descriptor reads of class %0d never completed", cls));
      end
    end
    wait_core(20);
  endtask

  // after a ring moves, continue its indices from CONS
  task automatic sync_ring(input int cls);
    logic [31:0] data;
    wait_class_descriptor_reads(cls);
    if (fetch_next[cls] != model_cons[cls]) begin
      bench::fail($sformatf("bench: class %0d has fetch index %0d and CONS %0d with no read outstanding", cls,
                            fetch_next[cls], model_cons[cls]));
    end
    axi_read(bench::class_register(cls, CONS), data);
    if (data[15:0] !== 16'(model_cons[cls])) begin
      bench::fail($sformatf("CONS of class %0d reads %0d, model %0d", cls, data[15:0], model_cons[cls]));
    end
    producer[cls] = int'(data[15:0]);
    fetch_next[cls] = producer[cls];
    chain_next[cls] = producer[cls];
    late_starts[cls].delete();
    model_cons[cls] = producer[cls];
    commit(cls);
  endtask

  // frames of one word or less among longer ones on every class, completions out of order
  task automatic short_frames();
    int choice;
    int lengths[$];
    bench::note("short frames: 1 to 64 bytes among longer frames on every class");
    lengths = {1, 1, 2, 7, 36, 63, 64, 65, 128, 200, 700};
    host_latency_max = 200;
    for (int i = 0; i < 300; i++) begin
      for (int c = 0; c < CLASSES; c++) begin
        choice = bench::random_range(0, lengths.size() - 1);
        post_frame(c, lengths[choice], bench::random_range(0, 2), bench::chance(5) ? 0 : -1, 0);
      end
      if (i % 4 == 3) begin
        for (int c = 0; c < CLASSES; c++) begin
          commit(c);
        end
      end
    end
    drain();
    host_latency_max = 60;
  endtask

  task automatic test_directed();
    host_latency_min = 2;
    host_latency_max = 60;
    host_gap_percent = 10;
    host_ready_percent = 80;
    axi_stall_percent = 20;
    power_up();
    register_checks();
    default_classes();
    three_descriptors();
    strict_against_drr();
    frame_sizes();
    ring_sizes();
    short_frames();
    rotation_order();
    posted_while_disabled();
    fetch_order();
    quota_drop_fetching();
    quota_fill();
    check_counters("directed");
  endtask

  // Strict classes 1, 2, 5 and 6 and round robin classes 0, 3, 4 and 7, every frame ready before
  // pacing lets egress go. Each strict grant after the first goes to the next strict class after
  // the last one granted that still has a frame. The round robin order depends on deficits left
  // by earlier traffic, so only its place behind the strict frames is checked.
  task automatic rotation_order();
    logic [7:0] strict_set;
    int left[CLASSES];
    int strict_left;
    int strict_sent;
    int previous;
    int cls;
    int want;
    int primer_seen;
    longint start;
    strict_set = 8'b0110_0110;
    bench::note("rotation: strict classes 1, 2, 5 and 6, round robin classes 0, 3, 4 and 7 behind a primer frame");
    axi_write(REG_PACE_GAIN, 32'd1);
    axi_write(REG_CONTROL, 32'd1);
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, strict_set[c]);
    end
    primer_seen = class_frames_seen[4];
    post_frame(4, 4000, 0);
    commit(4);
    start = cycle;
    while (class_frames_seen[4] == primer_seen) begin
      wait_core(8);
      if (cycle - start > 20000) begin
        bench::fail($sformatf("primer frame not sent: %s", bench::state_summary()));
      end
    end
    egress_log.delete();
    strict_left = 0;
    for (int c = 0; c < CLASSES; c++) begin
      left[c] = 6;
      for (int i = 0; i < left[c]; i++) begin
        post_frame(c, bench::random_range(129, 700), bench::random_range(0, 2));
      end
      if (strict_set[c]) begin
        strict_left += left[c];
      end
      commit(c);
    end
    wait_frames_loaded();
    if (egress_log.size() != 0) begin
      bench::fail($sformatf("class %0d sent a frame while pacing held egress", egress_log[0].cls));
    end
    axi_write(REG_CONTROL, 32'd0);
    drain();

    previous = -1;
    strict_sent = 0;
    foreach (egress_log[i]) begin
      cls = egress_log[i].cls;
      if (!strict_set[cls]) begin
        if (strict_left > 0) begin
          bench::fail($sformatf("round robin class %0d sent frame %0d while %0d strict frames were ready", cls,
                                egress_log[i].frame, strict_left));
        end
        continue;
      end
      if (previous >= 0) begin
        want = previous;
        for (int step = 1; step <= CLASSES; step++) begin
          if (strict_set[(previous + step) % CLASSES] && left[(previous + step) % CLASSES] > 0) begin
            want = (previous + step) % CLASSES;
            break;
          end
        end
        if (cls != want) begin
          bench::fail($sformatf("strict class %0d granted after class %0d, expected class %0d by rotating priority",
                                cls, previous, want));
        end
      end
      left[cls]--;
      strict_left--;
      strict_sent++;
      previous = cls;
    end
    if (strict_sent != 24) begin
      bench::fail($sformatf("bench: %0d strict frames sent, expected 24", strict_sent));
    end
    bench::note("rotation: strict grants followed rotating priority");

    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, c == 3 || c == 4);
    end
    axi_write(REG_PACE_GAIN, 32'd160);
  endtask

  task automatic test_random();
    int quotas[CLASSES];
    int spare;
    bit strict[CLASSES];
    host_latency_min = 2;
    host_latency_max = bench::random_range(20, 300);
    host_gap_percent = bench::random_range(0, 30);
    host_ready_percent = bench::random_range(50, 100);
    axi_stall_percent = bench::random_range(0, 40);
    power_up();
    bench::note($sformatf("random: latency 2 to %0d, completion gaps %0d%%, request ready %0d%%", host_latency_max,
                   host_gap_percent, host_ready_percent));
    spare = 256;
    for (int c = 0; c < CLASSES; c++) begin
      quotas[c] = bench::random_range(12, 32);
      spare -= quotas[c];
    end
    quotas[bench::random_range(0, 7)] += spare;
    for (int c = 0; c < CLASSES; c++) begin
      strict[c] = bench::chance(20);
      configure_class(c, 64'h0000_0040_0000_0000 + (64'(c) << 24) + (c == 3 ? 64'h1234_0000_0000_0000 : 64'd0),
                      bench::random_range(0, 6), strict[c], bench::random_range(64, 4096), quotas[c], bench::random_range(0, 20));
    end
    axi_write(REG_CONTROL, 32'(bench::chance(30)));
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, strict[c]);
    end
    feed_min_length = 1;
    feed_max_length = 2500;
    feed_error_percent = 4;
    feed_discard_percent = 3;
    feed_batch = 3;
    for (int c = 0; c < CLASSES; c++) begin
      descriptor_errors_pending[c] = bench::chance(30) ? 1 : 0;
    end
    descriptor_error_percent = 2;
    fork
      pauser(8'hFF, 200, 900, 600);
    join_none
    start_feeders(8'hFF, 60);
    while (feeders_running > 0) begin
      wait_core(100);
    end
    stop_pauser();
    descriptor_error_percent = 0;
    resume_all();
    drain();
    check_status();
    check_counters("random");
  endtask

  task automatic test_errors();
    logic [31:0] data;
    host_latency_min = 2;
    host_latency_max = 80;
    host_gap_percent = 10;
    power_up();
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    write_class(0, QUOTA, 40);
    quota_of[0] = 40;
    write_class(2, QUOTA, 8);
    quota_of[2] = 8;
    for (int c = 0; c < 4; c++) begin
      enable_class(c, 0);
    end

    bench::note("errors: completion errors on the first, middle and last read of a frame");
    post_frame(0, 300, 0);
    post_frame(0, 1500, 0, 0, 0);
    post_frame(0, 1500, 1, 1, 1);
    post_frame(0, 1500, 2, 2, 2);
    post_frame(0, 64, 0, 0, 0);
    post_frame(0, 700, 1);
    post_frame(0, 9600, 0, 9, 1);
    post_frame(0, 9600, 1, 18, 2);
    post_frame(0, 200, 1, 0, 2);
    post_frame(0, 1000, 0);
    commit(0);
    post_frame(3, 1024, 0, 1, 2);
    post_frame(3, 128, 0);
    commit(3);

    bench::note("errors: descriptor read errors");
    descriptor_errors_pending[1] = 3;
    for (int i = 0; i < 12; i++) begin
      post_frame(1, bench::random_range(64, 900), bench::random_range(0, 2));
    end
    commit(1);

    bench::note("errors: discards of length 0, over 9600 and over the quota");
    post_frame(2, 0, 0);
    post_frame(2, 100, 0);
    post_frame(2, 9601, 0);
    post_frame(2, 16383, 0);
    post_frame(2, 2048, 0);
    post_frame(2, 2049, 0);
    post_frame(2, 60, 1);
    post_frame(2, 0, 0);
    commit(2);
    drain();
    check_counters("errors");
    post_frame(2, 5000, 0);
    post_frame(2, 77, 0);
    commit(2);
    drain();
    check_counters("errors, trailing");

    bench::note("errors: descriptor read errors at the shortest read latency");
    host_latency_min = 2;
    host_latency_max = 6;
    enable_class(4, 0);
    for (int round = 0; round < 6; round++) begin
      descriptor_errors_pending[4] = bench::random_range(1, 3);
      for (int i = 0; i < 20; i++) begin
        post_frame(4, bench::random_range(64, 300), 0);
      end
      commit(4);
      drain();
    end

    // Move PROD again while a failing read of one entry is in flight, so that the next read can
    // leave before the failure takes effect.
    for (int round = 0; round < 24; round++) begin
      descriptor_errors_pending[4] = 1;
      post_frame(4, 64, 0);
      commit(4);
      wait_core(round % 12);
      for (int i = 0; i < 6; i++) begin
        post_frame(4, 64, 0);
      end
      commit(4);
      drain();
    end
    check_counters("errors, short latency");

    failed_read_behind_written();
    check_counters("errors, younger reads written and in flight");

    failed_read_numbers();
    check_counters("errors, read numbers");

    failed_read_each_class();
    check_counters("errors, one class at a time");

    failed_read_after_rewind();
    check_counters("errors, second failure after a rewind");

    stale_tag();
  endtask

  // post one entry and wait for the read that covers it
  task automatic post_single_read(input int cls, input int length = 64);
    int reads_before;
    longint start;
    reads_before = class_reads[cls];
    post_frame(cls, length, 0);
    commit(cls);
    start = cycle;
    while (class_reads[cls] == reads_before) begin
      wait_core(1);
      if (cycle - start > 2000) begin
        bench::fail($sformatf("class %0d issued no descriptor read for 2000 cycles with PROD at %0d and CONS at %0d: %s",
                              cls, producer[cls], model_cons[cls], bench::state_summary()));
      end
    end
  endtask

  // Fail one read of a class at the given number, with the given count of younger reads in flight
  // behind it, then issue nine more reads of one entry each, so that the class uses every number
  // again. Other classes stay idle, so that no dropped beat of theirs can free a number of this one.
  task automatic failed_read_round(input int cls, input int number, input int younger);
    int errors_before;
    longint start;
    bench::note($sformatf("errors: class %0d fails its read number %0d with %0d younger reads in flight", cls, number,
                          younger));

    // bring the class to the read number
    while (class_reads[cls] % DESC_READS != number) begin
      post_single_read(cls);
    end
    drain();

    // issue the failing read and the younger ones
    plan_latency[cls] = {300};
    plan_error[cls] = {1'b1};
    for (int i = 0; i < younger; i++) begin
      plan_latency[cls].push_back(500 + 10 * i);
      plan_error[cls].push_back(1'b0);
    end
    errors_before = model_desc_errors[cls];
    for (int i = 0; i <= younger; i++) begin
      post_single_read(cls);
    end

    // wait for the failure before moving PROD again
    start = cycle;
    while (model_desc_errors[cls] == errors_before) begin
      wait_core(4);
      if (cycle - start > 2000) begin
        bench::fail($sformatf("bench: failing descriptor read of class %0d did not complete", cls));
      end
    end
    for (int i = 0; i <= DESC_READS; i++) begin
      post_single_read(cls);
    end
    drain();
  endtask

  // Each class fails at read number 0 and at 4 with six younger reads, and at 6 with two, so that
  // every number is dropped in flight on every class while another number is unused.
  task automatic failed_read_each_class();
    bench::note("errors: a failed descriptor read with one to six younger reads of its class in flight, one class at a time");
    host_in_order = 0;
    host_latency_min = 10;
    host_latency_max = 60;
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    for (int c = 0; c < CLASSES; c++) begin
      failed_read_round(c, 0, 6);
      failed_read_round(c, 4, 6);
      failed_read_round(c, 6, 2);
    end
    for (int c = 0; c < CLASSES; c++) begin
      for (int r = 0; r < DESC_READS; r++) begin
        if (partial_drops[c][r] == 0) begin
          bench::fail($sformatf("bench: class %0d never had its read number %0d dropped in flight with a number unused", c, r));
        end
      end
    end
  endtask

  // Fail a descriptor read of each class with seven younger reads of its class in flight, until
  // on every class a read of each number has been dropped in flight. Each commit moves PROD by
  // one entry, so that every read covers one entry. The host completes in issue order after one
  // latency, long enough for the 64 commits of a round, so the failed read always ends first.
  task automatic failed_read_numbers();
    int missing[CLASSES];
    int left;
    bench::note("errors: a failed descriptor read with seven younger reads of its class in flight, on every class");
    host_in_order = 1;
    host_latency_min = 1000;
    host_latency_max = 1000;
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    for (int round = 0; round < 4; round++) begin
      left = 0;
      for (int c = 0; c < CLASSES; c++) begin
        missing[c] = 0;
        for (int r = 0; r < DESC_READS; r++) begin
          if (flight_drops[c][r] == 0) begin
            missing[c]++;
          end
        end
        left += missing[c];
      end
      if (left == 0) begin
        break;
      end

      // move a class on by one read where the read to fail holds the only number still missing
      for (int c = 0; c < CLASSES; c++) begin
        if (missing[c] == 1 && flight_drops[c][class_reads[c] % DESC_READS] == 0) begin
          post_frame(c, 64, 0);
          commit(c);
        end
      end
      drain();

      // fail the next read of each class and issue seven behind it
      for (int c = 0; c < CLASSES; c++) begin
        if (missing[c] > 0) begin
          descriptor_errors_pending[c] = 1;
        end
      end
      for (int i = 0; i < DESC_READS; i++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (missing[c] > 0) begin
            post_frame(c, bench::random_range(64, 200), bench::random_range(0, 2));
            commit(c);
          end
        end
      end
      drain();
    end
    for (int c = 0; c < CLASSES; c++) begin
      bench::note($sformatf("errors: class %0d dropped in flight reads numbered 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", c,
                            flight_drops[c][0], flight_drops[c][1], flight_drops[c][2], flight_drops[c][3],
                            flight_drops[c][4], flight_drops[c][5], flight_drops[c][6], flight_drops[c][7]));
      for (int r = 0; r < DESC_READS; r++) begin
        if (flight_drops[c][r] == 0) begin
          bench::fail($sformatf("bench: class %0d never had its read number %0d dropped in flight", c, r));
        end
      end
    end
    host_in_order = 0;
  endtask

  // Fail a descriptor read of five classes while two younger reads of its class have completed
  // and wait behind it, and one is still in flight. Each read covers one entry and takes its
  // latency from the plan. On odd classes the read in flight fails too, which is counted but
  // rewinds nothing.
  task automatic failed_read_behind_written();
    logic [7:0] chosen;
    int drops_before[CLASSES];
    chosen = 8'b1011_0110;
    bench::note("errors: a failed descriptor read with younger reads of its class written and in flight, on classes 1, 2, 4, 5 and 7");
    host_in_order = 1;
    host_latency_min = 40;
    host_latency_max = 40;
    for (int c = 0; c < CLASSES; c++) begin
      if (chosen[c]) begin
        enable_class(c, 0);
        plan_latency[c] = {400, 30, 900, 30};
        plan_error[c] = {1'b1, 1'b0, 1'(c % 2), 1'b0};
        drops_before[c] = mixed_drops[c];
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (chosen[c]) begin
          post_frame(c, bench::random_range(64, 600), bench::random_range(0, 2));
          commit(c);
        end
      end
    end
    drain();
    for (int c = 0; c < CLASSES; c++) begin
      if (chosen[c]) begin
        if (plan_latency[c].size() > 0) begin
          bench::fail($sformatf("bench: class %0d issued fewer descriptor reads than planned", c));
        end
        if (mixed_drops[c] == drops_before[c]) begin
          bench::fail($sformatf("bench: class %0d had no failed read with younger reads both written and in flight", c));
        end
      end
    end
    host_in_order = 0;
  endtask

  task automatic wait_desc_errors(input int cls, input int count);
    longint start;
    start = cycle;
    while (model_desc_errors[cls] < count) begin
      wait_core(4);
      if (cycle - start > 4000) begin
        bench::fail($sformatf("bench: class %0d has %0d failed descriptor reads, expected %0d", cls,
                              model_desc_errors[cls], count));
      end
    end
  endtask

  // wait until one class has sent its frames and has no descriptor read outstanding
  task automatic drain_class(input int cls);
    longint start;
    start = cycle;
    while (bench::queued_frame(cls, 0) >= 0 || descriptor_outstanding[cls] > 0 ||
           model_cons[cls] != prod_limit[cls]) begin
      wait_core(16);
      if (cycle - start > 40000) begin
        bench::fail($sformatf("class %0d did not drain: %s", cls, bench::state_summary()));
      end
    end
  endtask

  // issue 16 reads of one entry after a round, then check that the plan was used up
  task automatic follow_reads(input int cls);
    for (int i = 0; i < 16; i++) begin
      post_single_read(cls, bench::random_range(64, 600));
    end
    drain_class(cls);
    if (plan_latency[cls].size() > 0) begin
      bench::fail($sformatf("bench: class %0d issued fewer descriptor reads than planned", cls));
    end
  endtask

  // Fail a read of one entry with two younger reads behind it, and fail the re-read of the three
  // entries too while both younger reads are still in flight.
  task automatic failed_reread_round(input int cls);
    int errors_before;
    bench::note($sformatf("errors: class %0d fails the first read after its rewind as well", cls));
    drain_class(cls);
    plan_latency[cls] = {300, 700, 700, 60};
    plan_error[cls] = {1'b1, 1'b0, 1'b0, 1'b1};
    errors_before = model_desc_errors[cls];
    for (int i = 0; i < 3; i++) begin
      post_single_read(cls, bench::random_range(64, 600));
    end
    wait_desc_errors(cls, errors_before + 2);
    follow_reads(cls);
  endtask

  // Hold the host request port while a failing read is in flight, and post one entry at a time so
  // that up to three reads of the class wait in the block's request, descriptor request and pick
  // registers when the failed beat arrives. The port opens the given count of cycles after the
  // failed beat, and the waiting reads reach the host after the rewind as late reads, each of
  // which takes 900 cycles. Then the re-read fails, or the read after it, while the late reads are
  // still outstanding. On odd classes the last late read fails as well. With other classes busy,
  // their reads can take the block's registers first, so a round has from none to three late reads.
  task automatic late_read_round(input int cls, input bit reread_fails, input int held, input int release_delay,
                                 input bit busy);
    int errors_before;
    int late_before;
    int late;
    longint start;
    string failing;
    failing = "read after the re-read";
    if (reread_fails) begin
      failing = "re-read";
    end
    bench::note($sformatf("errors: class %0d fails its %s with %0d reads held, port open %0d cycles after the failure, other classes %s",
                          cls, failing, held, release_delay, busy ? "busy" : "idle"));
    drain_class(cls);
    plan_latency[cls] = {300};
    plan_error[cls] = {1'b1};
    late_latency[cls] = 900;
    late_failing[cls] = (cls % 2 == 1) ? held : 0;
    late_in_round[cls] = 0;
    reread_latency[cls] = 60;
    reread_error[cls] = reread_fails;
    errors_before = model_desc_errors[cls];
    late_before = late_reads;
    post_single_read(cls, bench::random_range(64, 600));

    // hold requests across the failure, and PROD of the busy classes
    feeders_hold = busy;
    host_ready_percent = 0;
    wait_core(4);
    for (int i = 0; i < held; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
      commit(cls);
      wait_core(30);
    end
    wait_desc_errors(cls, errors_before + 1);
    wait_core(release_delay);
    host_ready_percent = 100;
    feeders_hold = 0;

    // late reads, then the re-read
    start = cycle;
    while (rewound[cls]) begin
      wait_core(1);
      if (cycle - start > 4000) begin
        bench::fail($sformatf("class %0d issued no read from its rewind point: %s", cls, bench::state_summary()));
      end
    end
    late = late_reads - late_before;
    late_rounds[busy][(late > 4) ? 4 : late]++;
    bench::note($sformatf("errors: class %0d had %0d late reads", cls, late));
    if (!reread_fails) begin
      plan_latency[cls] = {60};
      plan_error[cls] = {1'b1};
      post_single_read(cls, bench::random_range(64, 600));
    end
    wait_desc_errors(cls, errors_before + 2);
    late_latency[cls] = 0;
    reread_latency[cls] = 0;
    follow_reads(cls);
  endtask

  // Each chosen class fails its re-read once with reads dropped in flight. Then it fails its
  // re-read and a later read with late reads outstanding, in rounds that hold one to three reads,
  // open the port at several delays after the failed beat, and run with the other classes idle,
  // then busy.
  task automatic failed_read_after_rewind();
    int chosen[4] = '{0, 3, 5, 6};
    int delays[5] = '{0, 1, 3, 8, 40};
    int rereads_before[CLASSES];
    int behind_before[CLASSES];
    int cls;
    int round;
    bench::note("errors: a second failure after a rewind, on classes 0, 3, 5 and 6");
    host_in_order = 0;
    host_latency_min = 10;
    host_latency_max = 60;
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
      rereads_before[c] = reread_failures[c];
      behind_before[c] = late_behind_failures[c];
    end
    foreach (chosen[i]) begin
      failed_reread_round(chosen[i]);
    end
    round = 0;
    for (int busy = 0; busy < 2; busy++) begin
      if (busy) begin
        bench::note("errors: late-read rounds with classes 1, 2, 4 and 7 busy");
        feed_min_length = 64;
        feed_max_length = 600;
        start_feeders(8'b1001_0110, 100000);
      end
      foreach (chosen[i]) begin
        for (int held = 1; held <= 3; held++) begin
          late_read_round(chosen[i], round % 2 == 0, held, delays[round % 5], busy);
          round++;
        end
      end
      if (busy) begin
        stop_feeders();
        drain();
      end
    end

    // check that every sub-case arose
    bench::note($sformatf("errors: late-read rounds by late reads 0 to 3, other classes idle: %0d %0d %0d %0d, busy: %0d %0d %0d %0d",
                          late_rounds[0][0], late_rounds[0][1], late_rounds[0][2], late_rounds[0][3],
                          late_rounds[1][0], late_rounds[1][1], late_rounds[1][2], late_rounds[1][3]));
    foreach (chosen[i]) begin
      cls = chosen[i];
      bench::note($sformatf("errors: class %0d failed %0d first reads after a rewind and %0d reads with late reads outstanding",
                            cls, reread_failures[cls] - rereads_before[cls], late_behind_failures[cls] - behind_before[cls]));
      if (reread_failures[cls] - rereads_before[cls] < 2) begin
        bench::fail($sformatf("bench: class %0d failed %0d first reads after a rewind, planned at least 2", cls,
                              reread_failures[cls] - rereads_before[cls]));
      end
      if (late_behind_failures[cls] - behind_before[cls] < 2) begin
        bench::fail($sformatf("bench: class %0d failed %0d reads with late reads outstanding, planned at least 2", cls,
                              late_behind_failures[cls] - behind_before[cls]));
      end
    end
    for (int late = 1; late <= 3; late++) begin
      if (late_rounds[0][late] == 0) begin
        bench::fail($sformatf("bench: no late-read round with the other classes idle had %0d late reads", late));
      end
    end

    // With the other classes busy, the request register mostly holds one of their frame reads when
    // the port closes, so rounds with three late reads are rare.
    if (late_rounds[1][1] == 0 || late_rounds[1][2] + late_rounds[1][3] == 0) begin
      bench::fail("bench: the late-read rounds with the other classes busy had not both one and more late reads");
    end
  endtask

  // the rewind-failure case of the errors run alone
  task automatic test_rewind();
    host_latency_min = 10;
    host_latency_max = 60;
    power_up();
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    failed_read_after_rewind();
    check_counters("rewind");
  endtask

  task automatic test_pause();
    logic [31:0] data;
    longint start;
    int seen_before[CLASSES];
    host_latency_min = 60;
    host_latency_max = 160;
    host_gap_percent = 5;
    power_up();
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    write_class(1, QUOTA, 40);
    quota_of[1] = 40;
    write_class(7, QUOTA, 24);
    quota_of[7] = 24;

    bench::note("pause: fetch floor of a class paused before it is enabled");
    pause_classes(8'b0011_1000, 65535);
    wait_core(20);
    check_status();
    write_class(3, FLOOR, 3);
    write_class(4, FLOOR, 0);
    write_class(5, FLOOR, 20);
    for (int c = 3; c <= 5; c++) begin
      enable_class(c, 0);
      for (int i = 0; i < 20; i++) begin
        post_frame(c, bench::random_range(64, 600), bench::random_range(0, 1));
      end
      commit(c);
    end
    wait_core(800);
    check_floor(3, 3);
    check_floor(4, 0);
    check_floor(5, 16);
    if (class_frames_seen[3] + class_frames_seen[4] + class_frames_seen[5] != 0) begin
      bench::fail("a frame of a paused class was sent");
    end

    bench::note("pause: park a 9600-byte frame in the middle of its reads");
    enable_class(0, 0);
    enable_class(1, 0);
    enable_class(2, 0);
    for (int i = 0; i < 6; i++) begin
      post_frame(1, 9600, i % 3);
    end
    commit(1);
    start_feeders(8'b0000_0101, 40);
    wait_reads_of_class(1, 5);
    pause_classes(8'b0000_0010, 65535);
    for (int c = 0; c < CLASSES; c++) begin
      seen_before[c] = class_frames_seen[c];
    end
    wait_core(3000);
    check_status();
    if (class_frames_seen[0] == seen_before[0] || class_frames_seen[2] == seen_before[2]) begin
      bench::fail("classes 0 and 2 stopped while class 1 was paused");
    end
    bench::note("pause: resume the floor classes and the parked class with quanta 0");
    pause_classes(8'b0011_1010, 0);

    bench::note("pause: short pause that expires, reload, and quanta 0 to a running class");
    wait_core(200);
    pause_classes(8'b0000_0001, 500);
    wait_core(300);
    check_status();
    pause_classes(8'b0000_0100, 400);
    wait_rx(150);
    pause_classes(8'b0000_0100, 1500);
    wait_core(600);
    check_status();
    pause_classes(8'b0100_0000, 0);
    begin
      logic [127:0] quanta;
      quanta = '0;
      quanta[16*0 +: 16] = 16'd300;
      quanta[16*6 +: 16] = 16'd65535;
      quanta[16*7 +: 16] = 16'd1;
      pause_handshake(8'b1100_0001, quanta, 1);
    end
    enable_class(6, 0);
    enable_class(7, 0);
    for (int i = 0; i < 8; i++) begin
      post_frame(6, bench::random_range(64, 1500), 1);
      post_frame(7, bench::random_range(64, 1500), 1);
    end
    commit(6);
    commit(7);
    wait_core(1500);
    check_status();
    pause_classes(8'b0100_0000, 0);
    while (feeders_running > 0) begin
      wait_core(100);
    end
    resume_all();
    drain();
    check_status();
    check_counters("pause");

    pause_durations();
    check_counters("pause durations");

    paused_refill();
    check_counters("pause, refill while tags are scarce");

    floor_reads_failing();
    check_counters("pause, failed reads cut at the floor");

    parked_status();
    check_counters("pause, parked flags");

    parked_records();
    check_counters("pause, parked in every frame record");
  endtask

  // descriptor reads of a class that a failure dropped and whose beat is still to come
  function automatic int dropped_outstanding(input int cls);
    int count;
    count = 0;
    foreach (descriptor_reads[i]) begin
      if (descriptor_reads[i].cls == cls && descriptor_reads[i].dropped) begin
        count++;
      end
    end
    return count;
  endfunction

  // ring entry of a logged descriptor read
  function automatic int logged_entry(input int index);
    return int'((descriptor_log[index].address - ring_address[descriptor_log[index].cls]) >> 3);
  endfunction

  // A paused class reads the first of three posted entries alone at its floor, resumes and reads
  // the other two, and the floor read fails. Its younger reads complete with the given latencies,
  // before the failure or after it, and must be dropped either way. An older read of the given
  // entries may be in flight across the failure, with FLOOR one above it. The class is paused
  // again before the failure or just after its re-read leaves, so that CONS can be read before
  // any frame of the class is fetched.
  task automatic floor_read_fails(input int cls, input int line_offset, input int older, input int younger_latency[$],
                                  input bit paused_at_failure);
    int base;
    int floor_entry;
    int first_log;
    int reads_before;
    int errors_before;
    int frames_before;
    int entries;
    int reread_entries;
    logic [7:0] mask;
    logic [31:0] data;
    longint start;
    string latencies;
    string state;
    mask = 8'(1 << cls);
    state = "running";
    if (paused_at_failure) begin
      state = "paused";
    end
    latencies = $sformatf("%0d", younger_latency[0]);
    for (int i = 1; i < younger_latency.size(); i++) begin
      latencies = {latencies, $sformatf(" and %0d", younger_latency[i])};
    end
    bench::note($sformatf("pause: class %0d fails a read cut at its floor, %0d entries into a line and %0d above an older read, younger reads end %s cycles after issue, class %s at the failure",
                          cls, line_offset + older, older, latencies, state));

    // bring the fetch index to the line offset
    drain_class(cls);
    while (producer[cls] % 8 != line_offset) begin
      post_frame(cls, 64, 0);
    end
    commit(cls);
    drain_class(cls);
    base = producer[cls];
    floor_entry = base + older;
    errors_before = model_desc_errors[cls];
    frames_before = class_frames_seen[cls];

    // issue the older read, which ends after the failure
    if (older > 0) begin
      plan_latency[cls] = {700};
      plan_error[cls] = {1'b0};
      reads_before = class_reads[cls];
      for (int i = 0; i < older; i++) begin
        post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
      end
      commit(cls);
      start = cycle;
      while (class_reads[cls] == reads_before) begin
        wait_core(1);
        if (cycle - start > 2000) begin
          bench::fail($sformatf("class %0d issued no read of entries %0d to %0d", cls, base, floor_entry - 1));
        end
      end
    end

    // pause with FLOOR one above the older read and post three entries
    write_class(cls, FLOOR, older + 1);
    pause_classes(mask, 65535);
    wait_core(8);
    plan_latency[cls] = {300};
    plan_error[cls] = {1'b1};
    foreach (younger_latency[i]) begin
      plan_latency[cls].push_back(younger_latency[i]);
      plan_error[cls].push_back(1'b0);
    end
    reread_latency[cls] = 800;
    reread_error[cls] = 0;
    reads_before = class_reads[cls];
    first_log = descriptor_log.size();
    for (int i = 0; i < 3; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end
    commit(cls);

    // check the read at the floor
    start = cycle;
    while (class_reads[cls] == reads_before) begin
      wait_core(1);
      if (cycle - start > 2000) begin
        bench::fail($sformatf("paused class %0d with FLOOR %0d issued no descriptor read", cls, older + 1));
      end
    end
    wait_core(100);
    if (class_reads[cls] != reads_before + 1 || descriptor_log[first_log].entries != 1 ||
        logged_entry(first_log) != floor_entry % bench::ring_entries(cls)) begin
      bench::fail($sformatf("paused class %0d with FLOOR %0d issued %0d reads, the first of %0d entries from entry %0d, expected one read of entry %0d",
                            cls, older + 1, class_reads[cls] - reads_before, descriptor_log[first_log].entries,
                            logged_entry(first_log), floor_entry % bench::ring_entries(cls)));
    end

    // resume and read the other two entries
    pause_classes(mask, 0);
    start = cycle;
    while (fetch_next[cls] != floor_entry + 3) begin
      wait_core(1);
      if (cycle - start > 2000) begin
        bench::fail($sformatf("class %0d did not read entries %0d to %0d after its resume: %s", cls, floor_entry + 1,
                              floor_entry + 2, bench::state_summary()));
      end
    end
    if (class_reads[cls] != reads_before + 1 + younger_latency.size()) begin
      bench::fail($sformatf("class %0d read entries %0d to %0d in %0d reads, expected %0d", cls, floor_entry + 1,
                            floor_entry + 2, class_reads[cls] - reads_before - 1, younger_latency.size()));
    end
    if (paused_at_failure) begin
      pause_classes(mask, 65535);
    end

    // the failure, then the re-read from the floor read's entry
    wait_desc_errors(cls, errors_before + 1);
    start = cycle;
    while (rewound[cls]) begin
      wait_core(1);
      if (cycle - start > 2000) begin
        bench::fail($sformatf("class %0d issued no read from entry %0d after its failure: %s", cls, floor_entry,
                              bench::state_summary()));
      end
    end
    entries = descriptor_log[descriptor_log.size() - 1].entries;
    reread_entries = paused_at_failure ? 1 : 3;
    if (entries != reread_entries) begin
      bench::fail($sformatf("class %0d re-read %0d entries from entry %0d after its failure, expected %0d", cls, entries,
                            floor_entry, reread_entries));
    end
    if (!paused_at_failure) begin
      pause_classes(mask, 65535);
    end

    // CONS once the dropped and older reads have ended, with the re-read still out
    start = cycle;
    while (dropped_outstanding(cls) > 0 || descriptor_outstanding[cls] > 1) begin
      wait_core(1);
      if (cycle - start > 2000) begin
        bench::fail($sformatf("descriptor reads of class %0d did not complete", cls));
      end
    end
    read_class(cls, CONS, data);
    if (data[15:0] !== 16'(floor_entry)) begin
      bench::fail($sformatf("CONS of class %0d reads %0d after its floor read from entry %0d failed and its younger reads ended, expected %0d",
                            cls, data[15:0], floor_entry, 16'(floor_entry)));
    end
    if (descriptor_outstanding[cls] == 0) begin
      bench::fail($sformatf("bench: the re-read of class %0d ended before CONS was read", cls));
    end

    // CONS once every read has ended, with no frame fetched
    wait_class_descriptor_reads(cls);
    read_class(cls, CONS, data);
    if (data[15:0] !== 16'(floor_entry + reread_entries) || model_cons[cls] != floor_entry + reread_entries) begin
      bench::fail($sformatf("CONS of class %0d reads %0d after its failed floor read, expected %0d (model %0d)", cls,
                            data[15:0], 16'(floor_entry + reread_entries), model_cons[cls]));
    end
    if (class_frames_seen[cls] != frames_before) begin
      bench::fail($sformatf("paused class %0d sent %0d frames", cls, class_frames_seen[cls] - frames_before));
    end

    // resume and send the frames in order
    pause_classes(mask, 0);
    drain_class(cls);
    wait_core(50);
    if (class_frames_seen[cls] != frames_before + older + 3 || retired[cls] != floor_entry + 3) begin
      bench::fail($sformatf("class %0d sent %0d frames and retired up to entry %0d after its failed floor read, expected %0d up to %0d",
                            cls, class_frames_seen[cls] - frames_before, retired[cls], older + 3, floor_entry + 3));
    end
    if (model_desc_errors[cls] != errors_before + 1) begin
      bench::fail($sformatf("class %0d counted %0d failed descriptor reads, expected one", cls,
                            model_desc_errors[cls] - errors_before));
    end
    expect_register(bench::class_register(cls, CONS), 32'hFFFF, 32'(floor_entry + 3), "CONS after the failed floor read");
    expect_register(bench::class_register(cls, DONE), 32'hFFFF, 32'(floor_entry + 3), "DONE after the failed floor read");
    expect_register(bench::class_register(cls, DESC_ERRORS), 32'hFFFF_FFFF, 32'(model_desc_errors[cls]),
                    "DESC_ERRORS after the failed floor read");
    write_class(cls, FLOOR, 2);
  endtask

  // The message model's trace first: the younger read ends good after the failure of a read cut
  // at the floor. Then younger reads written before the failure, failures while the class is
  // paused again, a floor read two entries before its line end, whose younger reads are split at
  // the line, and floor reads above an older read that ends after the failure.
  task automatic floor_reads_failing();
    bench::note("pause: a read cut at the fetch floor fails");
    host_in_order = 0;
    floor_read_fails(6, 2, 0, {600}, 0);
    floor_read_fails(6, 4, 0, {40}, 0);
    floor_read_fails(0, 1, 0, {600}, 1);
    floor_read_fails(0, 6, 0, {40, 600}, 1);
    floor_read_fails(6, 0, 2, {600}, 0);
    floor_read_fails(6, 1, 2, {40}, 0);
  endtask

  // Two paused classes refill their slots while frame reads of the other classes hold nearly every
  // tag. Class 2 has FLOOR 16 and reaches a point where only three slots are free in the middle of
  // a line, which it may read only while tags are spare. Class 3 has FLOOR 12 and cuts its second
  // read at the floor, which it may do whatever the tag count.
  task automatic paused_refill();
    int reads_before;
    int scarce;
    longint start;
    bench::note("pause: paused classes refill their slots while tags are scarce");
    write_class(2, FLOOR, 16);
    write_class(3, FLOOR, 12);

    // leave each class's fetch index three entries into a line
    for (int c = 2; c <= 3; c++) begin
      while (producer[c] % 8 != 3) begin
        post_frame(c, 64, 0);
      end
      commit(c);
    end
    drain();

    // fill the tags with frame reads of the other classes
    host_latency_min = 400;
    host_latency_max = 400;
    start_feeders(8'b1111_0011, 100000);
    wait_core(1500);
    pause_classes(8'b0000_1100, 65535);
    wait_core(40);
    reads_before = class_reads[2];
    for (int c = 2; c <= 3; c++) begin
      for (int i = 0; i < 20; i++) begin
        post_frame(c, 64, 0);
      end
      commit(c);
    end

    // count the cycles in which tags are certainly scarce once class 2 has read to its line ends
    start = cycle;
    while (class_reads[2] < reads_before + 2) begin
      wait_core(1);
      if (cycle - start > 2000) begin
        bench::fail("bench: paused class 2 did not read the rest of its lines");
      end
    end
    scarce = 0;
    for (int i = 0; i < 1000; i++) begin
      wait_core(1);
      if (tags_low[(cycle - 2) % HISTORY] > 64 - SPARE_TAGS) begin
        scarce++;
      end
    end
    bench::note($sformatf("pause: tags scarce in %0d of 1000 cycles while paused class 2 had three slots free, %0d reads of class 2 since",
                          scarce, class_reads[2] - reads_before));
    if (scarce < 500) begin
      bench::fail($sformatf("bench: tags were scarce in only %0d of 1000 cycles", scarce));
    end

    stop_feeders();
    host_latency_min = 60;
    host_latency_max = 160;
    pause_classes(8'b0000_1100, 0);
    drain();
  endtask

  // Pause every class at once with quanta that set each timer bit up to 13 in some class and clear
  // it in another, and read STATUS until the last pause has ended. A class must read paused
  // from the synchronizer latency after pause_ack rises up to its quanta in receive cycles, and
  // running from that latency after the quanta have run out.
  task automatic pause_durations();
    logic [127:0] quanta;
    logic [31:0] data;
    logic [15:0] values[CLASSES];
    realtime latency;
    realtime issued;
    realtime returned;
    realtime last_expiry;
    realtime first_running[CLASSES];
    int reads;
    values = '{16'h2000, 16'h1555, 16'h0AAA, 16'h2555, 16'h0F0F, 16'h00F0, 16'h0108, 16'h2AAA};
    bench::note("pause: timers of every class loaded at once, STATUS read until each pause ends");
    for (int c = 0; c < CLASSES; c++) begin
      if (bench::class_paused_now(c)) begin
        bench::fail($sformatf("bench: class %0d is still paused before the timer check", c));
      end
      quanta[16*c +: 16] = values[c];
      first_running[c] = -1.0;
    end
    pause_handshake(8'hFF, quanta, 0);

    // Three core cycles of synchronizer and one configuration cycle of register sampling.
    latency = 3 * core_period_ns + 2 * core_period_ns;
    last_expiry = 0.0;
    for (int c = 0; c < CLASSES; c++) begin
      if (pause_expiry[c] > last_expiry) begin
        last_expiry = pause_expiry[c];
      end
    end
    reads = 0;
    while ($realtime < last_expiry + 4 * latency) begin
      issued = $realtime;
      axi_read(REG_STATUS, data);
      returned = $realtime;
      reads++;
      for (int c = 0; c < CLASSES; c++) begin
        if (issued > pause_start[c] + latency && returned < pause_expiry[c] && data[c] !== 1'b1) begin
          bench::fail($sformatf("STATUS %b read from %0.3f to %0.3f ns: class %0d runs, but its %0d quanta from %0.3f ns last until %0.3f ns",
                                data[7:0], issued, returned, c, values[c], pause_start[c], pause_expiry[c]));
        end
        if (issued > pause_expiry[c] + latency && data[c] !== 1'b0) begin
          bench::fail($sformatf("STATUS %b read from %0.3f to %0.3f ns: class %0d is still paused, but its %0d quanta from %0.3f ns ended at %0.3f ns",
                                data[7:0], issued, returned, c, values[c], pause_start[c], pause_expiry[c]));
        end
        if (data[c] === 1'b0 && first_running[c] < 0.0) begin
          first_running[c] = returned;
        end
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      bench::note($sformatf("pause: class %0d, %0d quanta, read running %0.1f receive cycles after pause_ack rose",
                            c, values[c], (first_running[c] - pause_start[c]) / RX_PERIOD_NS));
    end
    bench::note($sformatf("pause: %0d reads of STATUS", reads));
    check_status();
  endtask

  // wait until the given reads of a frame have been offered to the host
  task automatic wait_offered(input int frame, input int reads);
    longint start;
    start = cycle;
    while (!offered_reads.exists(frame) || (offered_reads[frame] & reads) != reads) begin
      wait_core(1);
      if (cycle - start > 5000) begin
        bench::fail($sformatf("reads %b of frame %0d never offered", reads, frame));
      end
    end
  endtask

  // hold the request port from the cycle after a descriptor read of the class is taken
  task automatic hold_port_after_descriptor(input int cls);
    longint start;
    start = cycle;
    while (descriptor_outstanding[cls] == 0) begin
      wait_core(1);
      if (cycle - start > 5000) begin
        bench::fail($sformatf("no descriptor read of class %0d", cls));
      end
    end
    host_ready_percent = 0;
  endtask

  // Read STATUS and compare every class's parked flag with the model, which must decide the given
  // class and agree with the case
  task automatic expect_parked(input int cls, input bit paused, input bit parked, input int quota_state,
                               input string when);
    logic [31:0] data;
    realtime read_start;
    realtime now;
    int model;
    read_start = $realtime;
    axi_read(REG_STATUS, data);
    now = $realtime;
    for (int c = 0; c < CLASSES; c++) begin
      model = bench::expected_parked(c, read_start, now, c == cls ? quota_state : QUOTA_UNKNOWN);
      if (c == cls && model != int'(parked)) begin
        bench::fail($sformatf("bench: parked model gives %0d for class %0d %s, the case expects %0d", model, c, when,
                              parked));
      end
      if (model >= 0 && data[8 + c] !== 1'(model)) begin
        bench::fail($sformatf("STATUS %h %s: class %0d reads parked %b, model %0d", data, when, c, data[8 + c], model));
      end
      if (model >= 0) begin
        parked_checked[model]++;
      end
    end
    if (data[cls] !== paused) begin
      bench::fail($sformatf("STATUS %h %s: class %0d reads paused %b, expected %0d", data, when, cls, data[cls], paused));
    end
    bench::note($sformatf("pause: class %0d, STATUS %h %s", cls, data, when));
  endtask

  // A frame of four reads is parked after its first read, with the request port held from that read
  // on, so that no read can issue until the port opens. STATUS must read it parked during the pause
  // and after it, and clear once the next read is offered.
  task automatic park_one_class(input int cls);
    int frame;
    enable_class(cls, 0);
    frame = frame_table.size();
    post_frame(cls, 2048, 0);
    commit(cls);
    hold_port_after_descriptor(cls);
    wait_offered(frame, 1);
    wait_core(30);
    expect_parked(cls, 0, 0, QUOTA_UNKNOWN, "with its frame in mid-fetch and the class running");
    pause_classes(8'(1 << cls), 800);
    wait_core(40);
    expect_parked(cls, 1, 1, QUOTA_UNKNOWN, "while paused in mid-fetch");
    wait_rx(800);
    wait_core(40);
    expect_parked(cls, 0, 1, QUOTA_ROOM, "after the pause, before the next read");
    host_ready_percent = 100;
    wait_offered(frame, 2);
    wait_core(30);
    expect_parked(cls, 0, 0, QUOTA_UNKNOWN, "after the next read");
    drain();
  endtask

  // With pacing holding egress behind a primer frame, a class with QUOTA 4 holds a ready frame of
  // two pages and the first two pages of a frame of four. Paused after that frame's first read, it
  // reads parked. Once the pause is over it holds its whole quota, so the flag clears although the
  // frame's next read has not been offered.
  task automatic park_at_quota(input int cls, input int primer);
    int ready_frame;
    int frame;
    int sent;
    longint start;
    bench::note($sformatf("pause: STATUS parked flag of class %0d, which holds its whole quota after the pause", cls));
    write_class(cls, QUOTA, 4);
    quota_of[cls] = 4;
    axi_write(REG_PACE_GAIN, 32'd1);
    axi_write(REG_CONTROL, 32'd1);
    enable_class(primer, 0);
    enable_class(cls, 0);
    sent = class_frames_seen[primer];
    post_frame(primer, 1500, 0);
    commit(primer);
    start = cycle;
    while (class_frames_seen[primer] == sent) begin
      wait_core(8);
      if (cycle - start > 5000) begin
        bench::fail($sformatf("primer frame not sent: %s", bench::state_summary()));
      end
    end

    // load a ready frame and start the next
    sent = class_frames_seen[cls];
    ready_frame = frame_table.size();
    post_frame(cls, 512, 0);
    frame = frame_table.size();
    post_frame(cls, 1024, 0);
    commit(cls);
    wait_offered(frame, 1);
    start = cycle;
    while (frame_table[ready_frame].reads_done == 0) begin
      wait_core(8);
      if (cycle - start > 5000) begin
        bench::fail($sformatf("frame %0d never completed", ready_frame));
      end
    end
    wait_core(40);
    expect_parked(cls, 0, 0, QUOTA_UNKNOWN, "with a ready frame and the next in mid-fetch");

    // pause in mid-fetch, then let the pause run out
    pause_classes(8'(1 << cls), 800);
    wait_core(40);
    expect_parked(cls, 1, 1, QUOTA_UNKNOWN, "while paused in mid-fetch at its quota");
    wait_rx(800);
    wait_core(40);
    expect_parked(cls, 0, 0, QUOTA_FULL, "after the pause, at its quota");
    if (offered_reads[frame] != 1 || class_frames_seen[cls] != sent) begin
      bench::fail($sformatf("class %0d moved while pacing held egress: reads %b offered, %0d frames sent", cls,
                            offered_reads[frame], class_frames_seen[cls] - sent));
    end

    // release egress and restore the quota
    axi_write(REG_CONTROL, 32'd0);
    axi_write(REG_PACE_GAIN, 32'd160);
    drain();
    write_class(cls, QUOTA, 32);
    quota_of[cls] = 32;
  endtask

  // A class whose frame is loaded but has offered no read does not park. The request port is held
  // with a read of another class in it, the class loads its frame once a first pause ends, and is
  // paused again before it can issue. FLOOR 2 lets the paused class fetch the descriptor.
  task automatic park_unstarted(input int cls, input int other);
    int frame;
    int held_frame;
    write_class(cls, FLOOR, 2);
    enable_class(cls, 0);
    enable_class(other, 0);
    pause_classes(8'(1 << cls), 65535);
    frame = frame_table.size();
    post_frame(cls, 2048, 0);
    commit(cls);
    wait_class_descriptor_reads(cls);
    held_frame = frame_table.size();
    post_frame(other, 1024, 0);
    commit(other);
    hold_port_after_descriptor(other);
    wait_offered(held_frame, 1);

    // resume, load the frame and pause again
    pause_classes(8'(1 << cls), 0);
    wait_core(100);
    pause_classes(8'(1 << cls), 65535);
    wait_core(40);
    expect_parked(cls, 1, 0, QUOTA_UNKNOWN, "while paused with its frame loaded and no read offered");
    if (offered_reads.exists(frame)) begin
      bench::fail($sformatf("class %0d offered a read while the port held another", cls));
    end
    pause_classes(8'(1 << cls), 0);
    host_ready_percent = 100;
    drain();
  endtask

  // Park a frame on each class in turn. Then a frame of one read, whose last read has issued, and
  // its ready frame, must read 0 while the class is paused.
  task automatic parked_status();
    int cls;
    int frame;
    int sent;
    longint start;
    bench::note("pause: STATUS parked flags of a frame parked in mid-fetch, on each class");
    resume_all();
    drain();
    for (int c = 0; c < CLASSES; c++) begin
      park_one_class(c);
    end
    park_at_quota(2, 3);
    bench::note("pause: STATUS parked flags of a class paused before its frame's first read, on each class");
    for (int c = 0; c < CLASSES; c++) begin
      park_unstarted(c, (c + 1) % CLASSES);
    end

    cls = 4;
    bench::note("pause: STATUS parked flags of a paused class whose frame has issued its last read");
    frame = frame_table.size();
    post_frame(cls, 512, 0);
    commit(cls);
    hold_port_after_descriptor(cls);
    wait_offered(frame, 1);
    wait_core(30);
    pause_classes(8'(1 << cls), 3000);
    wait_core(40);
    expect_parked(cls, 1, 0, QUOTA_UNKNOWN, "while paused after the last read of its frame");
    sent = class_frames_seen[cls];
    host_ready_percent = 100;
    start = cycle;
    while (frame_table[frame].reads_done == 0) begin
      wait_core(8);
      if (cycle - start > 5000) begin
        bench::fail($sformatf("frame %0d never completed", frame));
      end
    end
    wait_core(100);
    expect_parked(cls, 1, 0, QUOTA_UNKNOWN, "while paused with its frame ready");
    if (class_frames_seen[cls] != sent) begin
      bench::fail($sformatf("class %0d sent a frame while paused", cls));
    end
    pause_classes(8'(1 << cls), 0);
    drain();
  endtask

  task automatic check_floor(input int cls, input int floor_value);
    logic [31:0] data;
    axi_read(bench::class_register(cls, CONS), data);
    foreach (descriptor_log[i]) begin
      if (descriptor_log[i].cls == cls && descriptor_log[i].entries > floor_value) begin
        bench::fail($sformatf("paused class %0d with floor %0d read %0d descriptors at once", cls, floor_value,
                       descriptor_log[i].entries));
      end
    end
    bench::note($sformatf("pause: class %0d with floor %0d holds CONS %0d while paused", cls, floor_value, data[15:0]));
    // the frame fetch may also hold a descriptor beyond a parked frame
    if (int'(data[15:0]) < floor_value || int'(data[15:0]) > floor_value + 2) begin
      bench::fail($sformatf("paused class %0d with floor %0d fetched %0d descriptors", cls, floor_value, data[15:0]));
    end
  endtask

  task automatic wait_reads_of_class(input int cls, input int count);
    int seen;
    longint start;
    start = cycle;
    forever begin
      seen = 0;
      foreach (frame_table[i]) begin
        if (frame_table[i].cls == cls && !frame_table[i].flushed) begin
          seen += $countones(frame_table[i].reads_seen);
        end
      end
      if (seen >= count) begin
        break;
      end
      wait_core(2);
      if (cycle - start > 20000) begin
        bench::fail($sformatf("class %0d issued only %0d reads", cls, seen));
      end
    end
  endtask

  task automatic restart_after_core_reset();
    for (int c = 0; c < CLASSES; c++) begin
      write_class(c, PROD, 0);
    end
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
  endtask

  task automatic reprogram_all();
    logic [31:0] data;
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < CLASSES; c++) begin
      // descriptors between CONS and the old PROD were never fetched and are abandoned
      axi_read(bench::class_register(c, CONS), data);
      if (data[15:0] !== 16'(model_cons[c])) begin
        bench::fail($sformatf("CONS of class %0d reads %0d after the configuration reset, model %0d", c, data[15:0],
                       model_cons[c]));
      end
      bench::abandon_after(c, int'(data[15:0]));
      producer[c] = int'(data[15:0]);
      fetch_next[c] = producer[c];
      chain_next[c] = producer[c];
      commit(c);
    end
  endtask

  task automatic wait_no_descriptor_reads();
    bit busy;
    forever begin
      busy = 0;
      for (int c = 0; c < CLASSES; c++) begin
        if (descriptor_outstanding[c] > 0) begin
          busy = 1;
        end
      end
      if (!busy) begin
        break;
      end
      wait_core(4);
    end
    wait_core(20);
  endtask

  task automatic wait_stale_drained();
    longint start;
    start = cycle;
    while (bench::stale_reads() > 0) begin
      wait_core(8);
      if (cycle - start > 50000) begin
        bench::fail("stale completions never delivered");
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic epoch_before;
    host_latency_min = 20;
    host_latency_max = 300;
    host_gap_percent = 10;
    host_ready_percent = 90;
    power_up();
    default_classes();
    cfg_reset_reads();
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, c == 2);
    end
    feed_min_length = 64;
    feed_max_length = 2000;
    feed_batch = 2;

    bench::note("resets: core reset alone in mid-traffic");
    start_feeders(8'hFF, 1000);
    wait_core(1500);
    stop_feeders();
    for (int c = 0; c < CLASSES; c++) begin
      disable_class(c, c == 2);
    end
    if (bench::current_reads() == 0) begin
      bench::fail("bench: no reads outstanding at the core reset");
    end
    pulse_resets(1, 0, 0, 1);
    restart_after_core_reset();
    start_feeders(8'hFF, 1000);
    wait_stale_drained();
    wait_core(800);
    stop_feeders();
    drain();
    check_counters("core reset");
    parked_core_reset(3);
    check_counters("core reset while parked");

    bench::note("resets: configuration reset with reads outstanding");
    host_latency_min = 250;
    host_latency_max = 400;
    start_feeders(8'hFF, 1000);
    wait_core(1200);
    stop_feeders();
    epoch_before = epoch_expected;
    if (bench::current_reads() == 0) begin
      bench::fail("bench: no reads outstanding at the configuration reset");
    end
    pulse_resets(0, 1, 0, 1);
    for (int c = 0; c < CLASSES; c++) begin
      class_on[c] = 0;
    end
    expect_register(REG_CONTROL, 32'h1, 32'h1, "CONTROL after the configuration reset");
    expect_register(REG_PACE_GAIN, 32'hFFFF, 32'd160, "PACE_GAIN after the configuration reset");
    for (int c = 0; c < CLASSES; c++) begin
      expect_register(bench::class_register(c, CLASS_CTRL), 32'h3, 32'h0, "CLASS_CTRL after the configuration reset");
      expect_register(bench::class_register(c, PROD), 32'hFFFF, 32'h0, "PROD after the configuration reset");
      expect_register(bench::class_register(c, QUOTA), 32'h1FF, 32'd32, "QUOTA after the configuration reset");
    end
    wait_no_descriptor_reads();
    host_latency_min = 20;
    host_latency_max = 300;
    reprogram_all();
    drain();
    if (epoch_expected !== epoch_before) begin
      bench::fail("bench: epoch changed across the configuration reset");
    end
    check_counters("configuration reset");
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    quota_drop_reset();

    bench::note("resets: receive reset with classes paused");
    pause_classes(8'b0000_1111, 65535);
    start_feeders(8'hFF, 1000);
    wait_core(1000);
    check_status();
    pulse_resets(0, 0, 1, 1);
    wait_core(40);
    check_status();
    wait_core(800);
    stop_feeders();
    drain();
    check_counters("receive reset");

    bench::note("resets: all resets together");
    start_feeders(8'hFF, 1000);
    wait_core(1000);
    stop_feeders();
    for (int c = 0; c < CLASSES; c++) begin
      disable_class(c, 0);
    end
    wait_stale_drained();
    pause_classes(8'b0011_0000, 65535);
    pulse_resets(1, 1, 1, 1);
    wait_no_descriptor_reads();
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    start_feeders(8'hFF, 1000);
    wait_stale_drained();
    wait_core(800);
    stop_feeders();
    drain();
    check_status();
    check_counters("all resets");
  endtask

  // a reset in each cycle of a pause handshake and of an AXI write
  task automatic test_handshake_resets();
    logic [31:0] data;
    host_latency_min = 10;
    host_latency_max = 60;
    power_up();
    counters_exact = 0;

    for (int offset = 0; offset < 12; offset++) begin
      bench::note($sformatf("handshake resets: receive reset %0d receive cycles into a pause handshake", offset));
      fork
        pause_handshake(8'b0000_0010, {8{16'd3000}}, 0);
        begin
          wait (pause_req === 1'b1);
          wait_rx(offset);
          pulse_resets(0, 0, 1, 0);
        end
      join
      wait_rx(30);
      check_status();
      pause_handshake(8'b0000_0010, 128'd0, 0);
      wait_rx(30);
      check_status();
    end

    for (int offset = 0; offset < 14; offset++) begin
      bench::note($sformatf("handshake resets: core reset %0d core cycles into a pause handshake", offset));
      fork
        pause_handshake(8'b0000_0100, {8{16'd3000}}, 0);
        begin
          wait (pause_req === 1'b1);
          wait_core(offset);
          pulse_resets(1, 0, 0, 0);
        end
      join
      wait_rx(30);
      check_status();
      pause_handshake(8'b0000_0100, 128'd0, 0);
      wait_rx(30);
      check_status();
    end

    for (int offset = 0; offset < 8; offset++) begin
      bench::note($sformatf("handshake resets: configuration reset %0d cycles into an AXI write", offset));
      fork
        write_class(1, QUANTUM, 32'h0000_0777);
        begin
          wait (axi_awvalid === 1'b1 || axi_wvalid === 1'b1);
          wait_cfg(offset);
          pulse_resets(0, 1, 0, 1);
        end
      join
      expect_register(bench::class_register(1, QUANTUM), 32'hFFFF, 32'd2048, "QUANTUM after a reset during its write");
      expect_register(bench::class_register(2, QUANTUM), 32'hFFFF, 32'd2048, "QUANTUM after the configuration reset");
    end

    bench::note("handshake resets: traffic after the sweeps");
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    sync_all_rings();
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    for (int i = 0; i < 6; i++) begin
      for (int c = 0; c < CLASSES; c++) begin
        post_frame(c, bench::random_range(64, 1200), bench::random_range(0, 2));
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      commit(c);
    end
    drain();
    check_counters("handshake resets");
  endtask

  task automatic sync_all_rings();
    for (int c = 0; c < CLASSES; c++) begin
      sync_ring(c);
    end
  endtask

  // pacing rate over frames that start in a window of the egress log
  task automatic measure_pacing(input int gain, input string label);
    int first;
    int last;
    longint cycles;
    longint bytes;
    real rate;
    real target;
    egress_log.delete();
    axi_write(REG_PACE_GAIN, 32'(gain));
    axi_write(REG_CONTROL, 32'd1);
    start_feeders(8'b0111_1000, 100000);
    while (egress_log.size() < 40) begin
      wait_core(50);
    end
    first = egress_log.size() - 1;
    wait_core(4000);
    last = egress_log.size() - 1;
    stop_feeders();
    cycles = bench::egress_rate_window(first, last, bytes);
    rate = real'(bytes) / real'(cycles);
    target = gain / 3.0;
    $display("FIGURE %s %0.4f", label, 100.0 * rate / target);
    bench::note($sformatf("pacing: gain %0d, %0d bytes with overhead in %0d cycles, %0.4f bytes per cycle, target %0.4f",
                   gain, bytes, cycles, rate, target));
    if (rate > target * 1.001 || rate < target * 0.999) begin
      bench::fail($sformatf("pacing at gain %0d gives %0.4f bytes per cycle, %0.3f%% off %0.4f", gain, rate,
                     100.0 * (rate - target) / target, target));
    end
    axi_write(REG_CONTROL, 32'd0);
    drain();
  endtask

  task automatic test_pacing();
    int gap;
    int worst_gap;
    int first_short;
    host_latency_min = 64;
    host_latency_max = 64;
    host_in_order = 1;
    feed_idle_percent = 0;
    power_up();
    default_classes(6);

    bench::note("pacing: load a strict class of long frames and a class of short frames behind a primer");
    axi_write(REG_PACE_GAIN, 32'd1);
    configure_class(1, 64'h0000_0040_0100_0000, 4, 1, 2048, 32, 2);
    for (int c = 0; c < 3; c++) begin
      enable_class(c, c == 1);
    end
    post_frame(0, 1500, 0);
    commit(0);
    while (class_frames_seen[0] == 0) begin
      wait_core(8);
    end
    egress_log.delete();
    foreach (back_to_back_lengths[i]) begin
      post_frame(1, back_to_back_lengths[i], i % 2);
    end
    for (int i = 0; i < 16; i++) begin
      post_frame(2, (i % 2 == 0) ? 64 : 128, 0);
    end
    commit(1);
    commit(2);
    wait_frames_loaded();
    if (egress_log.size() != 0) begin
      bench::fail("a frame was sent while pacing held egress");
    end
    axi_write(REG_CONTROL, 32'd0);
    drain();
    for (int i = 0; i < back_to_back_lengths.size(); i++) begin
      if (egress_log[i].cls != 1) begin
        bench::fail($sformatf("frame %0d after the primer is of class %0d, expected the strict class 1", i,
                       egress_log[i].cls));
      end
      if (i > 0 && egress_log[i].start_cycle != egress_log[i - 1].end_cycle + 1) begin
        bench::fail($sformatf("idle cycles between frames %0d and %0d of class 1 (%0d and %0d bytes): end in %0d, start in %0d",
                       i - 1, i, egress_log[i - 1].length, egress_log[i].length, egress_log[i - 1].end_cycle,
                       egress_log[i].start_cycle));
      end
    end
    first_short = back_to_back_lengths.size();
    worst_gap = 0;
    for (int i = first_short + 1; i < egress_log.size(); i++) begin
      gap = int'(egress_log[i].start_cycle - egress_log[i - 1].start_cycle);
      if (gap > worst_gap) begin
        worst_gap = gap;
      end
    end
    $display("FIGURE short_frame_start_gap %0d", worst_gap);
    bench::note($sformatf("pacing: frames of 64 and 128 bytes of one class start at most %0d cycles apart", worst_gap));
    // a granted class is masked for at most four cycles, so its next frame starts within five
    if (worst_gap > 5) begin
      bench::fail($sformatf("frames of 64 and 128 bytes of one class start %0d cycles apart", worst_gap));
    end

    bench::note("pacing: default gain");
    feed_mix = 1;
    feed_placement_max = 0;
    feed_batch = 8;
    for (int c = 3; c < 7; c++) begin
      enable_class(c, 0);
    end
    measure_pacing(160, "pace_default_rate_pct");
    bench::note("pacing: gain 100");
    measure_pacing(100, "pace_gain100_rate_pct");
    pacing_starts();
    check_counters("pacing");
  endtask

  task automatic test_workload();
    int first;
    int last;
    longint cycles;
    longint bytes;
    real percent;
    host_latency_min = 64;
    host_latency_max = 64;
    host_in_order = 1;
    host_gap_percent = 0;
    host_ready_percent = 100;
    feed_idle_percent = 0;
    power_up();
    default_classes(6);
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    feed_mix = 1;
    feed_placement_max = 0;
    feed_batch = 8;
    bench::note("workload: frames of 256 bytes and up on eight classes, classes pausing and resuming");
    start_feeders(8'hFF, 100000);
    fork
      pauser(8'b0101_0110, 300, 700, 500);
    join_none
    while (egress_log.size() < 200) begin
      wait_core(50);
    end
    first = egress_log.size() - 1;
    wait_core(workload_cycles);
    last = egress_log.size() - 1;
    cycles = bench::egress_rate_window(first, last, bytes);
    percent = 100.0 * real'(bytes) / (real'(cycles) * 64.0 / 1.2);
    stop_feeders();
    stop_pauser();
    resume_all();
    drain();
    check_counters("workload");
    $display("FIGURE line_rate_pct %0.2f", percent);
    $display("FIGURE cycles %0d", cycle);
    bench::note($sformatf("workload: %0d frames, %0d bytes with overhead in %0d cycles, %0.2f%% of line rate",
                   last - first, bytes, cycles, percent));
    if (percent < 100.0) begin
      bench::fail($sformatf("sustained egress %0.2f%% of 400GbE line rate", percent));
    end
  endtask

  // One class alone with 256-byte frames, at read latencies from 24 to 80 cycles. The run prints
  // the share of line rate and of 400 Gb/s in frame bytes at each latency, and sets no rate bar.
  task automatic test_single_class();
    int first;
    int last;
    longint cycles;
    longint bytes;
    real percent;
    real share;
    int latencies[$];
    latencies = {24, 32, 40, 48, 52, 56, 64, 80};
    host_latency_min = latencies[0];
    host_latency_max = latencies[0];
    host_in_order = 1;
    feed_idle_percent = 0;
    power_up();
    default_classes(6);
    axi_write(REG_CONTROL, 32'd0);
    enable_class(0, 0);
    feed_mix = 2;
    feed_placement_max = 0;
    feed_batch = 8;
    start_feeders(8'h01, 100000);
    foreach (latencies[i]) begin
      host_latency_min = latencies[i];
      host_latency_max = latencies[i];
      wait_core(600);
      first = egress_log.size() - 1;
      wait_core(2000);
      last = egress_log.size() - 1;
      cycles = bench::egress_rate_window(first, last, bytes);
      percent = 100.0 * real'(bytes) / (real'(cycles) * 64.0 / 1.2);
      share = 100.0 * real'(256 * (last - first)) / (real'(cycles) * 64.0 / 1.2);
      $display("FIGURE single_class_rate_pct_latency%0d %0.2f", latencies[i], percent);
      $display("FIGURE single_class_share_pct_latency%0d %0.2f", latencies[i], share);
      bench::note($sformatf("single class: read latency %0d cycles, %0d frames of 256 bytes in %0d cycles, %0.2f%% of line rate, %0.2f%% of 400 Gb/s in frame bytes",
                            latencies[i], last - first, cycles, percent, share));
    end
    stop_feeders();
    drain();
    check_counters("single class");
  endtask

  // All eight classes with 256-byte frames, at read latencies from 64 to 320 cycles. The run
  // prints the share of line rate and of 400 Gb/s in frame bytes at each latency, and sets no
  // rate bar.
  task automatic test_all_busy();
    int first;
    int last;
    longint cycles;
    longint bytes;
    real percent;
    real share;
    int latencies[$];
    latencies = {64, 160, 240, 270, 290, 320};
    host_latency_min = latencies[0];
    host_latency_max = latencies[0];
    host_in_order = 1;
    feed_idle_percent = 0;
    power_up();
    default_classes(6);
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    feed_mix = 2;
    feed_placement_max = 0;
    feed_batch = 8;
    start_feeders(8'hFF, 100000);
    foreach (latencies[i]) begin
      host_latency_min = latencies[i];
      host_latency_max = latencies[i];
      wait_core(600);
      first = egress_log.size() - 1;
      wait_core(2000);
      last = egress_log.size() - 1;
      cycles = bench::egress_rate_window(first, last, bytes);
      percent = 100.0 * real'(bytes) / (real'(cycles) * 64.0 / 1.2);
      share = 100.0 * real'(256 * (last - first)) / (real'(cycles) * 64.0 / 1.2);
      $display("FIGURE all_busy_rate_pct_latency%0d %0.2f", latencies[i], percent);
      $display("FIGURE all_busy_share_pct_latency%0d %0.2f", latencies[i], share);
      bench::note($sformatf("all busy: read latency %0d cycles, %0d frames of 256 bytes in %0d cycles, %0.2f%% of line rate, %0.2f%% of 400 Gb/s in frame bytes",
                            latencies[i], last - first, cycles, percent, share));
    end
    stop_feeders();
    drain();
    check_counters("all busy");
  endtask

  `include "tb/txbuf_tb_scan.svh"
  `include "tb/txbuf_tb_fetch.svh"
  `include "tb/txbuf_tb_quota_drop.svh"
  `include "tb/txbuf_tb_stale_tag.svh"
  `include "tb/txbuf_tb_pacing_starts.svh"
  `include "tb/txbuf_tb_parked_records.svh"
  `include "tb/txbuf_tb_cfg_reset_reads.svh"
  `include "tb/txbuf_tb_quota_pages.svh"
  `include "tb/txbuf_tb_parked_reset.svh"

  task automatic test_xprop();
    host_latency_min = 4;
    host_latency_max = 30;
    power_up();
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < 3; c++) begin
      enable_class(c, 0);
      for (int i = 0; i < 3; i++) begin
        post_frame(c, bench::random_range(64, 700), bench::random_range(0, 2));
      end
      commit(c);
    end
    pause_classes(8'b0000_0010, 100);
    drain();
    check_counters("unknown check");
  endtask

  task automatic watchdog();
    #(timeout_us * 1000.0);
    bench::fail($sformatf("watchdog: no end after %0d us: %s", timeout_us, bench::state_summary()));
  endtask


  always @(posedge core_clk) cycle <= cycle + 1;

  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  always @(posedge rx_clk) rx_cycle <= rx_cycle + 1;

  // request port
  always @(posedge core_clk) begin : host_request_port
    if (core_running && !core_resetting) begin
      if (request_accepted && host_rd_valid === 1'b1) begin
        bench::fail("host_rd_valid high in the cycle after an accepted request");
      end
      request_accepted = 0;
      if (host_rd_valid === 1'b1) begin
        if (request_waiting) begin
          if (host_rd_addr !== request_address_held || host_rd_len !== request_length_held ||
              host_rd_tag !== request_tag_held) begin
            bench::fail("host read request changed while waiting for host_rd_ready");
          end
        end else begin
          request_first_time = $realtime;
          request_first_cycle = cycle;
        end
        if ($isunknown({host_rd_addr, host_rd_len, host_rd_tag})) begin
          bench::fail("host read request has unknown bits");
        end
        if (host_rd_ready === 1'b1) begin
          bench::accept_request(host_rd_addr, int'(host_rd_len), host_rd_tag);
          request_waiting = 0;
          request_accepted = 1;
        end else begin
          request_waiting = 1;
          request_address_held = host_rd_addr;
          request_length_held = host_rd_len;
          request_tag_held = host_rd_tag;
        end
      end else begin
        if (request_waiting) begin
          bench::fail("host_rd_valid fell before the request was accepted");
        end
        if (host_rd_valid !== 1'b0) begin
          bench::fail("host_rd_valid is unknown");
        end
        request_waiting = 0;
      end
    end else begin
      request_waiting = 0;
      request_accepted = 0;
    end
    host_rd_ready <= bench::chance(host_ready_percent);
  end

  // first offers of frame reads
  always @(posedge core_clk) begin : offer_monitor
    int index;
    if (host_rd_valid === 1'b1 && core_running && !core_resetting) begin
      if (!offer_held && bench::ring_class_of(host_rd_addr) < 0 && read_owner.exists(host_rd_addr)) begin
        index = read_owner[host_rd_addr];
        if (!offered_reads.exists(index)) begin
          offered_reads[index] = 0;
        end
        offered_reads[index] |= 1 << int'((host_rd_addr - frame_table[index].address) / 512);
        last_offer_time[frame_table[index].cls] = $realtime;
      end
      offer_held = (host_rd_ready !== 1'b1);
    end else begin
      offer_held = 0;
    end
  end

  // port history
  always @(posedge core_clk) begin : port_history
    valid_at[cycle % HISTORY] = (host_rd_valid === 1'b1);
    if (cycle > 0) begin
      bench::follow_ports(cycle - 1);
    end
  end

  // completion port
  always @(posedge core_clk) begin : host_completion_port
    if (beat_presented && host_cpl_ready === 1'b1) begin
      bench::beat_accepted();
      beat_presented = 0;
    end
    if (!beat_presented) begin
      if (!active_valid) begin
        bench::pick_read();
      end
      if (active_valid && (active_read.injected || !bench::chance(host_gap_percent))) begin
        beat_presented = 1;
        host_cpl_tag <= active_read.tag;
        host_cpl_data <= bench::host_line({active_read.address[63:6], 6'b0} + 64'(64 * active_beat));
        host_cpl_err <= (active_beat == active_read.error_beat);
        host_cpl_last <= (active_beat == active_read.error_beat) || (active_beat == active_read.beats - 1);
      end
    end
    host_cpl_valid <= beat_presented;
  end

  always @(posedge pause_ack) begin
    if (pause_monitor_on && pause_ack === 1'b1) begin
      if (pause_req !== 1'b1) begin
        bench::fail("pause_ack rose while pause_req was low");
      end
      bench::load_pause($realtime, pause_class_en, pause_quanta);
      if (verbose > 0) begin
        bench::note($sformatf("pause: classes %b loaded", pause_class_en));
      end
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : lane_sampler
    always @(posedge lane_clk[n]) begin
      lane_sample_data[n] = lane_data[n];
      lane_sample_ctrl[n] = lane_ctrl[n];
      lane_sample_cycle[n] = cycle;
      if (n == 0) begin
        lane_sample_time = $realtime;
      end
      if (lanes_checked) begin
        if (core_clk !== 1'b0) begin
          bench::fail($sformatf("lane %0d clock rose while core_clk is high", n));
        end
        if (lanes_must_idle && (lane_ctrl[n] !== 8'd0 || lane_data[n] !== 64'd0)) begin
          bench::fail($sformatf("lane %0d not idle during core reset", n));
        end
        bench::check_lane_alone(n, lane_data[n], lane_ctrl[n]);
      end
    end
  end

  always @(posedge core_clk) begin : frame_assembly
    if (lanes_checked) begin
      bench::assemble_word();
    end
  end

  // A ready output must be low at every edge at which its logic samples reset: from the fourth
  // rising edge after the pin falls (three synchronizer flops) up to the third after it rises.
  // A registered valid output clears at the fourth edge, so it is checked from the fifth.
  always @(posedge core_clk) begin : core_reset_window
    bit check;
    check = 0;
    if (core_rst_n === 1'b0) begin
      core_edges_low++;
      core_edges_high = 0;
      core_pulse = 1;
      check = (core_edges_low >= 4);
      if (core_edges_low == 4) begin
        lanes_must_idle = 1;
      end
    end else if (core_pulse) begin
      core_edges_high++;
      check = (core_edges_high <= 3);
      if (core_edges_high == 3) begin
        core_running = 1;
      end
      if (core_edges_high == 4) begin
        core_pulse = 0;
        core_edges_low = 0;
        lanes_must_idle = 0;
      end
    end
    if (check && scan_mode !== 1'b1) begin
      if (host_cpl_ready === 1'b1) begin
        bench::fail($sformatf("host_cpl_ready high while the core is in reset (edge %0d after the pin %s)",
                              core_pulse && core_edges_high > 0 ? core_edges_high : core_edges_low,
                              core_edges_high > 0 ? "rose" : "fell"));
      end
      if (host_rd_valid === 1'b1 && (core_edges_high > 0 || core_edges_low >= 5)) begin
        bench::fail($sformatf("host_rd_valid high while the core is in reset (edge %0d after the pin %s)",
                              core_edges_high > 0 ? core_edges_high : core_edges_low,
                              core_edges_high > 0 ? "rose" : "fell"));
      end
    end
  end

  always @(posedge cfg_clk) begin : cfg_reset_window
    bit check;
    check = 0;
    if (cfg_rst_n === 1'b0) begin
      cfg_edges_low++;
      cfg_edges_high = 0;
      cfg_pulse = 1;
      check = (cfg_edges_low >= 4);
    end else if (cfg_pulse) begin
      cfg_edges_high++;
      check = (cfg_edges_high <= 3);
      if (cfg_edges_high == 3) begin
        cfg_running = 1;
      end
      if (cfg_edges_high == 4) begin
        cfg_pulse = 0;
        cfg_edges_low = 0;
      end
    end
    if (check && scan_mode !== 1'b1) begin
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1) begin
        bench::fail($sformatf("AXI ready high while the configuration logic is in reset (aw %b w %b ar %b, edge %0d after the pin %s)",
                              axi_awready, axi_wready, axi_arready, cfg_edges_high > 0 ? cfg_edges_high : cfg_edges_low,
                              cfg_edges_high > 0 ? "rose" : "fell"));
      end
      if ((axi_bvalid === 1'b1 || axi_rvalid === 1'b1) && (cfg_edges_high > 0 || cfg_edges_low >= 5)) begin
        bench::fail($sformatf("AXI response valid while the configuration logic is in reset (edge %0d after the pin %s)",
                              cfg_edges_high > 0 ? cfg_edges_high : cfg_edges_low, cfg_edges_high > 0 ? "rose" : "fell"));
      end
    end
  end

  // pause_ack is registered, so like a registered valid output it is low from the fifth edge
  always @(posedge rx_clk) begin : rx_reset_window
    bit check;
    check = 0;
    if (rx_rst_n === 1'b0) begin
      rx_edges_low++;
      rx_edges_high = 0;
      rx_pulse = 1;
      check = (rx_edges_low >= 5);
    end else if (rx_pulse) begin
      rx_edges_high++;
      check = (rx_edges_high <= 3);
      if (rx_edges_high == 3) begin
        rx_running = 1;
      end
      if (rx_edges_high == 4) begin
        rx_pulse = 0;
        rx_edges_low = 0;
      end
    end
    if (check && scan_mode !== 1'b1 && pause_ack === 1'b1) begin
      bench::fail($sformatf("pause_ack high while the receive logic is in reset (edge %0d after the pin %s)",
                            rx_edges_high > 0 ? rx_edges_high : rx_edges_low, rx_edges_high > 0 ? "rose" : "fell"));
    end
  end

  // unknown control outputs after reset
  always @(posedge core_clk) begin : core_unknown_check
    if (core_running && !core_resetting) begin
      if ($isunknown({host_rd_valid, host_cpl_ready})) begin
        bench::fail($sformatf("unknown core control output: host_rd_valid %b host_cpl_ready %b", host_rd_valid,
                       host_cpl_ready));
      end
      if ($isunknown(lane_clk)) begin
        bench::fail("unknown lane clock");
      end
    end
  end

  always @(posedge cfg_clk) begin : cfg_unknown_check
    if (cfg_running && cfg_rst_n === 1'b1) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        bench::fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if ($isunknown({axi_bresp, axi_rresp})) begin
        bench::fail($sformatf("unknown AXI response code: bresp %b rresp %b", axi_bresp, axi_rresp));
      end
    end
  end

  always @(posedge rx_clk) begin : rx_unknown_check
    if (rx_running && rx_rst_n === 1'b1 && $isunknown(pause_ack)) begin
      bench::fail("unknown pause_ack");
    end
  end

  initial begin : main
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("workload_cycles=%d", workload_cycles));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    data_salt = data_salt ^ (64'(seed) << 17);
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    core_period_ns = period_ps / 1000.0;
    rx_phase_ns = bench::random_range(1, 1279) / 1000.0;
    case (test_name)
      "resets": timeout_us = 120;
      "errors": timeout_us = 160;
      "pause": timeout_us = 100;
      default: timeout_us = 80;
    endcase
    void'($value$plusargs("timeout_us=%d", timeout_us));
    $display("txbuf bench: test %s, seed %0d, core period %0.3f ns, receive clock phase %0.3f ns", test_name, seed,
             core_period_ns, rx_phase_ns);

    for (int c = 0; c < CLASSES; c++) begin
      ring_address[c] = 64'd0;
      ring_log2[c] = 3;
      address_high[c] = 16'd0;
      quota_of[c] = 32;
      producer[c] = 0;
      prod_limit[c] = 0;
      retired[c] = 0;
      buffer_next[c] = 64'd0;
      class_on[c] = 0;
      model_frames[c] = 0;
      model_bytes[c] = 0;
      model_aborts[c] = 0;
      model_discards[c] = 0;
      model_pauses[c] = 0;
      model_desc_errors[c] = 0;
      model_cons[c] = 0;
      pauses_exact[c] = 1;
      descriptor_outstanding[c] = 0;
      fetch_next[c] = 0;
      chain_next[c] = 0;
      class_reads[c] = 0;
      for (int r = 0; r < DESC_READS; r++) begin
        flight_drops[c][r] = 0;
        partial_drops[c][r] = 0;
      end
      mixed_drops[c] = 0;
      rewound[c] = 0;
      reread_serial[c] = -1;
      reread_failures[c] = 0;
      late_behind_failures[c] = 0;
      descriptor_errors_pending[c] = 0;
      attribution_taken[0][c] = 0;
      pause_start[c] = -1.0;
      pause_expiry[c] = -1.0;
      class_frames_seen[c] = 0;
    end
    for (int t = 0; t < 128; t++) begin
      tag_busy[t] = 0;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_in_frame[n] = 0;
      lane_sample_unknown[n] = 0;
      lane_sample_cycle[n] = -1;
    end

    core_clk = 1'b0;
    cfg_clk = 1'b0;
    rx_clk = 1'b0;
    por_n = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    host_rd_ready = 1'b0;
    host_cpl_valid = 1'b0;
    host_cpl_data = '0;
    host_cpl_tag = '0;
    host_cpl_last = 1'b0;
    host_cpl_err = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    pause_req = 1'b0;
    pause_class_en = '0;
    pause_quanta = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      drive_core_clock();
      drive_rx_clock();
      watchdog();
      axi_server();
      pause_server();
      first_access_checker();
    join_none

    // each test runs as a process of its own, which keeps every compiled function small
    case (test_name)
      "directed": fork
        test_directed();
      join
      "random": fork
        test_random();
      join
      "errors": fork
        test_errors();
      join
      "rewind": fork
        test_rewind();
      join
      "pause": fork
        test_pause();
      join
      "resets": fork
        test_resets();
      join
      "handshake_resets": fork
        test_handshake_resets();
      join
      "pacing": fork
        test_pacing();
      join
      "workload": fork
        test_workload();
      join
      "all_busy": fork
        test_all_busy();
      join
      "single_class": fork
        test_single_class();
      join
      "xprop": fork
        test_xprop();
      join
      "scan_resets": fork
        test_scan_resets();
      join
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase

    bench::note($sformatf("%s: %0d frames checked, %0d host reads, %0d pause loads, %0d injected beats", test_name,
                   frames_checked, host_reads_total, pause_loads, injected_total));
    bench::note($sformatf("%s: descriptor reads %0d behind an older read of their class, at most %0d of one class outstanding, %0d completed ahead of an older one, %0d dropped after a failure (%0d already written, %0d issued before the rewind); %0d frames attributed late",
                   test_name, behind_reads, most_outstanding, reordered_reads, dropped_reads + late_reads, discarded_reads,
                   late_reads, ambiguous_frames));
    bench::note($sformatf("%s: %0d descriptor reads short of their line end and of PROD, %0d of them possibly paused and %0d at the fetch floor; at most %0d tags in use before the pick of one that needed spare tags (limit %0d)",
                   test_name, short_reads, paused_short_reads, floor_short_reads, most_tags_at_short_read, 64 - SPARE_TAGS));
    bench::note($sformatf("%s: %0d of %0d descriptor reads picked in a known cycle, the widest window %0d cycles", test_name,
                   exact_picks, descriptor_serial, widest_pick));
    bench::note($sformatf("%s: STATUS parked flags checked %0d times set and %0d times clear", test_name,
                   parked_checked[1], parked_checked[0]));
    $display("FIGURE short_read_most_tags %0d", most_tags_at_short_read);
    grant_check.report(test_name);
    fetch_report();
    quota_pages_report();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end
endmodule
