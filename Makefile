# =============================================================================
# Makefile
# Topsail-PFC build, flow and sign-off targets
# =============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4

# Each level's flow runs at a fixed thread count, so that its results repeat
# and a stage is redone only when its inputs change. Both fit side by side.
TILE_THREADS    ?= 6
CLUSTER_THREADS ?= 8
# The cluster's detailed route and ECO, which nothing runs beside
CLUSTER_ROUTE_THREADS ?= 12
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: all test lint help
all: test

# Flow stages of each level, and the project's own checks
include flow/pfc_tile/rules.mk
include flow/pfc_cluster/rules.mk
include scripts/rules.mk
include verify/rules.mk

# Bench on the RTL
test:
	tb/run_bench.sh

# Bench on a cluster netlist, whose tiles stay RTL
BENCH_NETLIST ?= $(BUILD)/pfc_cluster/final.v
BENCH_RUNS    ?= +test=registers,shift

.PHONY: test-netlist shift-cases reset-cases
test-netlist: $(BENCH_NETLIST)
	env BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(BENCH_NETLIST) RUNS="$(BENCH_RUNS)" tb/run_bench.sh

# Bench command $(1), whose run must fail, logged to $(BUILD)/TARGET/$(2).log.
# The error lines come from the run logs $(BUILD)/bench-$(3).log, or from
# every log in bench-$(2) when $(3) is not given.
define expect_bench_failure
	@if $(1) > $(BUILD)/$@/$(2).log 2>&1; then \
	    echo "$@: $(2) passed, its run missed the fault" >&2; exit 1; \
	elif ! grep -q '^FAIL ' $(BUILD)/$@/$(2).log; then \
	    echo "$@: $(2) did not reach its run, log $(BUILD)/$@/$(2).log" >&2; exit 1; \
	else \
	    echo "$@: $(2) failed as it must"; grep -h 'error at' $(BUILD)/bench-$(or $(3),$(2)/*).log; \
	fi
endef

# Shift faults on the RTL and on the netlist. Each must fail in its run; a
# case that passes, or stops in its build, fails this target.
SHIFT_CASES := $(BUILD)/shift-cases
SHIFT_RUN   := +test=registers,shift

shift-cases: $(BENCH_NETLIST)
	mkdir -p $(SHIFT_CASES)
	python3 tests/cases/tile_phase_swap.py $(BENCH_NETLIST) $(SHIFT_CASES)/tile_phase_swap_netlist.v
	$(call expect_bench_failure,env BUILD=$(BUILD) THREADS=$(THREADS) CASE=tests/cases/shift_phase1 RUNS="$(SHIFT_RUN)" tb/run_bench.sh,shift_phase1)
	$(call expect_bench_failure,env BUILD=$(BUILD) THREADS=$(THREADS) CASE=tests/cases/tile_phase_swap RUNS="$(SHIFT_RUN)" tb/run_bench.sh,tile_phase_swap)
	$(call expect_bench_failure,env BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(SHIFT_CASES)/tile_phase_swap_netlist.v RUNS="$(SHIFT_RUN)" tb/run_bench.sh,tile_phase_swap_netlist)

# Reset faults of the control block, each test on its own run of its case.
# The core-reset tests run on the block before the core-reset fixes and the
# control-reset tests on the block whose control reset cleared the staging
# register. All four must fail.
RESET_CASE      := tests/cases/ctrl_reset_before
RESET_KEPT_CASE := tests/cases/ctrl_reset_kept_before

reset-cases:
	mkdir -p $(BUILD)/reset-cases
	$(call expect_bench_failure,env BUILD=$(BUILD) THREADS=$(THREADS) CASE=$(RESET_CASE) RUNS="+test=reset_staging" tb/run_bench.sh,reset_staging,ctrl_reset_before/test=reset_staging)
	$(call expect_bench_failure,env BUILD=$(BUILD) THREADS=$(THREADS) CASE=$(RESET_CASE) RUNS="+test=reset_ready" tb/run_bench.sh,reset_ready,ctrl_reset_before/test=reset_ready)
	$(call expect_bench_failure,env BUILD=$(BUILD) THREADS=$(THREADS) CASE=$(RESET_KEPT_CASE) RUNS="+test=reset_ctrl_staging" tb/run_bench.sh,reset_ctrl_staging,ctrl_reset_kept_before/test=reset_ctrl_staging)
	$(call expect_bench_failure,env BUILD=$(BUILD) THREADS=$(THREADS) CASE=$(RESET_KEPT_CASE) RUNS="+test=reset_ctrl_cut" tb/run_bench.sh,reset_ctrl_cut,ctrl_reset_kept_before/test=reset_ctrl_cut)

# Lint of the RTL
# Units import the whole package, so constants that a unit leaves unused are
# not reported.
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module pfc_cluster flow/common/kit_cells.vlt \
	    -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	    -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    rtl/pfc_pkg.sv $(filter-out rtl/pfc_pkg.sv,$(wildcard rtl/*.sv)) macros/*.sv

# Layout pictures of the placed levels, committed under runs/
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: pictures
pictures: tile-place cluster-place
	mkdir -p $(BUILD)/pictures runs
	env LAYOUT_DB=$(BUILD)/pfc_tile/5_place.odb LAYOUT_DEF=$(BUILD)/pictures/pfc_tile.def \
	    openroad -exit -no_init flow/common/write_def.tcl > $(BUILD)/pictures/pfc_tile.log
	klayout -zz -r flow/common/layout_png.py -rd def=$(BUILD)/pictures/pfc_tile.def \
	    -rd lefs=$(PICTURE_LEFS) -rd png=runs/pfc_tile_place.png -rd width=900
	env LAYOUT_DB=$(BUILD)/pfc_cluster/5_place.odb LAYOUT_DEF=$(BUILD)/pictures/pfc_cluster.def \
	    openroad -exit -no_init flow/common/write_def.tcl > $(BUILD)/pictures/pfc_cluster.log
	klayout -zz -r flow/common/layout_png.py -rd def=$(BUILD)/pictures/pfc_cluster.def \
	    -rd lefs=$(PICTURE_LEFS),$(BUILD)/pfc_tile/views/pfc_tile.lef,$(KIT_LEF)/fakeregfile_128x64.lef,$(KIT_LEF)/fakeram_256x64.lef \
	    -rd png=runs/pfc_cluster_place.png -rd width=1200

# Global-route overflow map of the cluster, committed under runs/
.PHONY: congestion-picture
congestion-picture: cluster-groute
	mkdir -p $(BUILD)/pictures runs
	env LAYOUT_DB=$(BUILD)/pfc_cluster/7_groute.odb LAYOUT_DEF=$(BUILD)/pictures/pfc_cluster_groute.def \
	    openroad -exit -no_init flow/common/write_def.tcl > $(BUILD)/pictures/pfc_cluster_groute.log
	python3 flow/common/congestion_png.py $(BUILD)/pictures/pfc_cluster_groute.def \
	    $(BUILD)/pfc_tile/views/pfc_tile.lef,$(KIT_LEF)/fakeregfile_128x64.lef,$(KIT_LEF)/fakeram_256x64.lef \
	    $(BUILD)/pfc_cluster/reports/7_route_congestion.rpt runs/pfc_cluster_congestion.png 2

# Routed cluster and the router's last rule markers (the kept round's of the
# DRC stage, which copies the ECO's or the route stage's report where no
# round ran or gained), committed under runs/
ROUTE_DRC_REPORT = $(BUILD)/pfc_cluster/reports/7_drc_drc.rpt
.PHONY: routed-pictures
routed-pictures: cluster-final
	mkdir -p runs
	klayout -zz -r flow/common/layout_png.py -rd def=$(BUILD)/pfc_cluster/final.def \
	    -rd lefs=$(PICTURE_LEFS),$(BUILD)/pfc_tile/views/pfc_tile.lef,$(KIT_LEF)/fakeregfile_128x64.lef,$(KIT_LEF)/fakeram_256x64.lef \
	    -rd png=runs/pfc_cluster_routed.png -rd width=1200 -rd hide=M8,V7,V8,M9
	python3 flow/common/congestion_png.py $(BUILD)/pfc_cluster/final.def \
	    $(BUILD)/pfc_tile/views/pfc_tile.lef,$(KIT_LEF)/fakeregfile_128x64.lef,$(KIT_LEF)/fakeram_256x64.lef \
	    $(ROUTE_DRC_REPORT) runs/pfc_cluster_route_drc.png 2

# Static drop maps of the cluster's last sign-off run, committed under runs/
.PHONY: ir-pictures
ir-pictures:
	python3 flow/common/ir_png.py $(BUILD)/signoff/pfc_cluster/ir/VDD.voltage.csv 0.7 runs/pfc_cluster_ir_vdd.png 2
	python3 flow/common/ir_png.py $(BUILD)/signoff/pfc_cluster/ir/VSS.voltage.csv 0.7 runs/pfc_cluster_ir_vss.png 2

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on each (the tile first, since the
# top reads its verdict), then the project's own checks. Every step runs even
# when an earlier one fails, and the target fails if any did.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-build signoff-run
signoff: signoff-build
	@failed=0; \
	for level in pfc_tile pfc_cluster; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed=1; \
	done; \
	$(MAKE) -k analysis shift-tile shift-cluster shift-series reset-x copy-check || failed=1; \
	exit $$failed

signoff-build: tile-gds tile-views tile-chains cluster-gds cluster-chains

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, LEF, Liberty by corner, netlist, SPEF by corner, SDC, chain
# definitions and IR maps of both levels, gathered in one folder for the
# chip. The IR maps are those of the sign-off runs and of the shift-mode drop
# check, which must have run. scripts/handoff.sh runs by itself on existing
# results, as do the checks below, which start no flow stage.
HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS ?= 2

.PHONY: handoff handoff-check handoff-cases
handoff: tile-gds tile-views tile-chains cluster-gds cluster-views cluster-chains
	env HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SHIFT_IR=$(IR_WORK) scripts/handoff.sh $(BUILD) $(HANDOFF)

# Views linked as the chip links them, chains against the shift runs
handoff-check:
	scripts/handoff_check.sh $(HANDOFF) $(VERIFY_BUILD) $(BUILD)/handoff_check

# Each check on its faulty copy of the hand-off, which must fail
handoff-cases:
	tests/cases/handoff_cases.sh $(HANDOFF) $(VERIFY_BUILD) $(BUILD)/handoff_cases
