# ============================================================================
# Makefile : build, test and sign-off of zaria_ult
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/flow/flow.mk

SIGNOFF_CONFIG := signoff/zaria_ult.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_CORES  ?= 8
PYTHON         ?= python3

.PHONY: all lint model-check cases cases-check signoff-bench signoff-mutants signoff-early signoff ci

all: place

# ----------------------------------------------------------------------------
# RTL and model
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -f rtl/files.f --top-module zaria_ult

model-check:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# the committed cases must equal a fresh run of their generator
cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q -x README.rst -x '*.def' tests/cases build/cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

signoff-early: $(RESULTS_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(RESULTS_DIR)/4_place.def --out $(SIGNOFF_OUT)/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full

ci:
	bash scripts/ci.sh
