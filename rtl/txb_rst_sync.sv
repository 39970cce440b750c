// Reset synchronizer
module txb_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  // assert and release on the clock, so that no neighbour sees an unclocked edge
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // bypass in scan mode so the tester controls every register
  assign rst_n = scan_mode ? arst_n : stage3;

endmodule
