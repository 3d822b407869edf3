# ==========================================================================
# targets.mk : specification targets that sign-off does not measure
# ==========================================================================

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# --------------------------------------------------------------------------
# Inputs and bounds
# --------------------------------------------------------------------------
TARGETS_DEF            ?= $(TARGETS_ROOT)/build/flow/final.def
TARGETS_SPEF           ?= $(TARGETS_ROOT)/build/flow/final.spef
TARGETS_DIR            ?= $(TARGETS_ROOT)/build/targets
TARGETS_JOBS           ?= 3

# The accumulator's slack is read with sign-off's own SS extraction when a
# whole run has left one
ACCUMULATOR_SPEF       ?= $(TARGETS_SPEF)

# Utilization is derived at 60%, with 3% either side
UTILIZATION_MIN        ?= 57
UTILIZATION_MAX        ?= 63
SLVT_SHARE_MAX         ?= 32
CLOCK_INSERTION_LIMITS ?= clk 450 tx_clk 300 reg_clk 300
CLOCK_SLEW_LIMIT       ?= 60

TARGETS_SETUP  := $(TARGETS_ROOT)/flow/setup.tcl
TARGETS_CASES  := $(TARGETS_ROOT)/tests/cases
TARGETS_MODES  := func $(TARGETS_ROOT)/constraints/zaria_ult_func.sdc shift $(TARGETS_ROOT)/constraints/zaria_ult_shift.sdc

# utilization_check DEF ARGS, and so on for each check
utilization_check = python3 $(TARGETS_ROOT)/scripts/check_utilization.py --setup $(TARGETS_SETUP) \
  --min $(UTILIZATION_MIN) --max $(UTILIZATION_MAX) --def $(1) $(2)
slvt_check = python3 $(TARGETS_ROOT)/scripts/check_slvt_share.py --setup $(TARGETS_SETUP) \
  --max $(SLVT_SHARE_MAX) --def $(1) $(2)
insertion_check = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_WORK=$(TARGETS_DIR)/$(3) CHECK_JOBS=$(TARGETS_JOBS) \
  CHECK_SETUP=$(TARGETS_SETUP) CHECK_SDC=$(TARGETS_ROOT)/constraints/zaria_ult_func.sdc CHECK_CORNERS="ss ff" \
  CLOCK_INSERTION_LIMITS="$(CLOCK_INSERTION_LIMITS)" $(4) \
  openroad -no_splash -exit $(TARGETS_ROOT)/scripts/check_clock_insertion.tcl
slew_check = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_WORK=$(TARGETS_DIR)/$(3) CHECK_JOBS=$(TARGETS_JOBS) \
  CHECK_SETUP=$(TARGETS_SETUP) CHECK_MODES="$(TARGETS_MODES)" CHECK_CORNERS="ss tt ff" \
  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(4) \
  openroad -no_splash -exit $(TARGETS_ROOT)/scripts/check_clock_slew.tcl
accumulator_check = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_WORK=$(TARGETS_DIR)/$(3) CHECK_JOBS=1 \
  CHECK_SETUP=$(TARGETS_SETUP) CHECK_SDC=$(TARGETS_ROOT)/constraints/zaria_ult_func.sdc $(4) \
  openroad -no_splash -exit $(TARGETS_ROOT)/scripts/check_phase_accumulator.tcl

.PHONY: check-targets check-targets-selftest

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------
# Every check runs, and the target fails if any of them fails
check-targets:
	@mkdir -p $(TARGETS_DIR)
	@failed=""; \
	echo "== utilization"; $(call utilization_check,$(TARGETS_DEF)) || failed="$$failed utilization"; \
	echo "== slvt share"; $(call slvt_check,$(TARGETS_DEF)) || failed="$$failed slvt_share"; \
	echo "== clock insertion"; $(call insertion_check,$(TARGETS_DEF),$(TARGETS_SPEF),insertion) || failed="$$failed clock_insertion"; \
	echo "== clock slew"; $(call slew_check,$(TARGETS_DEF),$(TARGETS_SPEF),slew) || failed="$$failed clock_slew"; \
	echo "== phase accumulator"; $(call accumulator_check,$(TARGETS_DEF),$(ACCUMULATOR_SPEF),accumulator) || failed="$$failed phase_accumulator"; \
	echo "failed target checks:$${failed:- none}"; \
	[ -z "$$failed" ]

# --------------------------------------------------------------------------
# Each check seen to fail
# --------------------------------------------------------------------------
# The bad cases must be read and miss; a good case must pass, and a
# missing DEF must end in exit status 2. The clock case has no SPEF, so
# its parasitics are estimated from placement.
check-targets-selftest:
	@mkdir -p $(TARGETS_DIR)
	@passed=0; failed=0; \
	run() { name=$$1; shift; echo "== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "-- $$name FAILED"; fi; }; \
	missing() { "$$@"; [ $$? -eq 2 ]; }; \
	run "utilization, good case" $(call utilization_check,$(TARGETS_CASES)/targets_cells_good.def); \
	run "utilization, bad case" $(call utilization_check,$(TARGETS_CASES)/targets_cells_bad.def,--expect-fail); \
	run "utilization, no DEF" missing $(call utilization_check,$(TARGETS_DIR)/missing.def); \
	run "slvt share, good case" $(call slvt_check,$(TARGETS_CASES)/targets_cells_good.def); \
	run "slvt share, bad case" $(call slvt_check,$(TARGETS_CASES)/targets_cells_bad.def,--expect-fail); \
	run "slvt share, no DEF" missing $(call slvt_check,$(TARGETS_DIR)/missing.def); \
	run "clock insertion, slow case" env $(call insertion_check,$(TARGETS_CASES)/targets_clock_slow.def,,selftest_insertion,EXPECT_FAIL=1); \
	run "clock slew, slow case" env $(call slew_check,$(TARGETS_CASES)/targets_clock_slow.def,,selftest_slew,EXPECT_FAIL=1); \
	run "phase accumulator, slow case" env $(call accumulator_check,$(TARGETS_CASES)/targets_accumulator_slow.def,,selftest_accumulator,CHECK_LANES=1 EXPECT_FAIL=1); \
	echo "check-targets-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
