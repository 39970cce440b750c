// Sequential cell models for the shift simulation

// The kit's models update their outputs in the same region as the clock tree, so a flop
// behind a deeper branch sees its neighbour's new value. These update at nonblocking
// assignment, after the whole tree has settled.

// Scan flops
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Clock gates
module txb_check_clock_gate (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  txb_check_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  txb_check_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  txb_check_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  txb_check_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  txb_check_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
