# ==========================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==========================================================================

set scan_chains_clk 14
set scan_reset_ports {rst_n tx_rst_n reg_rst_n}

proc scan_block {} { ord::get_db_block }

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return NULL }
  return [$iterm getNet]
}

proc scan_port_net {name} {
  set bterm [[scan_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] $name]
    $bterm connect $net
  }
  return $net
}

# The driver of a net: a port name, or the driving instance and pin
proc scan_driver {net} {
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return {}
}

# Cells that pass one input straight through: buffers, inverters and the
# clock gate's clock pin
proc scan_through_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return CLK }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} { return A }
  return ""
}

proc scan_is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Clock port that reaches a flop's clock pin
proc scan_clock_of {inst} {
  set net [scan_net_of $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    if {[lindex $driver 0] eq "port"} { return [lindex $driver 1] }
    set through [scan_through_pin [lindex $driver 1]]
    if {$through eq ""} { return "" }
    set net [scan_net_of [lindex $driver 1] $through]
  }
  return ""
}

# Flops and input ports in the fan-in cone of a pin, a few cells deep
proc scan_cone_sources {inst pin depth} {
  set sources {}
  set driver [scan_driver [scan_net_of $inst $pin]]
  if {$driver eq ""} { return {} }
  if {[lindex $driver 0] eq "port"} { return [list $driver] }
  set cell [lindex $driver 1]
  if {[scan_is_flop $cell]} { return [list [list flop $cell]] }
  if {$depth == 0} { return {} }
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sources {*}[scan_cone_sources $cell [[$iterm getMTerm] getName] [expr {$depth - 1}]]
  }
  return $sources
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# ASAP7 scan flops have the same QN as the plain DFFHQN; the master can't be
# swapped in place, so each flop is rebuilt under its own name.
proc scan_swap {} {
  set block [scan_block]
  set db [ord::get_db]
  set scan_en [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
      set net [scan_net_of $inst $pin]
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $flop }
    odb::dbInst_destroy $inst
    $flop rename $name
    incr swapped
  }

  # Inferred clock gates come with their test enable tied low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
      $se disconnect
      $se connect $scan_en
      incr gates
    }
  }
  scan_remove_idle_ties
  puts "Scan swap: $swapped flops, $gates clock gates joined to scan_en"
}

proc scan_remove_idle_ties {} {
  foreach inst [[scan_block] getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
# Chains 0 to 13 take the clk flops in vertical stripes, 14 the tx_clk and
# 15 the reg_clk flops; no chain holds two clocks, so none needs a lockup
# latch. Within a stripe flops go in 5 um bands, alternately east and west.
# A synchronizer's first stage goes right ahead of its second stage, so its
# only load stays that stage, and no chain ends on a crossing.
proc scan_stitch {report} {
  global scan_chains_clk scan_reset_ports
  set block [scan_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  foreach inst $flops { set domain($inst) [scan_clock_of $inst] }

  # Crossings: flops that capture another clock's flop or a reset pin
  # within a few cells; the one flop behind such a capture is its second
  # stage
  array set second_of {}
  array set is_first {}
  foreach inst $flops {
    foreach source [scan_cone_sources $inst D 3] {
      lassign $source kind object
      if {($kind eq "port" && $object in $scan_reset_ports) ||
          ($kind eq "flop" && [info exists domain($object)] && $domain($object) ne $domain($inst))} {
        set is_first($inst) 1
      }
    }
  }
  array set readers {}
  foreach inst $flops {
    foreach source [lsort -unique [scan_cone_sources $inst D 3]] {
      if {[lindex $source 0] eq "flop" && [info exists is_first([lindex $source 1])]} {
        lappend readers([lindex $source 1]) $inst
      }
    }
  }
  foreach first [array names readers] {
    set reader $readers($first)
    if {[llength $reader] == 1 && $reader ne $first && ![info exists is_first($reader)]} {
      set second_of($first) $reader
    }
  }

  # Units in chain order: a first stage travels with its second
  array set members {}
  foreach inst $flops {
    if {[info exists is_first($inst)] && [info exists second_of($inst)]} continue
    set unit [list $inst]
    foreach first [array names second_of] {
      if {$second_of($first) eq $inst} { set unit [list $first $inst] }
    }
    set location [$inst getLocation]
    lappend members($domain($inst)) [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] $unit]
  }
  set unpaired 0
  foreach name [array names is_first] {
    if {![info exists second_of($name)]} { incr unpaired }
  }
  puts "Scan: [array size is_first] flops capture a crossing, $unpaired of them without a single second stage"

  set chain_units {}
  foreach clock {clk tx_clk reg_clk} stripes [list $scan_chains_clk 1 1] {
    if {![info exists members($clock)]} { error "scan: no flops on $clock" }
    set units [lsort -real -index 0 $members($clock)]
    set size [expr {int(ceil(double([llength $units]) / $stripes))}]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      # The west half of a stripe runs north and the east half back south,
      # so a chain starts and ends near the scan pins on the south edge
      set members_of_stripe [lrange $units [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
      set half [expr {[llength $members_of_stripe] / 2}]
      set sorted {}
      foreach part [list [lrange $members_of_stripe 0 [expr {$half - 1}]] [lrange $members_of_stripe $half end]] \
              direction {-increasing -decreasing} {
        set keyed {}
        foreach unit $part {
          lassign $unit x y flops_of_unit
          set band [expr {int($y / 5.0)}]
          lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flops_of_unit]
        }
        lappend sorted {*}[lsort $direction -integer -index 0 [lsort -real -index 1 $keyed]]
      }
      # Rotate the chain so that its last flop captures no crossing
      set last [expr {[llength $sorted] - 1}]
      while {$last > 0 && [info exists is_first([lindex $sorted $last 2 end])]} { incr last -1 }
      set sorted [concat [lrange $sorted [expr {$last + 1}] end] [lrange $sorted 0 $last]]
      set ordered {}
      foreach unit $sorted { lappend ordered {*}[lindex $unit 2] }
      lappend chain_units $ordered
    }
  }

  # Wiring
  set channel [open $report w]
  set chain 0
  foreach ordered $chain_units {
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_net_of $inst QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm QN] connect $previous
      }
      puts $channel "$chain [$inst getName] $domain($inst)"
    }
    if {[info exists is_first([lindex $ordered end])]} { error "scan chain $chain ends on a crossing" }

    # The RTL ties the scan output low until now
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] { $iterm disconnect }
      odb::dbNet_destroy $old
    }
    $bterm connect $previous
    puts "Scan chain $chain: [llength $ordered] flops on $domain([lindex $ordered 0])"
    incr chain
  }
  close $channel
  scan_remove_idle_ties
}
