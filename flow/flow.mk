# ==========================================================================
# flow.mk : synthesis, floorplan, grid and placement stages
# ==========================================================================
# Each stage is redone when the sha256 of its inputs changes, whatever the
# files' dates: a stage's .inputs stamp is rewritten only on a new sum.

ROOT         ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
include $(ROOT)/tools/tools.mk

FLOW_DIR     := $(ROOT)/flow
FILE_LIST    ?= $(ROOT)/rtl/files.f
SDC_FILE     ?= $(ROOT)/constraints/zaria_ult_func.sdc
RESULTS_DIR  ?= $(ROOT)/build/flow
LOG_DIR      := $(RESULTS_DIR)/logs
export FLOW_DIR SDC_FILE RESULTS_DIR

RTL_LISTED   := $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e '/^[-+]/d' $(FILE_LIST) 2>/dev/null)
RTL_FILES    := $(foreach file,$(RTL_LISTED),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))

SYNTH_INPUTS := $(FILE_LIST) $(RTL_FILES) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(FLOW_DIR)/setup.tcl $(SDC_FILE)
FLOOR_INPUTS := $(RESULTS_DIR)/1_synth.v $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(SDC_FILE)
PDN_INPUTS   := $(RESULTS_DIR)/2_floorplan.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/pdn.tcl
PLACE_INPUTS := $(RESULTS_DIR)/3_pdn.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/place.tcl $(SDC_FILE)

# stamp NAME INPUTS: the sum of the inputs' names (from the root) and contents
define stamp
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)) | sha256sum > $(RESULTS_DIR)/$(1).inputs.new
	@cmp -s $(RESULTS_DIR)/$(1).inputs.new $(RESULTS_DIR)/$(1).inputs \
	  || mv $(RESULTS_DIR)/$(1).inputs.new $(RESULTS_DIR)/$(1).inputs
	@rm -f $(RESULTS_DIR)/$(1).inputs.new
endef

.PHONY: synth floorplan pdn place check-floorplan synth-units flow-clean FORCE
FORCE:

synth:     $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn:       $(RESULTS_DIR)/3_pdn.odb
place:     $(RESULTS_DIR)/4_place.odb

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
$(RESULTS_DIR)/1_synth.inputs: FORCE
	$(call stamp,1_synth,$(SYNTH_INPUTS))

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.inputs
	$(call synthesize,$@,$(FILE_LIST),$(SDC_FILE),$(RESULTS_DIR)/reports,flat,$(LOG_DIR)/1_synth.log)

$(RESULTS_DIR)/2_floorplan.inputs: $(RESULTS_DIR)/1_synth.v FORCE
	$(call stamp,2_floorplan,$(FLOOR_INPUTS))

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.inputs
	$(call layout,$(FLOW_DIR)/floorplan.tcl,$(LOG_DIR)/2_floorplan.log)

$(RESULTS_DIR)/3_pdn.inputs: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,3_pdn,$(PDN_INPUTS))

$(RESULTS_DIR)/3_pdn.odb: $(RESULTS_DIR)/3_pdn.inputs
	$(call layout,$(FLOW_DIR)/pdn.tcl,$(LOG_DIR)/3_pdn.log)

$(RESULTS_DIR)/4_place.inputs: $(RESULTS_DIR)/3_pdn.odb FORCE
	$(call stamp,4_place,$(PLACE_INPUTS))

$(RESULTS_DIR)/4_place.odb: $(RESULTS_DIR)/4_place.inputs
	$(call layout,$(FLOW_DIR)/place.tcl,$(LOG_DIR)/4_place.log)

# --------------------------------------------------------------------------
# Cell count by unit (hierarchy kept, not used by later stages)
# --------------------------------------------------------------------------
synth-units: $(RESULTS_DIR)/1_synth.inputs
	$(call synthesize,$(RESULTS_DIR)/units/1_synth_units.v,$(FILE_LIST),$(SDC_FILE),$(RESULTS_DIR)/units,units,$(LOG_DIR)/1_synth_units.log)
	awk '/^=== /{unit=$$2} / cells$$/{printf "%-24s %8d cells %10.1f um2\n", unit, $$1, $$2}' \
	  $(RESULTS_DIR)/units/synth_units_cells.txt | tee $(RESULTS_DIR)/units/cells_by_unit.txt

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------
check-floorplan: $(RESULTS_DIR)/4_place.odb
	python3 $(ROOT)/scripts/check_floorplan.py --def $(RESULTS_DIR)/4_place.def --setup $(FLOW_DIR)/setup.tcl
	python3 $(ROOT)/scripts/check_floorplan.py --def $(ROOT)/tests/cases/floorplan_small.def --setup $(FLOW_DIR)/setup.tcl
	python3 $(ROOT)/scripts/check_floorplan.py --expect-fail --def $(ROOT)/tests/cases/floorplan_bad.def --setup $(FLOW_DIR)/setup.tcl

flow-clean:
	rm -rf $(RESULTS_DIR)

# --------------------------------------------------------------------------
# Clock tree, routing and layout views
# --------------------------------------------------------------------------
PYTHON_EXE    ?= python3
PLATFORM_DIR  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CTS_INPUTS    := $(RESULTS_DIR)/4_place.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/cts.tcl $(SDC_FILE)
GROUTE_INPUTS := $(RESULTS_DIR)/5_cts.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/route.tcl $(SDC_FILE)
ROUTE_INPUTS  := $(RESULTS_DIR)/6_groute.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/route.tcl $(SDC_FILE)
ECO_INPUTS    := $(RESULTS_DIR)/7_route.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_trim.tcl $(FLOW_DIR)/threshold.tcl
FINAL_INPUTS  := $(RESULTS_DIR)/7_eco.odb $(RESULTS_DIR)/7_eco.def $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/stream.py
PICTURE_DEF   ?= $(RESULTS_DIR)/final.def

.PHONY: cts groute route eco final picture

cts:     $(RESULTS_DIR)/5_cts.odb
groute:  $(RESULTS_DIR)/6_groute.odb
route:   $(RESULTS_DIR)/7_route.odb
eco:     $(RESULTS_DIR)/7_eco.odb
final:   $(RESULTS_DIR)/final.gds
picture: $(ROOT)/doc/layout.png $(ROOT)/doc/density.png $(ROOT)/doc/congestion.png

$(RESULTS_DIR)/5_cts.inputs: $(RESULTS_DIR)/4_place.odb FORCE
	$(call stamp,5_cts,$(CTS_INPUTS))

$(RESULTS_DIR)/5_cts.odb: $(RESULTS_DIR)/5_cts.inputs
	$(call layout,$(FLOW_DIR)/cts.tcl,$(LOG_DIR)/5_cts.log)

$(RESULTS_DIR)/6_groute.inputs: $(RESULTS_DIR)/5_cts.odb FORCE
	$(call stamp,6_groute,$(GROUTE_INPUTS))

$(RESULTS_DIR)/6_groute.odb: $(RESULTS_DIR)/6_groute.inputs
	ROUTE_STAGE=global $(call layout,$(FLOW_DIR)/route.tcl,$(LOG_DIR)/6_groute.log)

$(RESULTS_DIR)/7_route.inputs: $(RESULTS_DIR)/6_groute.odb FORCE
	$(call stamp,7_route,$(ROUTE_INPUTS))

$(RESULTS_DIR)/7_route.odb: $(RESULTS_DIR)/7_route.inputs
	ROUTE_STAGE=detail $(call layout,$(FLOW_DIR)/route.tcl,$(LOG_DIR)/7_route.log)

# The nets that detailed routing left with markers are routed again
$(RESULTS_DIR)/7_eco.inputs: $(RESULTS_DIR)/7_route.odb FORCE
	$(call stamp,7_eco,$(ECO_INPUTS))

$(RESULTS_DIR)/7_eco.odb: $(RESULTS_DIR)/7_eco.inputs
	$(call layout,$(FLOW_DIR)/eco.tcl,$(LOG_DIR)/7_eco.log)

# Final views: the routed DEF, its netlist and parasitics, and the GDS
# streamed from it with the cells' own layouts
$(RESULTS_DIR)/8_final.inputs: $(RESULTS_DIR)/7_eco.odb FORCE
	$(call stamp,8_final,$(FINAL_INPUTS))

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/8_final.inputs
	cp $(RESULTS_DIR)/7_eco.def $(RESULTS_DIR)/final.def
	$(call layout,$(FLOW_DIR)/final.tcl,$(LOG_DIR)/8_final_views.log)
	$(PYTHON_EXE) $(FLOW_DIR)/stream.py --platform $(PLATFORM_DIR) \
	  --def $(RESULTS_DIR)/final.def --gds $@ > $(LOG_DIR)/8_final.log 2>&1

$(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.def: $(RESULTS_DIR)/final.gds

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# LEF, Liberty and SPEF for each corner, netlist, SDC, GDS and pin list of the
# routed block
VIEW_CORNERS := ss tt ff
VIEW_DIR     := $(RESULTS_DIR)/views

# Each corner's view SDC is that corner's functional hand-off SDC without
# its driving cells, so that no view needs sign-off's helper
.PHONY: views
views: $(RESULTS_DIR)/final.gds
	$(MAKE) --no-print-directory handoff-sdc
	for corner in $(VIEW_CORNERS); do \
	  grep -v '^set_driving_cell' $(VIEW_DIR)/zaria_ult_func_$$corner.sdc > $(VIEW_DIR)/zaria_ult_view_$$corner.sdc; \
	  VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_DIR)/zaria_ult_view_$$corner.sdc \
	    $(call layout,$(FLOW_DIR)/views.tcl,$(LOG_DIR)/9_views_$$corner.log) || exit 1; \
	done
	cp $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.def $(VIEW_DIR)/
	$(PYTHON_EXE) $(ROOT)/scripts/pin_list.py --def $(RESULTS_DIR)/final.def --out $(VIEW_DIR)/zaria_ult_pins.txt

# --------------------------------------------------------------------------
# Hand-off SDC
# --------------------------------------------------------------------------
# Each mode's SDC in plain commands for each corner, with the reference
# register of every port budget named, written from a routed layout and
# its SPEF. Sign-off picks that register afresh at each corner, so one
# file can't serve all three. The targets read the final files as they
# stand and rebuild no stage.
HANDOFF_MODES := func $(ROOT)/constraints/zaria_ult_func.sdc shift $(ROOT)/constraints/zaria_ult_shift.sdc
HANDOFF_JOBS  ?= 3

# handoff_sdc DEF SPEF REVISION VIEW_DIR WORK_DIR
handoff_sdc = CHECK_DEF=$(1) CHECK_SPEF=$(2) HANDOFF_REVISION=$(3) HANDOFF_OUT=$(4) CHECK_WORK=$(5) \
  CHECK_JOBS=$(HANDOFF_JOBS) CHECK_SETUP=$(FLOW_DIR)/setup.tcl CHECK_MODES="$(HANDOFF_MODES)" \
  openroad -no_splash -exit $(ROOT)/scripts/handoff_sdc.tcl

# port_slack_check DEF SPEF MODES WORK_DIR ENV, where MODES gives each mode
# with the project's SDC and the hand-off SDC (%s for the corner)
port_slack_check = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_MODES="$(3)" CHECK_WORK=$(4) \
  CHECK_JOBS=$(HANDOFF_JOBS) CHECK_SETUP=$(FLOW_DIR)/setup.tcl CHECK_CORNERS="ss tt ff" $(5) \
  openroad -no_splash -exit $(ROOT)/scripts/check_port_slack.tcl
port_slack_modes = func $(ROOT)/constraints/zaria_ult_func.sdc $(1)/zaria_ult_func_%s.sdc \
  shift $(ROOT)/constraints/zaria_ult_shift.sdc $(1)/zaria_ult_shift_%s.sdc

.PHONY: handoff-sdc sdc-check sdc-check-selftest

handoff-sdc:
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	$(call handoff_sdc,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/final.spef,base,$(VIEW_DIR),$(RESULTS_DIR)/handoff_sdc) \
	  > $(LOG_DIR)/9_handoff_sdc.log 2>&1; status=$$?; cat $(LOG_DIR)/9_handoff_sdc.log; exit $$status

sdc-check:
	@mkdir -p $(LOG_DIR)
	$(call port_slack_check,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/final.spef,$(call port_slack_modes,$(VIEW_DIR)),$(RESULTS_DIR)/sdc_check) \
	  > $(LOG_DIR)/9_sdc_check.log 2>&1; status=$$?; cat $(LOG_DIR)/9_sdc_check.log; exit $$status

# A hand-off SDC with one budget changed must fail at SS, and a check whose
# hand-off SDC can't be read must end in exit status 2
SDC_CHECK_BAD := func $(ROOT)/constraints/zaria_ult_func.sdc $(ROOT)/tests/cases/handoff_func_ss_bad.sdc

sdc-check-selftest:
	@mkdir -p $(LOG_DIR)
	@passed=0; failed=0; \
	run() { name=$$1; shift; echo "== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "-- $$name FAILED"; fi; }; \
	missing() { "$$@"; [ $$? -eq 2 ]; }; \
	run "one budget changed" env $(call port_slack_check,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/final.spef,$(SDC_CHECK_BAD),$(RESULTS_DIR)/sdc_check_selftest,CHECK_CORNERS=ss EXPECT_FAIL=1); \
	run "no hand-off SDC" missing env $(call port_slack_check,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/final.spef,$(call port_slack_modes,$(RESULTS_DIR)/missing),$(RESULTS_DIR)/sdc_check_selftest); \
	echo "sdc-check-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Route gate
# --------------------------------------------------------------------------
# Router markers, antenna faults and negative slack after detailed routing
# fail unless a row of signoff/pending lists them with a figure that is at
# least as bad as the measured one
.PHONY: route-gate
route-gate: $(RESULTS_DIR)/final.gds
	$(PYTHON_EXE) $(ROOT)/scripts/check_route.py --summary $(RESULTS_DIR)/reports/route_summary.txt \
	  --summary $(RESULTS_DIR)/reports/eco_summary.txt --pending $(ROOT)/signoff/pending
	$(PYTHON_EXE) $(ROOT)/scripts/check_route.py --expect-fail \
	  --summary $(ROOT)/tests/cases/route_summary_bad.txt --pending $(ROOT)/tests/cases/route_pending_bad
	$(PYTHON_EXE) $(ROOT)/scripts/check_route.py --expect-fail \
	  --summary $(ROOT)/tests/cases/route_summary_figure_bad.txt --pending $(ROOT)/tests/cases/route_pending_figure_bad

# Pictures of the routed layout, its cell density and global-route
# congestion for the documents
$(ROOT)/doc/layout.png: $(PICTURE_DEF) $(ROOT)/scripts/layout_picture.py $(ROOT)/scripts/layout_cells.py $(FLOW_DIR)/setup.tcl
	mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py --setup $(FLOW_DIR)/setup.tcl --def $(PICTURE_DEF) --png $@ \
	  > $(LOG_DIR)/picture.log 2>&1

$(ROOT)/doc/density.png $(ROOT)/doc/congestion.png: $(PICTURE_DEF) $(ROOT)/scripts/layout_maps.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) DENSITY_FILE=$(ROOT)/doc/density.png \
	  CONGESTION_REPORT=$(RESULTS_DIR)/reports/groute_congestion.rpt CONGESTION_FILE=$(ROOT)/doc/congestion.png \
	  openroad -no_splash -exit $(ROOT)/scripts/layout_maps.tcl > $(LOG_DIR)/maps.log 2>&1

# --------------------------------------------------------------------------
# Netlist of the placed design
# --------------------------------------------------------------------------
# The scan flops and chains exist only from placement on, so this is the
# netlist that the equivalence proof reads.
NETLIST_INPUTS := $(RESULTS_DIR)/4_place.odb $(FLOW_DIR)/netlist.tcl

.PHONY: netlist
netlist: $(RESULTS_DIR)/4_place.v

$(RESULTS_DIR)/4_netlist.inputs: $(RESULTS_DIR)/4_place.odb FORCE
	$(call stamp,4_netlist,$(NETLIST_INPUTS))

$(RESULTS_DIR)/4_place.v: $(RESULTS_DIR)/4_netlist.inputs
	$(call layout,$(FLOW_DIR)/netlist.tcl,$(LOG_DIR)/4_netlist.log)
