# ==========================================================================
# eco.tcl : port buffers and reroute of marked nets
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries {ss ff}
read_db $::env(RESULTS_DIR)/7_route.odb
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block   [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer

# Signal nets named by the router's markers
set marked {}
set channel [open $reports/route_drc.rpt]
foreach line [split [read $channel] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} { dict set marked $name 1 }
  }
}
close $channel
set marked [dict keys $marked]
puts "Nets with markers: [llength $marked] ([join [lrange $marked 0 9] { }])"

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Surplus hold buffers
# --------------------------------------------------------------------------
set setup_margin 12.0
set hold_margin  5.0
source $::env(FLOW_DIR)/hold_trim.tcl

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# A port that switches meets a buffer, an inverter or a macro first. Repair
# buffered most of them; the few whose nets reach logic directly get one
# here. An input that drives a register's D pin gets one too: sign-off
# counts no register as a port's buffer (the two reset ports drive their
# synchronizers' first stages).
set port_buffer BUFx2_ASAP7_75t_R
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk tx_clk reg_clk}} continue
  set first_cells [expr {[$bterm getIoType] eq "INPUT" ? {^(BUF|INV|HB)} : {^(BUF|INV|HB|DFF|SDF|ICG)}}]
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp $first_cells [$master getName]]} { set direct 1 }
  }
  if {!$direct} continue
  incr buffered
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$buffered -net_name port_net_$buffered
}
puts "Ports buffered: $buffered"

# The new buffers go to legal places; slew and setup are left to the stages
# before, since a repair here resized over 2,000 cells and the reroute of
# their nets did not converge.
detailed_placement
check_placement

# --------------------------------------------------------------------------
# Reroute
# --------------------------------------------------------------------------
# Each marked net loses its wires and is routed again with the new cells'
# nets, its neighbours free to move aside
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "marked net $name is not in the database" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "Router markers after the reroute: $markers"

# Where a marked net alone finds no clean access, the nets whose wires
# pass within 1.5 um of a marker are routed again with it
if {$markers > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.5 * $dbu)}]
  set boxes {}
  set channel [open $reports/eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                          [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
  }
  close $channel
  set neighbours {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {$box eq "NULL"} continue
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        lappend neighbours $net
        break
      }
    }
  }
  puts "Nets near the markers: [llength $neighbours]"
  global_route -start_incremental
  foreach net $neighbours {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "Router markers after the second reroute: $markers"
}
puts "Wiring faults: [count_wiring_faults]"

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------
# The global route's estimate read every clk path met (+0.9 ps) where the
# extracted wires missed by 14.7 ps, on an SRAM read that runs 230 um
# unbuffered to its register, and sign-off's extraction read 13 data pins
# over the 320 ps slew limit where the flow's read two. The routed repair
# times the extracted wires, buffers and sizes, routes again and keeps a
# round only where it gains. The flow asks 300 ps of slew and 12 ps of
# setup for the difference between the two extractions: sign-off's puts
# the mean clock arrival, which the port budgets reference, about 15 ps
# later, and read the allocation port paths 9.2 ps worse than the flow.
set flow_slew_limit 300.0
set_max_transition $flow_slew_limit [current_design]
set rcx_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_extracted_timing $setup_margin $hold_margin $rcx_args
drt::check_drc -output_file $reports/eco_check_drc.rpt
set channel [open $reports/eco_check_drc.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $channel]]]
close $channel
puts "Router markers after the routed repair: $markers"
puts "Wiring faults after the routed repair: [count_wiring_faults]"

# --------------------------------------------------------------------------
# Threshold recovery
# --------------------------------------------------------------------------
# Repairs reach for SLVT, and the specification allows it on 32% of the
# cells at most, so SLVT cells with setup slack go back to LVT in place.
source $::env(FLOW_DIR)/threshold.tcl

# --------------------------------------------------------------------------
# Fill and supply pins
# --------------------------------------------------------------------------
set fill_cells {}
foreach threshold {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$threshold
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# The route gate reads these figures in place of the detailed route's
extract_parasitics {*}[timing_extraction_options] -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
# The scan enable's tree, which the case analysis hides from the report above
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_scan_en.txt
set_case_analysis 0 [get_ports scan_en]
report_wns -digits 1
report_worst_slack -min -digits 1

set summary [open $reports/eco_summary.txt w]
puts $summary [format "markers      %d" $markers]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps  %.1f" [sta::worst_slack -min]]
close $summary
