VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unrouted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
COMPONENTS 2 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( driver Y ) ( load A ) + USE SIGNAL ;
END NETS
END DESIGN
