// Kit cell ports for elaboration

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
endmodule

module INVx3_ASAP7_75t_R (input A, output Y);
endmodule

module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
endmodule
