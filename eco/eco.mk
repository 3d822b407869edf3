# ==========================================================================
# eco.mk : patched copy of the release, its bench and synthesis
# ==========================================================================
# Release 1.0's sources stay as they are. The patches of eco/ are applied
# to a copy under build/eco/src, and every stage below reads that copy.

ECO_DIR           ?= $(ROOT)/build/eco
ECO_SRC           := $(ECO_DIR)/src
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_BENCH_DIR     := $(ECO_DIR)/bench
ECO_LINT_DIR      := $(ECO_DIR)/lint
ECO_EQUIV_DIR     := $(ECO_DIR)/equiv
ECO_EQUIV_THREADS ?= 3
ECO_EQUIV_BUDGET  ?= 1200

# RTL patches go on first, then the testbench's
ECO_PATCHES       ?= $(sort $(wildcard $(ROOT)/eco/*_rtl.patch)) $(sort $(wildcard $(ROOT)/eco/*_tb.patch))
ECO_COPIED        := rtl tb tests/cases model design.json
ECO_SOURCES       := $(shell cd $(ROOT) && find $(ECO_COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' 2>/dev/null | LC_ALL=C sort)

ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/1_synth.v
ECO_FILE_LIST     := $(ECO_SYNTH_DIR)/files.f
ECO_SYNTH_SCRIPTS := $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(ROOT)/flow/setup.tcl $(SDC_FILE)

# Macro and clock gate models, which the lint needs beside the RTL
ECO_LINT_MODELS   := tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v \
                     tb/macros/fakeregfile_128x64.v tb/models/icg_cell.v
ECO_LINT          := verilator --lint-only -Wall -Wno-DECLFILENAME -f rtl/files.f $(ECO_LINT_MODELS) --top-module zaria_ult

# eco_stamp NAME INPUTS: as flow.mk's stamp, in the ECO folder
define eco_stamp
	@mkdir -p $(ECO_DIR)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)) | sha256sum > $(ECO_DIR)/$(1).inputs.new
	@cmp -s $(ECO_DIR)/$(1).inputs.new $(ECO_DIR)/$(1).inputs \
	  || mv $(ECO_DIR)/$(1).inputs.new $(ECO_DIR)/$(1).inputs
	@rm -f $(ECO_DIR)/$(1).inputs.new
endef

.PHONY: eco-src eco-bench eco-lint eco-lint-bad eco-synth eco-synth-units eco-registers eco-equiv eco-equiv-bad eco-clean FORCE
FORCE:

eco-src:   $(ECO_DIR)/src.done
eco-synth: $(ECO_SYNTH_NETLIST)

# --------------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------------
$(ECO_DIR)/src.inputs: FORCE
	$(call eco_stamp,src,$(addprefix $(ROOT)/,$(ECO_SOURCES)) $(ECO_PATCHES))

$(ECO_DIR)/src.done: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp --parents -r $(ECO_COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------
# As make bench, with the runs and clock period of the patched design.json
$(ECO_BENCH_DIR)/obj/Vzaria_ult_tb: $(ECO_DIR)/src.done
	rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	cd $(ECO_SRC) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --Mdir $(ECO_BENCH_DIR)/obj \
	  --top-module zaria_ult_tb -f rtl/files.f -f tb/bench.f tb/models/icg_cell.v > $(ECO_BENCH_DIR)/build.log 2>&1

eco-bench: $(ECO_BENCH_DIR)/obj/Vzaria_ult_tb
	@cd $(ECO_SRC) && python3 -c 'import json; design = json.load(open("design.json")); \
	  period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]; \
	  print(*("%s +period_ns=%s" % (run, period[0]) for run in design["bench"]["plusargs"]), sep="\n")' \
	  > $(ECO_BENCH_DIR)/runs.txt
	@test -s $(ECO_BENCH_DIR)/runs.txt || { echo "eco-bench: no runs in design.json"; exit 1; }
	@cd $(ECO_SRC) && failed=0; while read -r arguments; do \
	  run=$$(echo "$$arguments" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  $(ECO_BENCH_DIR)/obj/Vzaria_ult_tb $$arguments > $(ECO_BENCH_DIR)/$$run.log 2>&1; \
	  if [ -n "$$run" ] && grep -qx "BENCH PASS" $(ECO_BENCH_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(ECO_BENCH_DIR)/$$run.log; then echo "$$run: pass"; \
	  else echo "$${run:-$$arguments}: FAIL"; failed=$$((failed + 1)); fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	echo "eco-bench: $$(wc -l < $(ECO_BENCH_DIR)/runs.txt) runs, $$failed failed"; [ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------
# Release 1.0 leaves warnings of its own, so the patched copy passes when it
# adds no error and no warning beyond those (file and message, not line).
eco-lint: $(ECO_DIR)/src.done
	rm -rf $(ECO_LINT_DIR) && mkdir -p $(ECO_LINT_DIR)
	cd $(ROOT) && $(ECO_LINT) > $(ECO_LINT_DIR)/release.log 2>&1 || true
	cd $(ECO_SRC) && $(ECO_LINT) > $(ECO_LINT_DIR)/patched.log 2>&1 || true
	@for side in release patched; do \
	  grep -E '^%(Warning|Error)' $(ECO_LINT_DIR)/$$side.log | grep -vE '^%Error: Exiting due to [0-9]+ warning' \
	    | sed -E 's/:[0-9]+:[0-9]+:/:/' | LC_ALL=C sort -u > $(ECO_LINT_DIR)/$$side.txt; \
	done
	@if grep -q '^%Error' $(ECO_LINT_DIR)/patched.txt; then \
	  echo "eco-lint: errors in the patched copy"; grep '^%Error' $(ECO_LINT_DIR)/patched.txt; exit 1; fi
	@new=$$(LC_ALL=C comm -13 $(ECO_LINT_DIR)/release.txt $(ECO_LINT_DIR)/patched.txt); \
	if [ -n "$$new" ]; then echo "eco-lint: new warnings"; echo "$$new"; exit 1; fi
	@echo "eco-lint: $$(wc -l < $(ECO_LINT_DIR)/patched.txt) warnings, none beyond release 1.0's"

# The lint comparison must fail on a patch that adds a warning
eco-lint-bad:
	@if $(MAKE) --no-print-directory eco-lint ECO_DIR=$(ECO_DIR)/lint_bad \
	  ECO_PATCHES="$(ECO_PATCHES) $(ROOT)/tests/cases/eco_lint_bad.patch" > $(ECO_DIR)/lint_bad.log 2>&1; then \
	  echo "eco-lint-bad: the bad patch passed"; exit 1; \
	elif grep -q '^eco-lint: new warnings' $(ECO_DIR)/lint_bad.log; then \
	  echo "eco-lint-bad: the bad patch failed, as it must"; \
	else echo "eco-lint-bad: the run failed for another reason, see $(ECO_DIR)/lint_bad.log"; exit 1; fi

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Only the patched RTL and the synthesis settings count, not the bench
$(ECO_SYNTH_DIR)/1_synth.inputs: $(ECO_DIR)/src.done FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@cd $(ECO_SRC) && sha256sum rtl/files.f $$(sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' rtl/files.f) > $@.new
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(ECO_SYNTH_SCRIPTS)) >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Release 1.0's script, libraries and constraints on the patched RTL, whose
# file list names the copy by absolute paths
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/1_synth.inputs
	sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e 's|^[[:space:]]*|$(ECO_SRC)/|' $(ECO_SRC)/rtl/files.f > $(ECO_FILE_LIST)
	$(call synthesize,$@,$(ECO_FILE_LIST),$(SDC_FILE),$(ECO_SYNTH_DIR)/reports,flat,$(ECO_SYNTH_DIR)/1_synth.log)

# Cell count by unit, as flow.mk's synth-units (hierarchy kept)
eco-synth-units: $(ECO_SYNTH_NETLIST)
	$(call synthesize,$(ECO_SYNTH_DIR)/units/1_synth_units.v,$(ECO_FILE_LIST),$(SDC_FILE),$(ECO_SYNTH_DIR)/units,units,$(ECO_SYNTH_DIR)/1_synth_units.log)
	awk '/^=== /{unit=$$2} / cells$$/{printf "%-24s %8d cells %10.1f um2\n", unit, $$1, $$2}' \
	  $(ECO_SYNTH_DIR)/units/synth_units_cells.txt > $(ECO_SYNTH_DIR)/units/cells_by_unit.txt
	cat $(ECO_SYNTH_DIR)/units/cells_by_unit.txt

# Cell count and registers against release 1.0's synthesis
ECO_BASE_NETLIST ?= $(RESULTS_DIR)/1_synth.v

eco-registers: $(ECO_SYNTH_NETLIST) $(ECO_BASE_NETLIST)
	python3 $(ROOT)/scripts/netlist_registers.py --before $(ECO_BASE_NETLIST) --after $(ECO_SYNTH_NETLIST) \
	  > $(ECO_SYNTH_DIR)/registers.txt
	cat $(ECO_SYNTH_DIR)/registers.txt

# --------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the patched RTL
# --------------------------------------------------------------------------
eco-equiv: $(ECO_SYNTH_NETLIST)
	ROOT=$(ROOT) FILE_LIST=$(ECO_FILE_LIST) SDC_FILE=$(SDC_FILE) NETLIST=$(ECO_SYNTH_NETLIST) \
	  WORK_DIR=$(ECO_EQUIV_DIR) THREADS=$(ECO_EQUIV_THREADS) BUDGET=$(ECO_EQUIV_BUDGET) \
	  bash $(ROOT)/tools/equiv_synth.sh

# The ECO netlist must fail against release 1.0's RTL. A difference (1) or
# no answer (2) from the proof both fail eco-equiv; an exit before the proof,
# a refused input or a crash says nothing about the check and fails here.
eco-equiv-bad: $(ECO_SYNTH_NETLIST)
	@status=0; ROOT=$(ROOT) FILE_LIST=$(ECO_FILE_LIST) REFERENCE_LIST=$(FILE_LIST) SDC_FILE=$(SDC_FILE) \
	  NETLIST=$(ECO_SYNTH_NETLIST) WORK_DIR=$(ECO_DIR)/equiv_bad THREADS=$(ECO_EQUIV_THREADS) BUDGET=$(ECO_EQUIV_BUDGET) \
	  bash $(ROOT)/tools/equiv_synth.sh > $(ECO_DIR)/equiv_bad.log 2>&1 || status=$$?; \
	tail -n 3 $(ECO_DIR)/equiv_bad.log; \
	if grep -qx "equiv-synth: eqcheck exit [12]" $(ECO_DIR)/equiv_bad.log; then \
	  echo "eco-equiv-bad: exit $$status against the release RTL, so the proof fails as it must"; \
	else echo "eco-equiv-bad: exit $$status, where the proof itself was to end with 1 or 2"; exit 1; fi

eco-clean:
	rm -rf $(ECO_DIR)
