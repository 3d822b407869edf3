# ==========================================================================
# credit_eco.mk : layout tool and proofs of the credit-overflow ECO
# ==========================================================================
# eco/credit_layout.mk includes this file and sets CREDIT_DIR, CREDIT_CHANGES
# and the patched synthesis (ECO_SYNTH_NETLIST, ECO_FILE_LIST).

# The ECO's layout sessions run at a thread count of their own, since the
# router's result depends on it
CREDIT_LAYOUT_THREADS ?= 4
CREDIT_EQUIV_THREADS  ?= 4
CREDIT_EQUIV_BUDGET   ?= 1800

# credit_layout SCRIPT LOG
credit_layout = laypnr -threads $(CREDIT_LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# --------------------------------------------------------------------------
# Changed registers
# --------------------------------------------------------------------------
$(CREDIT_CHANGES)/changed_registers.txt: $(CREDIT_CHANGES)/in/patched.v $(ROOT)/tools/changed_registers.sh
	ROOT=$(ROOT) WORK_DIR=$(CREDIT_CHANGES) THREADS=$(CREDIT_EQUIV_THREADS) BUDGET=$(CREDIT_EQUIV_BUDGET) \
	  bash $(ROOT)/tools/changed_registers.sh > $(CREDIT_CHANGES)/changed_registers.log 2>&1 \
	  || { tail -n 5 $(CREDIT_CHANGES)/changed_registers.log; exit 1; }
	tail -n 2 $(CREDIT_CHANGES)/changed_registers.log

# --------------------------------------------------------------------------
# Proofs of the ECO'd netlists against the patched RTL
# --------------------------------------------------------------------------
# equiv.sh reruns the patched synthesis with its stages, checks that it
# gives the same netlist, and proves the routed netlist against the RTL
.PHONY: equiv-eco equiv-eco-base equiv-eco-east
equiv-eco:
	status=0; $(MAKE) equiv-eco-base || status=1; $(MAKE) equiv-eco-east || status=1; exit $$status

equiv-eco-base equiv-eco-east: equiv-eco-%: $(CREDIT_DIR)/%/final.gds $(ECO_SYNTH_NETLIST)
	ROOT=$(ROOT) FILE_LIST=$(ECO_FILE_LIST) SDC_FILE=$(SDC_FILE) \
	  FLOW_NETLIST=$(ECO_SYNTH_NETLIST) NETLIST=$(CREDIT_DIR)/$*/final.v WORK_DIR=$(CREDIT_DIR)/$*/equiv \
	  THREADS=$(CREDIT_EQUIV_THREADS) BUDGET=$(CREDIT_EQUIV_BUDGET) \
	  bash $(ROOT)/tools/equiv.sh
