# ==========================================================================
# place.tcl : scan, global and timing-driven placement at SS
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
load_libraries $timing_corner
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
load_rc
set_dont_use $dont_use_cells
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Keep-out east of the south macro row
# --------------------------------------------------------------------------
# Left free, the placer put the read registers and selects of the south
# banks beside the row's east end (x 302 to 322 um, y 0 to 50 um), so their
# read data crossed the row, where only M6 runs across the macros: 46 tracks
# of global-route overflow at its edges (run flow-full-7). A soft keep-out of
# 43 um there draws them to the mouth of the central band, and global route
# then overflowed by 1 track (run flow-keepout-2).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set halo   1.080
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getBBox] }
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]]
set row_east   0
set row_top    0
foreach box $banks {
  if {[$box yMin] != $row_bottom} continue
  set row_east [expr {max($row_east, [$box xMax])}]
  set row_top  [expr {max($row_top, [$box yMax])}]
}
set keepout_west [expr {$row_east + round($halo * $dbu)}]
set keepout_east [expr {$keepout_west + round(43.16 * $dbu)}]
set keepout_top  [expr {$row_top + round($halo * $dbu)}]
set keepout [odb::dbBlockage_create $block $keepout_west [[$block getCoreArea] yMin] $keepout_east $keepout_top]
$keepout setSoft
puts [format "South row keep-out: x %.2f to %.2f um, up to y %.2f um" \
  [expr {double($keepout_west) / $dbu}] [expr {double($keepout_east) / $dbu}] [expr {double($keepout_top) / $dbu}]]

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
scan_swap

# --------------------------------------------------------------------------
# First placement and chains
# --------------------------------------------------------------------------
set density 0.60
global_placement -density $density {*}[placement_seed_options 1]
scan_stitch $reports/scan_chains.txt
global_connect

# --------------------------------------------------------------------------
# Timing-driven placement
# --------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $density {*}[placement_seed_options 1]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Some paths of the RTL miss by far; repair the ends that can still close
# rather than stop at the worst one
set_repair_policy close_reachable
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $reports/place_endpoints.txt

# Worst path into each tone-phase accumulator
set accumulators {}
foreach pin [get_pins -hierarchical *phase_acc*/D] {
  dict lappend accumulators [regsub {\[\d+\][^.]*/D$} [get_full_name $pin] ""] $pin
}
file delete $reports/place_phase_acc.txt
dict for {name pins} $accumulators {
  report_checks -path_delay max -to $pins -digits 1 -fields {fanout} >> $reports/place_phase_acc.txt
}

# Threshold mix; the specification allows at most 32% SLVT cells
array set threshold_count {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
    incr threshold_count($threshold)
  }
}
set cell_count [expr {$threshold_count(R) + $threshold_count(L) + $threshold_count(SL)}]
puts [format "Thresholds: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" $threshold_count(R) $threshold_count(L) \
  $threshold_count(SL) [expr {100.0 * $threshold_count(SL) / $cell_count}]]

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db  $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def

# --------------------------------------------------------------------------
# Gates
# --------------------------------------------------------------------------
# The database is written first so that a failing gate can be inspected.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {[file size $reports/place_check_setup.txt] > 0} {
  error "unconstrained or badly constrained endpoints, see $reports/place_check_setup.txt"
}
