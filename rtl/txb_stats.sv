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

  import txb_pkg::*;

  logic [CLASSES-1:0][31:0] frames;
  logic [CLASSES-1:0][47:0] bytes;
  logic [CLASSES-1:0][31:0] aborts;
  logic [CLASSES-1:0][31:0] discards;
  logic [CLASSES-1:0][31:0] pauses;
  logic [CLASSES-1:0][15:0] done;
  logic [CLASSES-1:0][31:0] desc_errors;
  logic [CLASSES-1:0]       paused_last;

  // share one adder per kind of event
  logic [31:0] sent_count_next;
  logic [47:0] bytes_next;
  logic [31:0] discards_next;
  logic [31:0] desc_errors_next;

  assign sent_count_next = (sent_abort ? aborts[sent_class] : frames[sent_class]) + 32'd1;
  assign bytes_next = bytes[sent_class] + 48'(sent_len);
  assign discards_next = discards[discard_class] + 32'd1;
  assign desc_errors_next = desc_errors[derr_class] + 32'd1;

  // follow the paused levels, so a class paused across a reset is not counted again
  always_ff @(posedge clk) begin
    paused_last <= paused;
  end

  // count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      bytes <= '0;
      aborts <= '0;
      discards <= '0;
      pauses <= '0;
      done <= '0;
      desc_errors <= '0;
      stale_count <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (sent_en && sent_class == 3'(c) && !sent_abort) begin
          frames[c] <= sent_count_next;
          bytes[c] <= bytes_next;
        end
        if (sent_en && sent_class == 3'(c) && sent_abort) begin
          aborts[c] <= sent_count_next;
        end
        if (discard_en && discard_class == 3'(c)) begin
          discards[c] <= discards_next;
        end
        if (derr_en && derr_class == 3'(c)) begin
          desc_errors[c] <= desc_errors_next;
        end
        if (paused[c] && !paused_last[c]) begin
          pauses[c] <= pauses[c] + 32'd1;
        end
        done[c] <= done[c] + 16'(sent_en && sent_class == 3'(c)) + 16'(discard_en && discard_class == 3'(c));
      end
      if (stale_en) begin
        stale_count <= stale_count + 32'd1;
      end
    end
  end

  // select the counter to read
  always_comb begin
    case (stat_index)
      3'd0: stat_data = frames[stat_class];
      3'd1: stat_data = bytes[stat_class][31:0];
      3'd2: stat_data = {16'd0, bytes[stat_class][47:32]};
      3'd3: stat_data = aborts[stat_class];
      3'd4: stat_data = discards[stat_class];
      3'd5: stat_data = pauses[stat_class];
      3'd6: stat_data = {16'd0, done[stat_class]};
      default: stat_data = desc_errors[stat_class];
    endcase
  end

endmodule
