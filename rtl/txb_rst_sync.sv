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

  // Build the scan bypass from fixed cells. A mux left to synthesis was merged
  // into downstream logic with a consensus term that let the raw reset through
  // in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (arst_n),
    .B1 (scan_mode_n),
    .B2 (stage3),
    .Y  (rst_n)
  );

endmodule
