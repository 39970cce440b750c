VERSION 5.8 ;
DESIGN nested ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - clkbuf_0_core_clk BUFx24_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clockgate_outer ICGx4_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - clockgate_inner ICGx4_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
END COMPONENTS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0_core_clk Y ) ( clockgate_outer CLK ) ( reg_b CLK ) + USE CLOCK ;
    - gated_outer ( clockgate_outer GCLK ) ( clockgate_inner CLK ) + USE CLOCK ;
    - gated_inner ( clockgate_inner GCLK ) ( reg_a CLK ) + USE CLOCK ;
END NETS
END DESIGN
