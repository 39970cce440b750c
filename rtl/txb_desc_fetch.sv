// Descriptor prefetch
module txb_desc_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             scan_en,

  // settings
  input  logic [7:0]       class_enable,
  input  logic [7:0][63:0] ring_base,
  input  logic [7:0][3:0]  ring_size,
  input  logic [7:0][15:0] ring_prod,
  input  logic [7:0][4:0]  fetch_floor,
  input  logic [7:0]       paused,
  input  logic             tag_spare,
  output logic [7:0][15:0] ring_cons,

  // descriptor reads to the request arbiter
  output logic             dreq_valid,
  input  logic             dreq_ready,
  output logic [63:0]      dreq_addr,
  output logic [9:0]       dreq_len,
  output logic [2:0]       dreq_class,

  // descriptor beats from the aligner
  input  logic             dcpl_valid,
  output logic             dcpl_ready,
  input  logic [511:0]     dcpl_data,
  input  logic [2:0]       dcpl_class,
  input  logic             dcpl_err,
  input  logic [txb_pkg::DESC_READ_BITS-1:0] dcpl_read,

  // descriptors to the frame fetch
  output logic [7:0]       desc_avail,
  input  logic             desc_rd_en,
  input  logic [2:0]       desc_rd_class,
  output logic             desc_rd_valid,
  output logic [63:0]      desc_rd_data,

  // read errors, to the statistics
  output logic             derr_en,
  output logic [2:0]       derr_class
);

  import txb_pkg::*;

  localparam int READS = DESC_READS;
  localparam int RB = DESC_READ_BITS;

  // pick the lowest set bit
  function automatic logic [7:0] first_one(input logic [7:0] request);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i - 1] | request[i - 1];
    end
    return request & ~below;
  endfunction

  // pick the first request at or after the pointer
  function automatic logic [7:0] rotate_pick(
    input logic [7:0] request,
    input logic [2:0] pointer
  );
    logic [7:0] upper;
    for (int i = 0; i < 8; i++) begin
      upper[i] = request[i] & (3'(i) >= pointer);
    end
    if (upper != 8'd0) begin
      return first_one(upper);
    end
    return first_one(request);
  endfunction

  // encode a one-hot class
  function automatic logic [2:0] encode_class(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // track ring indices and slots
  // Slot s of a class holds the ring entries whose index is s modulo 16, so CONS and the fetch
  // index also serve as the written and the reserved tail of the slot ring.
  logic [CLASSES-1:0][15:0]           consumer;
  logic [CLASSES-1:0][15:0]           fetch_index;
  logic [CLASSES-1:0][4:0]            slot_head;

  // track reads in flight by read number
  logic [CLASSES-1:0][READS-1:0]      read_busy;
  logic [CLASSES-1:0][READS-1:0]      read_written;
  logic [CLASSES-1:0][READS-1:0]      read_dropped;
  logic [CLASSES-1:0][READS-1:0][4:0] read_start;
  logic [CLASSES-1:0][READS-1:0][3:0] read_count;
  logic [CLASSES-1:0][RB-1:0]         next_number;
  logic [CLASSES-1:0][RB-1:0]         oldest_number;

  // sample the configuration reset
  // While it lasts, each class drops every read whose entries have not reached the slots in
  // ring order, and its fetch index follows CONS. The reset is longer than the write of a held
  // beat, so a read written behind an older one during the reset is still dropped.
  logic                     config_reset;

  always_ff @(posedge clk) begin
    config_reset <= ~cfg_rst_n;
  end

  // copy PROD
  // The pick reads the copy, so that it sees the PROD value that its registered verdict was
  // taken from.
  logic [CLASSES-1:0][15:0] prod_copy;
  logic                     prod_enable;
  logic                     prod_clk;

  assign prod_enable = !rst_n || (ring_prod != prod_copy);

  txb_icg u_prod_icg (
    .clk         (clk),
    .enable      (prod_enable),
    .test_enable (scan_en),
    .gated_clk   (prod_clk)
  );

  always_ff @(posedge prod_clk) begin
    if (!rst_n) begin
      prod_copy <= '0;
    end else begin
      prod_copy <= ring_prod;
    end
  end

  // size each class's next read
  logic [CLASSES-1:0][4:0]  slots_reserved;
  logic [CLASSES-1:0][15:0] posted;
  logic [CLASSES-1:0][4:0]  floor_limit;
  logic [CLASSES-1:0][4:0]  floor_room;
  logic [CLASSES-1:0][3:0]  count_line;
  logic [CLASSES-1:0][3:0]  count_posted;
  logic [CLASSES-1:0][3:0]  count_floor;
  logic [CLASSES-1:0][3:0]  count_open;
  logic [CLASSES-1:0][4:0]  free_slots;
  logic [CLASSES-1:0][3:0]  count_free;
  logic [CLASSES-1:0][3:0]  count_room;
  logic [CLASSES-1:0][3:0]  fetch_count;
  logic [CLASSES-1:0]       slots_open;
  logic [CLASSES-1:0]       floor_open;
  logic [CLASSES-1:0]       number_free;
  logic [CLASSES-1:0]       index_settled;
  logic [CLASSES-1:0]       class_failed;
  logic [CLASSES-1:0]       class_advance;
  logic [CLASSES-1:0]       class_rewind;
  logic [CLASSES-1:0]       prod_ahead;
  logic [CLASSES-1:0]       fetch_request;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      slots_reserved[c] = fetch_index[c][4:0] - slot_head[c];
      posted[c] = prod_copy[c] - fetch_index[c];
      floor_limit[c] = (fetch_floor[c] > 5'd16) ? 5'd16 : fetch_floor[c];
      floor_room[c] = floor_limit[c] - slots_reserved[c];

      count_line[c] = 4'd8 - {1'b0, fetch_index[c][2:0]};
      count_posted[c] = (posted[c] > 16'd8) ? 4'd8 : posted[c][3:0];
      count_floor[c] = (floor_room[c] > 5'd8) ? 4'd8 : floor_room[c][3:0];
      count_open[c] = (count_posted[c] < count_line[c]) ? count_posted[c] : count_line[c];
      free_slots[c] = 5'd16 - slots_reserved[c];
      count_free[c] = (free_slots[c] > 5'd8) ? 4'd8 : free_slots[c][3:0];
      count_room[c] = (count_free[c] < count_open[c]) ? count_free[c] : count_open[c];

      if (paused[c] && count_floor[c] < count_room[c]) begin
        fetch_count[c] = count_floor[c];
      end else begin
        fetch_count[c] = count_room[c];
      end

      // A read takes the rest of its line or of the posted entries. While tags are spare, it may
      // also take fewer, down to the smallest read, so that a class refills its slots in parts
      // while its earlier reads are in flight.
      slots_open[c] = (count_free[c] >= count_open[c]) | (tag_spare & (count_free[c] >= 4'(DESC_MIN_READ)));
      floor_open[c] = ~paused[c] | (slots_reserved[c] < floor_limit[c]);
      number_free[c] = ~read_busy[c][next_number[c]];
      index_settled[c] = ~class_failed[c] & ~class_advance[c] & ~class_rewind[c];
      fetch_request[c] = class_enable[c] & number_free[c] & index_settled[c] & prod_ahead[c] & (posted[c] != 16'd0)
        & slots_open[c] & floor_open[c];
    end
  end

  // judge PROD a cycle ahead
  // A distance beyond the ring means that PROD lies behind the fetch index. The verdict is
  // registered to keep the compare off the pick, and it is cleared after an advance because it
  // was taken from the old index.
  logic [CLASSES-1:0][15:0] prod_distance;
  logic [CLASSES-1:0]       prod_within;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      prod_distance[c] = ring_prod[c] - fetch_index[c];
      prod_within[c] = ({1'b0, prod_distance[c]} <= (17'd1 << ring_size[c])) & ~class_advance[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_ahead <= '0;
    end else begin
      prod_ahead <= prod_within;
    end
  end

  // pick a class
  logic                     pick_valid;
  logic                     pick_new;
  logic [2:0]               pick_class;
  logic [2:0]               fetch_pointer;
  logic                     pick_advance;
  logic                     pick_open;
  logic [CLASSES-1:0]       fetch_grant;
  logic [15:0]              grant_index;
  logic [3:0]               grant_count;
  logic [57:0]              grant_base;
  logic [3:0]               grant_size;
  logic [11:0]              pick_index;
  logic [3:0]               pick_count;
  logic [57:0]              pick_base;
  logic [3:0]               pick_size;

  assign pick_advance = pick_valid & (~dreq_valid | dreq_ready);
  assign pick_open = ~pick_valid | pick_advance;
  assign fetch_grant = pick_open ? rotate_pick(fetch_request, fetch_pointer) : 8'd0;

  always_comb begin
    grant_index = 16'd0;
    grant_count = 4'd0;
    grant_base = 58'd0;
    grant_size = 4'd0;
    for (int c = 0; c < CLASSES; c++) begin
      grant_index |= fetch_index[c] & {16{fetch_grant[c]}};
      grant_count |= fetch_count[c] & {4{fetch_grant[c]}};
      grant_base |= ring_base[c][63:6] & {58{fetch_grant[c]}};
      grant_size |= ring_size[c] & {4{fetch_grant[c]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_new <= 1'b0;
      pick_class <= 3'd0;
      fetch_pointer <= 3'd0;
    end else begin
      pick_new <= |fetch_grant;
      if (pick_open) begin
        pick_valid <= |fetch_grant;
        if (|fetch_grant) begin
          pick_class <= encode_class(fetch_grant);
          fetch_pointer <= encode_class(fetch_grant) + 3'd1;
        end
      end
    end
  end

  // Take the ring settings with the pick, because a configuration reset can clear them
  // before the request leaves.
  always_ff @(posedge clk) begin
    if (|fetch_grant) begin
      pick_index <= grant_index[11:0];
      pick_count <= grant_count;
      pick_base <= grant_base;
      pick_size <= grant_size;
    end
  end

  // form the read address of the picked class
  logic [3:0]               size_clamped;
  logic [11:0]              index_mask;
  logic [14:0]              ring_offset;
  logic [57:0]              line_address;

  always_comb begin
    if (pick_size < 4'd3) begin
      size_clamped = 4'd3;
    end else if (pick_size > 4'd12) begin
      size_clamped = 4'd12;
    end else begin
      size_clamped = pick_size;
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      index_mask[i] = (4'(i) < size_clamped);
    end
  end

  assign ring_offset = {pick_index & index_mask, 3'd0};
  assign line_address = pick_base + 58'(ring_offset[14:6]);

  // hold the request until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreq_valid <= 1'b0;
      dreq_class <= 3'd0;
    end else if (pick_advance) begin
      dreq_valid <= 1'b1;
      dreq_class <= pick_class;
    end else if (dreq_ready) begin
      dreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_advance) begin
      dreq_addr <= {line_address, ring_offset[5:0]};
      dreq_len <= {3'd0, pick_count, 3'd0};
    end
  end

  // sort an arriving beat
  logic [RB-1:0]            beat_number;
  logic                     beat_live;
  logic                     beat_accept;
  logic                     beat_store;
  logic                     beat_fail;
  logic                     beat_oldest;
  logic                     beat_held;

  assign beat_number = dcpl_read;
  assign beat_live = ~read_dropped[dcpl_class][beat_number] & ~config_reset;
  assign beat_oldest = (beat_number == oldest_number[dcpl_class]);

  // hold ready low in reset
  assign dcpl_ready = rst_n & ~beat_held;
  assign beat_accept = dcpl_valid & dcpl_ready;
  assign beat_store = beat_accept & ~dcpl_err & beat_live;
  assign beat_fail = beat_accept & dcpl_err & beat_live;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_failed[c] = beat_fail & (dcpl_class == 3'(c));
    end
  end

  // write a held beat into its reserved slots
  // The oldest read of a class makes each entry visible as it is written. A younger read that
  // completes first stays hidden until the older one is written, so CONS keeps ring order.
  logic [511:0]             beat_data;
  logic [2:0]               write_class;
  logic [RB-1:0]            write_number;
  logic                     write_visible;
  logic [3:0]               write_slot;
  logic [3:0]               write_left;
  logic                     write_done;

  assign write_done = beat_held & (write_left == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_held <= 1'b0;
    end else if (beat_store) begin
      beat_held <= 1'b1;
    end else if (write_done) begin
      beat_held <= 1'b0;
    end
  end

  // gate the beat register
  // Descriptor beats are rare, so the 512-bit beat register keeps its clock still between
  // them. The gate opens exactly when the beat is stored.
  logic beat_clk;

  txb_icg u_beat_icg (
    .clk         (clk),
    .enable      (beat_store),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= dcpl_data;
    write_class <= dcpl_class;
    write_number <= beat_number;
    write_visible <= beat_oldest;
  end

  always_ff @(posedge clk) begin
    if (beat_store) begin
      write_slot <= read_start[dcpl_class][beat_number][3:0];
      write_left <= read_count[dcpl_class][beat_number];
    end else if (beat_held) begin
      write_slot <= write_slot + 4'd1;
      write_left <= write_left - 4'd1;
    end
  end

  // report failed reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derr_en <= 1'b0;
      derr_class <= 3'd0;
    end else begin
      derr_en <= beat_accept & dcpl_err;
      derr_class <= dcpl_class;
    end
  end

  // move the fetch index a cycle after a grant or a failure
  // The adders stay off the pick path this way. The class makes no request while its index is
  // behind, and a rewind comes after any advance of the same class.
  logic                     rewind_pending;
  logic [2:0]               rewind_class;
  logic [4:0]               rewind_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_pending <= 1'b0;
      rewind_class <= 3'd0;
    end else begin
      rewind_pending <= beat_fail;
      rewind_class <= dcpl_class;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fail) begin
      rewind_start <= read_start[dcpl_class][beat_number];
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_advance[c] = pick_new & (pick_class == 3'(c));
      class_rewind[c] = rewind_pending & (rewind_class == 3'(c));
    end
  end

  // decode ring events per class
  logic [CLASSES-1:0]       entry_written;
  logic [CLASSES-1:0]       oldest_written;
  logic [CLASSES-1:0]       read_hidden;
  logic [CLASSES-1:0]       release_read;
  logic [CLASSES-1:0]       retire_read;
  logic [CLASSES-1:0][READS-1:0] fail_younger;
  logic [CLASSES-1:0][READS-1:0] stay_live;
  logic [CLASSES-1:0]       drop_younger;
  logic [CLASSES-1:0][RB-1:0] next_oldest;
  logic [CLASSES-1:0][15:0] consumer_step;
  logic [CLASSES-1:0][15:0] consumer_next;
  logic [RB-1:0]            after_fail;
  logic [RB-1:0]            next_after_fail;

  // A read is younger than the failed one when it lies after it and before the next number in
  // issue order. The next number equals the failed one only when every number is in use.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      next_after_fail = next_number[c] - beat_number;
      for (int r = 0; r < READS; r++) begin
        after_fail = RB'(r) - beat_number;
        fail_younger[c][r] = class_failed[c] & (after_fail != '0) & ((next_after_fail == '0) | (after_fail < next_after_fail));
      end
    end
  end

  // After the oldest read retires, the next live read in issue order becomes the oldest, or the
  // next number when none is left. A written read is released only in a cycle without a beat, so
  // no read fails or is dropped while the oldest retires.
  logic [RB-1:0]            step_number;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int r = 0; r < READS; r++) begin
        stay_live[c][r] = read_busy[c][r] & ~read_dropped[c][r];
      end
      next_oldest[c] = next_number[c];
      for (int k = READS - 1; k >= 1; k--) begin
        step_number = oldest_number[c] + RB'(k);
        if (stay_live[c][step_number]) begin
          next_oldest[c] = step_number;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      entry_written[c] = beat_held & write_visible & (write_class == 3'(c));
      oldest_written[c] = write_done & write_visible & (write_class == 3'(c));
      read_hidden[c] = write_done & ~write_visible & (write_class == 3'(c));
      release_read[c] = read_busy[c][oldest_number[c]] & read_written[c][oldest_number[c]] & ~beat_accept & ~config_reset;
      retire_read[c] = oldest_written[c] | release_read[c];
      drop_younger[c] = class_failed[c] & beat_oldest;
      consumer_step[c] = release_read[c] ? 16'(read_count[c][oldest_number[c]]) : 16'd1;
      consumer_next[c] = (entry_written[c] || release_read[c]) ? consumer[c] + consumer_step[c] : consumer[c];
    end
  end

  // update ring state per class
  logic [4:0]               head_next;
  logic [15:0]              rewind_index;

  assign head_next = slot_head[desc_rd_class] + 5'd1;

  // Step back to the first entry of the failed read, which lies 1 to 16 entries behind.
  assign rewind_index[4:0] = rewind_start;
  assign rewind_index[15:5] = fetch_index[rewind_class][15:5] - 11'(rewind_start > fetch_index[rewind_class][4:0]);

  // gate each class's indexes and read records
  // A class's gate opens for any event that moves them, and in reset.
  logic [CLASSES-1:0] index_enable;
  logic [CLASSES-1:0] index_clk;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      index_enable[c] = !rst_n || entry_written[c] || release_read[c] || (desc_rd_en && desc_rd_class == 3'(c))
        || class_rewind[c] || class_advance[c] || fetch_grant[c] || retire_read[c] || drop_younger[c] || config_reset;
    end
  end

  txb_icg u_index_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_index
    always_ff @(posedge index_clk[c]) begin
      if (!rst_n) begin
        slot_head[c] <= '0;
        consumer[c] <= '0;
        fetch_index[c] <= '0;
        next_number[c] <= '0;
        oldest_number[c] <= '0;
      end else begin
        consumer[c] <= consumer_next[c];
        if (desc_rd_en && desc_rd_class == 3'(c)) begin
          slot_head[c] <= head_next;
        end
        if (config_reset) begin
          fetch_index[c] <= consumer_next[c];
        end else if (class_rewind[c]) begin
          fetch_index[c] <= rewind_index;
        end else if (class_advance[c]) begin
          fetch_index[c] <= fetch_index[c] + 16'(pick_count);
        end
        if (fetch_grant[c]) begin
          next_number[c] <= next_number[c] + RB'(1);
        end
        if (retire_read[c]) begin
          oldest_number[c] <= next_oldest[c];
        end else if (drop_younger[c] || (config_reset && !entry_written[c])) begin
          oldest_number[c] <= next_number[c];
        end
      end
    end

    always_ff @(posedge index_clk[c]) begin
      for (int r = 0; r < READS; r++) begin
        if (fetch_grant[c] && next_number[c] == RB'(r)) begin
          read_start[c][r] <= fetch_index[c][4:0];
          read_count[c][r] <= fetch_count[c];
        end
      end
    end
  end

  // update the reads of each class
  // A failed read rewinds its class to its first entry, and a younger read still in flight is
  // dropped when its beat arrives. Read numbers keep their issue order, because the frame
  // fetch numbers the reads in the same way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= '0;
      read_written <= '0;
      read_dropped <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int r = 0; r < READS; r++) begin
          if (fetch_grant[c] && next_number[c] == RB'(r)) begin
            read_busy[c][r] <= 1'b1;
          end else if (class_failed[c] && beat_number == RB'(r)) begin
            read_busy[c][r] <= 1'b0;
          end else if (fail_younger[c][r] && read_written[c][r]) begin
            read_busy[c][r] <= 1'b0;
            read_written[c][r] <= 1'b0;
          end else if (fail_younger[c][r]) begin
            read_dropped[c][r] <= read_busy[c][r];
          end else if (beat_accept && !beat_live && dcpl_class == 3'(c) && beat_number == RB'(r)) begin
            read_busy[c][r] <= 1'b0;
            read_dropped[c][r] <= 1'b0;
          end else if (retire_read[c] && oldest_number[c] == RB'(r)) begin
            read_busy[c][r] <= 1'b0;
            read_written[c][r] <= 1'b0;
          end else if (config_reset && read_written[c][r]) begin
            read_busy[c][r] <= 1'b0;
            read_written[c][r] <= 1'b0;
          end else if (config_reset && !(beat_held && write_class == 3'(c) && write_number == RB'(r))) begin
            read_dropped[c][r] <= read_busy[c][r];
          end else if (read_hidden[c] && write_number == RB'(r)) begin
            read_written[c][r] <= 1'b1;
          end
        end
      end
    end
  end

  assign ring_cons = consumer;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      desc_avail[c] = (slot_head[c] != consumer[c][4:0]);
    end
  end

  // write and read the slots
  logic [6:0]               slot_write_row;
  logic [6:0]               slot_read_row;

  assign slot_write_row = {write_class, write_slot};
  assign slot_read_row = {desc_rd_class, slot_head[desc_rd_class][3:0]};

  txb_rf_2p_128x64 u_desc_mem (
    .clk   (clk),
    .ren   (desc_rd_en),
    .raddr (slot_read_row),
    .rdata (desc_rd_data),
    .wen   (beat_held),
    .waddr (slot_write_row),
    .wdata (beat_data[64*write_slot[2:0] +: 64]),
    .wmask ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_rd_valid <= 1'b0;
    end else begin
      desc_rd_valid <= desc_rd_en;
    end
  end

endmodule
