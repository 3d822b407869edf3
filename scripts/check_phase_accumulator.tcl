# ==========================================================================
# check_phase_accumulator.tcl : one-cycle closure of each lane's accumulator
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

# --------------------------------------------------------------------------
# Session: worst setup slack into each lane's accumulator at SS
# --------------------------------------------------------------------------
# The accumulator's registers are found by name (lanes[N].u_lane.phase_acc),
# so a lane whose registers were renamed or removed counts as missing.
proc measure_session {} {
  lassign [setting CHECK_SESSION] mode corner
  open_layout [setting CHECK_SDC] $corner

  set lanes {}
  foreach pin [get_pins -quiet -hierarchical *phase_acc*/D] {
    if {[regexp {lanes\[(\d+)\]\.u_lane\.phase_acc\[} [get_full_name $pin] -> lane]} {
      dict lappend lanes $lane $pin
    }
  }
  dict for {lane pins} $lanes {
    set worst ""
    set endpoint ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name $pin]
      }
    }
    set path [find_timing_paths -to $endpoint -path_delay max]
    set start [get_property $path startpoint]
    if {![catch {get_full_name $start} name]} { set start $name }
    puts [format "result lane %d %d %.1f %s %s" $lane [llength $pins] $worst $start $endpoint]
  }
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_child measure_session
}

# --------------------------------------------------------------------------
# Parent: the table and verdict
# --------------------------------------------------------------------------
set lane_count [setting CHECK_LANES 2]
set results    [run_sessions [info script] [list [list func ss]]]

set status 0
set notes {}
set seen {}
set worst_all ""
puts [format "%-5s %6s %12s  %s" lane bits "slack (ps)" "worst path"]
dict for {session outcome} $results {
  lassign $outcome session_status lines
  if {$session_status} {
    set status 2
    lappend notes [lindex $lines end]
    continue
  }
  foreach line $lines {
    if {[regexp {^parasitics (.*)$} $line -> text]} { lappend notes "parasitics $text" }
    if {![regexp {^lane (\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> lane bits slack start end]} continue
    puts [format "%-5d %6d %12.1f  %s to %s" $lane $bits $slack $start $end]
    dict set seen $lane $slack
    if {$slack < 0 && $status == 0} { set status 1 }
    if {$worst_all eq "" || $slack < $worst_all} { set worst_all $slack }
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $seen $lane] && $status != 2} {
    set status 2
    lappend notes "lane $lane has no accumulator registers"
  }
}
foreach note $notes { puts "note: $note" }

set figures [join [lmap {lane slack} $seen { format "lane %d %.1f ps" $lane $slack }] ", "]
report_verdict "phase accumulator" $status "worst setup slack at SS: [expr {$figures eq "" ? "none" : $figures}] (at least 0)"
