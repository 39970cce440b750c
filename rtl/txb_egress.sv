// Egress sequencer and lanes
module txb_egress (
  input  logic              clk,
  input  logic              rst_n,

  // offer from the scheduler
  input  logic              offer_valid,
  input  logic [2:0]        offer_class,
  input  logic [13:0]       offer_len,
  input  logic              offer_bad,
  input  logic [7:0]        offer_page,
  input  logic [6:0]        offer_slot,
  output logic              grant_en,

  // page lists and freed pages
  output logic              list_rd_en,
  output logic [6:0]        list_rd_row,
  input  logic [63:0]       list_rd_data,
  output logic              page_free_en,
  output logic [7:0]        page_free_page,
  output logic [2:0]        page_free_class,

  // bank reads
  output logic [3:0]        bank_rd_en,
  output logic [7:0]        bank_rd_addr,
  input  logic [3:0][511:0] bank_rd_data,

  // frames sent, to the statistics
  output logic              sent_en,
  output logic [2:0]        sent_class,
  output logic [13:0]       sent_len,
  output logic              sent_abort,

  // lanes
  output logic [7:0][63:0]  lane_data,
  output logic [7:0][7:0]   lane_ctrl,
  output logic [7:0]        lane_clk
);

  import txb_pkg::*;

  localparam int LANES = 8;

  // read issue state
  logic [BANKS-1:0]  read_en_q;
  logic [7:0]        read_page_q;
  logic              read_first_q;
  logic              read_last_q;
  logic              read_free_q;
  logic [7:0]        words_left_q;
  logic [2:0]        frame_class_q;
  logic              frame_bad_q;
  logic [5:0]        frame_tail_q;

  // page-list fetch state
  logic              list_en_q;
  logic              list_return_q;
  logic [6:0]        list_slot_q;
  logic [7:0]        next_page_q;

  // take the offer at the last read
  logic              reading;
  logic              advance;

  assign reading = |read_en_q;
  assign grant_en = offer_valid & (~reading | read_last_q);
  assign advance = reading & ~read_last_q;

  // decode the offered frame
  logic              offer_last;
  logic              offer_more_pages;
  logic [7:0]        offer_words_left;

  assign offer_last = offer_len <= 14'd64;
  assign offer_more_pages = offer_len > 14'd256;
  assign offer_words_left = 8'((offer_len - 14'd1) >> 6);

  // decode the next word of the frame
  logic              advance_last;
  logic              advance_fetch;
  logic              advance_free;

  assign advance_last = words_left_q == 8'd1;
  assign advance_fetch = read_en_q[BANKS-1] & (words_left_q >= 8'd5);
  assign advance_free = read_en_q[BANKS-2] | advance_last;

  // issue one bank read per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en_q <= '0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
      read_free_q <= 1'b0;
      list_en_q <= 1'b0;
    end else if (grant_en) begin
      read_en_q <= 4'b0001;
      read_first_q <= 1'b1;
      read_last_q <= offer_last;
      read_free_q <= offer_last;
      list_en_q <= offer_more_pages;
    end else if (advance) begin
      read_en_q <= {read_en_q[BANKS-2:0], read_en_q[BANKS-1]};
      read_first_q <= 1'b0;
      read_last_q <= advance_last;
      read_free_q <= advance_free;
      list_en_q <= advance_fetch;
    end else begin
      read_en_q <= '0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
      read_free_q <= 1'b0;
      list_en_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_en) begin
      read_page_q <= offer_page;
      words_left_q <= offer_words_left;
      frame_class_q <= offer_class;
      frame_bad_q <= offer_bad;
      frame_tail_q <= offer_len[5:0];
    end else if (advance) begin
      words_left_q <= words_left_q - 8'd1;
      if (read_en_q[BANKS-1]) begin
        read_page_q <= next_page_q;
      end
    end
  end

  assign bank_rd_en = read_en_q;
  assign bank_rd_addr = read_page_q;

  // free each page at the read of its last word
  assign page_free_en = read_free_q;
  assign page_free_page = read_page_q;
  assign page_free_class = frame_class_q;

  // Read page j + 1 from the page list when word 4j is issued. It then stands
  // in next_page_q two cycles before word 4j + 4 needs it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_return_q <= 1'b0;
    end else begin
      list_return_q <= list_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_en) begin
      list_slot_q <= offer_slot + 7'd1;
    end else if (list_return_q) begin
      list_slot_q <= list_slot_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_return_q) begin
      next_page_q <= list_rd_data[8*list_slot_q[2:0] +: 8];
    end
  end

  assign list_rd_en = list_en_q;
  assign list_rd_row = {frame_class_q, list_slot_q[6:3]};

  // count the frame at its grant
  assign sent_en = grant_en;
  assign sent_class = offer_class;
  assign sent_len = offer_len;
  assign sent_abort = offer_bad;

  // follow each word through the bank
  logic [BANKS-1:0]  macro_sel_q;
  logic              macro_first_q;
  logic              macro_last_q;
  logic              macro_abort_q;
  logic [5:0]        macro_tail_q;
  logic [BANKS-1:0]  bank_sel_q;
  logic              bank_first_q;
  logic              bank_last_q;
  logic              bank_abort_q;
  logic [5:0]        bank_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_sel_q <= '0;
      macro_first_q <= 1'b0;
      macro_last_q <= 1'b0;
      macro_abort_q <= 1'b0;
      bank_sel_q <= '0;
      bank_first_q <= 1'b0;
      bank_last_q <= 1'b0;
      bank_abort_q <= 1'b0;
    end else begin
      macro_sel_q <= read_en_q;
      macro_first_q <= read_first_q;
      macro_last_q <= read_last_q;
      macro_abort_q <= read_last_q & frame_bad_q;
      bank_sel_q <= macro_sel_q;
      bank_first_q <= macro_first_q;
      bank_last_q <= macro_last_q;
      bank_abort_q <= macro_abort_q;
    end
  end

  always_ff @(posedge clk) begin
    macro_tail_q <= frame_tail_q;
    bank_tail_q <= macro_tail_q;
  end

  // select the bank of the word
  logic [WORD_BITS-1:0] word_next;
  logic [WORD_BITS-1:0] word_q;
  logic                 word_valid_q;
  logic                 word_first_q;
  logic                 word_last_q;
  logic                 word_abort_q;
  logic [5:0]           word_tail_q;
  logic                 word_full;
  logic [LANES-1:0]     lanes_below_tail;
  logic [LANES-1:0]     lane_at_tail;

  // Leave the bank select all zero between words. The word register then
  // holds zeros in idle cycles, and the lane data need no gating.
  always_comb begin
    word_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      word_next |= bank_rd_data[b] & {WORD_BITS{bank_sel_q[b]}};
    end
  end

  always_ff @(posedge clk) begin
    word_q <= word_next;
    word_tail_q <= bank_tail_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      word_last_q <= 1'b0;
      word_abort_q <= 1'b0;
    end else begin
      word_valid_q <= |bank_sel_q;
      word_first_q <= bank_first_q;
      word_last_q <= bank_last_q;
      word_abort_q <= bank_abort_q;
    end
  end

  assign word_full = ~word_last_q | (word_tail_q == 6'd0);
  assign lanes_below_tail = ~({LANES{1'b1}} << word_tail_q[5:3]);
  assign lane_at_tail = LANES'(1) << word_tail_q[5:3];

  // register each lane and forward its clock
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [63:0] data_q;
    logic [7:0]  ctrl_q;
    logic [3:0]  count;

    always_comb begin
      if (!word_valid_q) begin
        count = 4'd0;
      end else if (word_full | lanes_below_tail[lane]) begin
        count = 4'd8;
      end else if (lane_at_tail[lane]) begin
        count = {1'b0, word_tail_q[2:0]};
      end else begin
        count = 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_q <= '0;
        ctrl_q <= '0;
      end else begin
        data_q <= word_q[64*lane +: 64];
        ctrl_q <= {^word_q[64*lane +: 64], word_abort_q, word_last_q, word_first_q, count};
      end
    end

    assign lane_data[lane] = data_q;
    assign lane_ctrl[lane] = ctrl_q;

    txb_clk_fwd u_clk (
      .clk      (clk),
      .lane_clk (lane_clk[lane])
    );
  end

endmodule
