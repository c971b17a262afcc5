# =============================================================================
# eco.tcl
# Cluster ECO on the routed database
# =============================================================================
# Slew and hold are repaired first by eco_hold.tcl, one mode and corner a
# session, from 7_route.odb to 7_eco_hold.odb; it keeps the routed placement
# in 7_eco_state.txt. This session repairs setup where settings_eco.tcl asks
# for it, legalises the new and resized cells, and routes again the nets
# whose pins were added, resized or moved; the router keeps the rest. Read
# with the parasitics that eco_extract.tcl wrote from
# the routed database.

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_droute.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source flow/common/eco_state.tcl

if {$eco_repair ni {none hold slew setup all}} {
    error "eco: eco_repair is $eco_repair, not none, hold, slew, setup or all"
}
read_db $build/7_eco_hold.odb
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
# One reading a corner: read once, the fast corner's hold came out a few
# ps off the sign-off's
foreach corner $repair_corners {
    read_spef -corner $corner $build/7_route.spef
}

set block [ord::get_db_block]
set state [open $build/7_eco_state.txt]
set before [read $state]
close $state
set out [open $build/reports/7_eco.txt a]
puts $out "repair: $eco_repair"
puts $out [format "%-22s %10.1f ps" setup_SS_before [worst_slack -corner SS -max]]
puts $out [format "%-22s %10d" slew_misses [sta::max_slew_violation_count]]

# The router's incremental mode follows the changes made in this session, so
# it starts before the repair
global_route -start_incremental

# Setup in func at SS where asked for. In a pass of eco_hold.tcl, which has
# no router loaded, the first resize of R14's repair stopped OpenROAD in the
# router's callback (GlobalRouter::addDirtyNet from dbInst::swapMaster).
if {$eco_repair in {setup all}} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal \
        -max_iterations $eco_iterations -repair_tns $repair_tns_percent -verbose
    puts $out [format "%-22s %10.1f ps" setup_SS_repaired [worst_slack -corner SS -max]]
}

# A cell that the repairs only swapped to another threshold flavour keeps
# its place and wires, since the kit's flavours share one layout. Counted as
# changed, R14's setup repair sent 4,751 cells to legalisation and 9,238
# nets to the router.
set flavour_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] origin orient master
    set now [[$inst getMaster] getName]
    if {$now eq $master || $origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} continue
    regsub {_(R|L|SL)$} $master {} master_cell
    regsub {_(R|L|SL)$} $now {} now_cell
    if {$master_cell ne $now_cell} continue
    dict set before $name [list $origin $orient $now]
    incr flavour_swaps
}
puts $out [format "%-22s %10d" flavour_swaps $flavour_swaps]

# A routed database that nothing changed passes unchanged
set changed 0
dict for {name placement} [instance_state $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $placement} { incr changed }
}
if {!$changed} {
    puts $out "no cell changed, routed database unchanged"
    close $out
    file copy -force $build/7_route.odb $build/7_eco.odb
    file copy -force $build/reports/7_route_drc.rpt $build/reports/7_eco_drc.rpt
    exit
}

legalise_changed $block $before
global_connect

lassign [unwire_changed $block $before] touched_instances rerouted_nets
# The hold passes changed the database in sessions of their own, which the
# incremental router did not follow, so a pin of each net without wires is
# connected again, which marks the net for it
set marked 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set terms [$net getITerms]
    if {[llength $terms] + [llength [$net getBTerms]] < 2} continue
    set term [lindex $terms 0]
    $term disconnect
    $term connect $net
    incr marked
}
puts $out [format "%-22s %10d" nets_without_wires $marked]
puts $out [format "%-22s %10d" touched_instances $touched_instances]
puts $out [format "%-22s %10d" rerouted_nets $rerouted_nets]
puts $out [format "%-22s %10.1f ps" setup_SS_placed [worst_slack -corner SS -max]]
puts $out [format "%-22s %10.1f ps" hold_FF_placed  [worst_slack -corner FF -min]]
global_route -end_incremental -allow_congestion

# Nets that the incremental route left without guides, which the detailed
# route then leaves open: E2 and E3 each kept one or two nets between new
# hold buffers so (the sign-off read them as opens). Marking every pin of
# each again in three further incremental routes did not give them guides
# (on E3's database). Each such net gets guides of its own on the two lowest
# signal layers, over its pins' box and 2 um round it, in which the detailed
# router finds a route; they are listed in the report.
set unguided {}
set tech [[ord::get_db] getTech]
set guide_level [[$tech findLayer $signal_min] getRoutingLevel]
set guide_layers [list [$tech findRoutingLayer $guide_level] [$tech findRoutingLayer [expr {$guide_level + 1}]]]
foreach layer $guide_layers {
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "eco: no routing layer for the guides of unguided nets" }
}
set die [$block getDieArea]
set guide_reach [expr {2 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getBTerms]]} { error "eco: net [$net getName] of a port has no guides" }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $guide_reach)}]
    set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $guide_reach)}]
    set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $guide_reach)}]
    set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $guide_reach)}]
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    foreach layer $guide_layers {
        odb::dbGuide_create $net $layer $layer $box 0
    }
    lappend unguided [$net getName]
}
puts $out [format "%-22s %10d %s" nets_given_guides [llength $unguided] [lrange $unguided 0 19]]
close $out

# =============================================================================
# Detailed route, antennas, fill
# =============================================================================
set droute_db      7_eco_droute.odb
set route_db       7_eco.odb
set drc_report     $build/reports/7_eco_drc.rpt
set antenna_report $build/reports/7_eco_antennas.rpt
source [file join [file dirname [info script]] route_finish.tcl]
