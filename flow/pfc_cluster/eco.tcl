# =============================================================================
# eco.tcl
# Cluster ECO on the routed database
# =============================================================================
# Read with the parasitics that eco_extract.tcl wrote from the same routed
# database. Only nets whose pins were added, resized or moved lose their
# wires; the router keeps the rest.

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_droute.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source flow/common/eco_state.tcl

read_db $build/7_route.odb
read_platform_corners $repair_corners [list $lib_dir/fakeregfile_128x64.lib \
                                            $lib_dir/fakeram_256x64.lib \
                                            $views/pfc_tile_@CORNER@.lib]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Wire values for the repairs' estimates of new and changed nets
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$signal_max
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# One reading a corner: read once, the fast corner's hold came out a few ps
# off the sign-off's
foreach corner $repair_corners {
    read_spef -corner $corner $build/7_route.spef
}

set block [ord::get_db_block]
file mkdir $build/reports
set out [open $build/reports/7_eco.txt w]
puts $out [format "%-22s %10.1f ps" setup_SS_before [worst_slack -corner SS -max]]
puts $out [format "%-22s %10.1f ps" hold_FF_before  [worst_slack -corner FF -min]]

# A clean routed database passes unchanged
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_before [worst_slack -corner FF -min]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set slew_misses [sta::max_slew_violation_count]
puts $out [format "%-22s %10.1f ps" hold_FF_scan_free $hold_before]
puts $out [format "%-22s %10d" slew_misses $slew_misses]
if {[worst_slack -corner SS -max] >= 0 && $hold_before >= 0 && $slew_misses == 0} {
    puts $out "no repair needed"
    close $out
    write_db $build/7_eco.odb
    exit
}
if {!$eco_repair} {
    puts $out "repair off (settings_eco.tcl), database unchanged"
    close $out
    write_db $build/7_eco.odb
    exit
}

remove_fillers
set before [instance_state $block]
global_route -start_incremental

# =============================================================================
# Repair
# =============================================================================
# Setup in func alone, hold with the mode pins free so that scan hops are
# repaired too, as in the global-route stage
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal \
    -max_iterations $eco_iterations -repair_tns $repair_tns_percent -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalise_changed $block $before
global_connect

lassign [unwire_changed $block $before] touched_instances rerouted_nets
puts $out [format "%-22s %10d" touched_instances $touched_instances]
puts $out [format "%-22s %10d" rerouted_nets $rerouted_nets]
puts $out [format "%-22s %10.1f ps" setup_SS_placed [worst_slack -corner SS -max]]
puts $out [format "%-22s %10.1f ps" hold_FF_placed  [worst_slack -corner FF -min]]
close $out
global_route -end_incremental -allow_congestion

# =============================================================================
# Detailed route, antennas, fill
# =============================================================================
set droute_db      7_eco_droute.odb
set route_db       7_eco.odb
set drc_report     $build/reports/7_eco_drc.rpt
set antenna_report $build/reports/7_eco_antennas.rpt
source [file join [file dirname [info script]] route_finish.tcl]
