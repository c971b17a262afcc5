# =============================================================================
# eco.tcl
# Tile ECO on the routed database: port buffers of the scan outputs and the
# last setup misses, with incremental routing
# =============================================================================
# Read with the parasitics that eco_extract.tcl wrote from the same routed
# database (a session of its own, since extraction reorders the database's
# wires). Only nets whose pins were added, resized or moved lose their wires;
# the router keeps the rest.

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/pfc_tile/settings_eco.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl

read_db $tile_build/7_route.odb
read_platform_corners $repair_corners
set_platform_rules $allow_slvt
set mode func
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $tile_build/7_route.spef

set db    [ord::get_db]
set block [ord::get_db_block]
set out   [open $tile_build/reports/7_eco.txt w]
puts $out [format "%-22s %10.1f ps" setup_SS_before [worst_slack -corner SS -max]]
puts $out [format "%-22s %10.1f ps" hold_FF_before  [worst_slack -corner FF -min]]

# Placement and master of every instance, to find what the ECO touched
proc instance_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

remove_fillers
set before [instance_state $block]
global_route -start_incremental

# -----------------------------------------------------------------------------
# Scan output buffers
# -----------------------------------------------------------------------------
# Each lock-up latch drives its scan_out port through a buffer, so that the
# port sees a driver of known strength whatever the latch's placement.
set port_buffer_master [$db findMaster $scan_port_buffer]
if {$port_buffer_master eq "NULL"} { error "eco: no master $scan_port_buffer" }
set added {}
for {set segment 0} {$segment < $scan_segments} {incr segment} {
    set port  [$block findBTerm "scan_out\[$segment\]"]
    set latch [$block findInst "scan_lockup_$segment"]
    if {$port eq "NULL" || $latch eq "NULL"} { error "eco: scan_out\[$segment\] or its lock-up latch is missing" }
    set q [$latch findITerm Q]
    if {[$q getNet] ne [$port getNet]} {
        # The buffer is already there
        continue
    }
    set port_net [$port getNet]
    $q disconnect
    set latch_net [odb::dbNet_create $block "scan_lockup_${segment}_q"]
    $q connect $latch_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$segment"]
    [$buffer findITerm A] connect $latch_net
    [$buffer findITerm Y] connect $port_net
    $buffer setDoNotTouch 1
    # Beside the latch; the legaliser finds it a site
    lassign [$latch getOrigin] x y
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
}
global_connect
puts $out [format "%-22s %10d" scan_port_buffers [llength $added]]

# -----------------------------------------------------------------------------
# Setup, then hold
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $eco_iterations -verbose
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
detailed_placement
check_placement

# Nets of every added, resized or moved instance lose their wires
set after [instance_state $block]
set touched {}
set touched_instances 0
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        incr touched_instances
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $out [format "%-22s %10d" touched_instances $touched_instances]
puts $out [format "%-22s %10d" rerouted_nets [dict size $touched]]
puts $out [format "%-22s %10.1f ps" setup_SS_placed [worst_slack -corner SS -max]]
puts $out [format "%-22s %10.1f ps" hold_FF_placed  [worst_slack -corner FF -min]]
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route, antennas, fill
# -----------------------------------------------------------------------------
detailed_route -output_drc $tile_build/reports/7_eco_drc.rpt -droute_end_iter 64 \
    -or_seed 1 -verbose 1
set iteration 1
while {[check_antennas] && $iteration < $antenna_iterations} {
    repair_antennas
    detailed_route -output_drc $tile_build/reports/7_eco_drc.rpt -droute_end_iter 64 \
        -or_seed 1 -verbose 1
    incr iteration
}
check_antennas -report_file $tile_build/reports/7_eco_antennas.txt

set fillers {}
foreach cell $fill_cells {
    set base [regsub {_(R|L|SL)$} $cell {}]
    foreach flavour {R L SL} { lappend fillers ${base}_$flavour }
}
filler_placement [lsort -unique $fillers]
check_placement
global_connect

close $out
write_db $tile_build/7_eco.odb
