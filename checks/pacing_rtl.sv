// Paced egress rate of the RTL
`timescale 1ns/1ps

module txbuf_pacing_tb;

  localparam int CLASSES = 8;
  localparam int LANES = 8;
  localparam real RX_PERIOD_NS = 1.28;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam real LINE_GBPS = 400.0;

  // Hold the rate to 0.01% of the line. The pacing balance lies between 0 and PACE_GAIN at the
  // start of the first and of the last frame of the window, so the bytes counted over T cycles
  // are exact to 1/T of the rate, 0.005% with the 20,000 cycles of the window.
  localparam real TOLERANCE_PCT = 0.01;
  localparam int MIN_WINDOW = 20000;

  // Traffic of the bench's pacing measurement: four deficit round robin classes with every read
  // completing after 64 cycles, in order, and buffers aligned to host lines
  localparam logic [7:0] TRAFFIC_CLASSES = 8'b0111_1000;
  localparam int HOST_LATENCY = 64;
  localparam int RING_LOG2 = 12;
  localparam int FRAMES_PER_CLASS = 600;
  localparam int FIRST_FRAMES = 40;

  // global and class registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_PACE_GAIN = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h7478_6201;
  localparam int RING_BASE_LO = 'h00;
  localparam int RING_BASE_HI = 'h04;
  localparam int RING_SIZE = 'h08;
  localparam int PROD = 'h0C;
  localparam int CLASS_CTRL = 'h18;
  localparam int QUANTUM = 'h1C;
  localparam int QUOTA = 'h20;
  localparam int FLOOR = 'h24;
  localparam int FRAMES = 'h28;
  localparam int ABORTS = 'h34;
  localparam int DISCARDS = 'h38;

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

  // run settings
  int gain = 150;
  int period_ps = 1000;
  int window_cycles = MIN_WINDOW;
  int seed = 7;
  real core_period_ns = 1.0;
  real core_high_ns = 0.5;
  real core_low_ns = 0.5;
  longint unsigned random_state;

  longint cycle = 0;
  bit failed = 0;

  // host memory: descriptors as written, frame data a pattern of the address
  logic [63:0] quadword_store [longint unsigned];
  int posted_frames = 0;
  longint posted_bytes = 0;

  typedef struct {
    logic [63:0] address;
    logic [6:0] tag;
    int beats;
    longint ready_cycle;
  } read_t;

  read_t pending_reads[$];
  read_t active_read;
  bit active_valid = 0;
  int active_beat = 0;
  bit beat_presented = 0;
  int host_reads = 0;

  // egress log
  typedef struct {
    int length;
    longint start_cycle;
  } frame_t;

  frame_t egress_log[$];
  logic [7:0] lane_sample_ctrl [LANES];
  bit frame_open = 0;
  int frame_bytes = 0;
  longint frame_start_cycle = 0;
  bit lanes_checked = 0;

  function automatic void fail(input string text);
    if (!failed) begin
      failed = 1;
      $display("pacing_rtl: FAIL, %s", text);
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // frame lengths of the workload mix: 256, 257 and 513 often, else 256 to 1518
  function automatic int pick_length();
    int choice;
    choice = random_range(0, 99);
    if (choice < 15) return 256;
    if (choice < 30) return 257;
    if (choice < 40) return 513;
    return random_range(256, 1518);
  endfunction

  function automatic logic [63:0] ring_of(input int cls);
    return 64'h0000_0040_0000_0000 + (64'(cls) << 24);
  endfunction

  function automatic logic [63:0] quadword_at(input logic [63:0] address);
    logic [63:0] key;
    key = address >> 3;
    if (quadword_store.exists(key)) begin
      return quadword_store[key];
    end
    return (key * 64'h9E37_79B9_7F4A_7C15) ^ (key >> 7);
  endfunction

  function automatic logic [511:0] host_line(input logic [63:0] address);
    logic [511:0] line;
    for (int i = 0; i < 8; i++) begin
      line[64*i +: 64] = quadword_at({address[63:6], 6'd0} + 64'(8 * i));
    end
    return line;
  endfunction

  function automatic logic [11:0] class_register(input int cls, input int offset);
    return 12'(32'h100 + 32'h80 * cls + offset);
  endfunction

  // cfg_clk toggles on every rising core edge, so it rises with core_clk at half its rate
  initial begin : core_clock
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin : rx_clock
    rx_clk = 1'b0;
    #0.3;
    forever begin
      #(RX_PERIOD_NS / 2.0);
      rx_clk = !rx_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Wait for a cfg_clk edge and drive a little after it, so that no simulator lets a flop
  // sample a drive at the edge at which it was made.
  task automatic cfg_step();
    @(posedge cfg_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1;
      end
      #(DRIVE_DELAY_NS);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      waited++;
      if (waited > 100) begin
        fail($sformatf("AXI write to %h not accepted", address));
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (axi_bvalid === 1'b1) begin
        if (axi_bresp !== 2'b00) begin
          fail($sformatf("AXI write to %h answered %b", address, axi_bresp));
        end
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("AXI write to %h has no response", address));
        break;
      end
    end
    #(DRIVE_DELAY_NS);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    data = 32'hDEAD_BEEF;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (axi_arready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("AXI read of %h not accepted", address));
        return;
      end
    end
    #(DRIVE_DELAY_NS);
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (axi_rvalid === 1'b1) begin
        data = axi_rdata;
        if (axi_rresp !== 2'b00) begin
          fail($sformatf("AXI read of %h answered %b", address, axi_rresp));
        end
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("AXI read of %h has no response", address));
        break;
      end
    end
    #(DRIVE_DELAY_NS);
    axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, value));
    end
  endtask

  // write every descriptor of a class into its ring
  task automatic post_frames(input int cls);
    logic [63:0] buffer;
    logic [63:0] ring;
    int length;
    ring = ring_of(cls);
    buffer = 64'h0000_0100_0000_0000 + (64'(cls) << 36);
    for (int i = 0; i < FRAMES_PER_CLASS; i++) begin
      length = pick_length();
      quadword_store[(ring + 64'(8 * i)) >> 3] = {2'b00, 14'(length), buffer[47:0]};
      buffer = buffer + 64'(((length + 63) / 64) * 64) + 64'd128;
      posted_frames++;
      posted_bytes += length;
    end
  endtask

  // request port
  always @(posedge core_clk) begin : host_request_port
    read_t read;
    if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1) begin
      if ($isunknown({host_rd_addr, host_rd_len, host_rd_tag})) begin
        fail("host read request with unknown bits");
      end
      read.address = host_rd_addr;
      read.tag = host_rd_tag;
      read.beats = (int'(host_rd_addr[5:0]) + int'(host_rd_len) + 63) / 64;
      read.ready_cycle = cycle + HOST_LATENCY;
      pending_reads.push_back(read);
      host_reads++;
    end
  end

  // completion port, every read in order
  always @(posedge core_clk) begin : host_completion_port
    if (beat_presented && host_cpl_ready === 1'b1) begin
      beat_presented = 0;
      active_beat++;
      if (active_beat == active_read.beats) begin
        active_valid = 0;
      end
    end
    if (!active_valid && pending_reads.size() > 0 && pending_reads[0].ready_cycle <= cycle) begin
      active_read = pending_reads.pop_front();
      active_valid = 1;
      active_beat = 0;
    end
    if (!beat_presented && active_valid) begin
      beat_presented = 1;
      host_cpl_tag <= active_read.tag;
      host_cpl_data <= host_line({active_read.address[63:6], 6'd0} + 64'(64 * active_beat));
      host_cpl_last <= (active_beat == active_read.beats - 1);
      host_cpl_err <= 1'b0;
    end
    host_cpl_valid <= beat_presented;
  end

  // sample each lane on its own clock
  for (genvar n = 0; n < LANES; n++) begin : lane_sampler
    always @(posedge lane_clk[n]) begin
      lane_sample_ctrl[n] = lane_ctrl[n];
    end
  end

  // Assemble each egress word at the core edge after the lane clocks rose, and log every
  // frame with its length and the cycle of its first word
  always @(posedge core_clk) begin : egress_monitor
    logic [2:0] flags;
    int valid_bytes;
    if (lanes_checked) begin
      flags = lane_sample_ctrl[0][6:4];
      valid_bytes = 0;
      for (int n = 0; n < LANES; n++) begin
        if ($isunknown(lane_sample_ctrl[n])) begin
          fail($sformatf("lane %0d control unknown in cycle %0d", n, cycle));
        end
        if (lane_sample_ctrl[n][6:4] !== flags) begin
          fail($sformatf("lanes disagree on start, end or abort in cycle %0d", cycle));
        end
        valid_bytes += int'(lane_sample_ctrl[n][3:0]);
      end
      if (flags[0]) begin
        if (frame_open) begin
          fail($sformatf("start of frame inside a frame in cycle %0d", cycle));
        end
        frame_open = 1;
        frame_bytes = 0;
        frame_start_cycle = cycle;
      end
      if (frame_open) begin
        if (valid_bytes == 0) begin
          fail($sformatf("idle word inside a frame in cycle %0d", cycle));
        end
        frame_bytes += valid_bytes;
        if (flags[2]) begin
          fail($sformatf("frame sent with abort in cycle %0d", cycle));
        end
        if (flags[1]) begin
          frame_open = 0;
          if (frame_bytes < 256 || frame_bytes > 1518) begin
            fail($sformatf("frame of %0d bytes, outside the posted 256 to 1518", frame_bytes));
          end
          egress_log.push_back('{frame_bytes, frame_start_cycle});
        end
      end else if (valid_bytes != 0 || flags != 3'd0) begin
        fail($sformatf("word without start of frame in cycle %0d", cycle));
      end
    end
  end

  initial begin : main
    logic [31:0] data;
    int first;
    int last;
    longint cycles;
    longint bytes;
    longint wait_cycles;
    real bytes_per_cycle;
    real gbps;
    real error_pct;

    void'($value$plusargs("gain=%d", gain));
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("seed=%d", seed));
    core_period_ns = period_ps / 1000.0;
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    $display("pacing_rtl: PACE_GAIN %0d, core period %0d ps, window %0d cycles, line %0.0f Gb/s within %0.2f%%",
             gain, period_ps, window_cycles, LINE_GBPS, TOLERANCE_PCT);
    if (window_cycles < MIN_WINDOW) begin
      fail($sformatf("a window of %0d cycles is too short to judge, at least %0d are needed", window_cycles, MIN_WINDOW));
      $fatal(1);
    end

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

    // Release the resets after twice their minimum lengths
    #(16.0 * core_period_ns);
    por_n = 1'b1;
    #(0.1);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #(16.0 * core_period_ns);
    cfg_rst_n = 1'b1;
    repeat (8) cfg_step();
    host_rd_ready = 1'b1;
    lanes_checked = 1;

    // Set pacing for the grade
    expect_register(REG_ID, ID_VALUE, "ID");
    axi_write(REG_PACE_GAIN, 32'(gain));
    axi_write(REG_CONTROL, 32'd1);
    expect_register(REG_PACE_GAIN, 32'(gain), "PACE_GAIN");
    expect_register(REG_CONTROL, 32'd1, "CONTROL");

    // Fill the rings and start the classes
    for (int c = 0; c < CLASSES; c++) begin
      if (TRAFFIC_CLASSES[c]) begin
        post_frames(c);
        axi_write(class_register(c, RING_BASE_LO), 32'(ring_of(c)));
        axi_write(class_register(c, RING_BASE_HI), 32'(ring_of(c) >> 32));
        axi_write(class_register(c, RING_SIZE), 32'(RING_LOG2));
        axi_write(class_register(c, QUANTUM), 32'd2048);
        axi_write(class_register(c, QUOTA), 32'd32);
        axi_write(class_register(c, FLOOR), 32'd2);
        axi_write(class_register(c, PROD), 32'(FRAMES_PER_CLASS));
      end
    end
    $display("pacing_rtl: %0d frames of %0d bytes in all posted on classes %b", posted_frames, posted_bytes,
             TRAFFIC_CLASSES);
    for (int c = 0; c < CLASSES; c++) begin
      if (TRAFFIC_CLASSES[c]) begin
        axi_write(class_register(c, CLASS_CTRL), 32'd1);
      end
    end

    // Open the window at a frame start once the first frames have left
    wait_cycles = 0;
    while (egress_log.size() < FIRST_FRAMES && !failed) begin
      @(posedge core_clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("only %0d frames sent after %0d cycles, %0d host reads", egress_log.size(), wait_cycles,
                       host_reads));
      end
    end
    if (failed) begin
      $fatal(1);
    end
    first = egress_log.size() - 1;
    $display("pacing_rtl: window opens at the frame of cycle %0d", egress_log[first].start_cycle);
    for (int done = 0; done < window_cycles && !failed; done += 5000) begin
      repeat ((window_cycles - done < 5000) ? window_cycles - done : 5000) @(posedge core_clk);
      $display("pacing_rtl: %0d of %0d cycles, %0d frames", done + ((window_cycles - done < 5000) ?
               window_cycles - done : 5000), window_cycles, egress_log.size() - first);
    end
    last = egress_log.size() - 1;
    if (!failed && egress_log.size() >= posted_frames) begin
      fail("every posted frame left inside the window, so the classes ran dry");
    end

    // Count the frames that start in the window with their preamble and gap
    if (!failed) begin
      bytes = 0;
      for (int i = first; i < last; i++) begin
        bytes += egress_log[i].length + 20;
      end
      cycles = egress_log[last].start_cycle - egress_log[first].start_cycle;
      bytes_per_cycle = real'(bytes) / real'(cycles);
      gbps = 8.0 * bytes_per_cycle / core_period_ns;
      error_pct = 100.0 * (gbps / LINE_GBPS - 1.0);
      $display("pacing_rtl: %0d frames, %0d bytes with overhead in %0d cycles, %0.4f bytes per cycle (%0.4f set)",
               last - first, bytes, cycles, bytes_per_cycle, gain / 3.0);
      $display("pacing_rtl: PACE_GAIN %0d at %0d ps gives %0.3f Gb/s, %s%0.4f%% off %0.0f Gb/s", gain, period_ps, gbps,
               error_pct < 0.0 ? "-" : "+", error_pct < 0.0 ? -error_pct : error_pct, LINE_GBPS);
      for (int c = 0; c < CLASSES; c++) begin
        if (TRAFFIC_CLASSES[c]) begin
          axi_read(class_register(c, FRAMES), data);
          if (data == 0) begin
            fail($sformatf("class %0d sent no frame", c));
          end
          expect_register(class_register(c, ABORTS), 32'd0, $sformatf("ABORTS of class %0d", c));
          expect_register(class_register(c, DISCARDS), 32'd0, $sformatf("DISCARDS of class %0d", c));
        end
      end
      if (error_pct > TOLERANCE_PCT || error_pct < -TOLERANCE_PCT) begin
        fail($sformatf("PACE_GAIN %0d at %0d ps gives %0.3f Gb/s, outside %0.2f%% of %0.0f Gb/s", gain, period_ps,
                       gbps, TOLERANCE_PCT, LINE_GBPS));
      end
    end

    if (failed) begin
      $fatal(1);
    end
    $display("pacing_rtl: PASS, PACE_GAIN %0d at %0d ps gives %0.3f Gb/s", gain, period_ps, gbps);
    $finish;
  end

endmodule
