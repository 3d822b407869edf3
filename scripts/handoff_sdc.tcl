# ==========================================================================
# handoff_sdc.tcl : plain hand-off SDC from a routed layout
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

set corners {ss tt ff}

# Registers within this many ps of sign-off's pick at a corner are
# candidates for the common reference pin
set candidate_window 2.0

# Commands that are copied as they stand when they hold no variable
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_max_transition set_max_capacitance set_max_fanout set_case_analysis
  set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing
}

# Clock arrival of a register clock pin, from the rising clock edge
proc clock_arrival {pin clock min_max} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $min_max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    if {$name ne $clock || $mark ne "^"} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($min_max eq "max" && $time > $found) || ($min_max eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# --------------------------------------------------------------------------
# Session: sign-off's reference pins and the arrivals around them
# --------------------------------------------------------------------------
# The layout and its parasitics are read before the mode's SDC, and the
# clock tree is marked as built, as sign-off's timing sessions do, so the
# helper picks its registers from extracted clock arrivals.
proc arrival_session {} {
  global candidate_window
  lassign [setting CHECK_SESSION] mode corner
  set sdc  [dict get [setting CHECK_MODES] $mode]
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

  # The constraints as the timer holds them give the pins that were picked
  set effective [file join [setting CHECK_WORK] effective_${mode}_$corner.sdc]
  write_sdc -no_timestamp $effective
  set handle [open $effective]
  set picks {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
            $line -> direction clock pin]} continue
    dict set picks $clock $pin 1
  }
  close $handle
  if {![dict size $picks]} { error "no port delay has a reference pin" }

  dict for {clock pins} $picks {
    if {[dict size $pins] != 1} { error "$clock has [dict size $pins] reference pins: [dict keys $pins]" }
    set pick [lindex [dict keys $pins] 0]
    set pick_max [clock_arrival [get_pins $pick] $clock max]
    set pick_min [clock_arrival [get_pins $pick] $clock min]
    if {$pick_max eq "" || $pick_min eq ""} { error "$pick has no arrival of $clock" }
    puts [format "result pick %s %.4f %.4f %s" $clock $pick_max $pick_min $pick]

    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
      set late [clock_arrival $pin $clock max]
      if {$late eq "" || abs($late - $pick_max) > $candidate_window} continue
      set early [clock_arrival $pin $clock min]
      if {$early eq ""} continue
      puts [format "result near %s %.4f %.4f %s" $clock $late $early [get_full_name $pin]]
      incr count
    }
    if {$count == 0} { error "no register of $clock lies near $pick" }
  }
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_child arrival_session
}

# --------------------------------------------------------------------------
# Parent: one session a mode and corner
# --------------------------------------------------------------------------
set modes    [setting CHECK_MODES]
set revision [setting HANDOFF_REVISION]
set out_dir  [setting HANDOFF_OUT]
file mkdir $out_dir

set sessions {}
foreach {mode sdc} $modes {
  if {![file readable $sdc]} {
    puts "handoff sdc: FAIL can't run: $sdc can't be read"
    finish 2
  }
  foreach corner $corners { lappend sessions [list $mode $corner] }
}
set results [run_sessions [info script] $sessions]

# picks: mode clock corner -> {late early pin}; near: mode clock pin corner -> {late early}
set picks {}
set near {}
set failed {}
dict for {session outcome} $results {
  lassign $session mode corner
  lassign $outcome session_status lines
  if {$session_status} {
    lappend failed "$mode $corner: [lindex $lines end]"
    continue
  }
  foreach line $lines {
    if {[regexp {^pick (\S+) (\S+) (\S+) (.*)$} $line -> clock late early pin]} {
      dict set picks $mode $clock $corner [list $late $early $pin]
    } elseif {[regexp {^near (\S+) (\S+) (\S+) (.*)$} $line -> clock late early pin]} {
      dict set near $mode $clock $pin $corner [list $late $early]
    }
  }
}
if {[llength $failed]} {
  foreach note $failed { puts "note: $note" }
  puts "handoff sdc: FAIL can't run: [llength $failed] sessions failed"
  finish 2
}

# --------------------------------------------------------------------------
# Common reference pin of each clock
# --------------------------------------------------------------------------
# Sign-off picks the register nearest the mean arrival afresh at each
# corner, and a plain SDC holds one pin. The register chosen is the one
# whose late and early arrivals lie closest to those of the pick at every
# corner at once.
set chosen {}
puts [format "%-6s %-8s %-7s %10s %10s %10s  %s" mode clock corner "pick (ps)" "chosen" "offset" "sign-off's pick"]
dict for {mode clocks} $picks {
  dict for {clock by_corner} $clocks {
    if {[dict size $by_corner] != [llength $corners]} {
      puts "handoff sdc: FAIL can't run: $mode $clock has picks at [dict keys $by_corner] only"
      finish 2
    }
    set best ""
    set best_offset ""
    dict for {pin arrivals} [dict get $near $mode $clock] {
      if {[dict size $arrivals] != [llength $corners]} continue
      set offset 0.0
      foreach corner $corners {
        lassign [dict get $by_corner $corner] pick_late pick_early
        lassign [dict get $arrivals $corner] late early
        set offset [expr {max($offset, abs($late - $pick_late), abs($early - $pick_early))}]
      }
      if {$best eq "" || $offset < $best_offset || ($offset == $best_offset && $pin < $best)} {
        set best $pin
        set best_offset $offset
      }
    }
    if {$best eq ""} {
      puts "handoff sdc: FAIL can't run: no register of $clock in $mode lies near the picks at every corner"
      finish 2
    }
    dict set chosen $mode $clock $best
    foreach corner $corners {
      lassign [dict get $by_corner $corner] pick_late pick_early pick
      set late [lindex [dict get $near $mode $clock $best $corner] 0]
      puts [format "%-6s %-8s %-7s %10.2f %10.2f %10.3f  %s" $mode $clock $corner $pick_late $late \
              [expr {$late - $pick_late}] $pick]
    }
    puts [format "%-6s %-8s chosen %.3f ps at most from the picks: %s" $mode $clock $best_offset $best]
  }
}

# --------------------------------------------------------------------------
# Writing the SDC
# --------------------------------------------------------------------------
# The project's SDC is read command by command. Comments and commands
# without variables are copied. The helper's lines go, other variables are
# resolved in a child interpreter, and each command that uses them is
# written out with its clock, reference pin and ports spelled out.
proc plain_word {word} {
  if {[lindex $word 0] eq "@ports"} { return "\[get_ports {[lindex $word 1]}\]" }
  if {[lindex $word 0] eq "@pin"}   { return "\[get_pins {[lindex $word 1]}\]" }
  return $word
}

# Long port lists are broken inside their braces
proc wrap_line {line} {
  set width 78
  if {[string length $line] <= $width} { return [list $line] }
  set open [string first "\[get_ports \{" $line]
  if {$open < 0} { return [list $line] }
  set indent [string repeat " " [expr {$open + 12}]]
  set lines {}
  set current [string range $line 0 [expr {$open + 11}]]
  set first 1
  foreach word [split [string range $line [expr {$open + 12}] end] " "] {
    if {!$first && [string length "$current $word"] > $width} {
      lappend lines $current
      set current "$indent$word"
    } elseif {$first} {
      append current $word
    } else {
      append current " " $word
    }
    set first 0
  }
  lappend lines $current
  return $lines
}

proc write_plain {source target mode references revision} {
  global sdc_commands
  set handle [open $source]
  set text [read $handle]
  close $handle

  set resolver [interp create -safe]
  $resolver eval { proc get_ports {patterns} { list @ports $patterns } }
  $resolver eval { proc at_mean_arrival {clock} { error "at_mean_arrival is resolved by the generator" } }
  dict for {clock pin} $references {
    $resolver eval [list set ${clock}_arrival [list -clock $clock -reference_pin [list @pin $pin]]]
  }
  foreach command {set_input_delay set_output_delay set_max_delay set_false_path} {
    $resolver eval [list proc $command {args} "list $command {*}\$args"]
  }

  set name [file tail $target]
  set lines {}
  set command ""
  set in_banner 1
  foreach line [split $text \n] {
    # banner of the project's file: replaced
    if {$in_banner} {
      if {[string match "# ====*" $line] || [string match "# *.sdc :*" $line]} continue
      set in_banner 0
      lappend lines "# [string repeat = 74]" \
        "# $name : [dict get {func functional shift {scan shift}} $mode] mode hand-off constraints (ps, fF)" \
        "# [string repeat = 74]" \
        "# Written by scripts/handoff_sdc.tcl from [file tail $source] and the" \
        "# routed layout of the $revision revision. Not edited by hand."
    }

    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        lappend lines $line
        continue
      }
      set command $line
    } else {
      append command \n $line
    }
    if {![info complete $command]} continue
    set words $command
    set command ""

    regexp {^\s*(\S+)} $words -> verb
    if {$verb eq "source" && [regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $words]} continue
    if {$verb eq "set" && [regexp {^\s*set\s+\S+\s+\[at_mean_arrival\s+(\S+)\]} $words -> clock]} {
      if {![dict exists $references $clock]} { error "$name: no reference pin for $clock" }
      continue
    }
    if {$verb eq "set"} {
      $resolver eval $words
      continue
    }
    if {$verb ni $sdc_commands} { error "$name: can't write '$verb' as plain SDC" }
    if {[string first "\$" $words] < 0} {
      lappend lines [string trimright $words]
      continue
    }

    set resolved [$resolver eval $words]
    set head [lmap word [lrange $resolved 0 end-1] { plain_word $word }]
    set tail [plain_word [lindex $resolved end]]
    set pin_at [lsearch -exact $head -reference_pin]
    if {$pin_at >= 0} {
      # clock and pin on the first line, value and ports below
      lappend lines "[join [lrange $head 0 [expr {$pin_at + 1}]]] \\"
      lappend lines {*}[wrap_line "  [join [concat [lrange $head [expr {$pin_at + 2}] end] [list $tail]]]"]
    } else {
      lappend lines {*}[wrap_line [join [concat $head [list $tail]]]]
    }
  }
  interp delete $resolver
  if {$command ne ""} { error "$name: the last command is not complete" }

  # note on top of the port section
  set at [lsearch -glob $lines "# Port budgets*"]
  if {$at < 0} { error "$name: no port budget section" }
  set lines [linsert $lines [expr {$at + 2}] \
    "# Each budget counts from the clock arrival at one named register, which" \
    "# scripts/handoff_sdc.tcl resolved from the routed layout of the $revision" \
    "# revision. It is the register whose arrival at SS, TT and FF lies" \
    "# nearest the mean arrival over that clock's registers." ""]

  # blank runs left by the dropped variables
  set kept {}
  foreach line $lines {
    if {$line eq "" && [llength $kept] && [lindex $kept end] eq ""} continue
    lappend kept $line
  }
  set lines $kept

  set handle [open $target w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

foreach {mode sdc} $modes {
  set target [file join $out_dir [file tail $sdc]]
  if {[catch { write_plain $sdc $target $mode [dict get $chosen $mode] $revision } message]} {
    puts "handoff sdc: FAIL can't run: $message"
    finish 2
  }
  puts "written: $target"
}
puts "handoff sdc: PASS [llength $sessions] sessions, [dict size $chosen] modes written"
finish 0
