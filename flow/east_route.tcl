# ==========================================================================
# east_route.tcl : east-strip revision, detailed route to final views
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries {ss ff}
set east_dir $::env(EAST_DIR)
read_db $east_dir/1_groute.odb
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer
set_repair_policy keep_logic

set block   [ord::get_db_block]
set reports $east_dir/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# Wires of the nets that the revision left alone are kept; the router
# wires the rest and may move neighbours aside.
set route_time_limit 3600
detailed_route -output_drc $reports/route_drc.rpt {*}[route_time_options $route_time_limit] -verbose 1
set markers [detailed_route_num_drvs]
puts "Router markers: $markers"

# Nets whose wires pass within 1.5 um of a marker are routed again, as the
# base's ECO stage does
if {$markers > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.5 * $dbu)}]
  set boxes {}
  set channel [open $reports/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                          [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
  }
  close $channel
  global_route -start_incremental
  set neighbours 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {$box eq "NULL"} continue
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        odb::dbWire_destroy $wire
        incr neighbours
        break
      }
    }
  }
  puts "Nets near the markers: $neighbours"
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "Router markers after the reroute: $markers"
}

# --------------------------------------------------------------------------
# Surplus hold buffers
# --------------------------------------------------------------------------
set setup_margin 12.0
set hold_margin  5.0
global_route -start_incremental
source $::env(FLOW_DIR)/hold_trim.tcl
global_route -end_incremental
if {$trimmed > 0} {
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "Router markers after the trim: $markers"
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so
# repair has nothing to act on; the check stays for a changed LEF.
set antennas [check_antennas -report_file $reports/route_antenna.txt]
puts "Antenna violations: $antennas"

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------
# Margins and the flow's slew limit are those of the base's ECO stage.
set flow_slew_limit 300.0
set_max_transition $flow_slew_limit [current_design]
set rcx_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_extracted_timing $setup_margin $hold_margin $rcx_args

set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "Routed repair: $added cells added, $resized resized"

drt::check_drc -output_file $reports/route_check_drc.rpt
set channel [open $reports/route_check_drc.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel
puts "Router markers after the routed repair: $markers"
puts "Wiring faults: [count_wiring_faults]"

# --------------------------------------------------------------------------
# Threshold recovery
# --------------------------------------------------------------------------
source $::env(FLOW_DIR)/threshold.tcl

# --------------------------------------------------------------------------
# Fill and supply pins
# --------------------------------------------------------------------------
set physical_cells {}
foreach threshold {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${size}_ASAP7_75t_$threshold
  }
}
filler_placement $physical_cells
global_connect
check_placement

# The router's patches are lost at extraction, so the layout is saved first
write_db  $east_dir/final.odb
write_def $east_dir/final.def
write_verilog -remove_cells $physical_cells $east_dir/final.v

# --------------------------------------------------------------------------
# Parasitics and reports
# --------------------------------------------------------------------------
extract_parasitics {*}$rcx_args
write_spef $east_dir/final.spef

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
set overflow 0
set channel [open $reports/groute_summary.txt]
regexp -line {^overflow\s+(\d+)} [read $channel] -> overflow
close $channel
set summary [open $reports/route_summary.txt w]
puts $summary [format "overflow     %d" $overflow]
puts $summary [format "markers      %d" $markers]
puts $summary [format "antennas     %d" $antennas]
puts $summary [format "cells_added  %d" $added]
puts $summary [format "resized      %d" $resized]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps  %.1f" [sta::worst_slack -min]]
close $summary
