// Class scheduler
module txb_sched (
  input  logic             clk,
  input  logic             rst_n,

  // settings
  input  logic [7:0]       class_strict,
  input  logic [7:0][15:0] quantum,
  input  logic             pace_enable,
  input  logic [15:0]      pace_gain,

  // class state
  input  logic [7:0]       paused,
  input  logic [7:0]       parked,
  input  logic [7:0]       frame_ready,
  input  logic [7:0][13:0] head_len,
  input  logic [7:0]       head_bad,
  input  logic [7:0][7:0]  head_page,
  input  logic [7:0][6:0]  head_slot,

  // registered winner offered to the egress
  output logic             offer_valid,
  output logic [2:0]       offer_class,
  output logic [13:0]      offer_len,
  output logic             offer_bad,
  output logic [7:0]       offer_page,
  output logic [6:0]       offer_slot,
  input  logic             grant_en
);

endmodule
