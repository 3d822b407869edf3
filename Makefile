# ============================================================================
# Makefile : build, test and sign-off of zaria_ult
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/east.mk
include $(ROOT)/eco/credit_layout.mk

SIGNOFF_CONFIG := signoff/zaria_ult.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_CORES  ?= 8
PYTHON         ?= python3

.PHONY: all bench lint model-check cases cases-check signoff-bench signoff-mutants signoff-early signoff signoff-1.0 signoff-base signoff-east \
        signoff-credit signoff-east-credit release release-1.0 release-base release-east release-credit release-east-credit ci

all: place

include $(ROOT)/scripts/targets.mk
include $(ROOT)/eco/eco.mk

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

model-check:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# the committed cases must equal a fresh run of their generator
cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q -x README.rst -x '*.def' -x 'route_*' -x '*.sha256' -x '*.patch' -x '*.sdc' tests/cases build/cases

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
# extraction. Each target judges both revisions and fails if either fails.
# make signoff is release 1.1: both 1.0 databases are built (the base's
# routed DEF is also the frozen check's start), the credit-overflow ECO is
# applied to each, and the two ECO'd revisions are judged. Release 1.0's
# whole runs stay as signoff-1.0. make -j 2 signoff (and release) judges
# the two revisions side by side, each run at SIGNOFF_FULL_CORES; -k judges
# the second when the first fails.
signoff:
	$(MAKE) -k signoff-credit signoff-east-credit

signoff-1.0:
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-east || status=1; exit $$status

signoff-base: $(RESULTS_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_CORES) --record --out $(SIGNOFF_OUT)/full; \
	  status=$$?; $(MAKE) check-targets ACCUMULATOR_SPEF=$(SIGNOFF_OUT)/full/parasitics/SS.spef || status=1; \
	  exit $$status

signoff-east: $(EAST_DIR)/final.gds
	signoff run signoff/zaria_ult_east.toml -j $(SIGNOFF_FULL_CORES) --record --out $(SIGNOFF_OUT)/east; \
	  status=$$?; $(MAKE) check-targets-east ACCUMULATOR_SPEF=$(SIGNOFF_OUT)/east/parasitics/SS.spef || status=1; \
	  exit $$status

signoff-credit: $(CREDIT_DIR)/base/final.gds $(RESULTS_DIR)/final.gds $(CREDIT_DESIGN) $(ECO_SYNTH_NETLIST)
	signoff run signoff/zaria_ult_credit.toml -j $(SIGNOFF_FULL_CORES) --record --out $(SIGNOFF_OUT)/credit; \
	  status=$$?; $(MAKE) check-targets TARGETS_DEF=$(CREDIT_DIR)/base/final.def \
	    TARGETS_SPEF=$(CREDIT_DIR)/base/final.spef TARGETS_DIR=$(CREDIT_DIR)/base/targets \
	    ACCUMULATOR_SPEF=$(SIGNOFF_OUT)/credit/parasitics/SS.spef || status=1; \
	  exit $$status

signoff-east-credit: $(CREDIT_DIR)/east/final.gds $(EAST_DIR)/final.gds $(CREDIT_DESIGN) $(ECO_SYNTH_NETLIST)
	signoff run signoff/zaria_ult_east_credit.toml -j $(SIGNOFF_FULL_CORES) --record --out $(SIGNOFF_OUT)/east-credit; \
	  status=$$?; $(MAKE) check-targets TARGETS_DEF=$(CREDIT_DIR)/east/final.def \
	    TARGETS_SPEF=$(CREDIT_DIR)/east/final.spef TARGETS_DIR=$(CREDIT_DIR)/east/targets \
	    UTILIZATION_MIN=63 UTILIZATION_MAX=69 \
	    ACCUMULATOR_SPEF=$(SIGNOFF_OUT)/east-credit/parasitics/SS.spef || status=1; \
	  exit $$status

# The release runs judge the revisions against the record that the whole
# runs wrote (a release may not write it), with every check and nothing
# open: make release for release 1.1, release-1.0 for release 1.0
release:
	$(MAKE) -k release-credit release-east-credit

release-1.0:
	status=0; $(MAKE) release-base || status=1; $(MAKE) release-east || status=1; exit $$status

release-base: $(RESULTS_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_CORES) --release --out $(SIGNOFF_OUT)/release-base

release-east: $(EAST_DIR)/final.gds
	signoff run signoff/zaria_ult_east.toml -j $(SIGNOFF_FULL_CORES) --release --out $(SIGNOFF_OUT)/release-east

release-credit: $(CREDIT_DIR)/base/final.gds $(RESULTS_DIR)/final.gds $(CREDIT_DESIGN) $(ECO_SYNTH_NETLIST)
	signoff run signoff/zaria_ult_credit.toml -j $(SIGNOFF_FULL_CORES) --release --out $(SIGNOFF_OUT)/release-credit

release-east-credit: $(CREDIT_DIR)/east/final.gds $(EAST_DIR)/final.gds $(CREDIT_DESIGN) $(ECO_SYNTH_NETLIST)
	signoff run signoff/zaria_ult_east_credit.toml -j $(SIGNOFF_FULL_CORES) --release --out $(SIGNOFF_OUT)/release-east-credit

ci:
	bash scripts/ci.sh

# Both revisions must rebuild to the DEF files of release 1.0, byte for
# byte; a sum given to the wrong DEF must fail
RELEASE_DEF_SUMS     := tests/cases/release_1_0_def.sha256
RELEASE_DEF_SUMS_BAD := tests/cases/release_1_0_def_bad.sha256

.PHONY: def-check
def-check: $(RESULTS_DIR)/final.def $(EAST_DIR)/final.def
	sha256sum -c $(RELEASE_DEF_SUMS)
	@if sha256sum --status -c $(RELEASE_DEF_SUMS_BAD); then echo "def-check: the bad case passed"; exit 1; \
	  else echo "def-check: the bad case failed, as it must"; fi

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_SHIFT_DIR ?= build/scan_shift

.PHONY: scan-shift
scan-shift: $(RESULTS_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS_DIR)/final.v \
	  --chains $(RESULTS_DIR)/reports/scan_chains.txt \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --macros tb/macros \
	  --out $(SCAN_SHIFT_DIR)
