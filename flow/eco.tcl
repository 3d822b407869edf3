# ==========================================================================
# eco.tcl : reroute the nets that the detailed route left with markers
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries {ss ff}
read_db $::env(RESULTS_DIR)/7_route.odb
load_rc
set block   [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports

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

# --------------------------------------------------------------------------
# Reroute
# --------------------------------------------------------------------------
# Each marked net loses its wires and is routed again from new guides, with
# its neighbours free to move aside.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer
if {[llength $marked]} {
  global_route -start_incremental
  foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marked net $name is not in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
} else {
  close [open $reports/eco_drc.rpt w]
  set markers 0
}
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
puts "Wiring faults: [check_wiring]"

# The route gate reads the markers that are left after this stage in place
# of the detailed route's
set summary [open $reports/eco_summary.txt w]
puts $summary [format "markers      %d" $markers]
close $summary

write_db  $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
