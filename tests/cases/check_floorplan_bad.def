VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coalescer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 350 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- flop_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
- flop_b SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) N ;
END COMPONENTS
PINS 5 ;
- req_vpn[0] + NET req_vpn[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 20000 ) N ;
- lk_valid[0] + NET lk_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 38000 ) N ;
- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 10000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 1000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 2000 ) N ;
END PINS
NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
- chain_a ( flop_a QN ) ( flop_b D ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
