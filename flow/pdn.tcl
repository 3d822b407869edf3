# ==========================================================================
# pdn.tcl : power grid from M1 rails to the M8 and M9 supply pins
# ==========================================================================

source $::env(FLOW_DIR)/setup.tcl
load_libraries $timing_corner
read_db $::env(RESULTS_DIR)/2_floorplan.odb
load_rc

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# M8 and M9 straps are the block's supply pins, where the top connects.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Via arrays above M6 need a wider cut pitch than the default, or the cut
# spacing rules of V6 to V8 fail at sign-off.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Each macro gets M5 straps of its own every 2.16 um, which drop onto its M4
# rails and rise to the core's M6. The core's straps alone, 10.8 um apart,
# left one or none over an 8.36 um register file, which then dropped 8%.
set sram_masters    [lsearch -all -inline -not -glob $macro_masters fakeregfile*]
set regfile_masters [lsearch -all -inline -glob $macro_masters fakeregfile*]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $sram_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# A register file draws 7.9 mW at the workload on 281 um2, twice an SRAM's
# density. With the macro's M5 straps alone its current ran up to 10 um
# along the core's three M6 straps to the nearest M7 strap, and the drop
# there was 4.7% against 3%. Its own M6 and M7 straps, 4.32 um apart, take
# the current straight up to the core's M8.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.192 -pitch 4.32 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
