// Descriptor prefetch
module txb_desc_fetch (
  input  logic             clk,
  input  logic             rst_n,

  // settings
  input  logic [7:0]       class_enable,
  input  logic [7:0][63:0] ring_base,
  input  logic [7:0][3:0]  ring_size,
  input  logic [7:0][15:0] ring_prod,
  input  logic [7:0][4:0]  fetch_floor,
  input  logic [7:0]       paused,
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

endmodule
