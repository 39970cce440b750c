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

endmodule
