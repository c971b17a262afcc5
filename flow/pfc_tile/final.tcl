# =============================================================================
# final.tcl
# Tile extraction, corner slacks and hand-off files
# =============================================================================

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl

read_db $tile_build/7_eco.odb
read_platform_corners $repair_corners
set_platform_rules $allow_slvt
set mode func
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]

set out $tile_build
source flow/common/final_files.tcl
write_stage_report $tile_build/reports/8_final.txt
