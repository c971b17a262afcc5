# =============================================================================
# route_finish.tcl
# Detailed route, antenna repair and fill
# =============================================================================
# Sourced by the routing and ECO stages, which name the databases and
# reports and set the round counts (settings_droute.tcl, settings_eco.tcl).

source flow/common/eco_state.tcl
detailed_route_retry -output_drc $drc_report -droute_end_iter $droute_iterations \
    -or_seed 1 -verbose 1
# Kept at once, so that a stop in antenna repair loses no routing
write_db $build/$droute_db
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route_retry -output_drc $drc_report -droute_end_iter $antenna_droute_iterations \
        -or_seed 1 -verbose 1
}
check_antennas -report_file $antenna_report

# The routed database is kept before fill
write_db $build/$droute_db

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

write_db $build/$route_db
