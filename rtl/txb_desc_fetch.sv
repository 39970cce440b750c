// Descriptor prefetch
module txb_desc_fetch (
  input  logic             clk,
  input  logic             rst_n,

  // settings
  input  logic [7:0]       class_enable,
  input  logic [7:0][63:0] ring_base,
  input  logic [7:0][3:0]  ring_size,
  input  logic [7:0][15:0] ring_prod,
  input  logic [7:0][4:0]  fetch_floor,
  input  logic [7:0]       paused,
  output logic [7:0][15:0] ring_cons,

  // descriptor reads to the request arbiter
  output logic             dreq_valid,
  input  logic             dreq_ready,
  output logic [63:0]      dreq_addr,
  output logic [9:0]       dreq_len,
  output logic [2:0]       dreq_class,

  // descriptor beats from the aligner
  input  logic             dcpl_valid,
  output logic             dcpl_ready,
  input  logic [511:0]     dcpl_data,
  input  logic [2:0]       dcpl_class,
  input  logic             dcpl_err,

  // descriptors to the frame fetch
  output logic [7:0]       desc_avail,
  input  logic             desc_rd_en,
  input  logic [2:0]       desc_rd_class,
  output logic             desc_rd_valid,
  output logic [63:0]      desc_rd_data,

  // read errors, to the statistics
  output logic             derr_en,
  output logic [2:0]       derr_class
);

  import txb_pkg::*;

  // pick the lowest set bit
  function automatic logic [7:0] first_one(input logic [7:0] request);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i - 1] | request[i - 1];
    end
    return request & ~below;
  endfunction

  // pick the first request at or after the pointer
  function automatic logic [7:0] rotate_pick(
    input logic [7:0] request,
    input logic [2:0] pointer
  );
    logic [7:0] upper;
    for (int i = 0; i < 8; i++) begin
      upper[i] = request[i] & (3'(i) >= pointer);
    end
    if (upper != 8'd0) begin
      return first_one(upper);
    end
    return first_one(request);
  endfunction

  // encode a one-hot class
  function automatic logic [2:0] encode_class(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // track slot rings and ring indices
  logic [CLASSES-1:0][4:0]  slot_head;
  logic [CLASSES-1:0][4:0]  slot_tail;
  logic [CLASSES-1:0][15:0] consumer;
  logic [CLASSES-1:0]       outstanding;
  logic [CLASSES-1:0][3:0]  outstanding_count;

  // size each class's next read
  logic [CLASSES-1:0][4:0]  slots_used;
  logic [CLASSES-1:0][15:0] posted;
  logic [CLASSES-1:0][4:0]  floor_limit;
  logic [CLASSES-1:0][4:0]  floor_room;
  logic [CLASSES-1:0][3:0]  count_line;
  logic [CLASSES-1:0][3:0]  count_posted;
  logic [CLASSES-1:0][3:0]  count_floor;
  logic [CLASSES-1:0][3:0]  count_open;
  logic [CLASSES-1:0][3:0]  fetch_count;
  logic [CLASSES-1:0]       slots_open;
  logic [CLASSES-1:0]       floor_open;
  logic [CLASSES-1:0]       fetch_request;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      slots_used[c] = slot_tail[c] - slot_head[c];
      posted[c] = ring_prod[c] - consumer[c];
      floor_limit[c] = (fetch_floor[c] > 5'd16) ? 5'd16 : fetch_floor[c];
      floor_room[c] = floor_limit[c] - slots_used[c];

      count_line[c] = 4'd8 - {1'b0, consumer[c][2:0]};
      count_posted[c] = (posted[c] > 16'd8) ? 4'd8 : posted[c][3:0];
      count_floor[c] = (floor_room[c] > 5'd8) ? 4'd8 : floor_room[c][3:0];
      count_open[c] = (count_posted[c] < count_line[c]) ? count_posted[c] : count_line[c];

      if (paused[c] && count_floor[c] < count_open[c]) begin
        fetch_count[c] = count_floor[c];
      end else begin
        fetch_count[c] = count_open[c];
      end

      slots_open[c] = (slots_used[c] <= 5'd8);
      floor_open[c] = ~paused[c] | (slots_used[c] < floor_limit[c]);
      fetch_request[c] = class_enable[c] & ~outstanding[c] & (posted[c] != 16'd0) & slots_open[c] & floor_open[c];
    end
  end

  // pick a class
  logic                     pick_valid;
  logic [2:0]               pick_class;
  logic [2:0]               fetch_pointer;
  logic                     pick_advance;
  logic                     pick_open;
  logic [CLASSES-1:0]       fetch_grant;

  assign pick_advance = pick_valid & (~dreq_valid | dreq_ready);
  assign pick_open = ~pick_valid | pick_advance;
  assign fetch_grant = pick_open ? rotate_pick(fetch_request, fetch_pointer) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_class <= 3'd0;
      fetch_pointer <= 3'd0;
    end else if (pick_open) begin
      pick_valid <= |fetch_grant;
      if (|fetch_grant) begin
        pick_class <= encode_class(fetch_grant);
        fetch_pointer <= encode_class(fetch_grant) + 3'd1;
      end
    end
  end

  // form the read address of the picked class
  logic [3:0]               size_picked;
  logic [3:0]               size_clamped;
  logic [11:0]              index_mask;
  logic [14:0]              ring_offset;
  logic [57:0]              line_address;

  assign size_picked = ring_size[pick_class];

  always_comb begin
    if (size_picked < 4'd3) begin
      size_clamped = 4'd3;
    end else if (size_picked > 4'd12) begin
      size_clamped = 4'd12;
    end else begin
      size_clamped = size_picked;
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      index_mask[i] = (4'(i) < size_clamped);
    end
  end

  assign ring_offset = {consumer[pick_class][11:0] & index_mask, 3'd0};
  assign line_address = ring_base[pick_class][63:6] + 58'(ring_offset[14:6]);

  // hold the request until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreq_valid <= 1'b0;
      dreq_class <= 3'd0;
    end else if (pick_advance) begin
      dreq_valid <= 1'b1;
      dreq_class <= pick_class;
    end else if (dreq_ready) begin
      dreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_advance) begin
      dreq_addr <= {line_address, ring_offset[5:0]};
      dreq_len <= {3'd0, outstanding_count[pick_class], 3'd0};
    end
  end

  // capture a beat
  logic                     beat_held;
  logic [511:0]             beat_data;
  logic [2:0]               write_class;
  logic [2:0]               write_entry;
  logic [3:0]               write_left;
  logic                     beat_accept;
  logic                     write_done;

  // hold ready low in reset
  assign dcpl_ready = rst_n & ~beat_held;
  assign beat_accept = dcpl_valid & dcpl_ready;
  assign write_done = beat_held & (write_left == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_held <= 1'b0;
    end else if (beat_accept && !dcpl_err) begin
      beat_held <= 1'b1;
    end else if (write_done) begin
      beat_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && !dcpl_err) begin
      beat_data <= dcpl_data;
      write_class <= dcpl_class;
      write_entry <= consumer[dcpl_class][2:0];
      write_left <= outstanding_count[dcpl_class];
    end else if (beat_held) begin
      write_entry <= write_entry + 3'd1;
      write_left <= write_left - 4'd1;
    end
  end

  // report failed reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derr_en <= 1'b0;
      derr_class <= 3'd0;
    end else begin
      derr_en <= beat_accept & dcpl_err;
      derr_class <= dcpl_class;
    end
  end

  // update ring state per class
  logic [15:0]              consumer_next;
  logic [4:0]               tail_next;
  logic [4:0]               head_next;

  assign consumer_next = consumer[write_class] + 16'd1;
  assign tail_next = slot_tail[write_class] + 5'd1;
  assign head_next = slot_head[desc_rd_class] + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      consumer <= '0;
      outstanding <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (beat_held && write_class == 3'(c)) begin
          slot_tail[c] <= tail_next;
          consumer[c] <= consumer_next;
        end
        if (desc_rd_en && desc_rd_class == 3'(c)) begin
          slot_head[c] <= head_next;
        end
        if (fetch_grant[c]) begin
          outstanding[c] <= 1'b1;
        end else if (write_done && write_class == 3'(c)) begin
          outstanding[c] <= 1'b0;
        end else if (beat_accept && dcpl_err && dcpl_class == 3'(c)) begin
          outstanding[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (fetch_grant[c]) begin
        outstanding_count[c] <= fetch_count[c];
      end
    end
  end

  assign ring_cons = consumer;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      desc_avail[c] = (slot_head[c] != slot_tail[c]);
    end
  end

  // write and read the slots
  logic [6:0]               slot_write_row;
  logic [6:0]               slot_read_row;

  assign slot_write_row = {write_class, slot_tail[write_class][3:0]};
  assign slot_read_row = {desc_rd_class, slot_head[desc_rd_class][3:0]};

  txb_rf_2p_128x64 u_desc_mem (
    .clk   (clk),
    .ren   (desc_rd_en),
    .raddr (slot_read_row),
    .rdata (desc_rd_data),
    .wen   (beat_held),
    .waddr (slot_write_row),
    .wdata (beat_data[64*write_entry +: 64]),
    .wmask ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_rd_valid <= 1'b0;
    end else begin
      desc_rd_valid <= desc_rd_en;
    end
  end

endmodule
