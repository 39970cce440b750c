// Pause timers
module txb_pause (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         core_clk,

  // four-phase handshake from the receive MAC
  input  logic         pause_req,
  output logic         pause_ack,
  input  logic [7:0]   pause_class_en,
  input  logic [127:0] pause_quanta,

  // paused level of each class, synchronized to core
  output logic [7:0]   paused_core
);

endmodule
