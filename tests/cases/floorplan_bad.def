# floorplan_bad.def : floorplan_small.def with tx_out[1] 0.512 um east of tx_in[1]
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zaria_ult ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 339984 90720 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6256 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 1080 89370 FS DO 6256 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_pilot_est0 fakeram_256x128 + FIXED ( 4320 2160 ) N ;
    - u_pilot_est1 fakeram_256x128 + FIXED ( 22356 2160 ) N ;
    - u_sym_a_bank0 fakeram_256x128 + FIXED ( 41094 2160 ) FN ;
    - u_sym_b_bank0 fakeram_256x128 + FIXED ( 66798 2160 ) N ;
    - u_est_bank0 fakeram_256x128 + FIXED ( 84510 2160 ) FN ;
    - u_sym_a_bank1 fakeram_256x128 + FIXED ( 110268 2160 ) N ;
    - u_sym_b_bank1 fakeram_256x128 + FIXED ( 127980 2160 ) FN ;
    - u_est_bank1 fakeram_256x128 + FIXED ( 153684 2160 ) N ;
    - u_sym_a_bank2 fakeram_256x128 + FIXED ( 171396 2160 ) FN ;
    - u_sym_b_bank2 fakeram_256x128 + FIXED ( 197154 2160 ) N ;
    - u_est_bank2 fakeram_256x128 + FIXED ( 214866 2160 ) FN ;
    - u_sym_a_bank3 fakeram_256x128 + FIXED ( 240570 2160 ) N ;
    - u_sym_b_bank3 fakeram_256x128 + FIXED ( 258282 2160 ) FN ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 310068 44820 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 320058 44820 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 305208 44820 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 330048 44820 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 45012 ) N ;
    - tone_data[0] + NET tone_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50004 ) N ;
    - alloc_data[0] + NET alloc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20004 90708 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 339972 45012 ) N ;
    - tx_in[0] + NET tx_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 160020 12 ) N ;
    - tx_out[0] + NET tx_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 160020 90708 ) N ;
    - tx_in[1] + NET tx_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 160528 16 ) N ;
    - tx_out[1] + NET tx_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 161040 90704 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10020 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12012 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14028 12 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - tone_data[0] ( PIN tone_data[0] ) ( flop_a D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_a QN ) ( flop_b SI ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
