# ==========================================================================
# views.tcl : abstract, timing view and parasitics of the routed block,
#             one corner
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

# Parasitics of this corner, extracted in its own session and read back.
# The kit has one set of extraction rules, so the three files carry the
# same values; each is written so that the top reads one per corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/zaria_ult_$corner.spef
read_spef $views/zaria_ult_$corner.spef

# The view's SDC has no driving cells, which the top would count twice
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name zaria_ult_$corner $views/zaria_ult_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef $views/zaria_ult.lef
}
