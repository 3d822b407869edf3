# ==========================================================================
# synth.tcl : gatesyn script for zaria_ult at the slow corner
# ==========================================================================
# gatesyn tools/synth.tcl NETLIST FILE_LIST SDC REPORT_DIR [flat|units]

lassign $argv netlist file_list sdc_file report_dir view
if {$view eq ""} { set view flat }
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count 8

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Standard cells first (they set ps and fF), macros last
foreach lib [cell_libs SS] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# Scan flops come in by the swap after the floorplan, so none here
set_dont_use [concat $dont_use_cells {SDFH* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Super-low threshold counts half again its area, so it goes only onto
# paths that need it (the specification allows at most 32% of cells)
set_layout_estimate -figures {leak_price 0.5}

# --------------------------------------------------------------------------
# Registers and clock gates
# --------------------------------------------------------------------------
# Registers keep their names and stored polarity, so the RTL check and the
# equivalence check can pair them; this has to stand before the link.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# The sequencer's issue and boundary registers take their enables from the
# segment entry that the read index selects in the same cycle; a gate's clock
# pin sits about 190 ps up the tree from the registers, which such an enable
# cannot meet, so these keep their multiplexers.
set_clock_gating -except {u_read_seq.issue_* u_read_seq.upper_* u_read_seq.lower_* u_read_seq.phase_*}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
# Paths in the list count from the repository root
set root [file dirname [file dirname [file normalize [info script]]]]
set sources {}
set include_dirs {}
foreach line [split [string trim [read [set channel [open $file_list]]]] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend include_dirs [file join $root $dir]
    continue
  }
  lappend sources [file join $root $line]
}
close $channel

set read_options {}
foreach dir $include_dirs { lappend read_options -include $dir }
if {$view eq "units"} {
  set_keep_hierarchy -all -min_size 50
}
read_rtl -top zaria_ult {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Each lane's tone-phase accumulator must close in one cycle. Where another
# path misses the clock, gatesyn aims every path at that path's reach
# (FLOW-042), so the accumulators get a bound of their own here.
set accumulators [get_cells -quiet *phase_acc*]
if {[llength $accumulators]} {
  set_max_delay 600 -to $accumulators
}

# --------------------------------------------------------------------------
# Synthesis and reports
# --------------------------------------------------------------------------
synthesize -effort medium

file mkdir $report_dir
if {$view eq "units"} {
  write_netlist -flat -paths $netlist
  report_cell_usage > $report_dir/synth_units_cells.txt
} else {
  write_netlist $netlist
  report_cell_usage -flat > $report_dir/synth_cells.txt
  report_results > $report_dir/synth_results.txt
  report_checks -path_count 20 > $report_dir/synth_paths.txt
}
