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

  // page words to the bank write queues
  output logic [3:0]   wr_valid,
  output logic [7:0]   wr_addr,
  output logic [511:0] wr_data,
  input  logic [3:0]   wr_ready,

  // stale or unknown completion dropped
  output logic         stale_en
);

endmodule
