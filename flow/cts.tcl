# ==========================================================================
# cts.tcl : clock trees, port budgets and timing repair
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries {ss ff}
read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
load_rc
set_dont_use $dont_use_cells
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# Left on the clock net, the SRAMs get a tree of their own that runs well
# ahead of the registers and costs hold buffers on every SRAM input. Their
# clock pins are taken off before the tree is built and hung on it after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    dict lappend sram_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    disconnect_pin [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
  }
}
puts "SRAM clock pins taken off: [llength [concat {*}[dict values $sram_clock_pins]]]"

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# Sign-off holds clock-pin slew at typical to 60 ps; the tree is built to
# that limit at SS, which leaves the typical corner inside it. SLVT
# buffers cut the insertion at SS by about a third against LVT, for under
# one percent of the cells.
set clock_buffers  {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_buffer   [lindex $clock_buffers 0]
set clock_pin_slew 60.0

# The plan's skew budget for the read stage
set tree_skew      30.0

clock_tree_synthesis \
  -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_sink_slew $clock_pin_slew -max_skew $tree_skew

# A clock of ten registers or fewer can be left with no tree, its port
# driving the registers, which sign-off refuses. One buffer mends that.
foreach clock_port {clk tx_clk reg_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $clock_buffers} { incr direct }
  }
  if {$direct} {
    puts "Clock $clock_port drives $direct pins directly; buffering it"
    insert_buffer -buffer_cell $clock_buffer -net [$net getName] \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# --------------------------------------------------------------------------
# SRAMs on the register tree
# --------------------------------------------------------------------------
# Leaves of the free-running clk tree: buffers that drive register clock
# pins directly, found by a walk from the port that stops at clock gates.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $clock_buffers} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict set leaves [$driver getInst] 1 }
      }
    }
  }
  set nets $next
}
set leaves [dict keys $leaves]
puts "Leaf buffers of clk: [llength $leaves]"

# Each SRAM gets a buffer of its own at its clock pin, at the depth of the
# register leaves, so that its clock arrives at the registers' mean (fed at a
# leaf's input it came 25 ps late at SS). Hung straight on the net above the
# nearest leaf, up to eight SRAM branches of 130 um lay on one net and its
# pins saw 94 ps of slew at SS against the 60 ps limit. So the SRAMs that
# share that net and a row of the macro field share a feed buffer instead:
# it hangs one level higher, beside the buffer that drives that net, and the
# SRAM buffers hang on it; the depth stays that of the registers.
set row_pitch [expr {60.0 * $dbu}]
set groups {}
dict for {name pins} $sram_clock_pins {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set row [expr {int(round($pin_y / $row_pitch))}]
  dict lappend groups [list [$feed getName] $row] [list $name $pins $pin_x $pin_y]
}

set feed_buffer [lindex $clock_buffers 1]
set feeds 0
dict for {key members} $groups {
  lassign $key feed_name row
  set feed [$block findNet $feed_name]
  set parent [$feed getFirstOutput]
  set load_pins {}
  if {$parent ne "NULL" && [[[$parent getInst] getMaster] getName] in $clock_buffers} {
    # One level up, beside the buffer that drives the leaves' net
    set upper [[[$parent getInst] findITerm A] getNet]
    lassign [[$parent getInst] getLocation] feed_x feed_y
    foreach member $members {
      lassign $member name pins
      foreach pin $pins {
        connect_pin [$upper getName] $name/$pin
        lappend load_pins $name/$pin
      }
    }
    insert_buffer -buffer_cell $feed_buffer -load_pins $load_pins \
      -location [list [expr {double($feed_x) / $dbu}] [expr {double($feed_y) / $dbu}]] \
      -buffer_name sram_clock_feed -net_name sram_clock_feed
    incr feeds
  } else {
    # The leaves' net comes from the port: hang on it as the leaves do
    foreach member $members {
      lassign $member name pins
      foreach pin $pins {
        connect_pin $feed_name $name/$pin
      }
    }
  }
  foreach member $members {
    lassign $member name pins pin_x pin_y
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap pin $pins { string cat $name/$pin }] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
  }
}
puts "SRAM clock feed buffers: $feeds for [dict size $sram_clock_pins] SRAMs"

# --------------------------------------------------------------------------
# Clock port buffers
# --------------------------------------------------------------------------
# The port's driver (the SDC's BUFx2) saw the wire to the tree's root, which
# stands at the middle of its registers: tx_clk read 67 ps of slew at SS
# against the SDC's 60 ps clock-path limit. A clock buffer at each clock
# port drives that wire instead.
foreach clock_port {clk tx_clk reg_clk} {
  set bterm [$block findBTerm $clock_port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set port_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell $clock_buffer -net [[$bterm getNet] getName] \
    -location [list $port_x $port_y] -buffer_name ${clock_port}_port -net_name ${clock_port}_port
}

# --------------------------------------------------------------------------
# Trunk repeaters
# --------------------------------------------------------------------------
# The wire between two levels of the tree sets the slew at its far end: a
# 148 um trunk, already on M6 and M7, read 60.1 ps at SS at its load
# against the 60 ps limit, with 21 ps at its driver. A BUFx24 there gained
# only 1.4 ps, and double width and spacing on the trunks crowded the macro
# row's M6 and read worse (62.4 ps). A trunk of one load that spans more
# than 120 um gets a repeater at its middle, which quarters each half's RC.
# A BUFx12 driving three buffers over 184 um read 41 ps at its output and
# 63.2 ps at its loads (run targets-5), so a trunk of several loads over
# 150 um gets a BUFx24 as driver instead. From 100 um on, 22 drivers were
# upsized, and the skew they moved cost a canceller path 9 ps of setup.
set trunk_span [expr {120.0 * $dbu}]
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] getName] ni $clock_buffers} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  if {abs($driver_x - $load_x) + abs($driver_y - $load_y) <= $trunk_span} continue
  lappend trunks [list [[$load getInst] getName]/[[$load getMTerm] getName] \
    [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
}
set trunk_reach [expr {150.0 * $dbu}]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] < 2} continue
  set buffers_only 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $clock_buffers} { set buffers_only 0 }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {!$buffers_only || $extent <= $trunk_reach} continue
  if {[[[$driver getInst] getMaster] getName] ne [lindex $clock_buffers end]} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
    incr upsized
  }
}
puts "Clock trunk drivers upsized: $upsized"

foreach trunk $trunks {
  lassign $trunk load_pin middle_x middle_y
  insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins [list $load_pin] \
    -location [list $middle_x $middle_y] -buffer_name clock_trunk_repeater -net_name clock_trunk
}
puts "Clock trunk repeaters: [llength $trunks]"

# --------------------------------------------------------------------------
# Channel mouths
# --------------------------------------------------------------------------
# The tree's buffers gathered in the first rows of the pin channels at the
# central band, where a row is fed only from the channel's few straps: seven
# clock buffers drew 0.26 mW in four rows of one mouth, and static drop on
# VSS read 3.07% there (run signoff-full-5). The first 5.4 um of each
# channel at the band are closed to all cells from here on, so the tree and
# the repairs after it place their buffers in the band's full rows. The
# closed box stops short of the end caps at the rows' ends.
set mouth_depth [expr {round(5.4 * $dbu)}]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box getDX] > round(9.0 * $dbu) || [$box getDY] < round(80.0 * $dbu)} continue
  if {[$box yMax] < $core_middle} {
    lappend channels [list [$box xMin] [expr {[$box yMax] - $mouth_depth}] [$box xMax] [$box yMax]]
  } else {
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $mouth_depth}]]
  }
}
set mouths 0
foreach channel $channels {
  lassign $channel x_min y_min x_max y_max
  set middle [expr {($x_min + $x_max) / 2}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x_min || [$cell xMin] >= $x_max || [$cell yMax] <= $y_min || [$cell yMin] >= $y_max} continue
    if {([$cell xMin] + [$cell xMax]) / 2 < $middle} {
      set x_min [expr {max($x_min, [$cell xMax])}]
    } else {
      set x_max [expr {min($x_max, [$cell xMin])}]
    }
  }
  odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
  incr mouths
}
puts "Channel mouths closed: $mouths"

detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Port budgets from the built tree
# --------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# The margin covers flat timing at the top, which reads hold inside a
# block 4 to 6 ps worse than the block alone.
set hold_margin 5.0

set_repair_policy close_reachable
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# Mean, spread and worst slew of each clock at its register pins, per
# corner, and the farthest register on a port path from the mean
set port_registers {}
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
foreach cell [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

set lines [list [format "%-8s %-6s %6s %8s %8s %8s %8s %8s %8s" \
  clock corner pins mean_ps min_ps max_ps skew_ps port_ps slew_ps]]
foreach clock {clk tx_clk reg_clk} {
  set worst_slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_offset 0.0
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
      }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $scene [llength $times] \
      $mean $low $high [expr {$high - $low}] $port_offset $worst_slew]
  }
}
# SRAM clock pins, hung on the register tree
foreach scene {ss ff} {
  set times {}
  dict for {name pins} $sram_clock_pins {
    foreach pin $pins {
      with_output_to_variable text { report_arrival -scene $scene [get_pins $name/$pin] }
      if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend lines [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s" sram $scene [llength $times] \
    $mean $low $high [expr {$high - $low}] - -]
}

set figures [open $reports/cts_clocks.txt w]
puts $figures [join $lines \n]
close $figures
puts [join $lines \n]

# Threshold mix; the specification allows at most 32% SLVT cells
array set threshold_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
    incr threshold_count($threshold)
  }
}
set cell_count [expr {$threshold_count(R) + $threshold_count(L) + $threshold_count(SL)}]
puts [format "Thresholds: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" $threshold_count(R) $threshold_count(L) \
  $threshold_count(SL) [expr {100.0 * $threshold_count(SL) / $cell_count}]]

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db  $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
