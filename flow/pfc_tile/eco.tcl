# =============================================================================
# eco.tcl
# One tile ECO round: scan output buffers, setup and hold misses
# =============================================================================
# Read with the parasitics that eco_extract.tcl wrote from the same database
# (a session of its own, since extraction reorders the database's wires).
# Only nets whose pins were added, resized or moved lose their wires; the
# router keeps the rest. Rounds repeat on the new extraction until one finds
# nothing to repair, since the repair's own view of the rerouted nets read
# 22.7 ps better than their extraction.

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/pfc_tile/settings_eco.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl
source flow/common/eco_state.tcl

set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
read_platform_corners $repair_corners
set_platform_rules $eco_allow_slvt
set mode func
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $::env(ECO_SPEF)

set db    [ord::get_db]
set block [ord::get_db_block]

# Supplies of the scan output buffers
# global_connect skips cells marked do-not-touch (ODB-0383), and the scan
# stage marks the buffers before it connects supplies, so T7's buffers
# reached routing with VDD and VSS unconnected in the database.
set port_buffers {}
for {set segment 0} {$segment < $scan_segments} {incr segment} {
    set buffer [$block findInst scan_out_buffer_$segment]
    if {$buffer eq "NULL"} continue
    $buffer setDoNotTouch 0
    lappend port_buffers $buffer
}
global_connect
foreach buffer $port_buffers {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] eq "NULL"} { error "eco: [$buffer getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
    $buffer setDoNotTouch 1
}
set out   [open $tile_build/reports/7_eco_$round.txt w]
puts $out [format "%-22s %10.1f ps" setup_SS_before [worst_slack -corner SS -max]]
puts $out [format "%-22s %10.1f ps" hold_FF_before  [worst_slack -corner FF -min]]

# A round that finds nothing to do ends the ECO
set buffered 1
for {set segment 0} {$segment < $scan_segments} {incr segment} {
    if {[$block findInst scan_out_buffer_$segment] eq "NULL"} { set buffered 0 }
}
if {$buffered && [worst_slack -corner SS -max] >= 0 && [worst_slack -corner FF -min] >= 0} {
    puts $out "no repair needed"
    close $out
    write_db $::env(ECO_OUTPUT)
    exit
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
    # Beside the latch; the legaliser finds it a site
    lassign [$latch getOrigin] x y
    $buffer setOrigin $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
}
global_connect
foreach name $added { [$block findInst $name] setDoNotTouch 1 }
puts $out [format "%-22s %10d" scan_port_buffers [llength $added]]

# -----------------------------------------------------------------------------
# Setup, then hold
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $eco_iterations -verbose
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
legalise_changed $block $before

lassign [unwire_changed $block $before] touched_instances rerouted_nets
puts $out [format "%-22s %10d" touched_instances $touched_instances]
puts $out [format "%-22s %10d" rerouted_nets $rerouted_nets]
puts $out [format "%-22s %10.1f ps" setup_SS_placed [worst_slack -corner SS -max]]
puts $out [format "%-22s %10.1f ps" hold_FF_placed  [worst_slack -corner FF -min]]
flush $out
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route, antennas, fill
# -----------------------------------------------------------------------------
detailed_route_retry -output_drc $tile_build/reports/7_eco_drc.rpt -droute_end_iter 64 \
    -or_seed 1 -verbose 1
set iteration 1
while {[check_antennas] && $iteration < $antenna_iterations} {
    repair_antennas
    detailed_route_retry -output_drc $tile_build/reports/7_eco_drc.rpt -droute_end_iter 64 \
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
write_db $::env(ECO_OUTPUT)
