// Clock gate for the proof
// The gate stays a black box here, and formal/gate_enables.py turns each instance into the load
// enable of the registers behind it.
(* blackbox *)
module txb_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
