# =============================================================================
# groute.tcl
# Tile global routing and repair on routed wires
# =============================================================================

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl

read_db $tile_build/6_cts.odb
read_platform_corners $repair_corners
# The repair on global routes may use SLVT cells, which the earlier stages
# leave out. The no-bubble jump path missed setup at SS on every pass by a
# few picoseconds (T5 -12.4 ps routed, T6 -1.1 ps, T7 -6.5 ps at this stage
# with RVT and LVT alone), and the specification allows up to 32% SLVT.
set route_allow_slvt 1
set_platform_rules $route_allow_slvt
set mode func
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Lower layers carry the pin access of dense cells, so they keep more room.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file $tile_build/reports/7_route_congestion.rpt
estimate_parasitics -global_routing

# Repair on routed wires
unset_case_analysis [get_ports scan_en]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Routed wires move little from the estimates, so fewer moves are allowed
# than after the tree
set route_repair_iterations 150
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent \
    -max_iterations $route_repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

repair_antennas -iterations $antenna_iterations
check_placement
estimate_parasitics -global_routing
write_stage_report $tile_build/reports/7_groute.txt
report_checks -path_delay min_max -digits 1 > $tile_build/reports/7_groute_checks.txt
write_guides $tile_build/7_route.guide
write_db $tile_build/7_groute.odb
