# =============================================================================
# place.tcl
# Timing-driven placement and repair at SS
# =============================================================================

source flow/pfc_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl

read_db $tile_build/4_scan.odb
read_platform_liberty $timing_corner
set_platform_rules $allow_slvt
set mode func
read_sdc $tile_sdc

# Global placement
global_placement -timing_driven -density $place_density

# Repair
# Case analysis makes scan_en a constant, and repair leaves a constant net
# unbuffered, so it is released while repair builds its tree. Shift paths
# are then timed at the functional period too.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]

# Detailed placement
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Supplies of the repair buffers
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
write_stage_report $tile_build/reports/5_place.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $tile_build/reports/5_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $tile_build/reports/5_place_drv.txt
check_setup -verbose > $tile_build/reports/5_place_check_setup.txt

write_db $tile_build/5_place.odb
