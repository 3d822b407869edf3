# ==========================================================================
# views.tcl : abstract and timing view of the routed block, one corner
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)
set views  $::env(RESULTS_DIR)/views
file mkdir $views

# One corner a session, since a session with several gives the fast view
# the slow corner's clock-to-output
load_libraries [list $corner]
read_db $::env(RESULTS_DIR)/7_eco.odb
load_rc
read_spef $::env(RESULTS_DIR)/final.spef

# The view's SDC has no driving cells, which the top would count twice
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name zaria_ult_$corner $views/zaria_ult_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef $views/zaria_ult.lef
}
