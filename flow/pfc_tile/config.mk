# =============================================================================
# config.mk
# ORFS synthesis settings of pfc_tile
# =============================================================================

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME        = pfc_tile
export DESIGN_NICKNAME    = pfc_tile
export PLATFORM           = asap7
export TILE_RTL          ?= rtl/pfc_pkg.sv rtl/pfc_engine.sv rtl/pfc_tile_pgm.sv \
                            rtl/pfc_tile_ld.sv rtl/pfc_tile.sv
export VERILOG_FILES      = $(foreach file,$(TILE_RTL),$(abspath $(TILE_ROOT)/$(file)))
export SDC_FILE           = $(TILE_ROOT)/constraints/pfc_tile.sdc

# Synthesis
# The stock adder map and the ABC run inside Yosys's generic pass give slow
# arithmetic at this size, so both are off and ABC maps once, for delay.
# RVT comes first, for the flops and the clock tree, and LVT serves the
# critical paths. SLVT is left out, which keeps its share at 0%.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(TILE_ROOT)/flow/pfc_tile/synth.tcl
export CORNER             = WC
export ASAP7_USE_VT      ?= RVT LVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS        ?= -noabc
export ABC_AREA          ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
