# ==========================================================================
# check_port_slack.tcl : port slacks of the project and hand-off SDC
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

# Ports are grouped by bus
proc port_group {port} {
  regsub {\[\d+\]$} $port {[*]} group
  return $group
}

# --------------------------------------------------------------------------
# Session: worst setup and hold slack at every signal port
# --------------------------------------------------------------------------
# The order is sign-off's: parasitics before the SDC and the clock tree
# marked as built, so that the project's SDC takes its reference pins from
# extracted arrivals.
proc measure_session {} {
  lassign [setting CHECK_SESSION] mode corner side
  set sdc  [dict get [setting CHECK_SDC_FILES] "$mode $corner $side"]
  set def  [setting CHECK_DEF]
  set spef [setting CHECK_SPEF]
  foreach file [list $def $spef $sdc] {
    if {![file readable $file]} { error "$file can't be read" }
  }

  uplevel #0 [list source [setting CHECK_SETUP $::root_dir/flow/setup.tcl]]
  load_libraries [list $corner]
  read_def $def
  load_rc
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
  }

  set count 0
  set groups {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts "result port $name $direction $setup $hold"
    incr count
    if {$name ni $clock_ports} { dict lappend groups "[port_group $name] $direction" $port }
  }
  if {$count == 0} { error "the layout has no ports" }

  # Worst path of each group, which the pin slack of an input port may
  # not be: a port whose cone ends on no timing check still shows the
  # negated arrival of its budget there
  dict for {key ports} $groups {
    lassign $key group direction
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach check {max min} {
      set slack INF
      foreach path_end [find_timing_paths $through $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
      }
      lappend worst $slack
    }
    puts "result group $group [llength $ports] [join $worst]"
  }
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_child measure_session
}

# --------------------------------------------------------------------------
# Parent: each mode and corner with both SDC files
# --------------------------------------------------------------------------
set tolerance [setting PORT_SLACK_TOLERANCE 0.1]
set files {}
set sessions {}
set status 0
set notes {}
# The hand-off SDC is one file a corner: %s in its name stands for the corner
foreach {mode project handoff} [setting CHECK_MODES] {
  foreach corner [setting CHECK_CORNERS "ss tt ff"] {
    dict set files "$mode $corner project" $project
    dict set files "$mode $corner handoff" [format $handoff $corner]
    lappend sessions [list $mode $corner project] [list $mode $corner handoff]
  }
}
foreach file [lsort -unique [concat [dict values $files] [list [setting CHECK_DEF] [setting CHECK_SPEF]]]] {
  if {![file readable $file]} {
    set status 2
    lappend notes "$file can't be read"
  }
}
if {$status} {
  foreach note $notes { puts "note: $note" }
  report_verdict "port slack" $status "no session was run"
}
set ::env(CHECK_SDC_FILES) $files
set results [run_sessions [info script] $sessions]

# slack: mode corner -> side -> {ports {port -> {setup hold}} groups {group -> {count setup hold}}}
set slack {}
dict for {session outcome} $results {
  lassign $session mode corner side
  lassign $outcome session_status lines
  set ports {}
  set groups {}
  foreach line $lines {
    if {[regexp {^port (\S+) (\S+) (\S+) (\S+)$} $line -> port direction setup hold]} {
      set figures [list $setup $hold]
      dict set ports $port $figures
    } elseif {[regexp {^group (\S+) (\d+) (\S+) (\S+)$} $line -> group count setup hold]} {
      set figures [list $setup $hold]
      dict set groups $group [list $count $setup $hold]
    } else {
      continue
    }
    foreach value $figures {
      if {![string is double -strict $value]} {
        set session_status 1
        lappend lines "error: slack '$value' can't be read: $line"
      }
    }
  }
  if {$session_status || ![dict size $ports] || ![dict size $groups]} {
    set status 2
    lappend notes "$mode $corner $side: [lindex $lines end]"
    continue
  }
  dict set slack "$mode $corner" $side [dict create ports $ports groups $groups]
}

# Infinite slack (no constrained path) is written as none
proc shown {value} {
  if {abs($value) >= 1e20} { return none }
  return [format %.1f $value]
}

proc differ {first second tolerance} {
  if {abs($first) >= 1e20 || abs($second) >= 1e20} { return [expr {$first != $second}] }
  return [expr {abs($first - $second) > $tolerance}]
}

# Compares two dicts of figures; returns the keys that differ or are missing
proc compare {where kind project handoff tolerance} {
  global notes largest
  set differing {}
  foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
    foreach {figures label} [list $project project $handoff hand-off] {
      if {![dict exists $figures $key]} {
        lappend notes "$where: $kind $key is missing from the $label session"
        dict set differing $key missing
      }
    }
    if {[dict exists $differing $key]} continue
    foreach check {setup hold} first [lrange [dict get $project $key] end-1 end] second [lrange [dict get $handoff $key] end-1 end] {
      if {abs($first) < 1e20 && abs($second) < 1e20} {
        set largest [expr {max($largest, abs($first - $second))}]
      }
      if {[differ $first $second $tolerance]} {
        dict set differing $key $check
        if {[llength $notes] < 20} {
          lappend notes "$where: $check slack of $kind $key is [shown $first] ps with the project's SDC and [shown $second] ps with the hand-off SDC"
        }
      }
    }
  }
  return $differing
}

set differences 0
set largest 0.0
puts "Worst path slack (ps) of each port group, the count of its ports whose pin slack"
puts "differs, and * where the group's worst path differs"
puts [format "%-6s %-7s %-22s %5s %11s %11s %11s %11s %9s" \
        mode corner "port group" ports "setup proj" "setup h/o" "hold proj" "hold h/o" differing]
dict for {key sides} $slack {
  lassign $key mode corner
  if {![dict exists $sides project] || ![dict exists $sides handoff]} continue
  set project [dict get $sides project]
  set handoff [dict get $sides handoff]

  set port_differing [compare "$mode $corner" port [dict get $project ports] [dict get $handoff ports] $tolerance]
  set group_differing [compare "$mode $corner" group [dict get $project groups] [dict get $handoff groups] $tolerance]
  incr differences [expr {[dict size $port_differing] + [dict size $group_differing]}]

  set by_group {}
  dict for {port check} $port_differing { dict incr by_group [port_group $port] }
  dict for {group figures} [dict get $project groups] {
    lassign $figures count setup hold
    lassign [lrange [expr {[dict exists $handoff groups $group] ? [dict get $handoff groups $group] : {0 INF INF}}] 1 2] other_setup other_hold
    set ports_differing [expr {[dict exists $by_group $group] ? [dict get $by_group $group] : 0}]
    set mark [expr {[dict exists $group_differing $group] ? "*" : ""}]
    puts [format "%-6s %-7s %-22s %5d %11s %11s %11s %11s %9s" $mode $corner $group $count \
            [shown $setup] [shown $other_setup] [shown $hold] [shown $other_hold] "$ports_differing$mark"]
  }
}
if {$differences > 0 && $status == 0} { set status 1 }
foreach note $notes { puts "note: $note" }

set compared [dict size $slack]
report_verdict "port slack" $status [format "%d differences over %d mode and corner pairs, largest %.3f ps (tolerance %s ps)" \
                                       $differences $compared $largest $tolerance]
