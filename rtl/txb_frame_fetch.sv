// Frame fetch
module txb_frame_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_rst_n,

  // settings
  input  logic [7:0][63:0] ring_base,
  input  logic [7:0][8:0]  quota,
  input  logic [7:0]       paused,

  // descriptor reads from the prefetch
  input  logic             dreq_valid,
  output logic             dreq_ready,
  input  logic [63:0]      dreq_addr,
  input  logic [9:0]       dreq_len,
  input  logic [2:0]       dreq_class,

  // head descriptors
  input  logic [7:0]       desc_avail,
  output logic             desc_rd_en,
  output logic [2:0]       desc_rd_class,
  input  logic             desc_rd_valid,
  input  logic [63:0]      desc_rd_data,

  // pages and frame records
  input  logic             free_valid,
  input  logic [7:0]       free_page,
  output logic             alloc_en,
  output logic [2:0]       alloc_class,
  output logic             rec_alloc_en,
  output logic [13:0]      rec_len,
  input  logic [7:0][3:0]  rec_tail,
  input  logic [7:0]       rec_full,
  input  logic [7:0]       rec_empty,
  input  logic [7:0][8:0]  pages_held,
  output logic             req_issued_en,
  output logic [2:0]       req_class,
  output logic [3:0]       req_rec,
  output logic             req_last,

  // host read requests
  output logic             host_rd_valid,
  input  logic             host_rd_ready,
  output logic [63:0]      host_rd_addr,
  output logic [9:0]       host_rd_len,
  output logic [6:0]       host_rd_tag,

  // tag context and state for the aligner
  input  logic             tag_rd_en,
  input  logic [5:0]       tag_rd_addr,
  output logic [63:0]      tag_rd_data,
  output logic [63:0]      tag_in_use,
  output logic             tag_spare,
  output logic             epoch,
  input  logic             done_en,
  input  logic [5:0]       done_tag,

  // park state and discards
  output logic [7:0]       parked,
  output logic             discard_en,
  output logic [2:0]       discard_class
);

  import txb_pkg::*;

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

  // find the index of the lowest set bit
  function automatic logic [2:0] first_index(input logic [7:0] bits);
    logic [2:0] index;
    index[2] = ~|bits[3:0];
    index[1] = index[2] ? ~|bits[5:4] : ~|bits[1:0];
    index[0] = index[2] ? (index[1] ? ~bits[6] : ~bits[4]) : (index[1] ? ~bits[2] : ~bits[0]);
    return index;
  endfunction

  // hold the next descriptor of each class
  logic [CLASSES-1:0]       next_valid;
  logic [CLASSES-1:0]       next_pending;
  logic [47:0]              next_address [CLASSES];
  logic [13:0]              next_length [CLASSES];

  // track the current frame of each class
  logic [CLASSES-1:0]       frame_active;
  logic [CLASSES-1:0]       frame_discard;
  logic [CLASSES-1:0]       frame_open;
  logic [CLASSES-1:0]       frame_started;
  logic [1:0]               frame_pages [CLASSES];
  logic [63:0]              frame_address [CLASSES];
  logic [13:0]              frame_remaining [CLASSES];
  logic [8:0]               frame_quota [CLASSES];
  logic [3:0]               frame_record [CLASSES];
  logic [7:0]               first_page [CLASSES];
  logic [7:0]               second_page [CLASSES];

  // derive what each class can do
  logic [CLASSES-1:0]       too_long;
  logic [CLASSES-1:0]       over_quota;
  logic [CLASSES-1:0]       bad_length;
  logic [CLASSES-1:0]       two_pages;
  logic [CLASSES-1:0]       last_read;
  logic [CLASSES-1:0]       pages_ready;
  logic [CLASSES-1:0]       running;
  logic [CLASSES-1:0]       quota_room;
  logic [CLASSES-1:0]       load_room;
  logic [CLASSES-1:0]       start_request;
  logic [CLASSES-1:0]       alloc_request;
  logic [CLASSES-1:0]       issue_request;
  logic [CLASSES-1:0]       discard_request;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      too_long[c] = (next_length[c] > 14'(MAX_FRAME));
      over_quota[c] = ({3'd0, next_length[c]} > {quota[c], 8'd0});
      bad_length[c] = (next_length[c] == 14'd0) | too_long[c] | over_quota[c];
      two_pages[c] = (frame_remaining[c] > 14'd256);
      last_read[c] = (frame_remaining[c] <= 14'd512);
      pages_ready[c] = two_pages[c] ? (frame_pages[c] == 2'd2) : (frame_pages[c] == 2'd1);
      running[c] = frame_active[c] & ~frame_discard[c] & ~paused[c];
      start_request[c] = ~next_valid[c] & ~next_pending[c] & desc_avail[c] & ~paused[c];
      quota_room[c] = (pages_held[c] < frame_quota[c]);
      load_room[c] = (pages_held[c] < quota[c]);
      alloc_request[c] = running[c] & ~pages_ready[c] & quota_room[c] & (frame_open[c] | ~rec_full[c]);
      issue_request[c] = running[c] & pages_ready[c];
      discard_request[c] = frame_active[c] & frame_discard[c] & rec_empty[c];
    end
  end

  // read head descriptors
  logic [CLASSES-1:0]       start_grant;
  logic [2:0]               start_pointer;
  logic [2:0]               arrival_class;
  logic [CLASSES-1:0]       arrival;

  assign start_grant = rotate_pick(start_request, start_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_rd_en <= 1'b0;
      desc_rd_class <= 3'd0;
      start_pointer <= 3'd0;
    end else begin
      desc_rd_en <= |start_grant;
      desc_rd_class <= encode_class(start_grant);
      if (|start_grant) begin
        start_pointer <= encode_class(start_grant) + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrival_class <= desc_rd_class;
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      arrival[c] = desc_rd_valid & (arrival_class == 3'(c));
    end
  end

  // keep a free tag in hand
  logic                     tag_free_valid;
  logic [5:0]               tag_free;
  logic [63:0]              tag_search;
  logic [7:0]               group_any;
  logic [2:0]               group_index;
  logic [7:0][2:0]          bit_index;

  // The search needs no bypass of the tag taken in this cycle, because the
  // request register loads at most every other cycle and the next load sees
  // a search of the updated tag_in_use.
  assign tag_search = ~tag_in_use;

  // find the first free tag by groups of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |tag_search[8*g +: 8];
      bit_index[g] = first_index(tag_search[8*g +: 8]);
    end
    group_index = first_index(group_any);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free_valid <= 1'b0;
      tag_free <= 6'd0;
    end else begin
      tag_free_valid <= |group_any;
      tag_free <= {group_index, bit_index[group_index]};
    end
  end

  // issue requests
  logic                     host_open;
  logic                     dreq_take;
  logic [CLASSES-1:0]       issue_grant;
  logic [2:0]               issue_pointer;
  logic                     issue_any;
  logic [2:0]               issue_class;
  logic                     host_load;
  logic [9:0]               issue_length;

  // The request register takes a new request only when empty, so the host's
  // ready never reaches the issue logic. This gives one request per two cycles.
  assign host_open = ~host_rd_valid & tag_free_valid;
  assign dreq_ready = host_open;
  assign dreq_take = dreq_valid & host_open;
  assign issue_grant = (host_open & ~dreq_valid) ? rotate_pick(issue_request, issue_pointer) : 8'd0;
  assign issue_any = |issue_grant;
  assign issue_class = encode_class(issue_grant);
  assign host_load = dreq_take | issue_any;
  assign issue_length = last_read[issue_class] ? frame_remaining[issue_class][9:0] : 10'd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= 3'd0;
    end else if (issue_any) begin
      issue_pointer <= issue_class + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rd_valid <= 1'b0;
    end else if (host_load) begin
      host_rd_valid <= 1'b1;
    end else if (host_rd_ready) begin
      host_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dreq_take) begin
      host_rd_addr <= dreq_addr;
      host_rd_len <= dreq_len;
      host_rd_tag <= {epoch, tag_free};
    end else if (issue_any) begin
      host_rd_addr <= frame_address[issue_class];
      host_rd_len <= issue_length;
      host_rd_tag <= {epoch, tag_free};
    end
  end

  // number the descriptor reads of each class
  // The prefetch numbers its reads in the same order. The number goes into the record field of
  // the tag context, so that the prefetch can tell which of its reads a beat answers.
  logic [CLASSES-1:0][DESC_READ_BITS-1:0] desc_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_number <= '0;
    end else if (dreq_take) begin
      desc_number[dreq_class] <= desc_number[dreq_class] + DESC_READ_BITS'(1);
    end
  end

  // follow the request register by one cycle
  logic                     issued_valid;
  logic                     issued_frame;
  logic [2:0]               issued_class;
  logic [7:0]               issued_first_page;
  logic [7:0]               issued_second_page;
  logic [3:0]               issued_record;
  logic                     issued_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_frame <= 1'b0;
    end else begin
      issued_valid <= host_load;
      issued_frame <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (dreq_take) begin
      issued_class <= dreq_class;
      issued_first_page <= 8'd0;
      issued_second_page <= 8'd0;
      issued_record <= 4'(desc_number[dreq_class]);
      issued_last <= 1'b0;
    end else if (issue_any) begin
      issued_class <= issue_class;
      issued_first_page <= first_page[issue_class];
      issued_second_page <= two_pages[issue_class] ? second_page[issue_class] : 8'd0;
      issued_record <= frame_record[issue_class];
      issued_last <= last_read[issue_class];
    end
  end

  assign req_issued_en = issued_valid & issued_frame;
  assign req_class = issued_class;
  assign req_rec = issued_record;
  assign req_last = issued_last;

  // write the tag context
  logic [3:0]               issued_words;
  logic [63:0]              tag_context;

  assign issued_words = host_rd_len[9:6] + {3'd0, |host_rd_len[5:0]};

  always_comb begin
    tag_context = 64'd0;
    tag_context[CTX_KIND] = issued_frame;
    tag_context[CTX_CLASS_LSB +: 3] = issued_class;
    tag_context[CTX_PAGE_A_LSB +: 8] = issued_first_page;
    tag_context[CTX_PAGE_B_LSB +: 8] = issued_second_page;
    tag_context[CTX_WORDS_LSB +: 4] = issued_words;
    tag_context[CTX_ROT_LSB +: 6] = host_rd_addr[5:0];
    tag_context[CTX_REC_LSB +: 4] = issued_record;
  end

  txb_rf_2p_64x64 u_tag_mem (
    .clk   (clk),
    .ren   (tag_rd_en),
    .raddr (tag_rd_addr),
    .rdata (tag_rd_data),
    .wen   (issued_valid),
    .waddr (host_rd_tag[5:0]),
    .wdata (tag_context),
    .wmask ({64{1'b1}})
  );

  // count tags in use, and tell the prefetch while enough are spare for short reads
  logic [6:0]               tags_used;
  logic                     tag_done;

  assign tag_done = done_en & tag_in_use[done_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_used <= 7'd0;
      tag_spare <= 1'b0;
    end else begin
      tags_used <= tags_used + 7'(host_load) - 7'(tag_done);
      tag_spare <= (tags_used <= 7'(TAGS - DESC_SPARE_TAGS));
    end
  end

  // track tags in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_in_use <= 64'd0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (host_load && tag_free == 6'(t)) begin
          tag_in_use[t] <= 1'b1;
        end else if (done_en && done_tag == 6'(t)) begin
          tag_in_use[t] <= 1'b0;
        end
      end
    end
  end

  // toggle the epoch at the end of each core reset
  logic                     reset_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      epoch <= 1'b0;
    end else if (rst_n && !reset_done) begin
      epoch <= ~epoch;
    end
  end

  // discard in ring order
  logic [CLASSES-1:0]       discard_grant;

  assign discard_grant = first_one(discard_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_en <= 1'b0;
      discard_class <= 3'd0;
    end else begin
      discard_en <= |discard_grant;
      discard_class <= encode_class(discard_grant);
    end
  end

  // end frames and load the next descriptor
  logic [CLASSES-1:0]       frame_end;
  logic [CLASSES-1:0]       frame_load;
  logic [CLASSES-1:0]       address_step;
  logic [54:0]              address_next;

  // The next read address is formed from the request register in the cycle
  // after the issue, which keeps the adder off the issue path. The class
  // cannot issue again before the write, since it must first get a page.
  assign address_next = host_rd_addr[63:9] + 55'd1;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      frame_end[c] = (issue_grant[c] & last_read[c]) | discard_grant[c];
      frame_load[c] = next_valid[c] & (~frame_active[c] | frame_end[c]);
      address_step[c] = issued_valid & issued_frame & ~issued_last & (issued_class == 3'(c));
    end
  end

  // allocate pages
  logic [CLASSES-1:0]       alloc_next;
  logic [CLASSES-1:0]       alloc_first;
  logic [CLASSES-1:0]       alloc_pick;
  logic [CLASSES-1:0]       alloc_pick_q;
  logic                     alloc_want_q;
  logic                     alloc_first_q;
  logic [2:0]               alloc_class_q;
  logic [2:0]               alloc_pointer;
  logic [CLASSES-1:0]       alloc_grant;

  // The class that takes the next page is picked a cycle ahead, from the
  // state that the events of this cycle leave, so that alloc_en is only the
  // offer gated by a register. A pick made in the cycle of an allocation
  // rests on stale state and is dropped, which costs nothing because no page
  // is offered in the cycle after an allocation.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      if (frame_load[c]) begin
        alloc_next[c] = ~bad_length[c] & load_room[c] & ~rec_full[c] & ~paused[c];
      end else if (frame_end[c]) begin
        alloc_next[c] = 1'b0;
      end else if (issue_grant[c]) begin
        alloc_next[c] = quota_room[c];
      end else begin
        alloc_next[c] = alloc_request[c];
      end
      alloc_first[c] = frame_load[c] | ~frame_open[c];
    end
  end

  assign alloc_pick = rotate_pick(alloc_next, alloc_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pick_q <= '0;
      alloc_want_q <= 1'b0;
      alloc_first_q <= 1'b0;
      alloc_class_q <= 3'd0;
    end else begin
      alloc_pick_q <= alloc_pick;
      alloc_want_q <= (|alloc_pick) & ~alloc_en;
      alloc_first_q <= |(alloc_pick & alloc_first);
      alloc_class_q <= encode_class(alloc_pick);
    end
  end

  assign alloc_grant = alloc_en ? alloc_pick_q : 8'd0;
  assign alloc_en = free_valid & alloc_want_q;
  assign alloc_class = alloc_class_q;
  assign rec_alloc_en = alloc_en & alloc_first_q;
  assign rec_len = frame_remaining[alloc_class_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 3'd0;
    end else if (alloc_en) begin
      alloc_pointer <= alloc_class_q + 3'd1;
    end
  end

  // update class control state
  //
  // A parked frame keeps its class parked after the pause until its next
  // read issues, but only while the class is under its frame's quota. A class
  // that holds that many pages needs its ready frames sent before the parked
  // frame can take another page, so it is released at once to avoid a deadlock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= '0;
      next_pending <= '0;
      frame_active <= '0;
      frame_discard <= '0;
      frame_open <= '0;
      frame_started <= '0;
      parked <= '0;
      for (int c = 0; c < CLASSES; c++) begin
        frame_pages[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (start_grant[c]) begin
          next_pending[c] <= 1'b1;
        end else if (arrival[c]) begin
          next_pending[c] <= 1'b0;
        end

        if (arrival[c]) begin
          next_valid[c] <= 1'b1;
        end else if (frame_load[c]) begin
          next_valid[c] <= 1'b0;
        end

        if (frame_load[c]) begin
          frame_active[c] <= 1'b1;
          frame_discard[c] <= bad_length[c];
          frame_open[c] <= 1'b0;
          frame_started[c] <= 1'b0;
          frame_pages[c] <= 2'd0;
        end else begin
          if (frame_end[c]) begin
            frame_active[c] <= 1'b0;
          end
          if (alloc_grant[c]) begin
            frame_open[c] <= 1'b1;
            frame_pages[c] <= frame_pages[c] + 2'd1;
          end
          if (issue_grant[c]) begin
            frame_started[c] <= 1'b1;
            frame_pages[c] <= 2'd0;
          end
        end

        parked[c] <= (paused[c] & frame_active[c] & ~frame_discard[c] & frame_started[c]) | (parked[c] & ~issue_grant[c] & quota_room[c]);
      end
    end
  end

  // update class data
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (arrival[c]) begin
        next_address[c] <= desc_rd_data[47:0];
        next_length[c] <= desc_rd_data[61:48];
      end

      // The QUOTA that admits a frame governs every page of it, so that a
      // lower QUOTA written later cannot strand a frame behind its own pages.
      if (frame_load[c]) begin
        frame_address[c] <= {ring_base[c][63:48], next_address[c]};
        frame_remaining[c] <= next_length[c];
        frame_quota[c] <= quota[c];
      end else begin
        if (address_step[c]) begin
          frame_address[c] <= {address_next, host_rd_addr[8:0]};
        end
        if (issue_grant[c]) begin
          frame_remaining[c][13:9] <= frame_remaining[c][13:9] - 5'd1;
        end
      end

      if (alloc_grant[c] && !frame_open[c]) begin
        frame_record[c] <= rec_tail[c];
      end
      if (alloc_grant[c] && frame_pages[c] == 2'd0) begin
        first_page[c] <= free_page;
      end
      if (alloc_grant[c] && frame_pages[c] == 2'd1) begin
        second_page[c] <= free_page;
      end
    end
  end

endmodule
