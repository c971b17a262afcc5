# =============================================================================
# Makefile
# Topsail-PFC build, flow and sign-off targets
# =============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: all test lint help
all: test

# Flow stages of each level
include flow/pfc_tile/rules.mk
include flow/pfc_cluster/rules.mk

# Bench on the RTL
test:
	tb/run_bench.sh

# Lint of the RTL
# Units import the whole package, so constants that a unit leaves unused are
# not reported.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module pfc_cluster flow/common/kit_cells.vlt \
	    -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	    -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    rtl/pfc_pkg.sv $(filter-out rtl/pfc_pkg.sv,$(wildcard rtl/*.sv)) macros/*.sv
