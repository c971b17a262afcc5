# =============================================================================
# droute.tcl
# Tile detailed routing, antennas and fill
# =============================================================================

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/common/platform.tcl

read_db $tile_build/7_groute.odb
read_platform_corners $repair_corners
set_platform_rules $allow_slvt
set mode func
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $tile_build/7_route.guide
set out $tile_build

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $out/reports/7_route_drc.rpt -droute_end_iter 64 \
    -or_seed 1 -verbose 1
set iteration 1
while {[check_antennas] && $iteration < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $out/reports/7_route_drc.rpt -droute_end_iter 64 \
        -or_seed 1 -verbose 1
    incr iteration
}
check_antennas -report_file $out/reports/7_route_antennas.txt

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
