// Grant to first egress word
`timescale 1ns/1ps

module txb_grant_check #(
  parameter real RX_PERIOD_NS = 1.28
) (
  input logic                  core_clk,
  input logic                  cfg_clk,
  input logic                  core_rst_n,
  input logic                  cfg_rst_n,
  input logic                  rx_rst_n,

  input logic                  host_rd_valid,
  input logic                  host_rd_ready,
  input logic [63:0]           host_rd_addr,
  input logic [9:0]            host_rd_len,
  input logic [6:0]            host_rd_tag,
  input logic                  host_cpl_valid,
  input logic                  host_cpl_ready,
  input logic [511:0]          host_cpl_data,
  input logic [6:0]            host_cpl_tag,
  input logic                  host_cpl_last,
  input logic                  host_cpl_err,

  input logic                  axi_awvalid,
  input logic                  axi_awready,
  input logic [11:0]           axi_awaddr,
  input logic                  axi_wvalid,
  input logic                  axi_wready,
  input logic [31:0]           axi_wdata,
  input logic [3:0]            axi_wstrb,

  input logic [7:0]            lane_clk,
  input logic [7:0][63:0]      lane_data,
  input logic [7:0][7:0]       lane_ctrl,

  input logic                  pause_ack,
  input logic [7:0]            pause_class_en,
  input logic [127:0]          pause_quanta
);

  // The bank read timing puts word 0 on the lanes five cycles after the grant, and the
  // requirement allows six.
  localparam int SPEC_CYCLES = 5;
  localparam int LIMIT_CYCLES = 6;

  // A frame alone is granted eight cycles after the block accepts its last completion beat,
  // nine when that beat leaves a partial word to flush.
  localparam int READY_CYCLES = 8;

  // A bank read holds back a write, and its word reaches the lanes four cycles later, so the
  // lanes must be idle from four cycles before the last beat.
  localparam int IDLE_CYCLES = 4;
  localparam int RESET_CYCLES = 40;

  // A class stays parked after its pause until its next read issues, which PARK_CYCLES covers
  // with room to spare.
  localparam int PARK_CYCLES = 4096;

  typedef struct {
    logic [63:0]  address;
    int           length;
    int           beats;
    logic [511:0] first_beat;
    logic [511:0] second_beat;
    bit           error;
  } read_t;

  typedef struct {
    logic [511:0] first_word;
    longint       last_cycle;
    bit           flush;
    bit           error;
    bit           quiet;
  } line_t;

  longint cycle = 0;
  read_t reads[logic [6:0]];
  line_t lines[logic [63:0]];
  logic [63:0] line_of[logic [63:0]];
  logic [63:0] quiet_pending[$];
  longint quiet_due[$];

  // recent completion port history
  localparam int HISTORY = 32;
  bit ready_history[HISTORY];
  int tag_history[HISTORY];
  longint accept_history[HISTORY];
  longint prefetch_free = 0;
  bit flush_history[HISTORY];

  longint core_reset_cycle = -1_000_000;
  longint cfg_reset_cycle = -1_000_000;
  longint pace_write_cycle = -1_000_000;
  longint class_write_cycle = -1_000_000;
  realtime pause_busy_until = -1.0e9;
  realtime paused_until[8];
  realtime edge_time = 0.0;
  realtime period = 1.0;

  // register shadow for pacing and deficits
  bit pace_enable = 1;
  int pace_gain = 160;
  int quantum[8];
  bit strict[8];
  logic [11:0] write_address[$];
  logic [31:0] write_data[$];
  logic [3:0] write_strobe[$];

  // egress state
  bit in_frame = 0;
  longint frame_start = -1;
  logic [511:0] frame_word;
  int frame_bytes = 0;
  bit frame_abort = 0;
  longint last_active = -1_000_000;
  longint active_before_start = -1_000_000;
  longint previous_start = -1;
  int previous_length = 0;
  int longest_frame = 0;
  int frames_seen = 0;

  // results
  int measured = 0;
  int late = 0;
  int worst = -1;
  bit failed = 0;

  initial begin
    for (int c = 0; c < 8; c++) begin
      quantum[c] = 2048;
      strict[c] = 0;
      paused_until[c] = -1.0e9;
    end
    for (int i = 0; i < HISTORY; i++) begin
      ready_history[i] = 1;
      tag_history[i] = -1;
      accept_history[i] = -1;
      flush_history[i] = 0;
    end
  end

  function automatic void fail(input string text);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: cycle %0d (%0.3f ns): grant to first egress word: %s", cycle, $realtime, text);
      $finish;
    end
  endfunction

  // Print the count and the worst latency, and fail a run that sent frames without one
  // measured grant.
  function automatic void report(input string test);
    if (measured > 0) begin
      $display("[%0d] %s: %0d grants measured, first egress word at most %0d cycles after the grant (limit %0d), %0d later frames possibly held",
               cycle, test, measured, worst, LIMIT_CYCLES, late);
      $display("FIGURE grant_to_first_word_cycles %0d", worst);
    end else if (frames_seen > 0) begin
      fail($sformatf("no uncontended grant measured among %0d frames of test %s", frames_seen, test));
    end else begin
      $display("[%0d] %s: no frames, no grant measured", cycle, test);
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // forget the block's reads at a core reset
  always @(posedge core_clk) begin
    period = $realtime - edge_time;
    edge_time = $realtime;
    if (core_rst_n !== 1'b1) begin
      core_reset_cycle = cycle;
      reads.delete();
      lines.delete();
      line_of.delete();
      quiet_pending.delete();
      quiet_due.delete();
      previous_start = -1;
      longest_frame = 0;
    end
  end

  // take requests
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && host_rd_valid === 1'b1 && host_rd_ready === 1'b1) begin
      read_t read;
      read.address = host_rd_addr;
      read.length = int'(host_rd_len);
      read.beats = 0;
      read.first_beat = '0;
      read.second_beat = '0;
      read.error = 0;
      reads[host_rd_tag] = read;
    end
  end

  // collect the first line of every read
  always @(posedge core_clk) begin
    bit accepted;
    accepted = (host_cpl_valid === 1'b1 && host_cpl_ready === 1'b1);
    ready_history[cycle % HISTORY] = (host_cpl_ready === 1'b1);
    tag_history[cycle % HISTORY] = accepted ? int'(host_cpl_tag) : -1;
    accept_history[cycle % HISTORY] = -1;
    flush_history[cycle % HISTORY] = 0;
    if (accepted && reads.exists(host_cpl_tag)) begin
      read_t read;
      read = reads[host_cpl_tag];
      if (read.length <= 64 && host_cpl_last === 1'b1) begin
        accept_history[cycle % HISTORY] = (cycle + 2 > prefetch_free) ? cycle + 2 : prefetch_free;
        prefetch_free = accept_history[cycle % HISTORY] + read.length / 8 + 1;
      end
      if (read.beats == 0) begin
        read.first_beat = host_cpl_data;
      end else if (read.beats == 1) begin
        read.second_beat = host_cpl_data;
      end
      read.beats++;
      read.error |= (host_cpl_err === 1'b1);
      if (host_cpl_last === 1'b1) begin
        end_read(read, host_cpl_tag);
      end else begin
        reads[host_cpl_tag] = read;
      end
    end
    check_quiet();
  end

  function automatic void end_read(input read_t read, input logic [6:0] tag);
    line_t line;
    logic [1023:0] pair;
    int rotation;
    int words;
    rotation = int'(read.address[5:0]);
    words = (read.length + 63) / 64;
    pair = {read.second_beat, read.first_beat} >> (8 * rotation);
    line.first_word = pair[511:0];
    line.last_cycle = cycle;
    line.flush = (rotation != 0) && (read.beats <= words);
    flush_history[cycle % HISTORY] = line.flush;
    line.error = read.error;
    line.quiet = 0;
    lines[read.address] = line;
    line_of[line.first_word[63:0]] = read.address;
    reads.delete(tag);
    quiet_pending.push_back(read.address);
    quiet_due.push_back(cycle + 3);
  endfunction

  // A beat of another tag can hold the last beat in the aligner without a visible stall: a
  // descriptor beat (a read of one line at most) that waits while the prefetch writes the
  // entries of the one before, one a cycle, or a last beat that leaves a word to flush. A last
  // beat that lands in the skid register lowers host_cpl_ready in the next cycle.
  function automatic void check_quiet();
    while (quiet_due.size() > 0 && quiet_due[0] <= cycle) begin
      logic [63:0] address;
      longint last;
      int own;
      bit quiet;
      address = quiet_pending.pop_front();
      void'(quiet_due.pop_front());
      if (!lines.exists(address)) begin
        continue;
      end
      last = lines[address].last_cycle;
      own = tag_history[last % HISTORY];
      quiet = ready_history[(last + 1) % HISTORY];
      for (longint c = last - 24; c < last; c++) begin
        if (c >= 0 && tag_history[c % HISTORY] >= 0 && tag_history[c % HISTORY] != own) begin
          if (accept_history[c % HISTORY] >= last + 1) begin
            quiet = 0;
          end
          if (c >= last - 3 && flush_history[c % HISTORY]) begin
            quiet = 0;
          end
        end
      end
      lines[address].quiet = quiet;
    end
  endfunction

  // shadow the pacing and deficit registers
  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_cycle = cycle;
      pace_enable = 1;
      pace_gain = 160;
      for (int c = 0; c < 8; c++) begin
        quantum[c] = 2048;
        strict[c] = 0;
      end
      write_address.delete();
      write_data.delete();
      write_strobe.delete();
    end else begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        write_address.push_back(axi_awaddr);
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        write_data.push_back(axi_wdata);
        write_strobe.push_back(axi_wstrb);
      end
      while (write_address.size() > 0 && write_data.size() > 0) begin
        shadow_write(write_address.pop_front(), write_data.pop_front(), write_strobe.pop_front());
      end
    end
  end

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        old_value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return old_value;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    int c;
    int offset;
    address[1:0] = 2'b00;
    if (address == 12'h004) begin
      value = merge({31'd0, pace_enable}, data, strobe);
      pace_enable = value[0];
      pace_write_cycle = cycle;
    end else if (address == 12'h008) begin
      value = merge(32'(pace_gain), data, strobe);
      pace_gain = int'(value[15:0]);
      pace_write_cycle = cycle;
    end else if (address >= 12'h100 && address < 12'h500) begin
      c = (int'(address) - 'h100) / 'h80;
      offset = (int'(address) - 'h100) % 'h80;
      if (offset == 'h1C) begin
        value = merge(32'(quantum[c]), data, strobe);
        quantum[c] = int'(value[15:0]);
        class_write_cycle = cycle;
      end else if (offset == 'h18) begin
        value = merge({30'd0, strict[c], 1'b0}, data, strobe);
        strict[c] = value[1];
        class_write_cycle = cycle;
      end
    end
  endfunction

  // Mark the receive side busy from each loaded pause to its end, and at a receive reset that
  // resumes a paused class.
  always @(posedge pause_ack) begin
    for (int c = 0; c < 8; c++) begin
      if (pause_class_en[c] === 1'b1) begin
        paused_until[c] = $realtime + RX_PERIOD_NS * (real'(pause_quanta[16*c +: 16]) + 2.0);
        if (paused_until[c] > pause_busy_until) begin
          pause_busy_until = paused_until[c];
        end
      end
    end
  end

  always @(negedge rx_rst_n) begin
    for (int c = 0; c < 8; c++) begin
      if (paused_until[c] > $realtime) begin
        paused_until[c] = $realtime;
        pause_busy_until = $realtime + 4.0 * RX_PERIOD_NS;
      end
    end
  end

  // follow frames on the lanes
  always @(posedge lane_clk[0]) begin
    bit active;
    active = 0;
    for (int n = 0; n < 8; n++) begin
      if (lane_ctrl[n] !== 8'd0) begin
        active = 1;
      end
    end
    if (active && core_rst_n === 1'b1) begin
      if (lane_ctrl[0][4] === 1'b1) begin
        in_frame = 1;
        frame_start = cycle;
        frame_word = lane_data;
        frame_bytes = 0;
        frame_abort = 0;
        active_before_start = last_active;
      end
      if (in_frame) begin
        for (int n = 0; n < 8; n++) begin
          frame_bytes += int'(lane_ctrl[n][3:0]);
        end
        frame_abort |= (lane_ctrl[0][6] === 1'b1);
        if (lane_ctrl[0][5] === 1'b1) begin
          in_frame = 0;
          frames_seen++;
          end_frame();
          if (frame_bytes > longest_frame) begin
            longest_frame = frame_bytes;
          end
          previous_start = frame_start;
          previous_length = frame_bytes;
        end
      end
    end else if (!active) begin
      in_frame = 0;
    end
    if (active) begin
      last_active = cycle;
    end
  end

  // Find the reads of the frame by its first word. No frame is granted earlier than
  // READY_CYCLES after its last completion beat, so a start SPEC_CYCLES after that grant shows
  // the latency. A later start is a miss only where nothing could have held the grant.
  function automatic void end_frame();
    logic [63:0] address;
    longint last;
    longint grant;
    bit flush;
    bit quiet;
    int parts;
    int latency;
    if (frame_abort || frame_bytes < 64 || !line_of.exists(frame_word[63:0])) begin
      return;
    end
    address = line_of[frame_word[63:0]];
    if (!lines.exists(address) || lines[address].first_word != frame_word) begin
      return;
    end

    // take the last beat of every read of the frame
    parts = (frame_bytes + 511) / 512;
    last = -1;
    flush = 0;
    quiet = 0;
    for (int i = 0; i < parts; i++) begin
      logic [63:0] part;
      part = address + 64'(512 * i);
      if (!lines.exists(part) || lines[part].error) begin
        return;
      end
      if (lines[part].last_cycle > last) begin
        last = lines[part].last_cycle;
        flush = lines[part].flush;
        quiet = lines[part].quiet;
      end
    end
    grant = last + READY_CYCLES + longint'(flush);
    latency = int'(frame_start - grant);

    // count a start at the pipeline's latency
    if (latency == SPEC_CYCLES) begin
      measured++;
      worst = SPEC_CYCLES;
      return;
    end
    if (latency < SPEC_CYCLES) begin
      fail($sformatf("frame at %h of %0d bytes started %0d cycles after its last completion beat, earlier than the block can make it ready",
                     address, frame_bytes, frame_start - last));
      return;
    end
    if (!quiet || held(last, grant)) begin
      late++;
      return;
    end
    measured++;
    worst = latency;
    if (latency > LIMIT_CYCLES) begin
      fail($sformatf("frame at %h of %0d bytes started %0d cycles after its grant in cycle %0d, over the limit of %0d",
                     address, frame_bytes, latency, grant, LIMIT_CYCLES));
    end else begin
      fail($sformatf("frame at %h of %0d bytes started %0d cycles after its grant in cycle %0d, not the %0d of the bank read timing",
                     address, frame_bytes, latency, grant, SPEC_CYCLES));
    end
  endfunction

  // Tell whether a frame whose last beat came in cycle last could have been held past its grant:
  // by another frame on the lanes or in the banks, a reset, a register write, a pause or park,
  // the pacing balance, or a deficit that one refill does not bring to 0 or more.
  function automatic bit held(input longint last, input longint grant);
    int shortest_quantum;
    if (active_before_start >= last - IDLE_CYCLES) begin
      return 1;
    end
    if (core_reset_cycle >= last - RESET_CYCLES || cfg_reset_cycle >= last - RESET_CYCLES) begin
      return 1;
    end
    if (class_write_cycle >= last - RESET_CYCLES) begin
      return 1;
    end
    if (pace_write_cycle >= last - RESET_CYCLES || (previous_start >= 0 && pace_write_cycle >= previous_start - 10)) begin
      return 1;
    end
    if (pause_busy_until + PARK_CYCLES * period >= $realtime - (cycle - last + RESET_CYCLES) * period) begin
      return 1;
    end
    if (pace_enable && previous_start >= 0) begin
      if (pace_gain == 0) begin
        return 1;
      end
      if (previous_start - SPEC_CYCLES + 2 + (3 * (previous_length + 20) + pace_gain - 1) / pace_gain + 2 > grant) begin
        return 1;
      end
    end
    shortest_quantum = 1 << 20;
    for (int c = 0; c < 8; c++) begin
      if (!strict[c] && quantum[c] < shortest_quantum) begin
        shortest_quantum = quantum[c];
      end
    end
    return longest_frame > shortest_quantum;
  endfunction

endmodule
