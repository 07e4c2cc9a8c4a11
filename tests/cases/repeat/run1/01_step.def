VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) FS ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1300 ) ( 5500 * ) ;
END NETS
END DESIGN
