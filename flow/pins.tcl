# ==========================================================================
# pins.tcl : block pins by side, found by port name
# ==========================================================================

set pin_block [ord::get_db_block]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
set die       [$pin_block getDieArea]
set die_east  [expr {double([$die xMax]) / $pin_dbu}]
set die_north [expr {double([$die yMax]) / $pin_dbu}]
set core_west [expr {double([[$pin_block getCoreArea] xMin]) / $pin_dbu}]

# Port names in bit order: scalars as given, buses bit 0 upwards
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} { set index 0 }
        lappend bits [list $index $name]
        unset index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  return $names
}

# Track positions (um) of a layer in one direction, between two bounds
proc layer_tracks {layer axis low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    set um [expr {double($position) / $dbu}]
    if {$um >= $low && $um <= $high} { lappend tracks $um }
  }
  return $tracks
}

# Tracks of a vertical layer that clear its power straps
proc free_tracks {layer low high} {
  global grid_straps pin_core_west
  set tracks [layer_tracks $layer x $low $high]
  set straps [lsearch -exact -inline -index 0 [lmap {name width spacing pitch offset} $grid_straps { list $name $width $spacing $pitch $offset }] $layer]
  if {$straps eq ""} { return $tracks }
  lassign $straps name width spacing pitch offset
  set keep_out [expr {2 * $width + $spacing}]
  set free {}
  foreach x $tracks {
    set phase [expr {fmod($x - $pin_core_west - $offset, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    if {$phase > $keep_out + 0.1 && $phase < $pitch - 0.1} { lappend free $x }
  }
  return $free
}
set pin_core_west $core_west

# Spread names evenly over the free tracks of one side between two bounds
proc place_side {names side layer low high} {
  global die_east die_north
  if {![llength $names]} return
  if {$side in {west east}} {
    set tracks [layer_tracks $layer y $low $high]
  } else {
    set tracks [free_tracks $layer $low $high]
  }
  set count [llength $names]
  if {[llength $tracks] < $count} { error "$count pins do not fit on $layer between $low and $high" }
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    switch $side {
      west  { set location [list 0 $track] }
      east  { set location [list $die_east $track] }
      south { set location [list $track 0] }
      north { set location [list $track $die_north] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# --------------------------------------------------------------------------
# West: clock, reset, tones and estimates
# --------------------------------------------------------------------------
place_side [ports_named {tone_valid tone_first tone_data*}] west M4 [expr {$die_north / 2 + 3}] [expr {$die_north - 4}]
place_side [ports_named {clk rst_n}] west M4 [expr {$die_north / 2 - 1.5}] [expr {$die_north / 2 + 1.5}]
place_side [ports_named {est_valid est_first est_data*}] west M4 4 [expr {$die_north / 2 - 3}]

# --------------------------------------------------------------------------
# North, west part: allocation and register port
# --------------------------------------------------------------------------
place_side [ports_named {alloc_valid alloc_last alloc_data* alloc_ready}] north M5 4 60
place_side [ports_named {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}] north M5 64 [expr {$tx_pin_west - 6}]

# --------------------------------------------------------------------------
# East: output link in bit order
# --------------------------------------------------------------------------
place_side [ports_named {out_link_up out_valid out_first out_last out_tones* out_user* out_data* out_credit}] east M4 4 [expr {$die_north - 4}]

# --------------------------------------------------------------------------
# South, west part: scan
# --------------------------------------------------------------------------
place_side [ports_named {scan_en scan_in* scan_out*}] south M5 4 50

# --------------------------------------------------------------------------
# Transmit bus
# --------------------------------------------------------------------------
# Bit i of tx_out stands at the x of tx_in[i]: even bits on M5, odd on M7,
# each layer on its own free tracks inside the range.
set tx_low  [expr {$tx_pin_west + 0.2}]
set tx_high [expr {$tx_pin_east - 0.2}]
set tx_bits [llength [ports_named tx_in*]]
foreach layer {M5 M7} parity {0 1} {
  set tracks [free_tracks $layer $tx_low $tx_high]
  set count  [expr {($tx_bits + 1 - $parity) / 2}]
  if {[llength $tracks] < $count} { error "transmit bus: $count pins do not fit on $layer" }
  for {set slot 0} {$slot < $count} {incr slot} {
    set bit [expr {2 * $slot + $parity}]
    set x [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name "tx_in\[$bit\]"  -layer $layer -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "tx_out\[$bit\]" -layer $layer -location [list $x $die_north] -force_to_die_boundary
  }
}
place_side [ports_named {tx_clk tx_rst_n}] south M5 [expr {$tx_low - 5}] [expr {$tx_low - 1}]

# Every port must have a pin by now
foreach bterm [$pin_block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
