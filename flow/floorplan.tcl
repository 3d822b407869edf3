# ==========================================================================
# floorplan.tcl : outline, rows, macros, keep-outs, taps and pins
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries $timing_corner
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design zaria_ult
read_sdc $::env(SDC_FILE)
load_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Cells, taps and macros fill the target share of a core about twice as
# wide as tall; the height then leaves the central band between the two
# macro rows for the read buses that leave the field.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.270
set margin     1.080
set tap_share  0.0045

set core_area [expr {($cell_area * $placement_growth + $macro_area) / ($target_utilization - $tap_share)}]
set derived_rows  [expr {int(round(sqrt($core_area / $outline_aspect) / $row_height))}]
set derived_sites [expr {int(ceil($core_area / ($derived_rows * $row_height) / $site_width / 8.0)) * 8}]

# The outline derived for the frozen RTL is held, because integration
# places this die; a later netlist fills the same core, and the floorplan
# stops before its utilization would leave the margin of the floorplan check.
set rows        813
set sites       8144
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set expected_utilization [expr {($cell_area * $placement_growth + $macro_area) / ($core_width * $core_height) + $tap_share}]

puts [format "Outline: cells %.1f um2 (x %.2f), macros %.1f um2, derived core %.3f x %.3f um, held core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $placement_growth $macro_area [expr {$derived_sites * $site_width}] [expr {$derived_rows * $row_height}] \
  $core_width $core_height [expr {100.0 * $expected_utilization}]]
set utilization_bound [expr {$target_utilization + $utilization_margin}]
if {$expected_utilization > $utilization_bound} {
  error [format "the netlist would fill %.1f%% of the held core, past %.0f%%" \
    [expr {100.0 * $expected_utilization}] [expr {100.0 * $utilization_bound}]]
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer

# --------------------------------------------------------------------------
# Transmit bus range
# --------------------------------------------------------------------------
# The range is centred in the overlap of the middle thirds of this outline
# and of the revision's, which gives up the east strip, so that the pins
# keep their place in both.
set base_third_west     [expr {$die_width / 3.0}]
set revision_third_east [expr {2.0 * ($die_width - $east_strip_width) / 3.0}]
set tx_centre           [expr {($base_third_west + $revision_third_east) / 2.0}]
set tx_pin_west         [expr {round(($tx_centre - $tx_pin_span / 2.0) * 10.0) / 10.0}]
set tx_pin_east         [expr {$tx_pin_west + $tx_pin_span}]
puts [format "Transmit pins from x %.1f to %.1f" $tx_pin_west $tx_pin_east]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Macro pins sit on M4 at one vertical edge; N faces them west, MY east.
# Rows and M4 tracks meet every 2.16 um, so macros go on that step.
set step_y 2.160
set halo   1.080
proc snap {value step} { expr {round($value / $step) * $step} }

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Bank macros: each row holds halves A and B and the estimate bank of four
# bank indices (south 0 to 3, north 4 to 7), in six facing pairs. Halves A
# and B of an index always face one pin channel, where their read data meet
# at the half select, and two indices' estimate banks face each other. In
# the order A, B, estimate for every index, sym_b_bank3's read data ran 40 um
# west over sym_a_bank3 to the select and back east, where global route
# overflowed (run flow-full-9).
set banks [macros_of fakeram_256x128]
set bank_width   16.720
set bank_height  84.000
set pin_channel  9.000
set pair_gap     1.000
set pair_pitch   [expr {2 * $bank_width + $pin_channel + $pair_gap}]
set field_x      [snap [expr {$margin + $macro_field_west}] $site_width]
set south_y      [expr {$margin + $halo}]
set north_y      [expr {floor(($margin + $core_height - $halo - $bank_height) / $step_y) * $step_y}]

array set bank_of {}
foreach inst $banks {
  if {![regexp {(sym_a|sym_b|est)_bank(\d)} [$inst getName] -> kind index]} {
    error "bank macro [$inst getName] has no bank name"
  }
  set bank_of($index,$kind) $inst
}

foreach row {south north} first {0 4} y [list $south_y $north_y] {
  set order {}
  foreach index [list $first [expr {$first + 2}]] {
    foreach kind {sym_a sym_b est} { lappend order $bank_of($index,$kind) }
    foreach kind {est sym_a sym_b} { lappend order $bank_of([expr {$index + 1}],$kind) }
  }
  for {set pair 0} {$pair < 6} {incr pair} {
    set x [expr {$field_x + $pair * $pair_pitch}]
    put_macro [lindex $order [expr {2 * $pair}]] [snap $x $site_width] $y MY
    put_macro [lindex $order [expr {2 * $pair + 1}]] \
      [snap [expr {$x + $bank_width + $pin_channel}] $site_width] $y N

    # Pin channel: soft keep-out, so that only repair buffers land there
    set channel_x [expr {$x + $bank_width + $halo}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($channel_x * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($channel_x + $pin_channel - 2 * $halo) * $dbu)}] [expr {round(($y + $bank_height) * $dbu)}]]
    $blockage setSoft
  }
}

# Input column: pilot tables south, user and correction tables north, pins
# facing west to the input logic, backs to the macro field.
set column_east [expr {$field_x - $pair_gap}]
set pilots [macros_of fakeram_256x64]
set tables [macros_of fakeregfile_128x64]
set y $south_y
foreach inst $pilots {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  put_macro $inst [snap [expr {$column_east - $width}] $site_width] $y N
  set y [expr {ceil(($y + $height + $pair_gap) / $step_y) * $step_y}]
}
set y [expr {$north_y + $bank_height}]
foreach inst $tables {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {floor(($y - $height) / $step_y) * $step_y}]
  put_macro $inst [snap [expr {$column_east - $width}] $site_width] $y N
  set y [expr {$y - $pair_gap}]
}

foreach inst [concat $banks $pilots $tables] {
  if {![$inst isPlaced]} { error "macro [$inst getName] is not placed" }
}

# --------------------------------------------------------------------------
# Transmit-bus fence
# --------------------------------------------------------------------------
# Both register stages stay in the middle of the central band, under their
# pins. The placer keeps every other cell out of a fence, so a fence over the
# band's whole height left 4,300 um2 of it to 576 flops, and the cells it
# pushed out crowded the rest of the band (run flow-full-9). A strip of 20
# rows holds the flops at about 40% density, and global-route demand fell
# by 8% (run flow-fence-1).
set band_south [expr {$south_y + $bank_height + $halo}]
set band_north [expr {$north_y - $halo}]
set fence_rows   20
set fence_height [expr {$fence_rows * $row_height}]
set fence_south  [expr {$margin + round((($band_south + $band_north - $fence_height) / 2.0 - $margin) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block tx_band]
odb::dbBox_create $region \
  [expr {round(($tx_pin_west - 10.0) * $dbu)}] [expr {round($fence_south * $dbu)}] \
  [expr {round(($tx_pin_east + 10.0) * $dbu)}] [expr {round(($fence_south + $fence_height) * $dbu)}]
set group [odb::dbGroup_create $region tx_band]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match u_tx_pipe.* [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "Transmit-bus fence: $fenced registers"

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
source $::env(FLOW_DIR)/pins.tcl

write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
