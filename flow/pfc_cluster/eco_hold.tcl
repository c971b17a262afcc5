# =============================================================================
# eco_hold.tcl
# Cluster slew and hold repair on the routed database, one mode and corner a
# session
# =============================================================================
# Run once for each pass that rules.mk lists (ECO_PASS = "MODE CORNER" for a
# hold pass, "MODE CORNER slew" for the slew pass), from ECO_IN to ECO_OUT,
# ahead of eco.tcl, which legalises the new cells and routes their nets.
# Slew goes first: on R4's routed database the slew repair after the hold
# passes took func hold at FF from -0.4 to -26.8 ps, as buffered long nets
# grew faster. Each session loads one corner and the mode's own
# constraints, as the sign-off does. With two corners in one session a
# generated clock takes the other corner's latency up to its gate: on C10's
# routed database the ctrl_clk launch at SS took the FF delays up to the
# control clock gate, and the flow read a hold miss of -61.4 ps at SS in func
# where the sign-off read +11.6 ps. The shift constraints cannot be read over
# the functional ones in one session (an input delay with a reference pin can
# be neither replaced nor unset).

source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source flow/common/eco_state.tcl

lassign $::env(ECO_PASS) mode corner task
if {$task eq ""} { set task hold }
if {$task ni {hold slew}} { error "eco_hold: pass $::env(ECO_PASS) is neither a hold nor a slew pass" }
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set mode_sdc constraints/pfc_cluster_$mode.sdc
if {![file exists $mode_sdc]} { error "eco_hold: no constraints $mode_sdc for pass $::env(ECO_PASS)" }

read_db $eco_in
read_platform_corners [list $corner] [list $lib_dir/fakeregfile_128x64.lib \
                                           $lib_dir/fakeram_256x64.lib \
                                           $views/pfc_tile_@CORNER@.lib]
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
# Wire values for the estimates of new nets; the routed nets keep their
# extraction. Nets that an earlier pass added have no parasitics here
# (EST-0027, wire load models). Every net was estimated before the
# extraction was read in R7's first ECO (E8); that func pass run again with
# a timing report at its end stopped on EST-0104 (inconsistent parasitics
# state), so the extraction alone is read. With and without the estimates
# (E8, E9) the func pass at FF read -809.8 ps of setup at FF after its
# repair, where a new session on its database reads +184.9 ps; the cause
# was not traced.
source $platform/setRC.tcl
set_dont_use $dont_use
read_spef -corner $corner $build/7_route.spef

set block [ord::get_db_block]
file mkdir $build/reports
set out [open $build/reports/7_eco.txt a]

# The first pass takes the fillers out and keeps the placement as routed,
# which eco.tcl compares against to find the cells to legalise and the nets
# to route again
if {[file normalize $eco_in] eq [file normalize $build/7_route.odb]} {
    remove_fillers
    set state [open $build/7_eco_state.txt w]
    puts $state [instance_state $block]
    close $state
}

# Slew: long nets that the detailed route took round crowded windows
if {$task eq "slew"} {
    set misses [sta::max_slew_violation_count]
    if {$eco_repair in {slew all}} {
        repair_design
    }
    puts $out [format "%-8s %-3s slew misses before %6d, after %6d" $mode $corner \
                   $misses [sta::max_slew_violation_count]]
    close $out
    write_db $eco_out
    exit
}

set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
puts $out [format "%-8s %-3s hold before %8.1f ps, setup %8.1f ps" $mode $corner $hold_before $setup_before]
if {$eco_repair ne "none" && $hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
    puts $out [format "%-8s %-3s hold after  %8.1f ps, setup %8.1f ps" $mode $corner \
                   [worst_slack -min] [worst_slack -max]]

    # Endpoints that the repair leaves (RSZ-0064): on Y2's routed database
    # it left tile 7's verdict inputs of u_reorder at -8.6 ps in func at FF.
    # Each gets buffers at its own pin, where its setup slack at this corner
    # leaves room for them.
    # Rounds: on R4's routed database one buffer a 10 ps miss left -0.4 ps,
    # since a buffer at the pin there gave less than its nominal delay, so
    # endpoints still missing get more in the next round.
    set mended 0
    set left_count 0
    for {set round 0} {$round < $eco_pin_buffer_rounds} {incr round} {
        set left {}
        foreach end [find_timing_paths -path_delay min -group_path_count $eco_pin_buffer_limit \
                         -endpoint_path_count 1 -slack_max 0] {
            lappend left [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
        }
        if {$round == 0} { set left_count [llength $left] }
        if {![llength $left]} break
        foreach entry $left {
            lassign $entry pin_name slack
            set pin   [sta::find_pin $pin_name]
            set setup [get_property $pin slack_max]
            set count [expr {int((-$slack) / $eco_pin_buffer_delay) + 1}]
            if {$setup < $eco_pin_setup_room + $count * $eco_pin_buffer_delay} {
                puts $out [format "%-8s %-3s %s left at %.1f ps, setup %.1f ps" $mode $corner $pin_name $slack $setup]
                continue
            }
            set box   [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            set dbu   [$block getDbUnitsPerMicron]
            set x     [expr {[$box xMin] / double($dbu)}]
            set y     [expr {[$box yMin] / double($dbu)}]
            for {set i 0} {$i < $count} {incr i} {
                set net [get_full_name [get_nets -of_objects $pin]]
                insert_buffer -buffer_cell $eco_pin_buffer -net $net -load_pins [list $pin_name] \
                    -location [list $x $y] \
                    -buffer_name eco_hold_${mode}_${corner}_$mended -net_name eco_hold_${mode}_${corner}_${mended}_net
                incr mended
            }
        }
    }
    puts $out [format "%-8s %-3s %d endpoints left by the repair, %d buffers at their pins, hold now %.1f ps" \
                   $mode $corner $left_count $mended [worst_slack -min]]
}
close $out
write_db $eco_out
