# ==========================================================================
# credit_layout.tcl : credit-overflow ECO on a routed revision
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries {ss ff}
read_db $::env(CREDIT_START)
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer

set out_dir $::env(CREDIT_OUT)
set reports $out_dir/reports
file mkdir $reports
source $::env(CREDIT_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# Names as the database keeps them: brackets escaped
proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no cell $name in the database" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------------------
# Start
# --------------------------------------------------------------------------
set start_masters {}
set start_places  {}
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
puts "Start: [dict size $start_masters] cells without fill and taps, [dict size $start_nets] nets"

remove_fillers
global_route -start_incremental

# Nets whose wires go and are routed again, by name
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
}

# --------------------------------------------------------------------------
# Boundary of the cones
# --------------------------------------------------------------------------
# Nets of the patched netlist that registers, macros and ports drive map to
# the same drivers' nets here. An input port reached through its port buffer
# keeps that buffer as its first cell.
set mapped {}
set serial 0
proc new_net {} {
  global serial
  incr serial
  return [odb::dbNet_create [ord::get_db_block] credit_net_$serial]
}

proc driver_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [new_net]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

foreach entry $credit_boundary {
  lassign $entry patched_net kind name pin
  switch -- $kind {
    register - macro {
      dict set mapped $patched_net [driver_net [find_cell $name] $pin]
    }
    port {
      set bterm [$block findBTerm [db_name $name]]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "no input port $name" }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set first [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$first getMaster] getName]]} { set net [pin_net $first Y] }
      }
      dict set mapped $patched_net $net
    }
    new {}
    default { error "boundary net $patched_net: unknown kind $kind" }
  }
}

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------
# Each is the scan twin of its synthesized flop, and takes the clock leaf,
# scan enable and chain place of the nearest register of the release on
# the same clock and in the same unit, where the unit has one. A scan load
# on a register of another unit could slow a path that the ECO does not
# touch otherwise. Registers of synchronizers are passed over, so that a
# first stage keeps its second stage as its only load.
set new_cells {}
set new_registers {}
foreach entry $credit_new_registers {
  lassign $entry name master pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "new register $name: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  set output [new_net]
  [$inst findITerm QN] connect $output
  dict set mapped [dict get $pins QN] $output
  lappend new_cells $inst
  lappend new_registers [list $inst $pins]
}

# --------------------------------------------------------------------------
# Cone cells
# --------------------------------------------------------------------------
set cone_cells {}
foreach entry $credit_cells {
  lassign $entry name master pins
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $cell_master credit_[string trim $name _]]
  lappend new_cells $inst
  lappend cone_cells $inst
  foreach {pin patched_net} $pins {
    if {![dict exists $mapped $patched_net]} { dict set mapped $patched_net [new_net] }
    [$inst findITerm $pin] connect [dict get $mapped $patched_net]
  }
}

# --------------------------------------------------------------------------
# Register inputs
# --------------------------------------------------------------------------
set released {}
foreach entry $credit_changed_registers {
  lassign $entry name master pins
  set iterm [[find_cell $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $mapped [dict get $pins D]]
  lappend released $old
  touch $old
}
foreach entry $new_registers {
  lassign $entry inst pins
  [$inst findITerm D] connect [dict get $mapped [dict get $pins D]]
}

# --------------------------------------------------------------------------
# Dead gates
# --------------------------------------------------------------------------
# Logic whose outputs no longer reach a load goes, back from each register
# input that the ECO replaced. Registers, clock gates, macros and cells that
# drive a clock net are never taken.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} { return 1 }
  }
  return 0
}

set removed {}
set queue {}
foreach net $released { lappend queue [$net getName] }
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
  if {[$driver isDoNotTouch]} continue
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[has_loads $pin_net] || [$pin_net getSigType] eq "CLOCK"} { set live 1 }
    } else {
      lappend inputs $pin_net
    }
  }
  if {$live} continue
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  }
  foreach input $inputs {
    touch $input
    lappend queue [$input getName]
  }
}
puts "Cells added: [llength $new_cells] ([llength $new_registers] registers), removed: [llength $removed]"

# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that share its nets, the
# new ones taken where the last round put them. Clock, scan enable and
# other wide nets are left out of the mean.
set wide_net 32
set position {}
set neighbours {}
set is_new {}
foreach inst $new_cells { dict set is_new $inst 1 }
foreach inst $new_cells {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $wide_net} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend others [$other getInst] }
    }
  }
  dict set neighbours $inst $others
}

set fixed_x 0.0
set fixed_y 0.0
set fixed 0
foreach inst $new_cells {
  foreach other [dict get $neighbours $inst] {
    if {[dict exists $is_new $other]} continue
    lassign [center_of $other] x y
    set fixed_x [expr {$fixed_x + $x}]
    set fixed_y [expr {$fixed_y + $y}]
    incr fixed
  }
}
if {$fixed == 0} { error "no new cell shares a net with a placed cell" }
foreach inst $new_cells {
  dict set position $inst [list [expr {$fixed_x / $fixed}] [expr {$fixed_y / $fixed}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        lassign [center_of $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} { dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}

# --------------------------------------------------------------------------
# Clock, scan enable and chain of the new registers
# --------------------------------------------------------------------------
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  return NULL
}

foreach entry $new_registers {
  lassign $entry inst pins
  set clock [dict get $pins CLK]
  lassign [dict get $position $inst] x y
  set best NULL
  set best_distance 0
  set unit [lindex [split [$inst getName] .] 0].*
  set candidates [lsearch -all -inline -glob [dict get $credit_clock_registers $clock] $unit]
  if {![llength $candidates]} { set candidates [dict get $credit_clock_registers $clock] }
  foreach name $candidates {
    if {[string match *sync* $name]} continue
    set other [$block findInst [db_name $name]]
    if {$other eq "NULL"} continue
    set output [pin_net $other QN]
    if {$output eq "NULL" || [chain_next $output] eq "NULL"} continue
    lassign [center_of $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "new register [$inst getName]: no scan register of the release on $clock" }

  set leaf [pin_net $best CLK]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [pin_net $best SE]
  set previous [pin_net $best QN]
  set next [chain_next $previous]
  $next disconnect
  $next connect [pin_net $inst QN]
  [$inst findITerm SI] connect $previous
  foreach net [list $leaf [pin_net $best SE] $previous] { touch $net }
  puts [format "New register %s: clock, enable and chain after %s, %.1f um away" \
    [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
# Standing cells are locked, so only new cells take free sites
proc lock_standing {movable} {
  set free {}
  foreach inst $movable { dict set free $inst 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
set locked [lock_standing $new_cells]
detailed_placement
unlock $locked
check_placement

set travel 0.0
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  lassign [center_of $inst] placed_x placed_y
  set travel [expr {max($travel, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "New cells placed, at most %.1f um from their aims" [expr {$travel / $dbu}]]

# --------------------------------------------------------------------------
# Global route of the touched nets
# --------------------------------------------------------------------------
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion
global_connect
puts "Nets to route again: [dict size $touched]"

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Repair of the touched nets
# --------------------------------------------------------------------------
# Every other net and every standing cell is held, so that buffering and
# sizing reach only the cone, the new registers and the nets that they
# share with the release. Standing cells are locked too: setup repair
# without cell moves still shifted seven held cells in a full row to make
# room for its buffers.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

set hold_margin 10.0
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set locked [lock_standing $new_cells]
global_route -start_incremental
set_repair_policy keep_logic
repair_design
repair_timing -setup {*}[repair_in_place_options]
repair_timing -hold -hold_margin $hold_margin {*}[repair_in_place_options]

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    lappend repair_cells $inst
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

detailed_placement
unlock $locked
check_placement
global_route -end_incremental -allow_congestion
global_connect
puts "Repair: [llength $repair_cells] cells added"

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# Nets with wires keep them; the router wires the rest and may move
# neighbours aside.
set route_time_limit 3600
detailed_route -output_drc $reports/route_drc.rpt {*}[route_time_options $route_time_limit] -verbose 1
set markers [detailed_route_num_drvs]
puts "Router markers: $markers"

set antennas [check_antennas -report_file $reports/route_antenna.txt]
puts "Antenna violations: $antennas"
puts "Wiring faults: [count_wiring_faults]"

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
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $physical_cells $out_dir/final.v

# --------------------------------------------------------------------------
# Changes against the start
# --------------------------------------------------------------------------
set added   0
set resized 0
set moved   0
set final_names {}
foreach inst [$block getInsts] {
  if {[is_physical [$inst getMaster]]} continue
  set name [$inst getName]
  dict set final_names $name 1
  if {![dict exists $start_masters $name]} {
    incr added
    continue
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} { incr resized }
  if {[dict get $start_places $name] ne [$inst getLocation]} { incr moved }
}
set gone 0
foreach name [dict keys $start_masters] {
  if {![dict exists $final_names $name]} { incr gone }
}
set rerouted 0
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} { incr rerouted }
}

set channel [open $reports/credit_cells.txt w]
foreach inst $new_cells { puts $channel "added   [$inst getName] [[$inst getMaster] getName]" }
foreach inst $repair_cells { puts $channel "repair  [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $channel "removed $name [dict get $start_masters $name]" }
close $channel

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Each flop's scan input is traced back through buffers to the flop or
# port ahead of it, and the chains are listed from their ports as the
# flow's chain report lists them
source $::env(FLOW_DIR)/scan.tcl
set follower {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [scan_driver [pin_net $inst SI]]
  while {[llength $driver] && [lindex $driver 0] eq "cell"
         && [regexp {^(BUF|HB|INV|CKINV)} [[[lindex $driver 1] getMaster] getName]]} {
    set driver [scan_driver [pin_net [lindex $driver 1] A]]
  }
  if {![llength $driver]} { error "scan input of [$inst getName] has no driver" }
  set ahead [expr {[lindex $driver 0] eq "port" ? [lindex $driver 1] : [[lindex $driver 1] getName]}]
  if {[dict exists $follower $ahead]} { error "two flops follow $ahead in the scan chains" }
  dict set follower $ahead $inst
}
set channel [open $reports/scan_chains.txt w]
set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set ahead "scan_in\[$chain\]"
  while {[dict exists $follower $ahead]} {
    set inst [dict get $follower $ahead]
    puts $channel "$chain [$inst getName] [scan_clock_of $inst]"
    incr chained
    set ahead [$inst getName]
  }
}
close $channel
if {$chained != [dict size $follower]} {
  error "scan chains hold $chained of [dict size $follower] scan flops"
}

# --------------------------------------------------------------------------
# Parasitics and reports
# --------------------------------------------------------------------------
set rcx_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$rcx_args
write_spef $out_dir/final.spef

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_clock_skew -digits 1 > $reports/route_skew.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

set summary [open $reports/credit_summary.txt w]
puts $summary [format "cells_added   %d" $added]
puts $summary [format "cells_removed %d" $gone]
puts $summary [format "cells_resized %d" $resized]
puts $summary [format "cells_moved   %d" $moved]
puts $summary [format "nets_rerouted %d" $rerouted]
puts $summary [format "markers       %d" $markers]
puts $summary [format "antennas      %d" $antennas]
puts $summary [format "setup_wns_ps  %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps  %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps   %.1f" [sta::worst_slack -min]]
close $summary

if {$moved > 0} { error "$moved standing cells moved" }
