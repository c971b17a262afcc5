# =============================================================================
# views.tcl
# Tile abstract and timing model of one corner
# =============================================================================
# One corner a session, because a session with several gives every model
# the slow clock-to-output.

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/common/platform.tcl

set corner    $::env(TILE_CORNER)
set source_db $::env(TILE_VIEW_DB)
set view_dir  $::env(TILE_VIEW_DIR)

read_db $source_db
read_platform_liberty $corner
set_platform_rules $allow_slvt
set mode func
set abstract_view 1

# A routed tile is timed with its own tree and extracted wires
if {[info exists ::env(TILE_VIEW_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $tile_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(TILE_VIEW_SPEF)
} elseif {[info exists ::env(TILE_VIEW_TREE)]} {
    # A tile with its tree and placement estimates, so that the top can
    # start while the tile is routed
    set ::clock_tree_built 1
    read_sdc $tile_sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_sdc $tile_sdc
    estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name pfc_tile_$corner -cell_name pfc_tile \
    $view_dir/pfc_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/pfc_tile.lef
}

# Mean clock arrival at the tile's registers, for the top's clock balance
if {$corner eq "SS"} {
    source /opt/signoff/sdc.tcl
    set handle [open $view_dir/pfc_tile_latency.txt w]
    puts $handle [format "%.1f" [mean_clock_arrival core_clk]]
    close $handle
}
