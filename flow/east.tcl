# ==========================================================================
# east.tcl : east-strip revision, outline to global route
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries {ss ff}
read_db $::env(RESULTS_DIR)/7_eco.odb
load_rc
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer

set east_dir $::env(EAST_DIR)
set reports  $east_dir/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

remove_fillers
global_route -start_incremental

# Places of the base, to count what the revision moves
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [$inst getLocation]
}

# --------------------------------------------------------------------------
# Strip
# --------------------------------------------------------------------------
# The same cells fill the revision's own share of a narrower core: the strip
# is that share of the base core's sites, rounded up to whole sites.
set revision_utilization 0.66

set old_die     [$block getDieArea]
set old_core    [$block getCoreArea]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set core_sites  [expr {([$old_core xMax] - [$old_core xMin]) / $site_width}]
set strip_sites [expr {int(ceil($core_sites * (1.0 - $target_utilization / $revision_utilization)))}]
set strip       [expr {$strip_sites * $site_width}]
set core_east   [expr {[$old_core xMax] - $strip}]
set die_east    [expr {[$old_die xMax] - $strip}]
puts [format "Strip: %d of %d sites (%.3f um); core east edge %.3f um, die %.3f x %.3f um" \
  $strip_sites $core_sites [expr {double($strip) / $dbu}] [expr {double($core_east) / $dbu}] \
  [expr {double($die_east - [$old_die xMin]) / $dbu}] [expr {double([$old_die dy]) / $dbu}]]

# --------------------------------------------------------------------------
# Outline, rows and tracks
# --------------------------------------------------------------------------
$block setDieArea [odb::new_Rect [$old_die xMin] [$old_die yMin] $die_east [$old_die yMax]]
$block setCoreArea [odb::new_Rect [$old_core xMin] [$old_core yMin] $core_east [$old_core yMax]]

set rows_cut 0
set rows_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $core_east} continue
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$row_x >= $core_east} {
    incr rows_removed
    continue
  }
  set sites [expr {($core_east - $row_x) / $spacing}]
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  incr rows_cut
}
set new_core [$block getCoreArea]
puts "Rows cut: $rows_cut, removed: $rows_removed; core [expr {double([$new_core dx]) / $dbu}] x [expr {double([$new_core dy]) / $dbu}] um"
set row_east 0
foreach row [$block getRows] { set row_east [expr {max($row_east, [[$row getBBox] xMax])}] }
if {$row_east != $core_east} {
  error "the rows end at $row_east, not at the new core edge $core_east"
}

# The kit's tracks start at the die's corner, which stays, so the tracks
# below the old wires keep their places
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# East pins
# --------------------------------------------------------------------------
# Pins on the old east edge follow it; each keeps its y, layer and shape
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] xMax] != [$old_die xMax]} continue
    set boxes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $moved $layer [expr {$x0 - $strip}] $y0 [expr {$x1 - $strip}] $y1
    }
    $moved setPlacementStatus $status
    lappend east_pins $bterm
  }
}
puts "East pins moved: [llength $east_pins]"

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
# End caps at the old row ends go to the new ones; taps in the strip go
set taps_moved   0
set taps_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $core_east} continue
  if {[$box xMax] == [$old_core xMax] && [$box xMin] - $strip >= [$new_core xMin]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $strip}] $y
    $inst setPlacementStatus $status
    incr taps_moved
  } else {
    odb::dbInst_destroy $inst
    incr taps_removed
  }
}
puts "End caps moved: $taps_moved; taps removed from the strip: $taps_removed"

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
# East of the macro field the logic is spread again over the narrower
# region. In the base the north half of that region is 55% full and the
# south half 35%, so x and y each get a smooth map, the same for every cell,
# that fills the region evenly: a cell keeps its neighbours, and each net
# shrinks with the region. No cell moves east. Cells west of the macro
# field stay.
set field_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_east [expr {max($field_east, [[$inst getBBox] xMax])}]
  }
}

set region {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {$x < $field_east} continue
  lappend region [list $inst $x $y [$master getWidth] [$master getHeight]]
}
puts "Cells east of the macro field (x [expr {double($field_east) / $dbu}] um): [llength $region]"

# Map from LOW..HIGH onto NEW_LOW..NEW_HIGH by the cumulative cell area
# along one axis (index 1 for x, 2 for y), in steps of STEP
proc even_map {cells axis low high new_low new_high step} {
  set bins [expr {int(ceil(double($high - $low) / $step))}]
  set area [lrepeat $bins 0.0]
  set total 0.0
  foreach cell $cells {
    lassign $cell inst x y width height
    set centre [expr {$axis == 1 ? $x + $width / 2.0 : $y + $height / 2.0}]
    set bin [expr {min($bins - 1, max(0, int(($centre - $low) / $step)))}]
    lset area $bin [expr {[lindex $area $bin] + double($width) * $height}]
    set total [expr {$total + double($width) * $height}]
  }
  set edges [list $new_low]
  set sum 0.0
  foreach value $area {
    set sum [expr {$sum + $value}]
    lappend edges [expr {$new_low + $sum / $total * ($new_high - $new_low)}]
  }
  return [list $low $step $edges]
}

proc apply_map {map value} {
  lassign $map low step edges
  set position [expr {double($value - $low) / $step}]
  set bin [expr {min([llength $edges] - 2, max(0, int($position)))}]
  set share [expr {$position - $bin}]
  set from [lindex $edges $bin]
  set to [lindex $edges [expr {$bin + 1}]]
  return [expr {$from + ($to - $from) * $share}]
}

set map_step [expr {round(1.08 * $dbu)}]
set x_map [even_map $region 1 $field_east [$old_core xMax] $field_east $core_east $map_step]
set y_map [even_map $region 2 [$new_core yMin] [$new_core yMax] [$new_core yMin] [$new_core yMax] $map_step]

set placed {}
foreach cell $region {
  lassign $cell inst x y width height
  set new_x [expr {round([apply_map $x_map [expr {$x + $width / 2.0}]] - $width / 2.0)}]
  set new_x [expr {max($field_east, min($x, $new_x, $core_east - $width))}]
  set new_y [expr {round([apply_map $y_map [expr {$y + $height / 2.0}]] - $height / 2.0)}]
  lappend placed [list $inst $new_x $new_y]
}

# A clock buffer moves with the share of its loads that the maps move: one
# whose loads stand west of the region, in the central band, stays with them
set places {}
foreach cell $placed {
  lassign $cell inst x y
  dict set places $inst [list $x $y]
}
set held 0
foreach cell $placed {
  lassign $cell inst new_x new_y
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads 0
    set mapped 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      incr loads
      if {[dict exists $places [$load getInst]]} { incr mapped }
    }
    if {$loads == 0 || $mapped == $loads} continue
    lassign [$inst getLocation] x y
    set share [expr {double($mapped) / $loads}]
    dict set places $inst [list [expr {round($x + $share * ($new_x - $x))}] [expr {round($y + $share * ($new_y - $y))}]]
    incr held
  }
}
set placed [lmap {inst place} $places { list $inst {*}$place }]
puts "Clock buffers held by loads west of the region: $held"

# Only the mapped cells are free to move in legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach cell $placed {
  lassign $cell inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
      && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# The base's grid is rebuilt on the new outline from pdn.tcl's own commands,
# less its reads and writes, so that a change of the grid reaches both
# revisions alike
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}

set session_commands {source load_libraries read_db read_def load_rc write_db write_def}
set channel [open $::env(FLOW_DIR)/pdn.tcl]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} continue
  set words [regexp -inline {^\s*(\S+)} $command]
  if {[llength $words] && [lindex $words 1] ni $session_commands && ![string match "#*" [lindex $words 1]]} {
    uplevel #0 $command
  }
  set command ""
}
close $channel

# --------------------------------------------------------------------------
# Wires of the touched nets
# --------------------------------------------------------------------------
set moved 0
set distance 0.0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} continue
  lassign [dict get $base_places $name] x y
  lassign [$inst getLocation] new_x new_y
  if {$x == $new_x && $y == $new_y} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr moved
  set distance [expr {$distance + abs($new_x - $x) + abs($new_y - $y)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
  }
}
foreach bterm $east_pins { dict set touched [$bterm getNet] 1 }
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {$box ne "NULL" && [$box xMax] > $die_east} { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "Cells moved: %d, %.1f um on average; nets to route again: %d" \
  $moved [expr {$moved ? $distance / $moved / $dbu : 0}] [dict size $touched]]

set congestion_report $reports/east_move_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
global_connect

lassign [overflow_of $congestion_report] tracks gcells
puts "Global route overflow after the move: $tracks tracks in $gcells gcells"

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------
# Sizing and buffering only: no pin swaps, no new logic, and cells that the
# repair leaves alone keep their places. Margins are those of the base's
# global-route stage.
set hold_margin 10.0

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set_repair_policy keep_logic close_reachable
repair_design
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup {*}[repair_in_place_options]
repair_timing -hold -hold_margin $hold_margin {*}[repair_in_place_options]

set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters_before $name]
      && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
puts "Repair: $added cells added, $resized resized"

file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
global_connect
lassign [overflow_of $congestion_report] tracks gcells
puts "Global route overflow: $tracks tracks in $gcells gcells"

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_clock_skew -digits 1 > $reports/groute_skew.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

set summary [open $reports/groute_summary.txt w]
puts $summary [format "strip_sites  %d" $strip_sites]
puts $summary [format "cells_moved  %d" $moved]
puts $summary [format "cells_added  %d" $added]
puts $summary [format "resized      %d" $resized]
puts $summary [format "overflow     %d" $tracks]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps  %.1f" [sta::worst_slack -min]]
close $summary

write_db  $east_dir/1_groute.odb
write_def $east_dir/1_groute.def
