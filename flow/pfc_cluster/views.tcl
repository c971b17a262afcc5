# =============================================================================
# views.tcl
# Cluster abstract and timing model of one corner
# =============================================================================
# One corner a session, because a session with several gives every model
# the slow clock-to-output.

source [file join [file dirname [info script]] settings_route.tcl]

set corner   $::env(CLUSTER_CORNER)
set view_dir $::env(CLUSTER_VIEW_DIR)

read_db $build/8_final.odb
read_platform_liberty $corner
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $views/pfc_tile_${corner}.lib
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $view_dir
write_timing_model -library_name pfc_cluster_$corner -cell_name pfc_cluster \
    $view_dir/pfc_cluster_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/pfc_cluster.lef
}
