# ==========================================================================
# handoff_sdc.tcl : plain hand-off SDC from a routed layout
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

set corners {ss tt ff}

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
# Session: sign-off's reference pins at one corner
# --------------------------------------------------------------------------
# The layout and its parasitics are read before the mode's SDC, and the
# clock tree is marked as built, as sign-off's timing sessions do, so the
# helper picks its registers from extracted clock arrivals.
proc pick_session {} {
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
    set late  [clock_arrival [get_pins $pick] $clock max]
    set early [clock_arrival [get_pins $pick] $clock min]
    if {$late eq "" || $early eq ""} { error "$pick has no arrival of $clock" }
    puts [format "result pick %s %.2f %.2f %s" $clock $late $early $pick]
  }
}

if {[info exists ::env(CHECK_SESSION)]} {
  run_child pick_session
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

# picks: mode corner clock -> pin
set picks {}
set failed {}
puts [format "%-6s %-7s %-8s %10s %10s  %s" mode corner clock "late (ps)" "early (ps)" "reference pin"]
dict for {session outcome} $results {
  lassign $session mode corner
  lassign $outcome session_status lines
  if {$session_status} {
    lappend failed "$mode $corner: [lindex $lines end]"
    continue
  }
  foreach line $lines {
    if {![regexp {^pick (\S+) (\S+) (\S+) (.*)$} $line -> clock late early pin]} continue
    dict set picks $mode $corner $clock $pin
    puts [format "%-6s %-7s %-8s %10.2f %10.2f  %s" $mode $corner $clock $late $early $pin]
  }
}
if {[llength $failed]} {
  foreach note $failed { puts "note: $note" }
  puts "handoff sdc: FAIL can't run: [llength $failed] sessions failed"
  finish 2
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

proc write_plain {source target mode corner references revision} {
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
        "# $name : [dict get {func functional shift {scan shift}} $mode] mode hand-off constraints, [string toupper $corner] (ps, fF)" \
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
  set upper [string toupper $corner]
  set note "Each budget counts from the clock arrival at the register named,\
    which sign-off takes as the mean arrival of its clock at $upper. The register\
    was resolved by scripts/handoff_sdc.tcl from the routed layout of the\
    $revision revision and its SPEF. It changes with the corner, so this file\
    holds at $upper only."
  set note_lines {}
  set current "#"
  foreach word [regexp -all -inline {\S+} $note] {
    if {[string length "$current $word"] > 74} {
      lappend note_lines $current
      set current "#"
    }
    append current " " $word
  }
  lappend note_lines $current ""
  set lines [linsert $lines [expr {$at + 2}] {*}$note_lines]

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

set written 0
foreach {mode sdc} $modes {
  foreach corner $corners {
    set target [file join $out_dir "[file rootname [file tail $sdc]]_$corner.sdc"]
    if {[catch { write_plain $sdc $target $mode $corner [dict get $picks $mode $corner] $revision } message]} {
      puts "handoff sdc: FAIL can't run: $message"
      finish 2
    }
    puts "written: $target"
    incr written
  }
}
puts "handoff sdc: $written files written from [llength $sessions] sessions"
finish 0
