VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blocked_tracks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9600 9600 ) ;
TRACKS X 16 DO 150 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 150 STEP 64 LAYER M7 ;
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 400 0 ) ( 400 9600 ) ;
END SPECIALNETS
NETS 2 ;
    - on_free_track + USE SIGNAL
      + ROUTED M7 ( 80 1000 ) ( 80 5000 ) ;
    - on_reserved_track + USE SIGNAL
      + ROUTED M7 ( 208 1000 ) ( 208 5000 ) ;
END NETS
END DESIGN
