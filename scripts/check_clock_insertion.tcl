# ==========================================================================
# check_clock_insertion.tcl : clock insertion delay of each clock
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

# Active edge of a sink, from its clock-to-output arcs
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# --------------------------------------------------------------------------
# Session: latest arrival of each clock over its sinks
# --------------------------------------------------------------------------
# The arrival at a sink is the late arrival of its active edge less the
# time of the clock edge that launched it, so an inverting tree is
# measured from the falling source edge. SRAM clock pins are measured
# apart, because the limit applies to the register clock pins.
proc measure_session {} {
  lassign [setting CHECK_SESSION] mode corner
  open_layout [setting CHECK_SDC] $corner

  # Path arrivals are there only after a full timing update
  report_worst_slack -max -digits 1

  # Sinks: register clock pins, and SRAM clock pins apart
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $::macro_masters} { lappend sinks [list registers $pin] }
  }
  foreach master $::macro_masters {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend sinks [list srams $pin] }
    }
  }

  set latest {}
  set count {}
  set unclocked 0
  foreach sink $sinks {
    lassign $sink kind pin
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator [active_edge $vertex] max]
    set arrivals {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} { dict set arrivals $clock $time }
    }
    $paths finish
    dict for {clock time} $arrivals {
      dict incr count "$kind $clock"
      if {![dict exists $latest "$kind $clock"] || $time > [lindex [dict get $latest "$kind $clock"] 0]} {
        dict set latest "$kind $clock" [list $time [get_full_name $pin]]
      }
    }
    if {![dict size $arrivals]} { incr unclocked }
  }

  dict for {key found} $latest {
    lassign $found time pin
    puts [format "result clock %s %d %.1f %s" $key [dict get $count $key] $time $pin]
  }
  puts "result unclocked $unclocked"
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_child measure_session
}

# --------------------------------------------------------------------------
# Parent: every corner, then the table and verdict
# --------------------------------------------------------------------------
set limits   [setting CLOCK_INSERTION_LIMITS]
set sessions [lmap corner [setting CHECK_CORNERS "ss ff"] { list func $corner }]
set results  [run_sessions [info script] $sessions]

set status 0
set worst {}
set notes {}
set parasitics {}
puts [format "%-7s %-8s %-9s %7s %15s %11s  %s" corner clock sinks count "insertion (ps)" "limit (ps)" "latest sink"]
dict for {session outcome} $results {
  lassign $session mode corner
  lassign $outcome session_status lines
  if {$session_status} {
    set status 2
    lappend notes "$corner: [lindex $lines end]"
    continue
  }
  set seen {}
  foreach line $lines {
    if {[regexp {^parasitics (.*)$} $line -> text]} { dict incr parasitics $text }
    if {[regexp {^unclocked (\d+)$} $line -> number] && $number > 0} { lappend notes "$corner: $number sinks have no clock arrival" }
    if {![regexp {^clock (\S+) (\S+) (\d+) (\S+) (.*)$} $line -> kind clock sinks time pin]} continue
    set limit [expr {$kind eq "registers" && [dict exists $limits $clock] ? [dict get $limits $clock] : "-"}]
    puts [format "%-7s %-8s %-9s %7d %15.1f %11s  %s" $corner $clock $kind $sinks $time $limit $pin]
    if {$limit eq "-"} continue
    dict set seen $clock 1
    if {$time > $limit && $status == 0} { set status 1 }
    if {![dict exists $worst $clock] || $time > [dict get $worst $clock]} { dict set worst $clock $time }
  }
  foreach clock [dict keys $limits] {
    if {![dict exists $seen $clock]} {
      set status 2
      lappend notes "$corner: $clock reaches no register"
    }
  }
}
foreach note $notes { puts "note: $note" }
dict for {text sessions} $parasitics { puts "note: parasitics $text ($sessions sessions)" }

set figures [lmap {clock limit} $limits {
  expr {[dict exists $worst $clock] ? [format "%s %.1f" $clock [dict get $worst $clock]] : "$clock none"}
}]
set bounds [join [lmap {clock limit} $limits { set limit }] ", "]
report_verdict "clock insertion" $status "[join $figures {, }] ps at the worst corner (at most $bounds ps)"
