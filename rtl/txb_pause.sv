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

  import txb_pkg::*;

  // synchronize the request into rx
  logic request;
  logic request_seen;
  logic capture;

  txb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (rx_clk),
    .d   (pause_req),
    .q   (request)
  );

  // capture on the rising edge of the request
  // A request still high when the reset ends is captured as a new one.
  assign capture = request && !request_seen;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  // Drive the acknowledge straight from a flop of its own, with no reset gate after it,
  // because the MAC samples it on another clock. It follows request_seen edge for edge.
  logic ack_q;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request;
    end
  end

  assign pause_ack = ack_q;

  // load and count down the quanta timers
  // The class enables and quanta are held stable while the request is high, so they are
  // loaded straight from the pins at the capture. The paused level has a flop of its own,
  // equal to a nonzero timer, so the synchronizer into core never sees a glitch.
  logic [CLASSES-1:0][15:0] timer;
  logic [CLASSES-1:0]       paused_rx;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      timer <= '0;
      paused_rx <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (capture && pause_class_en[c]) begin
          timer[c] <= pause_quanta[16*c +: 16];
          paused_rx[c] <= pause_quanta[16*c +: 16] != '0;
        end else begin
          if (timer[c] != '0) begin
            timer[c] <= timer[c] - 16'd1;
          end
          paused_rx[c] <= timer[c][15:1] != '0;
        end
      end
    end
  end

  // bring the paused levels into core
  txb_sync #(
    .WIDTH (CLASSES)
  ) u_paused_sync (
    .clk (core_clk),
    .d   (paused_rx),
    .q   (paused_core)
  );

endmodule
