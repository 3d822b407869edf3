# ==========================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ==========================================================================

TOOL_THREADS ?= 6

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
LAYOUT_TOOL  := laypnr -threads $(TOOL_THREADS) -no_splash -exit
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# synthesize NETLIST FILE_LIST SDC REPORT_DIR VIEW LOG
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1

# The layout scripts reach the layout tool's own commands through these
LAYOUT_HOOKS := $(ROOT)/tools/layout_hooks.tcl

# layout SCRIPT LOG
layout = $(LAYOUT_TOOL) $(1) > $(2) 2>&1

# --------------------------------------------------------------------------
# Four-state run of the testbench
# --------------------------------------------------------------------------
# The kit's sequential cell model supplies the clock gate cell.
KIT_SEQUENTIAL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_SIM       := $(SIM_TOOL) sim -f rtl/files.f -f tb/bench.f $(KIT_SEQUENTIAL_MODEL) \
                        --top zaria_ult_tb --timescale 1ns/1ps --seed 1 --build-threads 2 --threads 1
RANDOM_START_OPTIONS := --two-state=random:%s --two-state-module zaria_ult

.PHONY: four_state
four_state:
	SIM='$(FOUR_STATE_SIM)' SIM_RANDOM_START='$(RANDOM_START_OPTIONS)' sh tests/four_state.sh

# --------------------------------------------------------------------------
# Leakage run of the testbench
# --------------------------------------------------------------------------
LEAKAGE_SIM := $(SIM_TOOL) sim -f rtl/files.f -f tb/bench.f $(KIT_SEQUENTIAL_MODEL) \
               --top zaria_ult_tb --timescale 1ns/1ps --seed 1 --build-threads 2 --threads 1

include $(ROOT)/tools/equiv.mk
include $(ROOT)/tools/scan.mk
