VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hqs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196020 177120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3590 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_node_state.u_low_0.u_macro fakeram_256x64 + FIXED ( 1080 1104 ) N ;
    - u_node_state.u_low_1.u_macro fakeram_256x64 + FIXED ( 176000 1104 ) FN ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 100000 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 98000 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -16 -500 ) ( 16 0 ) + PLACED ( 98000 177120 ) N ;
END PINS
NETS 2 ;
    - evt_valid ( PIN evt_valid ) ;
    - cmd_valid ( PIN cmd_valid ) ;
END NETS
END DESIGN
