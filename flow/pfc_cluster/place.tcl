# =============================================================================
# place.tcl
# Cluster placement, repair and placed timing
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/3_pdn.odb
read_platform_liberty $corner
foreach lib $macro_libs { read_liberty $lib }
read_sdc $sdc_file
source $platform/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$signal_max

# =============================================================================
# Global placement
# =============================================================================
# Synthesis buffers go first, so that repair sizes the nets it can see. The
# tiles, memories and pins stay where the floorplan put them.
remove_buffers

# Synthesis leaves one tie cell for the whole die; each load gets its own
foreach tie [list TIELOx1_ASAP7_75t_$primary_vt/L TIEHIx1_ASAP7_75t_$primary_vt/H] {
    repair_tie_fanout -separation 0 [get_full_name [lindex [get_lib_pins */$tie] 0]]
}

set density 0.55
global_placement -timing_driven \
                 -routability_driven \
                 -skip_io \
                 -density $density

# =============================================================================
# Repair
# =============================================================================
# Repair skips nets under case analysis, so scan_en and test_mode are
# freed for it, to get buffer trees like any high-fanout net
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Paths as placed, before timing repair, for the RTL owners
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 1 \
              > $build/reports/4_place_before_repair.rpt
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_place.odb

# =============================================================================
# Reports
# =============================================================================
set stage 4_place
source [file join [file dirname [info script]] report.tcl]
