# ==========================================================================
# netlist.tcl : Verilog netlist of the placed design
# ==========================================================================

read_db $::env(RESULTS_DIR)/4_place.odb
write_verilog $::env(RESULTS_DIR)/4_place.v
