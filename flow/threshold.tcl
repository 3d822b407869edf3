# ==========================================================================
# threshold.tcl : SLVT cells with setup slack back to LVT, in place
# ==========================================================================

# Repairs reach for SLVT, and the specification allows it on 32% of the
# cells at most: the base's repairs can leave more than that, and the
# revision's repair after the move leaves about 35%. SLVT logic cells
# with the most setup slack go to LVT in place, since the two flavours share
# one layout and no wire changes. Each batch is timed on the extracted wires.
# Where it breaks a slew limit, the swapped cells that drive the pins over
# the limit go back to SLVT and stay there (on the revision these drive the
# long write-data nets into the SRAMs); if a margin is still broken, the
# whole batch is taken back and the next one is halved. A batch is taken
# back if setup or hold falls under the repair's margin for it
# (setup_margin, set by the stage, and 5 ps of hold).
set slvt_aim      0.30
set swap_batch    500
set swap_slack    20.0
set hold_margin   5.0
extract_parasitics {*}[timing_extraction_options] {*}$rcx_args

proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [regexp -all {VIOLATED} $text]
}

# The pins over the slew limit, read from the same report; a line that
# names a violation but can't be read stops the stage
proc slew_violator_pins {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      error "threshold.tcl: unread slew report line: $line"
    }
    lappend pins $pin
  }
  return $pins
}

# The instances that drive the nets of the given pins, and the drivers of
# their inputs, since a slower cell also slows the edge at its load's output
proc slew_drivers {block pins} {
  set drivers {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "threshold.tcl: no pin $pin in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      dict set drivers [$inst getName] 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set input_net [$input getNet]
        if {$input_net eq "NULL" || [$input_net getSigType] eq "CLOCK"} continue
        foreach upstream [$input_net getITerms] {
          if {[$upstream isOutputSignal]} { dict set drivers [[$upstream getInst] getName] 1 }
        }
      }
    }
  }
  return $drivers
}

set logic_cells 0
set slvt_total  0
set slvt_cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic_cells
  if {![string match *_ASAP7_75t_SL $name]} continue
  incr slvt_total
  if {[$inst isDoNotTouch]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {!$clocked} { lappend slvt_cells $inst }
}
set excess [expr {$slvt_total - int($slvt_aim * $logic_cells)}]
puts "SLVT cells: $slvt_total of $logic_cells, [llength $slvt_cells] off the clock trees; to swap for [expr {$slvt_aim * 100}]%: $excess"

set db       [ord::get_db]
set swapped  0
set setup_floor [expr {min([sta::worst_slack -max], $setup_margin)}]
set hold_floor  [expr {min([sta::worst_slack -min], $hold_margin)}]
set slew_floor  [slew_violations]
set held        [dict create]
while {$swapped < $excess} {
  set ranked {}
  foreach inst $slvt_cells {
    if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
    if {[dict exists $held [$inst getName]]} continue
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    if {$slack >= $swap_slack && $slack < 1e9} { lappend ranked [list $inst $slack] }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set batch  [lrange $ranked 0 [expr {min($swap_batch, $excess - $swapped) - 1}]]
  if {![llength $batch]} break
  foreach entry $batch {
    set inst [lindex $entry 0]
    $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  }
  if {[slew_violations] > $slew_floor} {
    set drivers [slew_drivers $block [slew_violator_pins]]
    set kept_back 0
    set rest {}
    foreach entry $batch {
      set inst [lindex $entry 0]
      if {[dict exists $drivers [$inst getName]]} {
        $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
        dict set held [$inst getName] 1
        incr kept_back
      } else {
        lappend rest $entry
      }
    }
    set batch $rest
    puts "Slew: $kept_back swapped drivers of pins over the limit went back to SLVT"
  }
  if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor
      || [slew_violations] > $slew_floor} {
    foreach entry $batch {
      set inst [lindex $entry 0]
      $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    }
    puts "A batch of [llength $batch] swaps broke the margins and was taken back"
    set swap_batch [expr {$swap_batch / 2}]
    if {$swap_batch < 50} break
    continue
  }
  incr swapped [llength $batch]
}
puts "SLVT cells swapped to LVT: $swapped; setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
