# ==========================================================================
# credit_layout.mk : credit-overflow ECO on both routed revisions
# ==========================================================================
# The ECO starts from each revision's routed database of the flow (base:
# 7_eco.odb, revision: build/east/final.odb) and from the synthesis of the
# patched RTL. Every stage is redone when the sha256 of its inputs changes.

ECO_DIR           ?= $(ROOT)/build/eco
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/synth/1_synth.v
ECO_FILE_LIST     ?= $(ECO_DIR)/synth/files.f
ECO_SRC           ?= $(ECO_DIR)/src
CREDIT_DIR        := $(ECO_DIR)
CREDIT_CHANGES    := $(CREDIT_DIR)/changes
CREDIT_PATCH      := $(CREDIT_CHANGES)/credit_patch.tcl
CREDIT_DESIGN     := $(CREDIT_DIR)/design.json
CREDIT_REVISIONS  := base east
CREDIT_START_base := $(RESULTS_DIR)/7_eco.odb
CREDIT_START_east := $(EAST_DIR)/final.odb

PLATFORM_LEF_DIR  := $(PLATFORM_DIR)/lef
CREDIT_LEFS       := $(foreach vt,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(PLATFORM_LEF_DIR)/fakeram_256x128.lef $(PLATFORM_LEF_DIR)/fakeram_256x64.lef \
                     $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef

include $(ROOT)/tools/credit_eco.mk

# credit_stamp NAME INPUTS: flow.mk's stamp, kept in the ECO's folder
define credit_stamp
	@mkdir -p $(dir $(CREDIT_DIR)/$(1))
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)) | sha256sum > $(CREDIT_DIR)/$(1).inputs.new
	@cmp -s $(CREDIT_DIR)/$(1).inputs.new $(CREDIT_DIR)/$(1).inputs \
	  || mv $(CREDIT_DIR)/$(1).inputs.new $(CREDIT_DIR)/$(1).inputs
	@rm -f $(CREDIT_DIR)/$(1).inputs.new
endef

.PHONY: eco eco-base eco-east views-eco check-targets-eco credit-changes

eco:      $(foreach revision,$(CREDIT_REVISIONS),$(CREDIT_DIR)/$(revision)/final.gds) $(CREDIT_DESIGN)
eco-base: $(CREDIT_DIR)/base/final.gds
eco-east: $(CREDIT_DIR)/east/final.gds
credit-changes: $(CREDIT_PATCH)

# --------------------------------------------------------------------------
# Design file for sign-off
# --------------------------------------------------------------------------
# The patched copy's design.json, its sources named from the root
$(CREDIT_DESIGN): $(ECO_DIR)/src.done $(ROOT)/eco/credit_design.py
	$(PYTHON_EXE) $(ROOT)/eco/credit_design.py --root $(ROOT) --copy $(ECO_SRC) --out $@

# --------------------------------------------------------------------------
# Registers that the patch changes, and their cones
# --------------------------------------------------------------------------
# Copies of both syntheses whose registers pair by name; the proof then
# names the registers whose next state differs.
CREDIT_PAIR_INPUTS := $(RESULTS_DIR)/1_synth.v $(ECO_SYNTH_NETLIST) $(ROOT)/eco/credit_cones.py

$(CREDIT_CHANGES)/pair.inputs: $(RESULTS_DIR)/1_synth.v $(ECO_SYNTH_NETLIST) FORCE
	$(call credit_stamp,changes/pair,$(CREDIT_PAIR_INPUTS))

$(CREDIT_CHANGES)/in/patched.v: $(CREDIT_CHANGES)/pair.inputs
	rm -rf $(CREDIT_CHANGES)/in
	$(PYTHON_EXE) $(ROOT)/eco/credit_cones.py pair --base $(RESULTS_DIR)/1_synth.v \
	  --patched $(ECO_SYNTH_NETLIST) --out $(CREDIT_CHANGES)/in

$(CREDIT_PATCH): $(CREDIT_CHANGES)/changed_registers.txt $(ROOT)/eco/credit_cones.py
	$(PYTHON_EXE) $(ROOT)/eco/credit_cones.py cones --patched $(ECO_SYNTH_NETLIST) --lef $(CREDIT_LEFS) \
	  --new $(CREDIT_CHANGES)/in/new_registers.txt --changed $(CREDIT_CHANGES)/changed_registers.txt \
	  --out $@

# --------------------------------------------------------------------------
# ECO of each revision
# --------------------------------------------------------------------------
# Cones in, dead gates out, placement, repair of the touched nets,
# incremental route, fill, final views and GDS
CREDIT_LAYOUT_INPUTS = $(CREDIT_START_$(1)) $(CREDIT_PATCH) $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) \
                       $(FLOW_DIR)/scan.tcl $(ROOT)/eco/credit_layout.tcl $(FLOW_DIR)/stream.py $(SDC_FILE)

$(CREDIT_DIR)/base/final.inputs: $(CREDIT_START_base) $(CREDIT_PATCH) FORCE
	$(call credit_stamp,base/final,$(call CREDIT_LAYOUT_INPUTS,base))

$(CREDIT_DIR)/east/final.inputs: $(CREDIT_START_east) $(CREDIT_PATCH) FORCE
	$(call credit_stamp,east/final,$(call CREDIT_LAYOUT_INPUTS,east))

$(CREDIT_DIR)/%/final.gds: $(CREDIT_DIR)/%/final.inputs
	mkdir -p $(CREDIT_DIR)/$*/logs
	CREDIT_START=$(CREDIT_START_$*) CREDIT_PATCH=$(CREDIT_PATCH) CREDIT_OUT=$(CREDIT_DIR)/$* \
	  $(call credit_layout,$(ROOT)/eco/credit_layout.tcl,$(CREDIT_DIR)/$*/logs/1_eco.log)
	$(PYTHON_EXE) $(FLOW_DIR)/stream.py --platform $(PLATFORM_DIR) \
	  --def $(CREDIT_DIR)/$*/final.def --gds $@ > $(CREDIT_DIR)/$*/logs/2_stream.log 2>&1

$(foreach view,odb def v spef,$(CREDIT_DIR)/base/final.$(view)): $(CREDIT_DIR)/base/final.gds
$(foreach view,odb def v spef,$(CREDIT_DIR)/east/final.$(view)): $(CREDIT_DIR)/east/final.gds

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# As make views: the view script reads the routed database by the flow's
# stage name, so each revision's final database is linked under it
views-eco: $(foreach revision,$(CREDIT_REVISIONS),$(CREDIT_DIR)/$(revision)/final.gds)
	for revision in $(CREDIT_REVISIONS); do \
	  dir=$(CREDIT_DIR)/$$revision; \
	  mkdir -p $$dir/views $$dir/logs; \
	  $(call handoff_sdc,$$dir/final.def,$$dir/final.spef,$$revision,$$dir/views,$$dir/handoff_sdc) \
	    > $$dir/logs/3_handoff_sdc.log 2>&1 || { cat $$dir/logs/3_handoff_sdc.log; exit 1; }; \
	  ln -sf final.odb $$dir/7_eco.odb; \
	  for corner in $(VIEW_CORNERS); do \
	    grep -v '^set_driving_cell' $$dir/views/zaria_ult_func_$$corner.sdc > $$dir/views/zaria_ult_view_$$corner.sdc; \
	    RESULTS_DIR=$$dir VIEW_CORNER=$$corner VIEW_SDC=$$dir/views/zaria_ult_view_$$corner.sdc \
	      $(call credit_layout,$(FLOW_DIR)/views.tcl,$$dir/logs/3_views_$$corner.log) || exit 1; \
	  done; \
	  cp $$dir/final.v $$dir/final.gds $$dir/final.def $$dir/views/; \
	  $(PYTHON_EXE) $(ROOT)/scripts/pin_list.py --def $$dir/final.def --out $$dir/views/zaria_ult_pins.txt || exit 1; \
	done

# --------------------------------------------------------------------------
# Target checks
# --------------------------------------------------------------------------
# The release's checks on each ECO'd layout; the revision keeps its 66%
# with 3% either side
check-targets-eco: $(foreach revision,$(CREDIT_REVISIONS),$(CREDIT_DIR)/$(revision)/final.gds)
	status=0; \
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(CREDIT_DIR)/base/final.def \
	  TARGETS_SPEF=$(CREDIT_DIR)/base/final.spef TARGETS_DIR=$(CREDIT_DIR)/base/targets || status=1; \
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(CREDIT_DIR)/east/final.def \
	  TARGETS_SPEF=$(CREDIT_DIR)/east/final.spef TARGETS_DIR=$(CREDIT_DIR)/east/targets \
	  UTILIZATION_MIN=63 UTILIZATION_MAX=69 || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------
# make scan-shift on each ECO'd netlist: the new registers stand in the
# chains that the ECO script wrote to reports/scan_chains.txt
.PHONY: scan-shift-eco
scan-shift-eco: $(foreach revision,$(CREDIT_REVISIONS),$(CREDIT_DIR)/$(revision)/final.gds)
	status=0; for revision in $(CREDIT_REVISIONS); do \
	  $(PYTHON) $(ROOT)/scripts/scan_shift.py --netlist $(CREDIT_DIR)/$$revision/final.v \
	    --chains $(CREDIT_DIR)/$$revision/reports/scan_chains.txt \
	    --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --macros $(ROOT)/tb/macros \
	    --out $(CREDIT_DIR)/$$revision/scan_shift || status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# DRC windows of the ECO
# --------------------------------------------------------------------------
# How many of the windows that hold an ECO cell each whole run's DRC draw
# held (base: the run in $(SIGNOFF_OUT)/credit, revision: east-credit)
.PHONY: eco-drc-windows
eco-drc-windows:
	status=0; for pair in base:credit east:east-credit; do \
	  revision=$${pair%%:*}; run=$(SIGNOFF_OUT)/$${pair#*:}; \
	  $(PYTHON_EXE) $(ROOT)/scripts/drc_windows.py $$run/drc --list $(CREDIT_DIR)/$$revision/drc_windows.txt \
	    && $(PYTHON_EXE) $(ROOT)/scripts/eco_drc_windows.py --def $(CREDIT_DIR)/$$revision/final.def \
	      --cells $(CREDIT_DIR)/$$revision/reports/credit_cells.txt \
	      --windows $(CREDIT_DIR)/$$revision/drc_windows.txt || status=1; \
	done; exit $$status
