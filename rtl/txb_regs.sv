// Configuration registers
module txb_regs (
  input  logic             clk,
  input  logic             rst_n,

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
  output logic [2:0]       stat_class,
  output logic [2:0]       stat_index,
  input  logic [31:0]      stat_data,
  input  logic [31:0]      stale_count
);

endmodule
