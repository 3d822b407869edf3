# targets_accumulator_slow.def : a lane's accumulator bit fed from another
# through seven BUFx2 with 130 um wires, which misses the core period, and
# one bit of every port that the mode constraints name
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zaria_ult ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400248 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7372 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 7372 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - lanes\[0\].u_lane.phase_acc\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - acc_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 130080 1080 ) N ;
    - acc_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 260064 1080 ) N ;
    - acc_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 390042 1080 ) N ;
    - acc_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 260064 1350 ) FS ;
    - acc_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 130080 1350 ) FS ;
    - acc_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - acc_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 130620 1350 ) FS ;
    - lanes\[0\].u_lane.phase_acc\[1\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 260604 1350 ) FS ;
END COMPONENTS
PINS 65 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5400 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200070 12 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 390042 10788 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT ;
    - tx_rst_n + NET tx_rst_n + DIRECTION INPUT ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT ;
    - scan_en + NET scan_en + DIRECTION INPUT ;
    - tone_valid + NET tone_valid + DIRECTION INPUT ;
    - tone_first + NET tone_first + DIRECTION INPUT ;
    - tone_data[0] + NET tone_data[0] + DIRECTION INPUT ;
    - est_valid + NET est_valid + DIRECTION INPUT ;
    - est_first + NET est_first + DIRECTION INPUT ;
    - est_data[0] + NET est_data[0] + DIRECTION INPUT ;
    - alloc_valid + NET alloc_valid + DIRECTION INPUT ;
    - alloc_last + NET alloc_last + DIRECTION INPUT ;
    - alloc_data[0] + NET alloc_data[0] + DIRECTION INPUT ;
    - out_credit + NET out_credit + DIRECTION INPUT ;
    - reg_req + NET reg_req + DIRECTION INPUT ;
    - reg_write + NET reg_write + DIRECTION INPUT ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT ;
    - tx_in[0] + NET tx_in[0] + DIRECTION INPUT ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT ;
    - alloc_ready + NET alloc_ready + DIRECTION OUTPUT ;
    - out_valid + NET out_valid + DIRECTION OUTPUT ;
    - out_first + NET out_first + DIRECTION OUTPUT ;
    - out_last + NET out_last + DIRECTION OUTPUT ;
    - out_link_up + NET out_link_up + DIRECTION OUTPUT ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT ;
    - out_tones[0] + NET out_tones[0] + DIRECTION OUTPUT ;
    - out_user[0] + NET out_user[0] + DIRECTION OUTPUT ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT ;
    - tx_out[0] + NET tx_out[0] + DIRECTION OUTPUT ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( lanes\[0\].u_lane.phase_acc\[0\]$_DFFE_PP_ CLK ) ( lanes\[0\].u_lane.phase_acc\[1\]$_DFFE_PP_ CLK ) ;
    - acc_0 ( lanes\[0\].u_lane.phase_acc\[0\]$_DFFE_PP_ QN ) ( acc_buffer_0 A ) ;
    - acc_1 ( acc_buffer_0 Y ) ( acc_buffer_1 A ) ;
    - acc_2 ( acc_buffer_1 Y ) ( acc_buffer_2 A ) ;
    - acc_3 ( acc_buffer_2 Y ) ( acc_buffer_3 A ) ;
    - acc_4 ( acc_buffer_3 Y ) ( acc_buffer_4 A ) ;
    - acc_5 ( acc_buffer_4 Y ) ( acc_buffer_5 A ) ;
    - acc_6 ( acc_buffer_5 Y ) ( acc_buffer_6 A ) ;
    - acc_7 ( acc_buffer_6 Y ) ( lanes\[0\].u_lane.phase_acc\[1\]$_DFFE_PP_ D ) ;
END NETS
END DESIGN
