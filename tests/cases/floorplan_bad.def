VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_remap.u_tag_way0.u_macro fakeram7_256x34 + FIXED ( 5000 2160 ) N ;
    - u_host.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 99800 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 -200 ) ( 20 200 )
        + PLACED ( 50000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 51000 200 ) N ;
END PINS
NETS 3 ;
    - host_req_valid ( PIN host_req_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
