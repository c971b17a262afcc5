# =============================================================================
# rules.mk
# Own analysis targets beside the sign-off
# =============================================================================

ANALYSIS          ?= $(BUILD)/analysis
ANALYSIS_THREADS  ?= 3
ANALYSIS_TILE_DB  ?= $(BUILD)/pfc_tile/8_final.odb
ANALYSIS_TOP_DB   ?= $(BUILD)/pfc_cluster/8_final.odb
ANALYSIS_VIEWS    ?= $(BUILD)/pfc_tile/views
ANALYSIS_BUMPS    ?= flow/pfc_cluster/bumps.toml
ANALYSIS_TILE_GDS ?= $(BUILD)/pfc_tile/final.gds
ANALYSIS_TOP_GDS  ?= $(BUILD)/pfc_cluster/final.gds

# Development runs on placed databases: ideal clocks, no extracted parasitics
# and supplies of unconnected cells joined in the session
ANALYSIS_DEV      ?= 0

# Output folders of `signoff run` for each level, or the netlists that a
# development run writes from the placed databases
FLAT_TILE_RUN     ?= $(if $(filter 1,$(ANALYSIS_DEV)),$(ANALYSIS)/dev/pfc_tile,$(BUILD)/signoff/pfc_tile)
FLAT_TOP_RUN      ?= $(if $(filter 1,$(ANALYSIS_DEV)),$(ANALYSIS)/dev/pfc_cluster,$(BUILD)/signoff/pfc_cluster)
FLAT_CORNERS      ?= SS FF
FLAT_MODES        ?= func capture shift

# A placed tile, which has no clock tree
CASE_PLACED_DB    ?= $(BUILD)/pfc_tile/5_place.odb
CLOCK_TREE        ?= $(if $(filter 1,$(ANALYSIS_DEV)),ideal,built)
COLUMN3_CLOCKS    ?= $(if $(filter 1,$(ANALYSIS_DEV)),ideal,propagated)
COLUMN3_PARASITICS ?= placement

ANALYSIS_OPENROAD  = openroad -exit -no_init -no_splash -threads $(ANALYSIS_THREADS)
ANALYSIS_STA       = sta -no_init -no_splash -exit -threads $(ANALYSIS_THREADS)

.PHONY: analysis analysis-dev analysis-cases flat-timing flat-timing-dev slvt-share \
        clock-report shift-ir column3-timing wells

analysis: flat-timing slvt-share clock-report shift-ir column3-timing wells

analysis-dev: ANALYSIS_DEV = 1
analysis-dev: flat-timing-dev slvt-share clock-report shift-ir column3-timing

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Every corner and mode runs, and the target fails if any of them failed
define run_flat
	@mkdir -p $(ANALYSIS)/flat; failed=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    env FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_CLUSTER=$(FLAT_TOP_RUN) FLAT_TILE=$(FLAT_TILE_RUN) \
	        FLAT_DEV=$(ANALYSIS_DEV) FLAT_REPORT=$(ANALYSIS)/flat/$${corner}_$$mode.rpt \
	        $(ANALYSIS_STA) scripts/flat_timing.tcl > $(ANALYSIS)/flat/$${corner}_$$mode.out 2>&1 || failed=1; \
	    grep '^flat:' $(ANALYSIS)/flat/$${corner}_$$mode.out || { tail -5 $(ANALYSIS)/flat/$${corner}_$$mode.out; failed=1; }; \
	done; done; exit $$failed
endef

flat-timing:
	$(run_flat)

# Netlists of the placed databases stand in for the sign-off's
flat-timing-dev: ANALYSIS_DEV = 1
flat-timing-dev:
	rm -rf $(ANALYSIS)/dev && mkdir -p $(ANALYSIS)/dev
	env EXPORT_DB=$(ANALYSIS_TILE_DB) EXPORT_DIR=$(ANALYSIS)/dev/pfc_tile \
	    $(ANALYSIS_OPENROAD) scripts/export_level.tcl > $(ANALYSIS)/dev/export_tile.log 2>&1
	env EXPORT_DB=$(ANALYSIS_TOP_DB) EXPORT_DIR=$(ANALYSIS)/dev/pfc_cluster \
	    $(ANALYSIS_OPENROAD) scripts/export_level.tcl > $(ANALYSIS)/dev/export_cluster.log 2>&1
	$(run_flat)

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
slvt-share:
	@failed=0; for db in $(ANALYSIS_TILE_DB) $(ANALYSIS_TOP_DB); do \
	    env SLVT_DB=$$db $(ANALYSIS_OPENROAD) scripts/slvt_share.tcl 2>&1 | grep -v '^\[INFO ORD' | grep -v '^OpenROAD\|^Features\|^This program\|^Components'; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# N-wells of each level's own rows
# -----------------------------------------------------------------------------
# The sign-off's lvs check of the cluster counts the n-wells inside the
# tiles' layouts but not the tap cells there, which it does not trace. This
# check takes the cluster's own rows, and the tile's run takes the tile's.
wells:
	@failed=0; \
	klayout -zz -r scripts/wells_check.py -rd gds=$(ANALYSIS_TILE_GDS) -rd top=pfc_tile || failed=1; \
	klayout -zz -r scripts/wells_check.py -rd gds=$(ANALYSIS_TOP_GDS) -rd top=pfc_cluster || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# Utilization and clocks
# -----------------------------------------------------------------------------
clock-report:
	@mkdir -p $(ANALYSIS)/clock; failed=0; \
	for level in pfc_tile pfc_cluster; do \
	    db=$$([ $$level = pfc_tile ] && echo $(ANALYSIS_TILE_DB) || echo $(ANALYSIS_TOP_DB)); \
	    for corner in SS FF; do for mode in func shift; do \
	        env CLOCK_DB=$$db CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	            CLOCK_TREE=$(CLOCK_TREE) CLOCK_VIEWS=$(ANALYSIS_VIEWS) \
	            CLOCK_REPORT=$(ANALYSIS)/clock/$${level}_$${corner}_$$mode.rpt \
	            $(ANALYSIS_OPENROAD) scripts/clock_report.tcl > $(ANALYSIS)/clock/$${level}_$${corner}_$$mode.out 2>&1 || failed=1; \
	        grep '^clock:' $(ANALYSIS)/clock/$${level}_$${corner}_$$mode.out || { tail -5 $(ANALYSIS)/clock/$${level}_$${corner}_$$mode.out; failed=1; }; \
	    done; done; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Shift-mode IR drop
# -----------------------------------------------------------------------------
# Tile powers first, which the top takes for each copy. The tile is fed at
# the crossings of the top's M7 straps with its M6 pins, which differ by
# column, so every copy is solved.
IR_WORK = $(ANALYSIS)/shift_ir
IR_ENV  = IR_WORK=$(IR_WORK) IR_CONNECT=$(ANALYSIS_DEV)

shift-ir:
	@mkdir -p $(IR_WORK); failed=0; \
	run() { log=$(IR_WORK)/$$1.out; shift; env $(IR_ENV) "$$@" $(ANALYSIS_OPENROAD) scripts/shift_ir.tcl > $$log 2>&1 || failed=1; \
	        grep '^ir:' $$log || { tail -5 $$log; failed=1; }; }; \
	run tile_power IR_STEP=power IR_LEVEL=pfc_tile IR_DB=$(ANALYSIS_TILE_DB); \
	run cluster_power IR_STEP=power IR_LEVEL=pfc_cluster IR_DB=$(ANALYSIS_TOP_DB) IR_VIEWS=$(ANALYSIS_VIEWS); \
	run feeds IR_STEP=feeds IR_LEVEL=pfc_cluster IR_DB=$(ANALYSIS_TOP_DB) > /dev/null; \
	for tile in 0 1 2 3 4 5 6 7; do for net in VDD VSS; do \
	    run tile$${tile}_$$net IR_STEP=grid IR_LEVEL=pfc_tile IR_NET=$$net IR_DB=$(ANALYSIS_TILE_DB) \
	        IR_POWERS=$(IR_WORK)/pfc_tile_power.csv IR_FEEDS=$(IR_WORK)/feeds_tile$${tile}_$$net.csv \
	        IR_REPORT=$(IR_WORK)/tile$${tile}_$$net.rpt; \
	done; done; \
	for net in VDD VSS; do \
	    run cluster_$$net IR_STEP=grid IR_LEVEL=pfc_cluster IR_NET=$$net IR_DB=$(ANALYSIS_TOP_DB) \
	        IR_POWERS=$(IR_WORK)/pfc_cluster_power.csv IR_TILE_POWERS=$(IR_WORK)/pfc_tile_power.csv \
	        IR_FEEDS=$(ANALYSIS_BUMPS) IR_REPORT=$(IR_WORK)/cluster_$$net.rpt; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Column 3 load legs
# -----------------------------------------------------------------------------
column3-timing:
	@mkdir -p $(ANALYSIS)/column3
	env COLUMN3_DB=$(ANALYSIS_TOP_DB) COLUMN3_VIEWS=$(ANALYSIS_VIEWS) COLUMN3_CLOCKS=$(COLUMN3_CLOCKS) \
	    COLUMN3_PARASITICS=$(COLUMN3_PARASITICS) COLUMN3_REPORT=$(ANALYSIS)/column3/column3.rpt \
	    $(ANALYSIS_OPENROAD) scripts/column3_timing.tcl > $(ANALYSIS)/column3/column3.out 2>&1; \
	    status=$$?; grep '^column3:' $(ANALYSIS)/column3/column3.out || tail -5 $(ANALYSIS)/column3/column3.out; exit $$status

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each script must fail on its case, with the message of that failure
CASES = $(ANALYSIS)/cases

analysis-cases:
	@mkdir -p $(CASES); failed=0; \
	expect() { name=$$1; pattern=$$2; shift 2; "$$@" > $(CASES)/$$name.out 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "$$pattern" $(CASES)/$$name.out; then \
	        echo "case $$name: failed as expected: $$(grep -m1 "$$pattern" $(CASES)/$$name.out)"; \
	    else echo "case $$name: MISSED (exit $$status), see $(CASES)/$$name.out"; failed=1; fi; }; \
	env CASE_SOURCE_DB=$(ANALYSIS_TILE_DB) CASE_DB=$(CASES)/slvt_heavy.odb \
	    $(ANALYSIS_OPENROAD) tests/cases/slvt_heavy.tcl > $(CASES)/slvt_heavy_make.log 2>&1 || failed=1; \
	expect slvt_heavy '^slvt: FAIL, SLVT share' \
	    env SLVT_DB=$(CASES)/slvt_heavy.odb $(ANALYSIS_OPENROAD) scripts/slvt_share.tcl; \
	env CASE_SOURCE_DB=$(ANALYSIS_TILE_DB) CASE_DB=$(CASES)/strap_cut.odb \
	    $(ANALYSIS_OPENROAD) tests/cases/strap_cut.tcl > $(CASES)/strap_cut_make.log 2>&1 || failed=1; \
	env IR_STEP=power IR_LEVEL=pfc_tile IR_DB=$(ANALYSIS_TILE_DB) IR_WORK=$(CASES)/strap_cut \
	    $(ANALYSIS_OPENROAD) scripts/shift_ir.tcl > $(CASES)/strap_cut_power.log 2>&1 || failed=1; \
	env IR_STEP=feeds IR_LEVEL=pfc_cluster IR_DB=$(ANALYSIS_TOP_DB) IR_WORK=$(CASES)/strap_cut \
	    $(ANALYSIS_OPENROAD) scripts/shift_ir.tcl > $(CASES)/strap_cut_feeds.log 2>&1 || failed=1; \
	expect strap_cut '^ir: FAIL, pfc_tile VDD drop' \
	    env IR_STEP=grid IR_LEVEL=pfc_tile IR_NET=VDD IR_DB=$(CASES)/strap_cut.odb IR_WORK=$(CASES)/strap_cut \
	        IR_POWERS=$(CASES)/strap_cut/pfc_tile_power.csv IR_FEEDS=$(CASES)/strap_cut/feeds_tile3_VDD.csv \
	        IR_REPORT=$(CASES)/strap_cut.rpt $(ANALYSIS_OPENROAD) scripts/shift_ir.tcl; \
	expect column3_cut '^column3: FAIL' \
	    env COLUMN3_DB=$(ANALYSIS_TOP_DB) COLUMN3_VIEWS=$(ANALYSIS_VIEWS) COLUMN3_CLOCKS=$(COLUMN3_CLOCKS) \
	        COLUMN3_SDC=tests/cases/pfc_cluster_func_cut.sdc COLUMN3_REPORT=$(CASES)/column3_cut.rpt \
	        $(ANALYSIS_OPENROAD) scripts/column3_timing.tcl; \
	expect flat_cut '^flat: setup -[0-9]' \
	    env FLAT_CORNER=SS FLAT_MODE=func FLAT_CLUSTER=$(FLAT_TOP_RUN) FLAT_TILE=$(FLAT_TILE_RUN) \
	        FLAT_DEV=$(ANALYSIS_DEV) FLAT_SDC=tests/cases/pfc_cluster_func_cut.sdc FLAT_REPORT=$(CASES)/flat_cut.rpt \
	        $(ANALYSIS_STA) scripts/flat_timing.tcl; \
	klayout -zz -r tests/cases/wells_no_taps.py -rd gds=$(ANALYSIS_TILE_GDS) -rd top=pfc_tile \
	    -rd out=$(CASES)/wells_no_taps.gds > $(CASES)/wells_no_taps_make.log 2>&1 || failed=1; \
	expect wells_no_taps '^wells: FAIL, [0-9]* n-wells reach no tap' \
	    klayout -zz -r scripts/wells_check.py -rd gds=$(CASES)/wells_no_taps.gds -rd top=pfc_tile; \
	expect clock_no_tree '^clock: FAIL, no clock tree' \
	    env CLOCK_DB=$(CASE_PLACED_DB) CLOCK_LEVEL=pfc_tile CLOCK_CORNER=SS CLOCK_MODE=func CLOCK_TREE=built \
	        CLOCK_REPORT=$(CASES)/clock_no_tree.rpt $(ANALYSIS_OPENROAD) scripts/clock_report.tcl; \
	exit $$failed
