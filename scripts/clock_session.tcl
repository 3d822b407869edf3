# ==========================================================================
# clock_session.tcl : layout sessions for the clock target checks
# ==========================================================================
# A check runs as a parent that starts one openroad session for each mode
# and corner (CHECK_SESSION set) and gathers their "result" lines. One
# corner per session keeps every figure that STA reports free of the
# other corners.

set script_dir [file dirname [file normalize [info script]]]
set root_dir   [file dirname $script_dir]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

proc finish {status} {
  flush stdout
  exit $status
}

# --------------------------------------------------------------------------
# One session: layout, mode constraints and parasitics at one corner
# --------------------------------------------------------------------------
proc open_layout {sdc corner} {
  global root_dir
  set def  [setting CHECK_DEF]
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  foreach file [list $def $sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file readable $file]} { error "$file can't be read" }
  }

  uplevel #0 [list source [setting CHECK_SETUP $root_dir/flow/setup.tcl]]
  load_libraries [list $corner]
  read_def $def
  read_sdc $sdc
  load_rc
  set_propagated_clock [all_clocks]

  if {$spef eq ""} {
    puts "result parasitics estimated from placement, no SPEF given"
    estimate_parasitics -placement
  } else {
    puts "result parasitics [file tail $spef]"
    read_spef $spef
  }
}

# --------------------------------------------------------------------------
# Parent: run the sessions, at most CHECK_JOBS at once
# --------------------------------------------------------------------------
# Returns {session {status lines}}, where lines are the session's result
# lines without the word "result" and status is 0 only for a session that
# exited cleanly and printed "result done".
proc run_sessions {script sessions} {
  set work [setting CHECK_WORK [pwd]]
  file mkdir $work
  set jobs [setting CHECK_JOBS 3]
  set found {}
  set pending $sessions
  while {[llength $pending]} {
    set batch [lrange $pending 0 [expr {$jobs - 1}]]
    set pending [lrange $pending $jobs end]
    set running {}
    foreach session $batch {
      set log [file join $work [join $session _].log]
      set ::env(CHECK_SESSION) $session
      lappend running $session $log [open |[list openroad -threads 1 -no_splash -exit $script >& $log] w]
    }
    unset ::env(CHECK_SESSION)
    foreach {session log channel} $running {
      set status [catch {close $channel}]
      set lines {}
      if {[catch {open $log} handle]} {
        set status 1
      } else {
        foreach line [split [read $handle] \n] {
          if {[string match "result *" $line]} { lappend lines [string range $line 7 end] }
        }
        close $handle
      }
      if {"done" ni $lines} { set status 1 }
      if {$status} {
        set reason [lsearch -inline -glob $lines "error *"]
        lappend lines "[expr {$reason eq "" ? "error: the session ended early" : $reason}] (log $log)"
      }
      dict set found $session [list $status $lines]
    }
  }
  return $found
}

# The session's closing words; an error inside it is reported as a result
proc run_child {body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "result error [lindex [split $message \n] 0]"
    finish 2
  }
  puts "result done"
  finish 0
}

proc report_verdict {check status text} {
  set words [expr {$status == 0 ? "PASS" : ($status == 1 ? "FAIL" : "FAIL can't run:")}]
  puts "$check: $words $text"
  if {[info exists ::env(EXPECT_FAIL)] && $::env(EXPECT_FAIL) eq "1"} {
    puts "expected fail: [expr {$status == 1 ? {seen} : {NOT seen}}]"
    finish [expr {$status == 1 ? 0 : 1}]
  }
  finish $status
}
