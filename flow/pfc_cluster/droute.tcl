# =============================================================================
# droute.tcl
# Cluster detailed routing, antennas and fill
# =============================================================================

source [file join [file dirname [info script]] settings_route.tcl]

read_db $build/7_groute.odb
read_platform_corners $repair_corners [list $lib_dir/fakeregfile_128x64.lib \
                                            $lib_dir/fakeram_256x64.lib \
                                            $views/pfc_tile_@CORNER@.lib]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$signal_max
read_guides $build/7_route.guide
set out $build

# =============================================================================
# Detailed route
# =============================================================================
detailed_route -output_drc $out/reports/7_route_drc.rpt -droute_end_iter $droute_iterations \
    -or_seed 1 -verbose 1
set iteration 1
while {[check_antennas] && $iteration < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $out/reports/7_route_drc.rpt -droute_end_iter $droute_iterations \
        -or_seed 1 -verbose 1
    incr iteration
}
check_antennas -report_file $out/reports/7_route_antennas.rpt

# The routed database is kept before fill
write_db $out/7_droute.odb

# Fill of every threshold flavour, since each row takes the implant of its
# neighbours
set fillers {}
foreach cell $fill_cells {
    set base [regsub {_(R|L|SL)$} $cell {}]
    foreach flavour {R L SL} { lappend fillers ${base}_$flavour }
}
filler_placement [lsort -unique $fillers]
check_placement
global_connect

write_db $out/7_route.odb
