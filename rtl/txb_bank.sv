// Buffer bank
module txb_bank (
  input  logic         clk,
  input  logic         rst_n,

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

  import txb_pkg::*;

  localparam int FILL_BITS = $clog2(WQ_DEPTH + 1);

  // queue state
  logic [WQ_DEPTH-1:0]        queue_head;
  logic [WQ_DEPTH-1:0]        queue_tail;
  logic [WQ_DEPTH-1:0]        head_following;
  logic [WQ_DEPTH-1:0]        tail_following;
  logic [FILL_BITS-1:0]       queue_fill;
  logic [FILL_BITS-1:0]       queue_fill_next;
  logic [WQ_DEPTH-1:0][7:0]   queue_addr;
  logic [WQ_DEPTH-1:0][511:0] queue_data;
  logic                       queue_not_full;
  logic                       queue_empty;
  logic [7:0]                 head_addr;
  logic [511:0]               head_data;

  // macro ports
  logic                       macro_ce;
  logic                       macro_we;
  logic [7:0]                 macro_addr;
  logic [255:0]               macro_rdata_lo;
  logic [255:0]               macro_rdata_hi;

  // transfers this cycle
  logic                       enqueue;
  logic                       dequeue;
  logic                       read_return;

  // decide the transfers
  assign enqueue = wr_valid & queue_not_full;
  assign queue_empty = (queue_fill == '0);
  assign dequeue = !rd_en & !queue_empty;
  assign queue_fill_next = queue_fill + FILL_BITS'(enqueue) - FILL_BITS'(dequeue);
  assign wr_ready = queue_not_full;

  // step the one-hot pointers
  always_comb begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      head_following[i] = queue_head[(i + WQ_DEPTH - 1) % WQ_DEPTH];
      tail_following[i] = queue_tail[(i + WQ_DEPTH - 1) % WQ_DEPTH];
    end
  end

  // select the head entry
  always_comb begin
    head_addr = '0;
    head_data = '0;
    for (int i = 0; i < WQ_DEPTH; i++) begin
      head_addr = head_addr | (queue_addr[i] & {8{queue_head[i]}});
      head_data = head_data | (queue_data[i] & {512{queue_head[i]}});
    end
  end

  // a read takes the macros ahead of the queue
  assign macro_ce = rd_en | !queue_empty;
  assign macro_we = dequeue;
  assign macro_addr = rd_en ? rd_addr : head_addr;

  txb_sram_1rw_256x256 u_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (head_data[255:0]),
    .rdata (macro_rdata_lo)
  );

  txb_sram_1rw_256x256 u_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (head_data[511:256]),
    .rdata (macro_rdata_hi)
  );

  // track reads and free space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return <= 1'b0;
      queue_not_full <= 1'b0;
    end else begin
      read_return <= rd_en;
      queue_not_full <= (queue_fill_next != FILL_BITS'(WQ_DEPTH));
    end
  end

  // advance pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= WQ_DEPTH'(1);
      queue_tail <= WQ_DEPTH'(1);
      queue_fill <= '0;
      enq_count <= '0;
      wr_count <= '0;
    end else begin
      queue_fill <= queue_fill_next;
      if (enqueue) begin
        queue_tail <= tail_following;
        enq_count <= enq_count + 3'd1;
      end
      if (dequeue) begin
        queue_head <= head_following;
        wr_count <= wr_count + 3'd1;
      end
    end
  end

  // store entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (enqueue && queue_tail[i]) begin
        queue_addr[i] <= wr_addr;
        queue_data[i] <= wr_data;
      end
    end
  end

  // capture read data
  always_ff @(posedge clk) begin
    if (read_return) begin
      rd_data <= {macro_rdata_hi, macro_rdata_lo};
    end
  end

endmodule
