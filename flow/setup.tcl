# ==========================================================================
# setup.tcl : kit, corners, wire values and floorplan targets
# ==========================================================================

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir  $platform_dir/lib/NLDM
set lef_dir  $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Regular and low threshold first, so that super-low goes only where a path needs it
set thresholds {RVT LVT SLVT}
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]

# The macros ship one typical view, which every corner reads (derated by 10% in the SDC)
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]

set site       asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# name  library tag  volts  degrees C
set corner_table {
  ss    SS           0.63   100
  ff    FF           0.77   25
  tt    TT           0.70   25
}
set timing_corner ss

proc cell_libs {tag} {
  global lib_dir thresholds
  set files {}
  foreach vt $thresholds {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# --------------------------------------------------------------------------
# Cells kept out of the layout
# --------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the weakest sizes crowd the pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICGx*DC_*}

# --------------------------------------------------------------------------
# Floorplan targets
# --------------------------------------------------------------------------
set target_utilization   0.60
set utilization_margin   0.03
set outline_aspect       2.0
set east_strip_width     41.0
set macro_field_west     40.0
set macro_field_east     300.0
set tx_pin_span          75.0
set min_routing_layer    M2
set max_routing_layer    M7
set max_clock_layer      M7

# Cell growth from the synthesized netlist to placement: scan swap,
# clock gate and repair buffers (measured on the first placement)
set placement_growth     1.18

# --------------------------------------------------------------------------
# Power grid pitches (um)
# --------------------------------------------------------------------------
# M5 every 5.4 um puts a strap through every pin channel and beside every
# input-column macro. At 10.8 um a channel's rows hung on one short strap
# that met M6 10 um inside it, and rows beside the input column were fed
# from one end, and static drop reached 3.07% (run signoff-full-5).
# layer  width   spacing  pitch   offset
set grid_straps {
  M5     0.12    0.072    5.40    1.00
  M6     0.288   0.096    10.80   1.50
  M7     0.544   0.192    10.80   3.00
  M8     1.60    1.20     10.80   3.00
  M9     1.60    1.20     10.80   6.00
}

# --------------------------------------------------------------------------
# Synchronizer first stages
# --------------------------------------------------------------------------
# A chain must never end on these, and they are stitched just ahead of
# their second stage so that they keep a single load.
set sync_modules {sync_2ff reset_sync}

# --------------------------------------------------------------------------
# Layout session
# --------------------------------------------------------------------------
proc load_libraries {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs corner_table
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    set tag [lindex $corner_table [expr {[lsearch -exact $corner_table $corner] + 1}]]
    foreach lib [concat [cell_libs $tag] $macro_libs] { read_liberty -corner $corner $lib }
  }
}

proc load_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The kit's clock value (51 ohm/um) is far above what M5 gives
  set_wire_rc -clock -layer M5

  # M8 and M9 carry only the grid; values from the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# --------------------------------------------------------------------------
# Layout tool's own commands
# --------------------------------------------------------------------------
# Settings and repairs that OpenROAD lacks stand behind plain names in the
# tools folder, so that these scripts keep to OpenROAD's commands.
source [file join [file dirname [file normalize [info script]]] .. tools layout_hooks.tcl]
