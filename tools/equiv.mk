# ==========================================================================
# equiv.mk : eqcheck proof of the routed netlist against the RTL
# ==========================================================================

EQUIV_DIR     ?= $(ROOT)/build/equiv
EQUIV_NETLIST ?= $(RESULTS_DIR)/final.v
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 600

.PHONY: equiv
equiv: final
	ROOT=$(ROOT) FILE_LIST=$(FILE_LIST) SDC_FILE=$(SDC_FILE) \
	  FLOW_NETLIST=$(RESULTS_DIR)/1_synth.v NETLIST=$(EQUIV_NETLIST) WORK_DIR=$(EQUIV_DIR) \
	  THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) \
	  bash $(ROOT)/tools/equiv.sh
