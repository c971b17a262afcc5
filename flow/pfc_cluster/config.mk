# =============================================================================
# config.mk
# ORFS synthesis settings of pfc_cluster
# =============================================================================

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME            = pfc_cluster
export DESIGN_NICKNAME        = pfc_cluster
export PLATFORM               = asap7

# The tile is a hard macro, so its own RTL stays out of the list
CLUSTER_TILE_RTL             := pfc_tile.sv pfc_engine.sv pfc_tile_pgm.sv pfc_tile_ld.sv
CLUSTER_RTL                  ?= $(CLUSTER_ROOT)/rtl/pfc_pkg.sv \
                                $(filter-out $(addprefix $(CLUSTER_ROOT)/rtl/,pfc_pkg.sv $(CLUSTER_TILE_RTL)), \
                                             $(sort $(wildcard $(CLUSTER_ROOT)/rtl/*.sv)))
export VERILOG_FILES          = $(CLUSTER_RTL)
export SDC_FILE               = $(CLUSTER_ROOT)/constraints/pfc_cluster_func.sdc

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Tile views come from the tile flow
CLUSTER_TILE_VIEWS           ?= $(CLUSTER_ROOT)/build/pfc_tile/views
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(CLUSTER_TILE_VIEWS)/pfc_tile.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(CLUSTER_TILE_VIEWS)/pfc_tile_SS.lib
export SYNTH_BLACKBOXES       = pfc_tile

# The register files ship no layout
export GDS_ALLOW_EMPTY        = fake.*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LVT first, so flops and ties are LVT. SLVT stays a small share, well under
# the chip's 32% leakage limit.
export ASAP7_USE_VT          ?= LVT RVT SLVT

# The kit's adder map (FAx1, HAxp5) makes slow carry chains at this clock,
# so ABC maps the adders with its speed script
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
