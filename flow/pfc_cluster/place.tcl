# =============================================================================
# place.tcl
# Cluster placement, repair and placed timing
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/4_scan.odb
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

# Synthesis leaves one tie cell for the whole die, so each load gets its own
foreach tie [list TIELOx1_ASAP7_75t_$primary_vt/L TIEHIx1_ASAP7_75t_$primary_vt/H] {
    repair_tie_fanout -separation 0 [get_full_name [lindex [get_lib_pins */$tie] 0]]
}

# Request FIFOs beside the banks. Each bank's arbiter reads every FIFO head
# and pops it in the same cycle (cycle 2), so the FIFOs stay with the banks
# and the long wire falls in cycle 1, from the tile's request register. The
# placer moved column 3's FIFOs beside column 3 without this region.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set bank_x  {}
set bank_y  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend bank_x [$box xMin] [$box xMax]
    lappend bank_y [$box yMin] [$box yMax]
}
set margin  [expr {10 * $dbu}]
set fifo_x0 [expr {[tcl::mathfunc::min {*}$bank_x] - $margin}]
set fifo_x1 [expr {[tcl::mathfunc::max {*}$bank_x] + $margin}]
set fifo_y0 [expr {[tcl::mathfunc::min {*}$bank_y] - $margin}]
set fifo_y1 [expr {[tcl::mathfunc::max {*}$bank_y] + $margin}]
set fifo_region [odb::dbRegion_create $block crossbar_fifos]
$fifo_region setRegionType INCLUSIVE
odb::dbBox_create $fifo_region $fifo_x0 $fifo_y0 $fifo_x1 $fifo_y1
set fifo_group [odb::dbGroup_create $fifo_region crossbar_fifos]
foreach inst [$block getInsts] {
    if {[regexp {^u_xbar\.g_tile\\?\[[0-9]\\?\]\.(entry|entry_valid|read_pointer|write_pointer)} [$inst getName]]} {
        $fifo_group addInst $inst
    }
}
puts "place: [llength [$fifo_group getInsts]] FIFO registers beside the banks"

# Cells fill about a fifth of the free core. A target density of 0.55 keeps
# each unit together near its macros and pins instead of spreading it out.
set density 0.55
# With the program memories at the west end, the default step ceiling (1.05)
# made the placer stop on divergence (GPL-0307), as its message advises
global_placement -timing_driven \
                 -routability_driven \
                 -skip_io \
                 -density $density \
                 -max_phi_coef 1.02

# The legaliser keeps every other cell out of a region, so it is dropped
# once the FIFOs have their places
odb::dbGroup_destroy $fifo_group
odb::dbRegion_destroy $fifo_region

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
              > $build/reports/5_place_before_repair.rpt
# Gate cloning is left out, since it cloned a phase gate of the test clock,
# whose generated clock then missed the copy
repair_timing -setup -repair_tns 100 -skip_gate_cloning
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the repair buffers
global_connect

write_db $build/5_place.odb

# =============================================================================
# Reports
# =============================================================================
set stage 5_place
source [file join [file dirname [info script]] report.tcl]
