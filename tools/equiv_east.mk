# ==========================================================================
# equiv_east.mk : eqcheck proof of the revision against the base
# ==========================================================================

EQUIV_EAST_DIR ?= $(ROOT)/build/east/equiv

.PHONY: equiv-east
equiv-east: $(EAST_DIR)/final.v $(RESULTS_DIR)/final.v
	ROOT=$(ROOT) GOLDEN=$(RESULTS_DIR)/final.v NETLIST=$(EAST_DIR)/final.v WORK_DIR=$(EQUIV_EAST_DIR) \
	  THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) \
	  bash $(ROOT)/tools/equiv_east.sh
