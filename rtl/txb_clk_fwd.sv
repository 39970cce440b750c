// Lane clock forwarding inverter
module txb_clk_fwd (
  input  logic clk,
  output logic lane_clk
);

  INVx3_ASAP7_75t_R u_cell (
    .A (clk),
    .Y (lane_clk)
  );

endmodule
