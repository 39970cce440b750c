// Configuration registers
module txb_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // AXI4-Lite slave
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  // settings
  output logic [7:0]       class_enable,
  output logic [7:0]       class_strict,
  output logic [7:0][63:0] ring_base,
  output logic [7:0][3:0]  ring_size,
  output logic [7:0][15:0] ring_prod,
  output logic [7:0][15:0] quantum,
  output logic [7:0][8:0]  quota,
  output logic [7:0][4:0]  fetch_floor,
  output logic             pace_enable,
  output logic [15:0]      pace_gain,

  // status from core, read as synchronous paths
  input  logic [7:0][15:0] ring_cons,
  input  logic [7:0]       paused,
  input  logic [7:0]       parked,
  output logic [2:0]       stat_class,
  output logic [2:0]       stat_index,
  input  logic [31:0]      stat_data,
  input  logic [31:0]      stale_count
);

  import txb_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h7478_6201;

  // global word offsets
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_PACE_GAIN = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_STALE = 6'h04;

  // class word offsets
  localparam logic [4:0] WORD_RING_BASE_LO = 5'h00;
  localparam logic [4:0] WORD_RING_BASE_HI = 5'h01;
  localparam logic [4:0] WORD_RING_SIZE = 5'h02;
  localparam logic [4:0] WORD_PROD = 5'h03;
  localparam logic [4:0] WORD_CONS = 5'h04;
  localparam logic [4:0] WORD_DONE = 5'h05;
  localparam logic [4:0] WORD_CLASS_CTRL = 5'h06;
  localparam logic [4:0] WORD_QUANTUM = 5'h07;
  localparam logic [4:0] WORD_QUOTA = 5'h08;
  localparam logic [4:0] WORD_FLOOR = 5'h09;
  localparam logic [4:0] WORD_FRAMES = 5'h0A;
  localparam logic [4:0] WORD_BYTES_LO = 5'h0B;
  localparam logic [4:0] WORD_BYTES_HI = 5'h0C;
  localparam logic [4:0] WORD_ABORTS = 5'h0D;
  localparam logic [4:0] WORD_DISCARDS = 5'h0E;
  localparam logic [4:0] WORD_PAUSES = 5'h0F;
  localparam logic [4:0] WORD_DESC_ERRORS = 5'h10;

  // statistics indices
  localparam logic [2:0] STAT_FRAMES = 3'd0;
  localparam logic [2:0] STAT_BYTES_LOW = 3'd1;
  localparam logic [2:0] STAT_BYTES_HIGH = 3'd2;
  localparam logic [2:0] STAT_ABORTS = 3'd3;
  localparam logic [2:0] STAT_DISCARDS = 3'd4;
  localparam logic [2:0] STAT_PAUSES = 3'd5;
  localparam logic [2:0] STAT_DONE = 3'd6;
  localparam logic [2:0] STAT_DESC_ERRORS = 3'd7;

  // decode addresses by 128-byte block (bits 11:7)
  function automatic logic in_global(input logic [4:1] block);
    return block == '0;
  endfunction

  function automatic logic in_class(input logic [4:0] block);
    return block >= 5'd2 && block <= 5'd9;
  endfunction

  function automatic logic [2:0] class_of(input logic [2:0] block);
    return block - 3'd2;
  endfunction

  // start a BYTES_LO read with the high half
  function automatic logic [2:0] stat_index_of(input logic [4:0] word);
    case (word)
      WORD_FRAMES: return STAT_FRAMES;
      WORD_BYTES_LO: return STAT_BYTES_HIGH;
      WORD_ABORTS: return STAT_ABORTS;
      WORD_DISCARDS: return STAT_DISCARDS;
      WORD_PAUSES: return STAT_PAUSES;
      WORD_DONE: return STAT_DONE;
      default: return STAT_DESC_ERRORS;
    endcase
  endfunction

  // stored fields
  logic [CLASSES-1:0][31:6] ring_base_low;
  logic [CLASSES-1:0][31:0] ring_base_high;
  logic [CLASSES-1:0][3:0]  ring_size_value;
  logic [CLASSES-1:0][8:0]  quota_value;
  logic [CLASSES-1:0][4:0]  floor_value;
  logic [CLASSES-1:0][15:0] bytes_high;

  // accept AW and W in either order
  logic        write_address_held;
  logic        write_data_held;
  logic        write_address_handshake;
  logic        write_data_handshake;
  logic        write_complete;
  logic        write_commit;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic        write_global;
  logic        write_class_area;
  logic [2:0]  write_class;

  assign axi_awready = rst_n && !write_address_held;
  assign axi_wready = rst_n && !write_data_held;
  assign axi_bresp = 2'b00;

  assign write_address_handshake = axi_awvalid && axi_awready;
  assign write_data_handshake = axi_wvalid && axi_wready;
  assign write_complete = (write_address_handshake || write_data_handshake)
                       && (write_address_held || write_address_handshake)
                       && (write_data_held || write_data_handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_commit <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      if (write_address_handshake) begin
        write_address_held <= 1'b1;
      end
      if (write_data_handshake) begin
        write_data_held <= 1'b1;
      end
      write_commit <= write_complete;
      if (write_complete) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_address_handshake) begin
      write_address <= axi_awaddr[11:2];
    end
    if (write_data_handshake) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // write the registers
  // A write lands in the cycle after both halves are accepted, at the edge where a read
  // accepted with it is sampled, so that read returns the old value.
  assign write_global = in_global(write_address[11:8]);
  assign write_class_area = in_class(write_address[11:7]);
  assign write_class = class_of(write_address[9:7]);

  // gate the settings
  // Each class's settings and the global ones have a gate that opens for a write to them
  // and in reset only, so the settings keep their clock still between writes.
  logic                global_enable;
  logic                global_clk;
  logic [CLASSES-1:0]  class_write;
  logic [CLASSES-1:0]  class_settings_enable;
  logic [CLASSES-1:0]  class_settings_clk;

  assign global_enable = (write_commit & write_global) | !rst_n;

  txb_icg u_global_icg (
    .clk         (clk),
    .enable      (global_enable),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_write[c] = write_commit && write_class_area && write_class == 3'(c);
      class_settings_enable[c] = class_write[c] || !rst_n;
    end
  end

  txb_icg u_class_icg [CLASSES-1:0] (
    .clk         (clk),
    .enable      (class_settings_enable),
    .test_enable (scan_en),
    .gated_clk   (class_settings_clk)
  );

  // write the global settings
  always_ff @(posedge global_clk) begin
    if (!rst_n) begin
      pace_enable <= 1'b1;
      pace_gain <= 16'd160;
    end else begin
      if (write_address[7:2] == WORD_CONTROL && write_mask[0]) begin
        pace_enable <= write_data[0];
      end
      if (write_address[7:2] == WORD_PACE_GAIN) begin
        pace_gain <= (pace_gain & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
    end
  end

  // write the settings of each class
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    always_ff @(posedge class_settings_clk[c]) begin
      if (!rst_n) begin
        class_enable[c] <= 1'b0;
        class_strict[c] <= 1'b0;
        ring_base_low[c] <= '0;
        ring_base_high[c] <= '0;
        ring_size_value[c] <= 4'd3;
        ring_prod[c] <= '0;
        quantum[c] <= 16'd2048;
        quota_value[c] <= 9'd32;
        floor_value[c] <= 5'd2;
      end else begin
        case (write_address[6:2])
          WORD_RING_BASE_LO: begin
            ring_base_low[c] <= (ring_base_low[c] & ~write_mask[31:6]) | (write_data[31:6] & write_mask[31:6]);
          end
          WORD_RING_BASE_HI: begin
            ring_base_high[c] <= (ring_base_high[c] & ~write_mask) | (write_data & write_mask);
          end
          WORD_RING_SIZE: begin
            if (write_mask[0]) begin
              ring_size_value[c] <= write_data[3:0];
            end
          end
          WORD_PROD: begin
            ring_prod[c] <= (ring_prod[c] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
          end
          WORD_CLASS_CTRL: begin
            if (write_mask[0]) begin
              class_enable[c] <= write_data[0];
              class_strict[c] <= write_data[1];
            end
          end
          WORD_QUANTUM: begin
            quantum[c] <= (quantum[c] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
          end
          WORD_QUOTA: begin
            quota_value[c] <= (quota_value[c] & ~write_mask[8:0]) | (write_data[8:0] & write_mask[8:0]);
          end
          WORD_FLOOR: begin
            if (write_mask[0]) begin
              floor_value[c] <= write_data[4:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // clamp the settings for the core
  // A class page list holds 128 slots, so a quota above 128 acts as 128.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      ring_base[c] = {ring_base_high[c], ring_base_low[c], 6'd0};
      if (ring_size_value[c] < 4'd3) begin
        ring_size[c] = 4'd3;
      end else if (ring_size_value[c] > 4'd12) begin
        ring_size[c] = 4'd12;
      end else begin
        ring_size[c] = ring_size_value[c];
      end
      quota[c] = quota_value[c] > 9'd128 ? 9'd128 : quota_value[c];
      fetch_floor[c] = floor_value[c] > 5'd16 ? 5'd16 : floor_value[c];
    end
  end

  // accept one read at a time
  logic        read_handshake;
  logic        read_pending;
  logic [1:0]  read_step;
  logic [11:2] read_address;
  logic        read_bytes_low;
  logic        read_final;
  logic [15:0] bytes_high_first;
  logic [31:0] read_value;

  assign axi_arready = rst_n && !read_pending && !axi_rvalid;
  assign axi_rresp = 2'b00;
  assign read_handshake = axi_arvalid && axi_arready;
  assign read_bytes_low = in_class(read_address[11:7]) && read_address[6:2] == WORD_BYTES_LO;
  assign read_final = !read_bytes_low || read_step == 2'd2;

  // step through the read
  // A BYTES_LO read samples the high half, the low half and the high half again, one cycle
  // apart. Between the first and last sample the count grows by far less than 2^31, so the
  // low half's bit 31 tells whether a carry came before the low sample or after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_step <= '0;
      axi_rvalid <= 1'b0;
      stat_class <= '0;
      stat_index <= '0;
      bytes_high <= '0;
    end else begin
      if (read_handshake) begin
        read_pending <= 1'b1;
        read_step <= '0;
        stat_class <= class_of(axi_araddr[9:7]);
        stat_index <= stat_index_of(axi_araddr[6:2]);
      end else if (read_pending) begin
        read_step <= read_step + 2'd1;
        if (read_step == 2'd0) begin
          stat_index <= STAT_BYTES_LOW;
        end else begin
          stat_index <= STAT_BYTES_HIGH;
        end
        if (read_final) begin
          read_pending <= 1'b0;
          axi_rvalid <= 1'b1;
        end
        if (read_bytes_low && read_final) begin
          bytes_high[stat_class] <= axi_rdata[31] ? bytes_high_first : stat_data[15:0];
        end
      end
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_handshake) begin
      read_address <= axi_araddr[11:2];
    end
    if (read_pending && read_step == 2'd0) begin
      bytes_high_first <= stat_data[15:0];
    end
    if (read_pending && (!read_bytes_low || read_step == 2'd1)) begin
      axi_rdata <= read_value;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    if (in_global(read_address[11:8])) begin
      case (read_address[7:2])
        WORD_ID: read_value = BLOCK_ID;
        WORD_CONTROL: read_value = {31'd0, pace_enable};
        WORD_PACE_GAIN: read_value = {16'd0, pace_gain};
        WORD_STATUS: read_value = {16'd0, parked, paused};
        WORD_STALE: read_value = stale_count;
        default: read_value = '0;
      endcase
    end else if (in_class(read_address[11:7])) begin
      case (read_address[6:2])
        WORD_RING_BASE_LO: read_value = {ring_base_low[stat_class], 6'd0};
        WORD_RING_BASE_HI: read_value = ring_base_high[stat_class];
        WORD_RING_SIZE: read_value = {28'd0, ring_size_value[stat_class]};
        WORD_PROD: read_value = {16'd0, ring_prod[stat_class]};
        WORD_CONS: read_value = {16'd0, ring_cons[stat_class]};
        WORD_CLASS_CTRL: read_value = {30'd0, class_strict[stat_class], class_enable[stat_class]};
        WORD_QUANTUM: read_value = {16'd0, quantum[stat_class]};
        WORD_QUOTA: read_value = {23'd0, quota_value[stat_class]};
        WORD_FLOOR: read_value = {27'd0, floor_value[stat_class]};
        WORD_BYTES_HI: read_value = {16'd0, bytes_high[stat_class]};
        WORD_DONE: read_value = stat_data;
        WORD_FRAMES: read_value = stat_data;
        WORD_BYTES_LO: read_value = stat_data;
        WORD_ABORTS: read_value = stat_data;
        WORD_DISCARDS: read_value = stat_data;
        WORD_PAUSES: read_value = stat_data;
        WORD_DESC_ERRORS: read_value = stat_data;
        default: read_value = '0;
      endcase
    end
  end

endmodule
