rtl/zaria_pkg.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/regfile_128x64.sv
rtl/tone_in.sv
rtl/est_in.sv
rtl/alloc_in.sv
rtl/pilot_combiner.sv
rtl/loop_update.sv
rtl/reg_port.sv
rtl/tx_pipe.sv
rtl/read_seq.sv
rtl/bank_read.sv
rtl/rotator_lane.sv
rtl/leak_cancel.sv
rtl/out_link.sv
rtl/zaria_ult.sv
