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
  output logic             epoch,
  input  logic             done_en,
  input  logic [5:0]       done_tag,

  // park state and discards
  output logic [7:0]       parked,
  output logic             discard_en,
  output logic [2:0]       discard_class
);

endmodule
