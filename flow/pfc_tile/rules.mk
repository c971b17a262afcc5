# =============================================================================
# rules.mk
# pfc_tile flow stages
# =============================================================================

FLOW_HOME  ?= /opt/orfs/flow
TILE_BUILD := $(BUILD)/pfc_tile
TILE_FLOW  := flow/pfc_tile
TILE_STAMP := $(TILE_BUILD)/stamps
TILE_RTL   ?= rtl/pfc_pkg.sv rtl/pfc_engine.sv rtl/pfc_tile_pgm.sv rtl/pfc_tile_ld.sv rtl/pfc_tile.sv
TILE_SDC   := constraints/pfc_tile.sdc
TILE_SETUP := $(TILE_FLOW)/settings.tcl flow/common/platform.tcl flow/common/stage_report.tcl $(TILE_SDC)
TILE_ROUTE_SETUP := $(TILE_SETUP) $(TILE_FLOW)/settings_route.tcl
TILE_ORFS  := $(abspath $(TILE_BUILD)/orfs)

# The platform's list is replaced whole on the command line. DFFHQx4 has no
# scan twin, so flops map to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_OPENROAD = openroad -exit -no_init -threads $(TILE_THREADS)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-cts tile-groute tile-route tile-eco tile-final tile-chains tile-gds tile-views tile-views-cts tile-views-place tile-check

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
tile-synth:
	flow/run_stage.sh $(TILE_STAMP)/synth --out $(TILE_BUILD)/1_synth.v \
	    $(TILE_RTL) $(TILE_SDC) $(TILE_FLOW)/config.mk $(TILE_FLOW)/synth.tcl -- \
	    bash -c 'rm -rf $(TILE_ORFS) && \
	    $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
	        FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) \
	        TILE_RTL="$(TILE_RTL)" DONT_USE_CELLS="$(TILE_DONT_USE)" synth && \
	    cp $(TILE_ORFS)/results/asap7/pfc_tile/base/1_2_yosys.v $(TILE_BUILD)/1_synth.v && \
	    mkdir -p $(TILE_BUILD)/reports && \
	    cp $(TILE_ORFS)/reports/asap7/pfc_tile/base/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt'

# -----------------------------------------------------------------------------
# Own stages
# -----------------------------------------------------------------------------
tile-floorplan: tile-synth
	flow/run_stage.sh $(TILE_STAMP)/floorplan --out $(TILE_BUILD)/2_floorplan.odb \
	    $(TILE_BUILD)/1_synth.v $(TILE_SETUP) $(TILE_FLOW)/floorplan.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/floorplan.tcl

tile-pdn: tile-floorplan
	flow/run_stage.sh $(TILE_STAMP)/pdn --out $(TILE_BUILD)/3_pdn.odb \
	    $(TILE_BUILD)/2_floorplan.odb $(TILE_SETUP) $(TILE_FLOW)/pdn.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/pdn.tcl

tile-scan: tile-pdn
	flow/run_stage.sh $(TILE_STAMP)/scan --out $(TILE_BUILD)/4_scan.odb \
	    $(TILE_BUILD)/3_pdn.odb $(TILE_SETUP) $(TILE_FLOW)/scan.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/scan.tcl

tile-place: tile-scan
	flow/run_stage.sh $(TILE_STAMP)/place --out $(TILE_BUILD)/5_place.odb \
	    $(TILE_BUILD)/4_scan.odb $(TILE_SETUP) $(TILE_FLOW)/place.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/place.tcl

tile-cts: tile-place
	flow/run_stage.sh $(TILE_STAMP)/cts --out $(TILE_BUILD)/6_cts.odb \
	    $(TILE_BUILD)/5_place.odb $(TILE_ROUTE_SETUP) $(TILE_FLOW)/cts.tcl flow/common/leaf_balance.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/cts.tcl

tile-groute: tile-cts
	flow/run_stage.sh $(TILE_STAMP)/groute --out $(TILE_BUILD)/7_groute.odb --out $(TILE_BUILD)/7_route.guide \
	    $(TILE_BUILD)/6_cts.odb $(TILE_ROUTE_SETUP) $(TILE_FLOW)/groute.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/groute.tcl

tile-route: tile-groute
	flow/run_stage.sh $(TILE_STAMP)/route --out $(TILE_BUILD)/7_route.odb \
	    $(TILE_BUILD)/7_groute.odb $(TILE_BUILD)/7_route.guide $(TILE_ROUTE_SETUP) $(TILE_FLOW)/droute.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/droute.tcl

# ECO on the routed database: scan output buffers and the last setup and hold
# misses, in rounds on a fresh extraction until one finds nothing to repair.
# Extraction runs in a session of its own, since it reorders the wires of the
# database that it reads.
TILE_ECO_ROUNDS ?= 3
tile-eco: tile-route
	flow/run_stage.sh $(TILE_STAMP)/eco --out $(TILE_BUILD)/7_eco.odb \
	    $(TILE_BUILD)/7_route.odb $(TILE_ROUTE_SETUP) $(TILE_FLOW)/settings_eco.tcl $(TILE_FLOW)/eco.tcl \
	    $(TILE_FLOW)/eco_extract.tcl flow/common/eco_state.tcl -- \
	    bash -c 'set -e; input=$(TILE_BUILD)/7_route.odb; \
	    for round in $$(seq 1 $(TILE_ECO_ROUNDS)); do \
	        eco="TILE_BUILD=$(TILE_BUILD) ECO_ROUND=$$round ECO_INPUT=$$input ECO_SPEF=$(TILE_BUILD)/7_eco_$$round.spef"; \
	        env $$eco $(TILE_OPENROAD) $(TILE_FLOW)/eco_extract.tcl; \
	        env $$eco ECO_OUTPUT=$(TILE_BUILD)/7_eco_$$round.odb $(TILE_OPENROAD) $(TILE_FLOW)/eco.tcl; \
	        input=$(TILE_BUILD)/7_eco_$$round.odb; \
	        if grep -q "no repair needed" $(TILE_BUILD)/reports/7_eco_$$round.txt; then break; fi; \
	    done; \
	    cp $$input $(TILE_BUILD)/7_eco.odb'

tile-final: tile-eco
	flow/run_stage.sh $(TILE_STAMP)/final --out $(TILE_BUILD)/8_final.odb \
	    --out $(TILE_BUILD)/final.spef --out $(TILE_BUILD)/final.v \
	    $(TILE_BUILD)/7_eco.odb $(TILE_ROUTE_SETUP) $(TILE_FLOW)/final.tcl flow/common/final_files.tcl -- \
	    env TILE_BUILD=$(TILE_BUILD) $(TILE_OPENROAD) $(TILE_FLOW)/final.tcl

tile-gds: tile-final
	flow/run_stage.sh $(TILE_STAMP)/gds --out $(TILE_BUILD)/final.gds \
	    $(TILE_BUILD)/final.def flow/common/gds.sh -- \
	    flow/common/gds.sh pfc_tile $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds

tile-chains: tile-final
	flow/run_stage.sh $(TILE_STAMP)/chains --out $(TILE_BUILD)/pfc_tile_chains.txt \
	    $(TILE_BUILD)/8_final.odb flow/common/write_chains.tcl -- \
	    env CHAIN_DB=$(TILE_BUILD)/8_final.odb CHAIN_FILE=$(TILE_BUILD)/pfc_tile_chains.txt \
	        openroad -exit -no_init -threads 1 flow/common/write_chains.tcl

# -----------------------------------------------------------------------------
# Abstract views
# -----------------------------------------------------------------------------
# One session a corner. The routed views serve the top's flow and sign-off;
# the views of the tile with its tree let trials of the top start while the
# tile is routed (CLUSTER_VIEWS); the placed ones let CI synthesise the top
# without a tree.
TILE_VIEWS_FROM = for corner in SS TT FF; do \
	    env TILE_BUILD=$(TILE_BUILD) TILE_CORNER=$$corner $(1) \
	        $(TILE_OPENROAD) $(TILE_FLOW)/views.tcl || exit 1; done

tile-views: tile-final
	flow/run_stage.sh $(TILE_STAMP)/views --out $(TILE_BUILD)/views/pfc_tile.lef --out $(TILE_BUILD)/views/pfc_tile_latency.txt \
	    $(TILE_BUILD)/8_final.odb $(TILE_BUILD)/final.spef $(TILE_SETUP) $(TILE_FLOW)/views.tcl -- \
	    bash -c '$(call TILE_VIEWS_FROM,TILE_VIEW_DB=$(TILE_BUILD)/8_final.odb TILE_VIEW_SPEF=$(TILE_BUILD)/final.spef TILE_VIEW_DIR=$(TILE_BUILD)/views)'

tile-views-cts: tile-cts
	flow/run_stage.sh $(TILE_STAMP)/views_cts --out $(TILE_BUILD)/views_cts/pfc_tile.lef \
	    --out $(TILE_BUILD)/views_cts/pfc_tile_latency.txt \
	    $(TILE_BUILD)/6_cts.odb $(TILE_ROUTE_SETUP) $(TILE_FLOW)/views.tcl -- \
	    bash -c '$(call TILE_VIEWS_FROM,TILE_VIEW_DB=$(TILE_BUILD)/6_cts.odb TILE_VIEW_TREE=1 TILE_VIEW_DIR=$(TILE_BUILD)/views_cts)'

tile-views-place: tile-place
	flow/run_stage.sh $(TILE_STAMP)/views_place --out $(TILE_BUILD)/views_place/pfc_tile.lef \
	    $(TILE_BUILD)/5_place.odb $(TILE_SETUP) $(TILE_FLOW)/views.tcl -- \
	    bash -c '$(call TILE_VIEWS_FROM,TILE_VIEW_DB=$(TILE_BUILD)/5_place.odb TILE_VIEW_DIR=$(TILE_BUILD)/views_place)'

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
tile-check: tile-place
	env TILE_DB=$(TILE_BUILD)/5_place.odb TILE_SETTINGS=$(TILE_FLOW)/settings.tcl \
	    $(TILE_OPENROAD) $(TILE_FLOW)/check_floorplan.tcl
