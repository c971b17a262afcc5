# =============================================================================
# final.tcl
# Cluster extraction, corner slacks and hand-off files
# =============================================================================

source [file join [file dirname [info script]] settings_route.tcl]

read_db $build/7_eco.odb
read_platform_corners $repair_corners [list $lib_dir/fakeregfile_128x64.lib \
                                            $lib_dir/fakeram_256x64.lib \
                                            $views/pfc_tile_@CORNER@.lib]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set out $build
source flow/common/final_files.tcl
set stage 8_final
set parasitics spef
source [file join [file dirname [info script]] report.tcl]
