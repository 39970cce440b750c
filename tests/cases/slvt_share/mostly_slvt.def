VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mostly_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
COMPONENTS 6 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - fast_2 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - plain_0 INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
