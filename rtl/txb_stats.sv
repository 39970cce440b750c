// Statistics counters
module txb_stats (
  input  logic        clk,
  input  logic        rst_n,

  // events
  input  logic        sent_en,
  input  logic [2:0]  sent_class,
  input  logic [13:0] sent_len,
  input  logic        sent_abort,
  input  logic        discard_en,
  input  logic [2:0]  discard_class,
  input  logic        derr_en,
  input  logic [2:0]  derr_class,
  input  logic        stale_en,
  input  logic [7:0]  paused,

  // read port for the registers
  input  logic [2:0]  stat_class,
  input  logic [2:0]  stat_index,
  output logic [31:0] stat_data,
  output logic [31:0] stale_count
);

endmodule
