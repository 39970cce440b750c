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

endmodule
