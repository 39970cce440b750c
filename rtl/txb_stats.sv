// Statistics counters
module txb_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  // decide which counters load this cycle
  // Each kind of counter of each class has its own clock gate, open for its event and in
  // reset, so the counters need no hold multiplexer and see the reset.
  logic [CLASSES-1:0] sent_hit;
  logic [CLASSES-1:0] discard_hit;
  logic [CLASSES-1:0] derr_hit;
  logic [CLASSES-1:0] pause_hit;
  logic [CLASSES-1:0] frames_load;
  logic [CLASSES-1:0] aborts_load;
  logic [CLASSES-1:0] discards_load;
  logic [CLASSES-1:0] derr_load;
  logic [CLASSES-1:0] pauses_load;
  logic [CLASSES-1:0] done_load;
  logic [CLASSES-1:0] frames_clk;
  logic [CLASSES-1:0] aborts_clk;
  logic [CLASSES-1:0] discards_clk;
  logic [CLASSES-1:0] derr_clk;
  logic [CLASSES-1:0] pauses_clk;
  logic [CLASSES-1:0] done_clk;
  logic               stale_load;
  logic               stale_clk;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      sent_hit[c] = sent_en && sent_class == 3'(c);
      discard_hit[c] = discard_en && discard_class == 3'(c);
      derr_hit[c] = derr_en && derr_class == 3'(c);
      pause_hit[c] = paused[c] && !paused_last[c];
      frames_load[c] = !rst_n || (sent_hit[c] && !sent_abort);
      aborts_load[c] = !rst_n || (sent_hit[c] && sent_abort);
      discards_load[c] = !rst_n || discard_hit[c];
      derr_load[c] = !rst_n || derr_hit[c];
      pauses_load[c] = !rst_n || pause_hit[c];
      done_load[c] = !rst_n || sent_hit[c] || discard_hit[c];
    end
  end

  assign stale_load = !rst_n || stale_en;

  txb_icg u_frames_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (frames_load),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  txb_icg u_aborts_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (aborts_load),
    .test_enable (scan_en),
    .gated_clk   (aborts_clk)
  );

  txb_icg u_discards_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (discards_load),
    .test_enable (scan_en),
    .gated_clk   (discards_clk)
  );

  txb_icg u_derr_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (derr_load),
    .test_enable (scan_en),
    .gated_clk   (derr_clk)
  );

  txb_icg u_pauses_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (pauses_load),
    .test_enable (scan_en),
    .gated_clk   (pauses_clk)
  );

  txb_icg u_done_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (done_load),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  txb_icg u_stale_icg (
    .clk         (clk),
    .enable      (stale_load),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  // count events
  for (genvar c = 0; c < CLASSES; c++) begin : g_count
    always_ff @(posedge frames_clk[c]) begin
      frames[c] <= rst_n ? sent_count_next : '0;
      bytes[c] <= rst_n ? bytes_next : '0;
    end

    always_ff @(posedge aborts_clk[c]) begin
      aborts[c] <= rst_n ? sent_count_next : '0;
    end

    always_ff @(posedge discards_clk[c]) begin
      discards[c] <= rst_n ? discards_next : '0;
    end

    always_ff @(posedge derr_clk[c]) begin
      desc_errors[c] <= rst_n ? desc_errors_next : '0;
    end

    always_ff @(posedge pauses_clk[c]) begin
      pauses[c] <= rst_n ? pauses[c] + 32'd1 : '0;
    end

    always_ff @(posedge done_clk[c]) begin
      done[c] <= rst_n ? done[c] + 16'(sent_hit[c]) + 16'(discard_hit[c]) : '0;
    end
  end

  always_ff @(posedge stale_clk) begin
    stale_count <= rst_n ? stale_count + 32'd1 : '0;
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
