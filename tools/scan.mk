# ==========================================================================
# scan.mk : simulator command of the scan shift run
# ==========================================================================

SCAN_THREADS ?= 4
SCAN_SIM     := $(SIM_TOOL) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed 1 \
                --build-threads $(SCAN_THREADS) --threads $(SCAN_THREADS)
export SCAN_SIM
