# ==========================================================================
# Makefile : layout flow of zaria_ult
# ==========================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/flow.mk

.DEFAULT_GOAL := place
