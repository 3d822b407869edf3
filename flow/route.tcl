# ==========================================================================
# route.tcl : global and detailed routing, fill and checks
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage $::env(ROUTE_STAGE)
load_libraries {ss ff}
if {$stage eq "global"} {
  read_db $::env(RESULTS_DIR)/5_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/6_groute.odb
}
load_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Overflow of a global route, {tracks gcells}, from its congestion report
proc overflow_of {report} {
  set tracks 0
  set gcells 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {congestion:(\d+)} $line -> extra]} {
        incr tracks $extra
        incr gcells
      }
    }
    close $channel
  }
  return [list $tracks $gcells]
}

# Signals stay on M2 to M7: M8 and M9 carry the top's supply. Trunks of the
# clock trees keep to M4 and above.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer

if {$stage eq "global"} {

  # ------------------------------------------------------------------------
  # Global route
  # ------------------------------------------------------------------------
  # West-east traffic over the macro rows has only M6 as a horizontal layer,
  # since the SRAMs block M1 to M4, so the horizontal layers keep the most of
  # their tracks. The pin channels and the cells at their mouths fill M3.
  # layer  share of tracks held back
  set layer_adjustments {
    M2     0.20
    M3     0.20
    M4     0.10
    M5     0.15
    M6     0.05
    M7     0.15
  }
  foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }

  # The route is kept when it overflows, so that the crowded places can be
  # read from the database and the report; detailed routing refuses it.
  set congestion_report $reports/groute_congestion.rpt
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -allow_congestion -verbose
  lassign [overflow_of $congestion_report] tracks gcells
  puts "Global route overflow before repair: $tracks tracks in $gcells gcells"

  # ------------------------------------------------------------------------
  # Repair on routed wires
  # ------------------------------------------------------------------------
  # Placement estimates miss the detours around crowded places, which reach
  # five times a net's length, so slew, setup and hold are mended again on
  # the global routes and the touched nets routed again.
  # Sign-off's extraction reads hold into the SRAMs a few picoseconds worse
  # than the flow's (-1.3 ps at FF where the flow read +6.3 ps)
  set hold_margin 10.0

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design

  # Under the SDC's case analysis the scan enable's nets are constant, and
  # the repair leaves their slew alone, while sign-off reads 340 ps on its
  # tree at SS in both modes. With the case lifted the repair sees the
  # tree's edges; it times nothing, so the lifted case changes no path.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  set_repair_policy close_reachable
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  if {![file exists $congestion_report]} {
    close [open $congestion_report w]
  }
  write_guides $::env(RESULTS_DIR)/6_groute.guide
  check_placement
  global_connect

  lassign [overflow_of $congestion_report] tracks gcells
  puts "Global route overflow: $tracks tracks in $gcells gcells"

  # ------------------------------------------------------------------------
  # Reports
  # ------------------------------------------------------------------------
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.txt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/groute_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
  report_clock_skew -digits 1 > $reports/groute_skew.txt
  report_clock_latency -scenes ss -digits 1 > $reports/groute_latency.txt
  report_clock_latency -scenes ff -digits 1 >> $reports/groute_latency.txt
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area

  write_db  $::env(RESULTS_DIR)/6_groute.odb
  write_def $::env(RESULTS_DIR)/6_groute.def

} else {

  # ------------------------------------------------------------------------
  # Detailed route
  # ------------------------------------------------------------------------
  # A route still open after an hour will not close by running on: it stops
  # with its markers left, and the marker count fails the flow.
  set route_time_limit 3600

  # Overflow left by global route goes to the route gate, which fails
  # unless the pending list names it
  set congestion_report $reports/groute_congestion.rpt
  if {![file exists $congestion_report]} {
    error "no global route congestion report: detailed routing is not started"
  }
  lassign [overflow_of $congestion_report] overflow_tracks overflow_gcells
  puts "Global route overflow: $overflow_tracks tracks in $overflow_gcells gcells"

  detailed_route -output_drc $reports/route_drc.rpt {*}[route_time_options $route_time_limit] -verbose 1
  set markers [detailed_route_num_drvs]
  puts "Router markers: $markers"

  # ------------------------------------------------------------------------
  # Antennas
  # ------------------------------------------------------------------------
  # The ASAP7 technology LEF has no antenna rules and the kit no diode cell,
  # so there is nothing for repair_antennas to act on; the check is kept to
  # catch a changed LEF.
  set antennas [check_antennas -report_file $reports/route_antenna.txt]
  puts "Antenna violations: $antennas"

  # ------------------------------------------------------------------------
  # Fill and supply pins
  # ------------------------------------------------------------------------
  # Each threshold's rows take fill of the same implant
  set fill_cells {}
  foreach threshold {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${size}_ASAP7_75t_$threshold
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "Wiring faults: [count_wiring_faults]"

  # The router's patches are lost at extraction, so the layout is saved first
  write_db  $::env(RESULTS_DIR)/7_route.odb
  write_def $::env(RESULTS_DIR)/7_route.def

  # ------------------------------------------------------------------------
  # Reports
  # ------------------------------------------------------------------------
  extract_parasitics {*}[timing_extraction_options] -ext_model_file $platform_dir/rcx_patterns.rules
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
  report_clock_skew -digits 1 > $reports/route_skew.txt
  report_clock_latency -scenes ss -digits 1 > $reports/route_latency.txt
  report_clock_latency -scenes ff -digits 1 >> $reports/route_latency.txt
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area

  # Figures that the route gate reads
  set summary [open $reports/route_summary.txt w]
  puts $summary [format "overflow     %d" $overflow_tracks]
  puts $summary [format "markers      %d" $markers]
  puts $summary [format "antennas     %d" $antennas]
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ps  %.1f" [sta::worst_slack -min]]
  close $summary
}
