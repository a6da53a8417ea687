VERSION 5.8 ;
DESIGN net_diff_case ;
UNITS DISTANCE MICRONS 4000 ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A )
      + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 1100 * ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 300 200 ) ( * 800 ) ;
END NETS
END DESIGN
