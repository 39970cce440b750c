// Buffer bank
module txb_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // write queue
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [511:0] wr_data,
  output logic         wr_ready,

  // reads from the egress sequencer
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [511:0] rd_data,

  // progress counts, modulo 8
  output logic [2:0]   enq_count,
  output logic [2:0]   wr_count
);

endmodule
