# ============================================================================
# Makefile : build, test and sign-off of zaria_ult
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/east.mk

SIGNOFF_CONFIG := signoff/zaria_ult.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_CORES  ?= 8
PYTHON         ?= python3

.PHONY: all bench lint model-check cases cases-check signoff-bench signoff-mutants signoff-early signoff signoff-base signoff-east \
        release release-base release-east ci

all: place

include $(ROOT)/scripts/targets.mk

# ----------------------------------------------------------------------------
# RTL and model
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -f rtl/files.f --top-module zaria_ult

BENCH_DIR   := build/bench
BENCH_RUNS  := workload mixed wide stalls errors next_alloc edge_ready timeout registers resets side_resets reset_together

# every run of the testbench in Verilator, as the sign-off bench check runs it
bench:
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --Mdir $(BENCH_DIR)/obj \
	  --top-module zaria_ult_tb -f rtl/files.f -f tb/bench.f tb/models/icg_cell.v > $(BENCH_DIR)/build.log 2>&1
	@failed=0; for run in $(BENCH_RUNS); do \
	  extra=""; [ $$run = stalls ] && extra="+seed=1"; \
	  $(BENCH_DIR)/obj/Vzaria_ult_tb +test=$$run $$extra +period_ns=0.694 > $(BENCH_DIR)/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(BENCH_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then echo "$$run: pass"; \
	  else echo "$$run: FAIL"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# The leakage run is outside the sign-off bench's twelve runs; its gate
# reads each draw against its bar and the pending list
LEAKAGE_DIR := build/leakage

.PHONY: leakage
leakage:
	mkdir -p $(LEAKAGE_DIR)
	$(LEAKAGE_SIM) +test=leakage +period_ns=0.694 > $(LEAKAGE_DIR)/leakage.log 2>&1 || true
	$(PYTHON) scripts/check_leakage.py --log $(LEAKAGE_DIR)/leakage.log --pending signoff/pending
	$(PYTHON) scripts/check_leakage.py --expect-fail --log tests/cases/leakage_log_bad.txt \
	  --pending tests/cases/leakage_pending_bad

model-check:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# the committed cases must equal a fresh run of their generator
cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q -x README.rst -x '*.def' -x 'route_*' -x 'leakage_*_bad*' -x '*.sha256' -x '*.patch' -x '*.sdc' \
	  tests/cases build/cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# the bench passes, so its mutants run with it
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

signoff-early: $(RESULTS_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(RESULTS_DIR)/4_place.def --out $(SIGNOFF_OUT)/early

# The whole run takes fewer cores than the partial runs, to stay within the
# machine's memory at this size
SIGNOFF_FULL_CORES ?= 3

# The whole runs rewrite their rows of runs/signoff.csv (--record); the
# target checks then read the accumulator's slack with each run's own SS
# extraction. make signoff rebuilds both revisions and judges them one
# after the other, since two whole runs side by side do not fit in the
# machine's memory. Each revision's scan shift follows its run, and the
# four-state run and the leakage run of the RTL come last. Every step runs,
# and any failure fails the target.
signoff:
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-east || status=1; \
	  $(MAKE) four_state || status=1; $(MAKE) leakage || status=1; exit $$status

signoff-base: $(RESULTS_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_CORES) --record --out $(SIGNOFF_OUT)/full; \
	  status=$$?; $(MAKE) check-targets ACCUMULATOR_SPEF=$(SIGNOFF_OUT)/full/parasitics/SS.spef || status=1; \
	  $(MAKE) scan-shift || status=1; exit $$status

# The revision's frozen check compares it with the base's routed DEF
signoff-east: $(EAST_DIR)/final.gds $(RESULTS_DIR)/final.gds
	signoff run signoff/zaria_ult_east.toml -j $(SIGNOFF_FULL_CORES) --record --out $(SIGNOFF_OUT)/east; \
	  status=$$?; $(MAKE) check-targets-east ACCUMULATOR_SPEF=$(SIGNOFF_OUT)/east/parasitics/SS.spef || status=1; \
	  $(MAKE) scan-shift-east || status=1; exit $$status

# The release runs judge the revisions against the record that the whole
# runs wrote (a release may not write it), with every check and nothing
# open
release:
	status=0; $(MAKE) release-base || status=1; $(MAKE) release-east || status=1; exit $$status

release-base: $(RESULTS_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_CORES) --release --out $(SIGNOFF_OUT)/release-base

release-east: $(EAST_DIR)/final.gds $(RESULTS_DIR)/final.gds
	signoff run signoff/zaria_ult_east.toml -j $(SIGNOFF_FULL_CORES) --release --out $(SIGNOFF_OUT)/release-east

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_SHIFT_DIR ?= build/scan_shift

.PHONY: scan-shift scan-shift-east
scan-shift: $(RESULTS_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS_DIR)/final.v \
	  --chains $(RESULTS_DIR)/reports/scan_chains.txt \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --macros tb/macros \
	  --out $(SCAN_SHIFT_DIR)/base

# The revision keeps the base's scan chains, so the base's chain list holds
scan-shift-east: $(EAST_DIR)/final.v $(RESULTS_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(EAST_DIR)/final.v \
	  --chains $(RESULTS_DIR)/reports/scan_chains.txt \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --macros tb/macros \
	  --out $(SCAN_SHIFT_DIR)/east
