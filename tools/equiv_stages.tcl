# ==========================================================================
# equiv_stages.tcl : flow synthesis rerun with its inner stages
# ==========================================================================
# gatesyn tools/equiv_stages.tcl NETLIST FILE_LIST SDC REPORT_DIR STAGES_DIR

# The flow's script runs unchanged but for -stages on its synthesize call.
# gatesyn gives the same netlist byte for byte, and equiv.sh compares it
# with the flow's, so the stages describe the netlist that was placed.
set stages_dir [lindex $argv 4]
set argv [list {*}[lrange $argv 0 3] flat]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
