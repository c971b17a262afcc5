# =============================================================================
# cts.tcl
# Tile clock tree and repair at SS and FF
# =============================================================================

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl

read_db $tile_build/5_place.odb
read_platform_corners $repair_corners
set_platform_rules $allow_slvt
set mode func
read_sdc $tile_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is routed on M4 to M6, so its wires are estimated on M5. The
# builder's delay insertion for clock-gate branches is left out, since it
# delayed the free registers past the gated ones; the leaves are evened out
# afterwards instead.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um -repair_clock_nets \
    -dont_use_dummy_load -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves
source /opt/signoff/sdc.tcl
source flow/common/leaf_balance.tcl
set report [open $tile_build/reports/6_cts_leaves.txt w]
set added [balance_leaves [list [[ord::get_db_block] findNet clk]] SS $leaf_buffer \
    $leaf_step $leaf_rounds $leaf_limit $report]
close $report
puts "cts: $added leaf delay buffers"
detailed_placement
write_db $tile_build/6_cts_tree.odb

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $tile_sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# scan_en is released, so shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_iterations $repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
estimate_parasitics -placement
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
write_stage_report $tile_build/reports/6_cts.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 \
    > $tile_build/reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 \
    > $tile_build/reports/6_cts_hold.txt
report_clock_skew -digits 1 > $tile_build/reports/6_cts_skew.txt
report_clock_min_period >> $tile_build/reports/6_cts_skew.txt

write_db $tile_build/6_cts.odb
