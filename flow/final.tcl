# ==========================================================================
# final.tcl : netlist and parasitics of the routed design
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries {ss ff}
read_db $::env(RESULTS_DIR)/7_eco.odb
load_rc

# Fill and decap cells carry no logic
set physical_cells {}
foreach threshold {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${size}_ASAP7_75t_$threshold
  }
}
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
