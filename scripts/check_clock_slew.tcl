# ==========================================================================
# check_clock_slew.tcl : slew on every clock network pin
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

# --------------------------------------------------------------------------
# Session: slew at each pin of the clock network
# --------------------------------------------------------------------------
# The network is every pin that STA counts as a clock pin: the clock
# ports, buffer and inverter pins, clock gate CLK and GCLK, and the
# register and SRAM clock pins.
proc measure_session {} {
  lassign [setting CHECK_SESSION] mode corner
  open_layout [dict get [setting CHECK_MODES] $mode] $corner
  set limit [setting CLOCK_SLEW_LIMIT]

  set pins [lmap port [get_ports *] { sta::get_port_pin $port }]
  lappend pins {*}[get_pins -hierarchical *]

  set count 0
  set over 0
  set worst -1.0
  set worst_pin ""
  foreach pin $pins {
    if {![sta::is_clock $pin]} continue
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "result slew %d %d %.1f %s" $count $over $worst $worst_pin]
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_child measure_session
}

# --------------------------------------------------------------------------
# Parent: every mode and corner, then the table and verdict
# --------------------------------------------------------------------------
set limit    [setting CLOCK_SLEW_LIMIT]
set sessions {}
foreach {mode sdc} [setting CHECK_MODES] {
  foreach corner [setting CHECK_CORNERS "ss tt ff"] { lappend sessions [list $mode $corner] }
}
set results [run_sessions [info script] $sessions]

set status 0
set worst -1.0
set worst_at ""
set notes {}
set parasitics {}
puts [format "%-6s %-6s %10s %6s %10s  %s" mode corner "clock pins" over "worst (ps)" "worst pin"]
dict for {session outcome} $results {
  lassign $session mode corner
  lassign $outcome session_status lines
  set measured 0
  foreach line $lines {
    if {[regexp {^parasitics (.*)$} $line -> text]} { dict incr parasitics $text }
    if {![regexp {^slew (\d+) (\d+) (\S+) (.*)$} $line -> count over slew pin]} continue
    set measured 1
    puts [format "%-6s %-6s %10d %6d %10.1f  %s" $mode $corner $count $over $slew $pin]
    if {$count == 0} {
      set status 2
      lappend notes "$mode $corner: the clock network is empty"
    } elseif {$over > 0 && $status == 0} {
      set status 1
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_at "$mode $corner $pin"
    }
  }
  if {$session_status || !$measured} {
    set status 2
    lappend notes "$mode $corner: [lindex $lines end]"
  }
}
foreach note $notes { puts "note: $note" }
dict for {text sessions} $parasitics { puts "note: parasitics $text ($sessions sessions)" }
if {$worst_at eq ""} {
  set figure "no slew measured"
} else {
  set figure [format "worst %.1f ps at %s" $worst $worst_at]
}
report_verdict "clock slew" $status "$figure (at most $limit ps)"
