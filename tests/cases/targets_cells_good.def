# targets_cells_good.def : ten cells at 59.5% utilization, 2 of 8 super-low (25%)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zaria_ult ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1350 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 4428 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 4698 1080 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 3348 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 3618 1350 ) FS ;
END COMPONENTS
END DESIGN
