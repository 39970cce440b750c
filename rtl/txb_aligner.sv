// Completion aligner
module txb_aligner (
  input  logic         clk,
  input  logic         rst_n,

  // host completions
  input  logic         host_cpl_valid,
  output logic         host_cpl_ready,
  input  logic [511:0] host_cpl_data,
  input  logic [6:0]   host_cpl_tag,
  input  logic         host_cpl_last,
  input  logic         host_cpl_err,

  // tag context and state
  output logic         tag_rd_en,
  output logic [5:0]   tag_rd_addr,
  input  logic [63:0]  tag_rd_data,
  input  logic [63:0]  tag_in_use,
  input  logic         epoch,

  // end of a tag
  output logic         done_en,
  output logic [5:0]   done_tag,
  output logic         done_data,
  output logic [2:0]   done_class,
  output logic [3:0]   done_rec,
  output logic         done_err,

  // descriptor beats
  output logic         dcpl_valid,
  input  logic         dcpl_ready,
  output logic [511:0] dcpl_data,
  output logic [2:0]   dcpl_class,
  output logic         dcpl_err,
  output logic [txb_pkg::DESC_READ_BITS-1:0] dcpl_read,

  // page words to the bank write queues
  output logic [3:0]   wr_valid,
  output logic [7:0]   wr_addr,
  output logic [511:0] wr_data,
  input  logic [3:0]   wr_ready,

  // stale or unknown completion dropped
  output logic         stale_en
);

  import txb_pkg::*;

  // beat slot and skid slot
  logic                    beat_valid;
  logic                    beat_fresh;
  logic [511:0]            beat_data;
  logic [6:0]              beat_tag;
  logic                    beat_last;
  logic                    beat_err;
  logic [7:0]              beat_group_in_use;
  logic                    skid_valid;
  logic [511:0]            skid_data;
  logic [6:0]              skid_tag;
  logic                    skid_last;
  logic                    skid_err;
  logic [7:0]              skid_group_in_use;
  logic [7:0]              port_group_in_use;
  logic                    accept;
  logic                    beat_open;
  logic                    beat_load;

  // tag context of the beat
  logic                    fresh_rotation_zero;
  logic                    fresh_below;
  logic                    fresh_below_after;
  logic                    saved_frame;
  logic [2:0]              saved_class;
  logic [7:0]              saved_page_a;
  logic [7:0]              saved_page_b;
  logic [5:0]              saved_rotation;
  logic [3:0]              saved_record;
  logic                    saved_rotation_zero;
  logic                    saved_below;
  logic                    saved_below_after;
  logic                    live_frame;
  logic [2:0]              live_class;
  logic [7:0]              live_page_a;
  logic [7:0]              live_page_b;
  logic [5:0]              live_rotation;
  logic [3:0]              live_record;
  logic                    live_rotation_zero;
  logic                    live_below;
  logic                    live_below_after;

  // state of the current tag
  logic                    tag_first;
  logic [3:0]              word_index;
  logic [5:0]              merge_shift;
  logic [511:8]            held_data;

  // beat decode
  logic                    take;
  logic                    tag_known;
  logic                    beat_known;
  logic                    forms_word;
  logic [3:0]              word_next;
  logic                    writes_word;
  logic                    needs_flush;
  logic                    flush_next;
  logic [3:0]              beat_bank;

  // flush of the last partial word
  logic                    flush_pending;
  logic [1:0]              flush_bank;
  logic [7:0]              flush_addr;

  // byte rotation
  logic [1023:8]           merge_input;
  logic [759:0]            window_32;
  logic [631:0]            window_16;
  logic [567:0]            window_8;
  logic [535:0]            window_4;
  logic [519:0]            window_2;
  logic [511:0]            window_1;

  // output register
  logic [511:0]            out_data;
  logic [3:0]              out_bank;
  logic [7:0]              out_addr;
  logic                    out_desc;
  logic                    out_done;
  logic                    out_err;
  logic [5:0]              out_tag;
  logic [2:0]              out_class;
  logic [3:0]              out_record;
  logic                    out_free;
  logic                    stale_pulse;

  // output register frees this cycle
  assign out_free = !((|(out_bank & ~wr_ready)) | (out_desc & !dcpl_ready));
  assign take = beat_valid & !flush_pending & out_free;

  // move beats into the slots
  assign host_cpl_ready = rst_n & !skid_valid;
  assign accept = host_cpl_valid & host_cpl_ready;
  assign beat_open = !beat_valid | take;
  assign beat_load = beat_open & (skid_valid | accept);

  // take the in-use flags of the beat's group of eight tags at the port
  // The flags move with the beat through the skid and beat slots, so that a tag issued while the
  // beat waits there cannot claim it. The select within the group is left to the beat slot to keep
  // the path from host_cpl_tag short.
  assign port_group_in_use = tag_in_use[8 * host_cpl_tag[5:3] +: 8];

  // look up the context as a beat enters the beat slot
  assign tag_rd_en = beat_load;
  assign tag_rd_addr = skid_valid ? skid_tag[5:0] : host_cpl_tag[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_fresh <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      beat_valid <= beat_load | (beat_valid & !take);
      beat_fresh <= beat_load;
      skid_valid <= !beat_open & (skid_valid | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_open) begin
      beat_data <= skid_valid ? skid_data : host_cpl_data;
      beat_tag <= skid_valid ? skid_tag : host_cpl_tag;
      beat_last <= skid_valid ? skid_last : host_cpl_last;
      beat_err <= skid_valid ? skid_err : host_cpl_err;
      beat_group_in_use <= skid_valid ? skid_group_in_use : port_group_in_use;
    end
    if (!skid_valid) begin
      skid_data <= host_cpl_data;
      skid_tag <= host_cpl_tag;
      skid_last <= host_cpl_last;
      skid_err <= host_cpl_err;
      skid_group_in_use <= port_group_in_use;
    end
  end

  // compare the arriving context with the word count
  // The compares come ahead of the choice between arriving and saved context, to keep the
  // register file's output path short.
  assign fresh_rotation_zero = (tag_rd_data[CTX_ROT_LSB +: 6] == 6'd0);
  assign fresh_below = (word_index < tag_rd_data[CTX_WORDS_LSB +: 4]);
  assign fresh_below_after = ((word_index + 4'd1) < tag_rd_data[CTX_WORDS_LSB +: 4]);

  // keep the context while the beat waits
  always_ff @(posedge clk) begin
    if (beat_fresh) begin
      saved_frame <= tag_rd_data[CTX_KIND];
      saved_class <= tag_rd_data[CTX_CLASS_LSB +: 3];
      saved_page_a <= tag_rd_data[CTX_PAGE_A_LSB +: 8];
      saved_page_b <= tag_rd_data[CTX_PAGE_B_LSB +: 8];
      saved_rotation <= tag_rd_data[CTX_ROT_LSB +: 6];
      saved_record <= tag_rd_data[CTX_REC_LSB +: 4];
      saved_rotation_zero <= fresh_rotation_zero;
      saved_below <= fresh_below;
      saved_below_after <= fresh_below_after;
    end
  end

  assign live_frame = beat_fresh ? tag_rd_data[CTX_KIND] : saved_frame;
  assign live_class = beat_fresh ? tag_rd_data[CTX_CLASS_LSB +: 3] : saved_class;
  assign live_page_a = beat_fresh ? tag_rd_data[CTX_PAGE_A_LSB +: 8] : saved_page_a;
  assign live_page_b = beat_fresh ? tag_rd_data[CTX_PAGE_B_LSB +: 8] : saved_page_b;
  assign live_rotation = beat_fresh ? tag_rd_data[CTX_ROT_LSB +: 6] : saved_rotation;
  assign live_record = beat_fresh ? tag_rd_data[CTX_REC_LSB +: 4] : saved_record;
  assign live_rotation_zero = beat_fresh ? fresh_rotation_zero : saved_rotation_zero;
  assign live_below = beat_fresh ? fresh_below : saved_below;
  assign live_below_after = beat_fresh ? fresh_below_after : saved_below_after;

  // check the tag and the epoch
  // The epoch may be compared as late as this, because it changes only at the end of the first
  // cycle after a core reset, and a beat accepted in that cycle finds no tag in use.
  assign tag_known = beat_group_in_use[beat_tag[2:0]] & (beat_tag[6] == epoch);
  assign beat_known = take & tag_known;

  // place the beat within its tag
  assign forms_word = !beat_err & (live_rotation_zero | !tag_first);
  assign word_next = word_index + {3'd0, forms_word};
  assign writes_word = beat_known & live_frame & forms_word & live_below;
  assign needs_flush = live_frame & beat_last & !beat_err & !live_rotation_zero & (forms_word ? live_below_after : live_below);
  assign flush_next = beat_known & needs_flush;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      beat_bank[b] = writes_word & (word_index[1:0] == 2'(b));
    end
  end

  // update the current tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_first <= 1'b1;
      word_index <= '0;
    end else if (take) begin
      tag_first <= beat_last;
      word_index <= beat_last ? 4'd0 : word_next;
    end
  end

  // hold the beat for the next word
  // Byte 0 of a held beat is never part of a word, so it is not stored.
  always_ff @(posedge clk) begin
    if (take) begin
      held_data <= beat_data[511:8];
    end
  end

  // set the shift for the next beat or flush
  // The next tag starts with shift 0, which passes a first beat whole: with rotation 0 that is
  // the word, and otherwise the result is not written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_shift <= '0;
    end else if (take) begin
      merge_shift <= (beat_last && !flush_next) ? 6'd0 : 6'd0 - live_rotation;
    end else if (out_free && flush_pending) begin
      merge_shift <= '0;
    end
  end

  // rotate held and new beat by the shift
  assign merge_input = {beat_data, held_data};
  assign window_32 = merge_shift[5] ? merge_input[767:8] : merge_input[1023:264];
  assign window_16 = merge_shift[4] ? window_32[631:0] : window_32[759:128];
  assign window_8 = merge_shift[3] ? window_16[567:0] : window_16[631:64];
  assign window_4 = merge_shift[2] ? window_8[535:0] : window_8[567:32];
  assign window_2 = merge_shift[1] ? window_4[519:0] : window_4[535:16];
  assign window_1 = merge_shift[0] ? window_2[511:0] : window_2[519:8];

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_bank <= '0;
      out_desc <= 1'b0;
      out_done <= 1'b0;
      flush_pending <= 1'b0;
      stale_pulse <= 1'b0;
    end else begin
      stale_pulse <= take & !tag_known;
      if (out_free) begin
        if (flush_pending) begin
          out_bank <= 4'b0001 << flush_bank;
          out_desc <= 1'b0;
          out_done <= 1'b1;
          flush_pending <= 1'b0;
        end else begin
          out_bank <= beat_bank;
          out_desc <= beat_known & !live_frame;
          out_done <= beat_known & beat_last & !needs_flush;
          flush_pending <= flush_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= window_1;
    end
    if (take) begin
      out_addr <= word_index[2] ? live_page_b : live_page_a;
      out_err <= beat_err;
      out_tag <= beat_tag[5:0];
      out_class <= live_class;
      out_record <= live_record;
      flush_bank <= word_next[1:0];
      flush_addr <= word_next[2] ? live_page_b : live_page_a;
    end else if (out_free && flush_pending) begin
      out_addr <= flush_addr;
    end
  end

  // drive the outputs from the register
  assign wr_valid = out_bank;
  assign wr_addr = out_addr;
  assign wr_data = out_data;
  assign dcpl_valid = out_desc;
  assign dcpl_data = out_data;
  assign dcpl_class = out_class;
  assign dcpl_err = out_err;
  assign done_en = out_done & out_free;
  assign done_tag = out_tag;
  assign done_data = !out_desc;
  assign done_class = out_class;
  assign done_rec = out_record;
  assign done_err = out_err;
  assign stale_en = stale_pulse;

  // pass the read number with a descriptor beat
  assign dcpl_read = out_record[DESC_READ_BITS-1:0];

endmodule
