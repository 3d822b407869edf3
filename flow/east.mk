# ==========================================================================
# east.mk : east-strip revision, its views and target checks
# ==========================================================================
# The revision starts from the base's routed database and reruns when that
# or its own scripts change; the base's stages are never run from here
# except through their own stamps.

EAST_DIR      := $(ROOT)/build/east
EAST_LOGS     := $(EAST_DIR)/logs
EAST_VIEW_DIR := $(EAST_DIR)/views
export EAST_DIR

# east_stamp NAME INPUTS: flow.mk's stamp, kept in the revision's folder
define east_stamp
	@mkdir -p $(EAST_DIR) $(EAST_LOGS)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)) | sha256sum > $(EAST_DIR)/$(1).inputs.new
	@cmp -s $(EAST_DIR)/$(1).inputs.new $(EAST_DIR)/$(1).inputs \
	  || mv $(EAST_DIR)/$(1).inputs.new $(EAST_DIR)/$(1).inputs
	@rm -f $(EAST_DIR)/$(1).inputs.new
endef

# pdn.tcl is read too: the revision rebuilds the base's grid from it
EAST_GROUTE_INPUTS := $(RESULTS_DIR)/7_eco.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/pdn.tcl \
                      $(FLOW_DIR)/east.tcl $(SDC_FILE)
EAST_FINAL_INPUTS  := $(EAST_DIR)/1_groute.odb $(FLOW_DIR)/setup.tcl $(LAYOUT_HOOKS) $(FLOW_DIR)/east_route.tcl $(FLOW_DIR)/hold_trim.tcl $(FLOW_DIR)/threshold.tcl \
                      $(FLOW_DIR)/stream.py $(SDC_FILE)

.PHONY: east east-groute views-east check-targets-east

east-groute: $(EAST_DIR)/1_groute.odb
east:        $(EAST_DIR)/final.gds

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
# Outline, pins, grid and cells of the revision, repair and global route
$(EAST_DIR)/1_groute.inputs: $(RESULTS_DIR)/7_eco.odb FORCE
	$(call east_stamp,1_groute,$(EAST_GROUTE_INPUTS))

$(EAST_DIR)/1_groute.odb: $(EAST_DIR)/1_groute.inputs
	$(call layout,$(FLOW_DIR)/east.tcl,$(EAST_LOGS)/1_groute.log)

# Detailed route, routed repair, fill, final views and GDS
$(EAST_DIR)/2_final.inputs: $(EAST_DIR)/1_groute.odb FORCE
	$(call east_stamp,2_final,$(EAST_FINAL_INPUTS))

$(EAST_DIR)/final.gds: $(EAST_DIR)/2_final.inputs
	$(call layout,$(FLOW_DIR)/east_route.tcl,$(EAST_LOGS)/2_route.log)
	$(PYTHON_EXE) $(FLOW_DIR)/stream.py --platform $(PLATFORM_DIR) \
	  --def $(EAST_DIR)/final.def --gds $@ > $(EAST_LOGS)/2_stream.log 2>&1

$(EAST_DIR)/final.odb $(EAST_DIR)/final.def $(EAST_DIR)/final.v $(EAST_DIR)/final.spef: $(EAST_DIR)/final.gds

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# The base's view script reads the routed database by its stage name, so
# the revision's final database is linked under that name.
views-east: $(EAST_DIR)/final.gds
	$(MAKE) --no-print-directory handoff-sdc-east
	ln -sf final.odb $(EAST_DIR)/7_eco.odb
	for corner in $(VIEW_CORNERS); do \
	  grep -v '^set_driving_cell' $(EAST_VIEW_DIR)/zaria_ult_func_$$corner.sdc > $(EAST_VIEW_DIR)/zaria_ult_view_$$corner.sdc; \
	  RESULTS_DIR=$(EAST_DIR) VIEW_CORNER=$$corner VIEW_SDC=$(EAST_VIEW_DIR)/zaria_ult_view_$$corner.sdc \
	    $(call layout,$(FLOW_DIR)/views.tcl,$(EAST_LOGS)/3_views_$$corner.log) || exit 1; \
	done
	cp $(EAST_DIR)/final.v $(EAST_DIR)/final.gds $(EAST_DIR)/final.def $(EAST_VIEW_DIR)/
	$(PYTHON_EXE) $(ROOT)/scripts/pin_list.py --def $(EAST_DIR)/final.def --out $(EAST_VIEW_DIR)/zaria_ult_pins.txt

# The revision's own reference registers, from its routed layout
.PHONY: handoff-sdc-east sdc-check-east

handoff-sdc-east:
	@mkdir -p $(EAST_VIEW_DIR) $(EAST_LOGS)
	$(call handoff_sdc,$(EAST_DIR)/final.def,$(EAST_DIR)/final.spef,east-strip,$(EAST_VIEW_DIR),$(EAST_DIR)/handoff_sdc) \
	  > $(EAST_LOGS)/3_handoff_sdc.log 2>&1; status=$$?; cat $(EAST_LOGS)/3_handoff_sdc.log; exit $$status

sdc-check-east:
	@mkdir -p $(EAST_LOGS)
	$(call port_slack_check,$(EAST_DIR)/final.def,$(EAST_DIR)/final.spef,$(call port_slack_modes,$(EAST_VIEW_DIR)),$(EAST_DIR)/sdc_check) \
	  > $(EAST_LOGS)/3_sdc_check.log 2>&1; status=$$?; cat $(EAST_LOGS)/3_sdc_check.log; exit $$status

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------
# The routed revision, drawn as the base's picture is and at its scale, so
# that the strip it gives up shows as a narrower picture
.PHONY: picture-east
picture-east: $(ROOT)/doc/layout_east.png

$(ROOT)/doc/layout_east.png: $(EAST_DIR)/final.def $(PICTURE_DEF) $(ROOT)/scripts/layout_picture.py \
                             $(ROOT)/scripts/layout_cells.py $(FLOW_DIR)/setup.tcl
	mkdir -p $(EAST_LOGS)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py --setup $(FLOW_DIR)/setup.tcl --def $(EAST_DIR)/final.def \
	  --scale-def $(PICTURE_DEF) --png $@ > $(EAST_LOGS)/picture.log 2>&1

# --------------------------------------------------------------------------
# Route gate
# --------------------------------------------------------------------------
# The revision's overflow, markers, antennas and slack after detailed
# routing, against pending rows that start with east_
.PHONY: route-gate-east
route-gate-east: $(EAST_DIR)/final.gds
	$(PYTHON_EXE) $(ROOT)/scripts/check_route.py --revision east \
	  --summary $(EAST_DIR)/reports/route_summary.txt --pending $(ROOT)/signoff/pending
	$(PYTHON_EXE) $(ROOT)/scripts/check_route.py --revision east --expect-fail \
	  --summary $(ROOT)/tests/cases/route_summary_east_bad.txt --pending $(ROOT)/tests/cases/route_pending_east_bad

# --------------------------------------------------------------------------
# Target checks
# --------------------------------------------------------------------------
# The base's checks on the revision's layout. Utilization is the
# revision's 66%, with the base's 3% either side.
check-targets-east: $(EAST_DIR)/final.gds
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(EAST_DIR)/final.def \
	  TARGETS_SPEF=$(EAST_DIR)/final.spef TARGETS_DIR=$(EAST_DIR)/targets \
	  UTILIZATION_MIN=63 UTILIZATION_MAX=69

include $(ROOT)/tools/equiv_east.mk
