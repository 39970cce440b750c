// Page manager
module txb_page_mgr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // free pages and allocation
  output logic             free_valid,
  output logic [7:0]       free_page,
  input  logic             alloc_en,
  input  logic [2:0]       alloc_class,
  input  logic             rec_alloc_en,
  input  logic [13:0]      rec_len,
  output logic [7:0][3:0]  rec_tail,
  output logic [7:0]       rec_full,
  output logic [7:0]       rec_empty,
  output logic [7:0][8:0]  pages_held,

  // requests issued and tags ended
  input  logic             req_issued_en,
  input  logic [2:0]       req_class,
  input  logic [3:0]       req_rec,
  input  logic             req_last,
  input  logic             done_en,
  input  logic             done_data,
  input  logic [2:0]       done_class,
  input  logic [3:0]       done_rec,
  input  logic             done_err,

  // write-queue progress of each bank
  input  logic [3:0][2:0]  bank_enq_count,
  input  logic [3:0][2:0]  bank_wr_count,

  // head frame of each class
  output logic [7:0]       frame_ready,
  output logic [7:0][13:0] head_len,
  output logic [7:0]       head_bad,
  output logic [7:0][7:0]  head_page,
  output logic [7:0][6:0]  head_slot,

  // egress
  input  logic             grant_en,
  input  logic [2:0]       grant_class,
  input  logic             list_rd_en,
  input  logic [6:0]       list_rd_row,
  output logic [63:0]      list_rd_data,
  input  logic             page_free_en,
  input  logic [7:0]       page_free_page,
  input  logic [2:0]       page_free_class
);

  import txb_pkg::*;

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = PAGES / GROUPS;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] frame_pages(input logic [13:0] length);
    return length[13:8] + 6'(length[7:0] != '0);
  endfunction

  // track free pages
  logic [PAGES-1:0] page_is_free;
  logic [PAGES-1:0] page_returned;
  logic [PAGES-1:0] page_taken;

  assign page_returned = page_free_en ? PAGES'(1) << page_free_page : '0;
  assign page_taken = alloc_en ? PAGES'(1) << free_page : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_is_free <= '1;
    end else begin
      page_is_free <= (page_is_free | page_returned) & ~page_taken;
    end
  end

  // find the first free page of each group
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][3:0] group_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
      group_first <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |page_is_free[g*GROUP_SIZE +: GROUP_SIZE];
        group_first[g] <= first_set(page_is_free[g*GROUP_SIZE +: GROUP_SIZE]);
      end
    end
  end

  // pick the first group and register the offer
  // Stage one still holds the page taken in the cycle before, so that page is masked here,
  // and an offer taken in this cycle is followed by a cycle without one.
  logic              last_alloc_valid;
  logic [7:0]        last_alloc_page;
  logic [GROUPS-1:0] group_candidate;
  logic [3:0]        winner_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_candidate[g] = group_any[g] && !(last_alloc_valid && last_alloc_page == {4'(g), group_first[g]});
    end
  end

  assign winner_group = first_set(group_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_page <= '0;
      last_alloc_valid <= 1'b0;
      last_alloc_page <= '0;
    end else begin
      free_valid <= |group_candidate && !alloc_en;
      free_page <= {winner_group, group_first[winner_group]};
      last_alloc_valid <= alloc_en;
      last_alloc_page <= free_page;
    end
  end

  // decode events by class
  logic [CLASSES-1:0] class_alloc;
  logic [CLASSES-1:0] class_open;
  logic [CLASSES-1:0] class_issue;
  logic [CLASSES-1:0] class_done;
  logic [CLASSES-1:0] class_grant;
  logic [CLASSES-1:0] class_return;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_alloc[c] = alloc_en && alloc_class == 3'(c);
      class_open[c] = rec_alloc_en && alloc_class == 3'(c);
      class_issue[c] = req_issued_en && req_class == 3'(c);
      class_done[c] = done_en && done_data && done_class == 3'(c);
      class_grant[c] = grant_en && grant_class == 3'(c);
      class_return[c] = page_free_en && page_free_class == 3'(c);
    end
  end

  // append pages to the class lists
  logic [CLASSES-1:0][6:0] list_tail;
  logic                    list_wr_en;
  logic [6:0]              list_wr_row;
  logic [2:0]              list_wr_byte;
  logic [7:0]              list_wr_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_tail <= '0;
      list_wr_en <= 1'b0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (class_alloc[c]) begin
          list_tail[c] <= list_tail[c] + 7'd1;
        end
      end
      list_wr_en <= alloc_en;
    end
  end

  // register the list write to keep the macro input off the allocation path
  always_ff @(posedge clk) begin
    list_wr_row <= {alloc_class, list_tail[alloc_class][6:3]};
    list_wr_byte <= list_tail[alloc_class][2:0];
    list_wr_page <= free_page;
  end

  txb_rf_2p_128x64 u_list_mem (
    .clk   (clk),
    .ren   (list_rd_en),
    .raddr (list_rd_row),
    .rdata (list_rd_data),
    .wen   (list_wr_en),
    .waddr (list_wr_row),
    .wdata ({8{list_wr_page}}),
    .wmask (64'hFF << {list_wr_byte, 3'b000})
  );

  // count pages held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_held <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        pages_held[c] <= pages_held[c] + 9'(class_alloc[c]) - 9'(class_return[c]);
      end
    end
  end

  // move record pointers and counts
  logic [CLASSES-1:0][3:0]            head_index;
  logic [CLASSES-1:0][3:0]            drain_index;
  logic [CLASSES-1:0][4:0]            record_count;
  logic [CLASSES-1:0][4:0]            ready_count;
  logic [CLASSES-1:0][4:0]            ready_count_next;
  logic [CLASSES-1:0]                 draining;
  logic [CLASSES-1:0][BANKS-1:0][2:0] drain_snapshot;
  logic [CLASSES-1:0][BANKS-1:0]      drain_bank_done;
  logic [CLASSES-1:0]                 drain_start;
  logic [CLASSES-1:0]                 drain_finish;
  logic [CLASSES-1:0]                 drain_complete;
  logic [CLASSES-1:0][13:0]           head_record_len;
  logic [CLASSES-1:0]                 head_record_bad;
  logic [CLASSES-1:0][7:0]            head_record_page;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      rec_full[c] = record_count[c] == 5'(FRAME_SLOTS);
      rec_empty[c] = record_count[c] == '0;
      drain_start[c] = record_count[c] != ready_count[c] && !draining[c] && drain_complete[c];
      drain_finish[c] = draining[c] && &drain_bank_done[c];
      ready_count_next[c] = ready_count[c] + 5'(drain_finish[c]) - 5'(class_grant[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_tail <= '0;
      head_index <= '0;
      drain_index <= '0;
      record_count <= '0;
      ready_count <= '0;
      frame_ready <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (class_open[c]) begin
          rec_tail[c] <= rec_tail[c] + 4'd1;
        end
        if (class_grant[c]) begin
          head_index[c] <= head_index[c] + 4'd1;
        end
        if (drain_finish[c]) begin
          drain_index[c] <= drain_index[c] + 4'd1;
        end
        record_count[c] <= record_count[c] + 5'(class_open[c]) - 5'(class_grant[c]);
        ready_count[c] <= ready_count_next[c];
        frame_ready[c] <= ready_count_next[c] != '0;
      end
    end
  end

  // drain the bank write queues
  // A bank's write count passes the snapshot while other frames' words follow, so each bank
  // keeps its own done bit from the cycle in which the count equals the snapshot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= '0;
      drain_bank_done <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (drain_start[c]) begin
          draining[c] <= 1'b1;
          for (int b = 0; b < BANKS; b++) begin
            drain_bank_done[c][b] <= bank_wr_count[b] == bank_enq_count[b];
          end
        end else if (drain_finish[c]) begin
          draining[c] <= 1'b0;
        end else if (draining[c]) begin
          for (int b = 0; b < BANKS; b++) begin
            drain_bank_done[c][b] <= drain_bank_done[c][b] || bank_wr_count[b] == drain_snapshot[c][b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (drain_start[c]) begin
        drain_snapshot[c] <= bank_enq_count;
      end
    end
  end

  // load the head frame of each class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_len <= '0;
      head_bad <= '0;
      head_page <= '0;
      head_slot <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (record_count[c] != '0) begin
          head_len[c] <= head_record_len[c];
          head_bad[c] <= head_record_bad[c];
          head_page[c] <= head_record_page[c];
        end
        if (class_grant[c]) begin
          head_slot[c] <= head_slot[c] + 7'(frame_pages(head_len[c]));
        end
      end
    end
  end

  // gate the record counts per class
  // A gate opens for any event of its class and stays open in reset, so the counts see
  // the reset. Length and first page are gated by synthesis, record by record.
  logic [CLASSES-1:0] count_enable;
  logic [CLASSES-1:0] count_clk;

  assign count_enable = class_open | class_issue | class_done | {CLASSES{!rst_n}};

  txb_icg u_count_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // keep the frame records
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [FRAME_SLOTS-1:0] open_hit;
    logic [FRAME_SLOTS-1:0] issue_hit;
    logic [FRAME_SLOTS-1:0] done_hit;
    logic [13:0]            record_len     [FRAME_SLOTS];
    logic [7:0]             record_page    [FRAME_SLOTS];
    logic                   record_bad     [FRAME_SLOTS];
    logic [4:0]             record_pending [FRAME_SLOTS];
    logic                   record_issued  [FRAME_SLOTS];
    logic [FRAME_SLOTS-1:0] record_complete;

    // decode the record of each event
    always_comb begin
      for (int r = 0; r < FRAME_SLOTS; r++) begin
        open_hit[r] = class_open[c] && rec_tail[c] == 4'(r);
        issue_hit[r] = class_issue[c] && req_rec == 4'(r);
        done_hit[r] = class_done[c] && done_rec == 4'(r);
        record_complete[r] = record_issued[r] && record_pending[r] == '0;
      end
    end

    // write length and first page at the open
    always_ff @(posedge clk) begin
      for (int r = 0; r < FRAME_SLOTS; r++) begin
        if (open_hit[r]) begin
          record_len[r] <= rec_len;
          record_page[r] <= free_page;
        end
      end
    end

    // count pending reads, mark the last issue and errors
    always_ff @(posedge count_clk[c]) begin
      for (int r = 0; r < FRAME_SLOTS; r++) begin
        if (!rst_n || open_hit[r]) begin
          record_pending[r] <= '0;
          record_issued[r] <= 1'b0;
          record_bad[r] <= 1'b0;
        end else begin
          if (issue_hit[r] && !done_hit[r]) begin
            record_pending[r] <= record_pending[r] + 5'd1;
          end else if (done_hit[r] && !issue_hit[r]) begin
            record_pending[r] <= record_pending[r] - 5'd1;
          end
          if (issue_hit[r] && req_last) begin
            record_issued[r] <= 1'b1;
          end
          if (done_hit[r] && done_err) begin
            record_bad[r] <= 1'b1;
          end
        end
      end
    end

    // select the drained and head records
    assign drain_complete[c] = record_complete[drain_index[c]];
    assign head_record_len[c] = record_len[head_index[c]];
    assign head_record_bad[c] = record_bad[head_index[c]];
    assign head_record_page[c] = record_page[head_index[c]];
  end

endmodule
