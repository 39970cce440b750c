// txbuf top
module txbuf (
  // clocks and resets
  input  logic           core_clk,
  input  logic           cfg_clk,
  input  logic           rx_clk,
  input  logic           core_rst_n,
  input  logic           cfg_rst_n,
  input  logic           rx_rst_n,
  input  logic           por_n,

  // host read requests
  output logic           host_rd_valid,
  input  logic           host_rd_ready,
  output logic [63:0]    host_rd_addr,
  output logic [9:0]     host_rd_len,
  output logic [6:0]     host_rd_tag,

  // host completions
  input  logic           host_cpl_valid,
  output logic           host_cpl_ready,
  input  logic [511:0]   host_cpl_data,
  input  logic [6:0]     host_cpl_tag,
  input  logic           host_cpl_last,
  input  logic           host_cpl_err,

  // AXI4-Lite registers
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [11:0]    axi_awaddr,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [11:0]    axi_araddr,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,

  // egress lanes
  output logic [63:0]    lane0_data,
  output logic [7:0]     lane0_ctrl,
  output logic           lane0_clk,
  output logic [63:0]    lane1_data,
  output logic [7:0]     lane1_ctrl,
  output logic           lane1_clk,
  output logic [63:0]    lane2_data,
  output logic [7:0]     lane2_ctrl,
  output logic           lane2_clk,
  output logic [63:0]    lane3_data,
  output logic [7:0]     lane3_ctrl,
  output logic           lane3_clk,
  output logic [63:0]    lane4_data,
  output logic [7:0]     lane4_ctrl,
  output logic           lane4_clk,
  output logic [63:0]    lane5_data,
  output logic [7:0]     lane5_ctrl,
  output logic           lane5_clk,
  output logic [63:0]    lane6_data,
  output logic [7:0]     lane6_ctrl,
  output logic           lane6_clk,
  output logic [63:0]    lane7_data,
  output logic [7:0]     lane7_ctrl,
  output logic           lane7_clk,

  // pause handshake from the receive MAC
  input  logic           pause_req,
  output logic           pause_ack,
  input  logic [7:0]     pause_class_en,
  input  logic [127:0]   pause_quanta,

  // scan
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  import txb_pkg::*;

  // synchronized resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic rx_rst_sync_n;
  logic por_sync_n;

  txb_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  txb_rst_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_rst_sync_n)
  );

  txb_rst_sync u_rx_rst_sync (
    .clk       (rx_clk),
    .arst_n    (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_rst_sync_n)
  );

  txb_rst_sync u_por_sync (
    .clk       (core_clk),
    .arst_n    (por_n),
    .scan_mode (scan_mode),
    .rst_n     (por_sync_n)
  );

  // configuration
  logic [7:0]        class_enable;
  logic [7:0]        class_strict;
  logic [7:0][63:0]  ring_base;
  logic [7:0][3:0]   ring_size;
  logic [7:0][15:0]  ring_prod;
  logic [7:0][15:0]  ring_cons;
  logic [7:0][15:0]  quantum;
  logic [7:0][8:0]   quota;
  logic [7:0][4:0]   fetch_floor;
  logic              pace_enable;
  logic [15:0]       pace_gain;

  // statistics read port
  logic [2:0]        stat_class;
  logic [2:0]        stat_index;
  logic [31:0]       stat_data;
  logic [31:0]       stale_count;

  // pause state in core
  logic [7:0]        paused;
  logic [7:0]        parked;

  // descriptor requests and beats
  logic              dreq_valid;
  logic              dreq_ready;
  logic [63:0]       dreq_addr;
  logic [9:0]        dreq_len;
  logic [2:0]        dreq_class;
  logic              dcpl_valid;
  logic              dcpl_ready;
  logic [511:0]      dcpl_data;
  logic [2:0]        dcpl_class;
  logic              dcpl_err;
  logic [txb_pkg::DESC_READ_BITS-1:0] dcpl_read;
  logic [7:0]        desc_avail;
  logic              desc_rd_en;
  logic [2:0]        desc_rd_class;
  logic              desc_rd_valid;
  logic [63:0]       desc_rd_data;

  // pages and frame records
  logic              free_valid;
  logic [7:0]        free_page;
  logic              alloc_en;
  logic [2:0]        alloc_class;
  logic              rec_alloc_en;
  logic [13:0]       rec_len;
  logic [7:0][3:0]   rec_tail;
  logic [7:0]        rec_full;
  logic [7:0]        rec_empty;
  logic [7:0][8:0]   pages_held;
  logic              req_issued_en;
  logic [2:0]        req_class;
  logic [3:0]        req_rec;
  logic              req_last;

  // tags
  logic              tag_rd_en;
  logic [5:0]        tag_rd_addr;
  logic [63:0]       tag_rd_data;
  logic [63:0]       tag_in_use;
  logic              tag_spare;
  logic              epoch;
  logic              done_en;
  logic [5:0]        done_tag;
  logic              done_data;
  logic [2:0]        done_class;
  logic [3:0]        done_rec;
  logic              done_err;

  // bank writes and reads
  logic [3:0]        wr_valid;
  logic [7:0]        wr_addr;
  logic [511:0]      wr_data;
  logic [3:0]        wr_ready;
  logic [3:0]        bank_rd_en;
  logic [7:0]        bank_rd_addr;
  logic [3:0][511:0] bank_rd_data;
  logic [3:0][2:0]   bank_enq_count;
  logic [3:0][2:0]   bank_wr_count;

  // head frames, offer and grant
  logic [7:0]        frame_ready;
  logic [7:0][13:0]  head_len;
  logic [7:0]        head_bad;
  logic [7:0][7:0]   head_page;
  logic [7:0][6:0]   head_slot;
  logic              offer_valid;
  logic [2:0]        offer_class;
  logic [13:0]       offer_len;
  logic              offer_bad;
  logic [7:0]        offer_page;
  logic [6:0]        offer_slot;
  logic              grant_en;

  // egress side of the page lists
  logic              list_rd_en;
  logic [6:0]        list_rd_row;
  logic [63:0]       list_rd_data;
  logic              page_free_en;
  logic [7:0]        page_free_page;
  logic [2:0]        page_free_class;

  // statistics events
  logic              sent_en;
  logic [2:0]        sent_class;
  logic [13:0]       sent_len;
  logic              sent_abort;
  logic              discard_en;
  logic [2:0]        discard_class;
  logic              derr_en;
  logic [2:0]        derr_class;
  logic              stale_en;

  // lanes
  logic [7:0][63:0]  lane_data;
  logic [7:0][7:0]   lane_ctrl;
  logic [7:0]        lane_clk;

  txb_regs u_regs (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_sync_n),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .class_enable (class_enable),
    .class_strict (class_strict),
    .ring_base    (ring_base),
    .ring_size    (ring_size),
    .ring_prod    (ring_prod),
    .quantum      (quantum),
    .quota        (quota),
    .fetch_floor  (fetch_floor),
    .pace_enable  (pace_enable),
    .pace_gain    (pace_gain),
    .ring_cons    (ring_cons),
    .paused       (paused),
    .parked       (parked),
    .stat_class   (stat_class),
    .stat_index   (stat_index),
    .stat_data    (stat_data),
    .stale_count  (stale_count)
  );

  txb_stats u_stats (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .sent_en       (sent_en),
    .sent_class    (sent_class),
    .sent_len      (sent_len),
    .sent_abort    (sent_abort),
    .discard_en    (discard_en),
    .discard_class (discard_class),
    .derr_en       (derr_en),
    .derr_class    (derr_class),
    .stale_en      (stale_en),
    .paused        (paused),
    .stat_class    (stat_class),
    .stat_index    (stat_index),
    .stat_data     (stat_data),
    .stale_count   (stale_count)
  );

  txb_pause u_pause (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_sync_n),
    .core_clk       (core_clk),
    .pause_req      (pause_req),
    .pause_ack      (pause_ack),
    .pause_class_en (pause_class_en),
    .pause_quanta   (pause_quanta),
    .paused_core    (paused)
  );

  txb_desc_fetch u_desc_fetch (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .cfg_rst_n     (cfg_rst_sync_n),
    .scan_en       (scan_en),
    .class_enable  (class_enable),
    .ring_base     (ring_base),
    .ring_size     (ring_size),
    .ring_prod     (ring_prod),
    .fetch_floor   (fetch_floor),
    .paused        (paused),
    .tag_spare     (tag_spare),
    .ring_cons     (ring_cons),
    .dreq_valid    (dreq_valid),
    .dreq_ready    (dreq_ready),
    .dreq_addr     (dreq_addr),
    .dreq_len      (dreq_len),
    .dreq_class    (dreq_class),
    .dcpl_valid    (dcpl_valid),
    .dcpl_ready    (dcpl_ready),
    .dcpl_data     (dcpl_data),
    .dcpl_class    (dcpl_class),
    .dcpl_err      (dcpl_err),
    .dcpl_read     (dcpl_read),
    .desc_avail    (desc_avail),
    .desc_rd_en    (desc_rd_en),
    .desc_rd_class (desc_rd_class),
    .desc_rd_valid (desc_rd_valid),
    .desc_rd_data  (desc_rd_data),
    .derr_en       (derr_en),
    .derr_class    (derr_class)
  );

  txb_frame_fetch u_frame_fetch (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .por_rst_n     (por_sync_n),
    .ring_base     (ring_base),
    .quota         (quota),
    .paused        (paused),
    .dreq_valid    (dreq_valid),
    .dreq_ready    (dreq_ready),
    .dreq_addr     (dreq_addr),
    .dreq_len      (dreq_len),
    .dreq_class    (dreq_class),
    .desc_avail    (desc_avail),
    .desc_rd_en    (desc_rd_en),
    .desc_rd_class (desc_rd_class),
    .desc_rd_valid (desc_rd_valid),
    .desc_rd_data  (desc_rd_data),
    .free_valid    (free_valid),
    .free_page     (free_page),
    .alloc_en      (alloc_en),
    .alloc_class   (alloc_class),
    .rec_alloc_en  (rec_alloc_en),
    .rec_len       (rec_len),
    .rec_tail      (rec_tail),
    .rec_full      (rec_full),
    .rec_empty     (rec_empty),
    .pages_held    (pages_held),
    .req_issued_en (req_issued_en),
    .req_class     (req_class),
    .req_rec       (req_rec),
    .req_last      (req_last),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_addr  (host_rd_addr),
    .host_rd_len   (host_rd_len),
    .host_rd_tag   (host_rd_tag),
    .tag_rd_en     (tag_rd_en),
    .tag_rd_addr   (tag_rd_addr),
    .tag_rd_data   (tag_rd_data),
    .tag_in_use    (tag_in_use),
    .tag_spare     (tag_spare),
    .epoch         (epoch),
    .done_en       (done_en),
    .done_tag      (done_tag),
    .parked        (parked),
    .discard_en    (discard_en),
    .discard_class (discard_class)
  );

  txb_aligner u_aligner (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_data  (host_cpl_data),
    .host_cpl_tag   (host_cpl_tag),
    .host_cpl_last  (host_cpl_last),
    .host_cpl_err   (host_cpl_err),
    .tag_rd_en      (tag_rd_en),
    .tag_rd_addr    (tag_rd_addr),
    .tag_rd_data    (tag_rd_data),
    .tag_in_use     (tag_in_use),
    .epoch          (epoch),
    .done_en        (done_en),
    .done_tag       (done_tag),
    .done_data      (done_data),
    .done_class     (done_class),
    .done_rec       (done_rec),
    .done_err       (done_err),
    .dcpl_valid     (dcpl_valid),
    .dcpl_ready     (dcpl_ready),
    .dcpl_data      (dcpl_data),
    .dcpl_class     (dcpl_class),
    .dcpl_err       (dcpl_err),
    .dcpl_read      (dcpl_read),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .stale_en       (stale_en)
  );

  txb_page_mgr u_page_mgr (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .alloc_en        (alloc_en),
    .alloc_class     (alloc_class),
    .rec_alloc_en    (rec_alloc_en),
    .rec_len         (rec_len),
    .rec_tail        (rec_tail),
    .rec_full        (rec_full),
    .rec_empty       (rec_empty),
    .pages_held      (pages_held),
    .req_issued_en   (req_issued_en),
    .req_class       (req_class),
    .req_rec         (req_rec),
    .req_last        (req_last),
    .done_en         (done_en),
    .done_data       (done_data),
    .done_class      (done_class),
    .done_rec        (done_rec),
    .done_err        (done_err),
    .bank_enq_count  (bank_enq_count),
    .bank_wr_count   (bank_wr_count),
    .frame_ready     (frame_ready),
    .head_len        (head_len),
    .head_bad        (head_bad),
    .head_page       (head_page),
    .head_slot       (head_slot),
    .grant_en        (grant_en),
    .grant_class     (offer_class),
    .list_rd_en      (list_rd_en),
    .list_rd_row     (list_rd_row),
    .list_rd_data    (list_rd_data),
    .page_free_en    (page_free_en),
    .page_free_page  (page_free_page),
    .page_free_class (page_free_class)
  );

  txb_bank u_bank0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .wr_valid  (wr_valid[0]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[0]),
    .rd_en     (bank_rd_en[0]),
    .rd_addr   (bank_rd_addr),
    .rd_data   (bank_rd_data[0]),
    .enq_count (bank_enq_count[0]),
    .wr_count  (bank_wr_count[0])
  );

  txb_bank u_bank1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .wr_valid  (wr_valid[1]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[1]),
    .rd_en     (bank_rd_en[1]),
    .rd_addr   (bank_rd_addr),
    .rd_data   (bank_rd_data[1]),
    .enq_count (bank_enq_count[1]),
    .wr_count  (bank_wr_count[1])
  );

  txb_bank u_bank2 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .wr_valid  (wr_valid[2]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[2]),
    .rd_en     (bank_rd_en[2]),
    .rd_addr   (bank_rd_addr),
    .rd_data   (bank_rd_data[2]),
    .enq_count (bank_enq_count[2]),
    .wr_count  (bank_wr_count[2])
  );

  txb_bank u_bank3 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .wr_valid  (wr_valid[3]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_ready  (wr_ready[3]),
    .rd_en     (bank_rd_en[3]),
    .rd_addr   (bank_rd_addr),
    .rd_data   (bank_rd_data[3]),
    .enq_count (bank_enq_count[3]),
    .wr_count  (bank_wr_count[3])
  );

  txb_sched u_sched (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .class_strict (class_strict),
    .quantum      (quantum),
    .pace_enable  (pace_enable),
    .pace_gain    (pace_gain),
    .paused       (paused),
    .parked       (parked),
    .frame_ready  (frame_ready),
    .head_len     (head_len),
    .head_bad     (head_bad),
    .head_page    (head_page),
    .head_slot    (head_slot),
    .offer_valid  (offer_valid),
    .offer_class  (offer_class),
    .offer_len    (offer_len),
    .offer_bad    (offer_bad),
    .offer_page   (offer_page),
    .offer_slot   (offer_slot),
    .grant_en     (grant_en)
  );

  txb_egress u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .offer_valid     (offer_valid),
    .offer_class     (offer_class),
    .offer_len       (offer_len),
    .offer_bad       (offer_bad),
    .offer_page      (offer_page),
    .offer_slot      (offer_slot),
    .grant_en        (grant_en),
    .list_rd_en      (list_rd_en),
    .list_rd_row     (list_rd_row),
    .list_rd_data    (list_rd_data),
    .page_free_en    (page_free_en),
    .page_free_page  (page_free_page),
    .page_free_class (page_free_class),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .bank_rd_data    (bank_rd_data),
    .sent_en         (sent_en),
    .sent_class      (sent_class),
    .sent_len        (sent_len),
    .sent_abort      (sent_abort),
    .lane_data       (lane_data),
    .lane_ctrl       (lane_ctrl),
    .lane_clk        (lane_clk)
  );

  // lane ports
  assign lane0_data = lane_data[0];
  assign lane1_data = lane_data[1];
  assign lane2_data = lane_data[2];
  assign lane3_data = lane_data[3];
  assign lane4_data = lane_data[4];
  assign lane5_data = lane_data[5];
  assign lane6_data = lane_data[6];
  assign lane7_data = lane_data[7];
  assign lane0_ctrl = lane_ctrl[0];
  assign lane1_ctrl = lane_ctrl[1];
  assign lane2_ctrl = lane_ctrl[2];
  assign lane3_ctrl = lane_ctrl[3];
  assign lane4_ctrl = lane_ctrl[4];
  assign lane5_ctrl = lane_ctrl[5];
  assign lane6_ctrl = lane_ctrl[6];
  assign lane7_ctrl = lane_ctrl[7];
  assign lane0_clk = lane_clk[0];
  assign lane1_clk = lane_clk[1];
  assign lane2_clk = lane_clk[2];
  assign lane3_clk = lane_clk[3];
  assign lane4_clk = lane_clk[4];
  assign lane5_clk = lane_clk[5];
  assign lane6_clk = lane_clk[6];
  assign lane7_clk = lane_clk[7];

  // scan outputs are stitched after placement
  assign scan_out = '0;

endmodule
