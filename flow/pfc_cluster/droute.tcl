# =============================================================================
# droute.tcl
# Cluster detailed routing, antennas and fill
# =============================================================================

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_droute.tcl]

read_db $build/7_groute.odb
read_platform_corners $repair_corners [list $lib_dir/fakeregfile_128x64.lib \
                                            $lib_dir/fakeram_256x64.lib \
                                            $views/pfc_tile_@CORNER@.lib]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$signal_max
read_guides $build/7_route.guide

# =============================================================================
# Detailed route, antennas, fill
# =============================================================================
set droute_db      7_droute.odb
set route_db       7_route.odb
set drc_report     $build/reports/7_route_drc.rpt
set antenna_report $build/reports/7_route_antennas.rpt
source [file join [file dirname [info script]] route_finish.tcl]
