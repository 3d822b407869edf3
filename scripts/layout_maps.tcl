# ==========================================================================
# layout_maps.tcl : cell density and congestion maps of a layout
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# About 1,000 pixels across the die
set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / 1000.0}]

# Overflowed gcells of the global route, read as markers; a clean route
# leaves no report and its picture no markers
set congestion ""
if {[info exists ::env(CONGESTION_REPORT)] && [file exists $::env(CONGESTION_REPORT)]} {
  set congestion [odb::dbMarkerCategory_fromTR [$block getChip] congestion $::env(CONGESTION_REPORT)]
}

# Display controls exist only in the GUI, which is opened without a window
# for the pictures and closed after them.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution $::env(DENSITY_FILE)
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  if {$congestion ne ""} { gui::select_marker_category $congestion }
  save_image -resolution $resolution $::env(CONGESTION_FILE)
} false
