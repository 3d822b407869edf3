# ==========================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ==========================================================================

TOOL_THREADS ?= 8

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
LAYOUT_TOOL  := laypnr -threads $(TOOL_THREADS) -no_splash -exit
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# synthesize NETLIST FILE_LIST SDC REPORT_DIR VIEW LOG
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1

# layout SCRIPT LOG
layout = $(LAYOUT_TOOL) $(1) > $(2) 2>&1
