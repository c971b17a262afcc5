# =============================================================================
# cts.tcl
# Cluster clock structure, trees and repair at SS and FF
# =============================================================================

source [file join [file dirname [info script]] settings_route.tcl]

read_db $build/$place_db
read_platform_corners $repair_corners [list $lib_dir/fakeregfile_128x64.lib \
                                            $lib_dir/fakeram_256x64.lib \
                                            $views/pfc_tile_@CORNER@.lib]
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$signal_max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Clock muxes and gates
# =============================================================================
# Each tile's mux sits beside the tile's clock pin, so the tile clock is one
# short net. Each quarter's mux sits at the centre of its registers, and the
# control mux at the centre of the control block. The control clock gate
# sits beside the input buffer of ctrl_clk_en in the south channel: the
# enable is timed from the mean register arrival with a 300 ps budget for
# the chip (Integration Notes 3.3), and with the gate beside the mux R14's
# path crossed about 300 um of the spine to it (281 ps at SS) and missed
# setup by 37.3 ps, while the trunk reached the gate in 284 ps. Beside the
# pin the path is one short net, and the trunk, which leaves from core_clk
# in the same channel, reaches the gate sooner by less than the path
# gains. The gate's output then crosses to the mux on a root buffer, and
# the control tree's delay buffers stay after the gate, so that the
# generated clock's source latency, which a session of several corners
# takes at one corner for all, stays short. The phase generator stays where
# placement put it, near test_clk.
proc sinks_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "cts: net [$net getName] has no sinks" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc move_cell {inst x y} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
                      [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Instances under a name; odb keeps the escapes of indexed names
proc cells_under {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
    }
    if {![llength $found]} { error "cts: nothing under $prefix" }
    return $found
}

proc indexed {name index} {
    return "$name\\\[$index\\\]"
}

set clock_structure [open $build/reports/6_cts_structure.rpt w]
fconfigure $clock_structure -buffering line
for {set tile 0} {$tile < 8} {incr tile} {
    set pin [[$block findInst "[indexed g_tile $tile].u_tile"] findITerm clk]
    lassign [centre [$pin getBBox]] x y
    # Beside the pin, on the spine side
    set mux_y [expr {$tile < 4 ? $y - 3 * $dbu : $y + 3 * $dbu}]
    foreach inst [cells_under "[indexed u_tile_clock_mux $tile]."] {
        move_cell $inst $x $mux_y
    }
    puts $clock_structure [format "tile mux %d at %.1f %.1f um" $tile [expr {$x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
}

for {set quarter 0} {$quarter < 4} {incr quarter} {
    set mux [$block findInst "[indexed u_quarter_clock_mux $quarter].u_mux"]
    set net [[$mux findITerm Y] getNet]
    lassign [sinks_centre $net] x y
    foreach inst [cells_under "[indexed u_quarter_clock_mux $quarter]."] {
        move_cell $inst $x $y
    }
    puts $clock_structure [format "quarter mux %d at %.1f %.1f um, %d loads" $quarter \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [$net getITerms]]]
}

set ctrl_net [[[$block findInst u_ctrl_clock_mux.u_mux] findITerm Y] getNet]
lassign [sinks_centre $ctrl_net] x y
foreach inst [cells_under u_ctrl_clock_mux.] {
    move_cell $inst $x $y
}
puts $clock_structure [format "control mux at %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# The gate at the ctrl_clk_en pin, inside the core; the legaliser takes it
# to the nearest row of the channel
set enable_pin [$block findBTerm ctrl_clk_en]
if {$enable_pin eq "NULL"} { error "cts: no port ctrl_clk_en" }
lassign [centre [$enable_pin getBBox]] x y
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]
set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
foreach inst [cells_under u_ctrl_clock_gate.] {
    move_cell $inst $x $y
}
puts $clock_structure [format "control gate at %.1f %.1f um, by the ctrl_clk_en pin" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# The placement's repair buffered the enable towards where the gate stood:
# those buffers, one load each, go, and the port's own input buffer drives
# the gate
set gate_enable [[$block findInst [lindex [lmap inst [cells_under u_ctrl_clock_gate.] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst getName } else continue }] 0]] findITerm ENA]
set enable_buffers {}
set net [$gate_enable getNet]
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} break
    if {[[[$inst findITerm A] getNet] getBTerms] ne ""} break
    lappend enable_buffers [$inst getName]
    set net [[$inst findITerm A] getNet]
}
if {[llength $enable_buffers]} { remove_buffers {*}$enable_buffers }
puts $clock_structure "control gate enable: [llength $enable_buffers] buffers removed ([join $enable_buffers {, }])"
detailed_placement

# Repeaters on a clock net from its driver to one load, along the path up
# then across, every `spacing` um. The gate's output crosses about 250 um to
# the control mux; at M5's estimate (27 ohm and 0.17 fF a um with the
# tree's scaling) one buffer would drive it with about 300 ps of slew.
proc repeat_clock_net {load_inst load_term cell spacing prefix} {
    global dbu clock_structure
    set block [ord::get_db_block]
    set inst  [$block findInst $load_inst]
    if {$inst eq "NULL"} { error "cts: no cell $load_inst" }
    set load  [$inst findITerm $load_term]
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "cts: $load_inst/$load_term has no driver" }
    lassign [centre [[$driver getInst] getBBox]] xd yd
    lassign [centre [$inst getBBox]] xl yl
    set up     [expr {abs($yl - $yd)}]
    set across [expr {abs($xl - $xd)}]
    set length [expr {$up + $across}]
    set count  [expr {int($length / ($spacing * $dbu))}]
    for {set k $count} {$k >= 1} {incr k -1} {
        set d [expr {$length * $k / double($count + 1)}]
        if {$d <= $up} {
            set x $xd
            set y [expr {$yd + ($yl >= $yd ? 1 : -1) * $d}]
        } else {
            set x [expr {$xd + ($xl >= $xd ? 1 : -1) * ($d - $up)}]
            set y $yl
        }
        insert_buffer -buffer_cell $cell -net [[$load getNet] getName] \
            -load_pins [list "[$inst getName]/[[$load getMTerm] getName]"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_$k -net_name ${prefix}_${k}_clock
        set buffer [[[$load getNet] getFirstOutput] getInst]
        if {![string match ${prefix}_* [$buffer getName]]} {
            error "cts: [$inst getName] is driven by [$buffer getName] after insert_buffer"
        }
        [$load getNet] setSigType CLOCK
        set inst $buffer
        set load [$buffer findITerm A]
    }
    [$load getNet] setSigType CLOCK
    puts $clock_structure [format "%s: %d repeaters over %.1f um" $prefix $count [expr {$length / double($dbu)}]]
}
repeat_clock_net u_ctrl_clock_mux.u_mux A1 $clock_root_buffer 60 clock_gate_repeater
detailed_placement

# =============================================================================
# Memory clock pins
# =============================================================================
# The builder would give the memories a tree of their own, clocked well
# ahead of the registers that they talk to. Their pins are taken off the
# quarter nets here and joined to the quarter's register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram_256x64}} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend memory_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# =============================================================================
# Trees
# =============================================================================
# Each clock net gets a tree of its own: the core_clk trunk to the thirteen
# muxes and the control gate, one tree below each quarter mux and below the
# control mux, and the test clock and phase nets to their muxes. The
# builder's own balancing between trees is left out, because it padded the
# whole top by over a nanosecond; the trees are balanced below instead.
# Indexed names are replaced by plain ones, which the builder can look up.
proc mux_output {name} {
    return [[[[ord::get_db_block] findInst "$name.u_mux"] findITerm Y] getNet]
}

proc mux_input {name pin} {
    return [[[[ord::get_db_block] findInst "$name.u_mux"] findITerm $pin] getNet]
}

set tree_nets [list core_clk test_clk]
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set net [mux_output [indexed u_quarter_clock_mux $quarter]]
    $net rename clk_quarter_$quarter
    lappend tree_nets clk_quarter_$quarter
    set net [mux_input [indexed u_quarter_clock_mux $quarter] B1]
    $net rename shift_phase_$quarter
    lappend tree_nets shift_phase_$quarter
}
[mux_output u_ctrl_clock_mux] rename clk_control
lappend tree_nets clk_control
for {set tile 0} {$tile < 8} {incr tile} {
    [mux_output [indexed u_tile_clock_mux $tile]] rename clk_tile_$tile
}
puts $clock_structure "trees on [join $tree_nets {, }]"

# The builder copies a clock gate or mux for each group of its sinks that
# lies a long wire from the rest, and leaves the copy's net without a tree
# (the control block's core-side registers at the west end of the spine
# came off quarter 3's tree so, 222 of them unclocked). It copies no cell
# that is fixed, so the muxes and gates are held in place while it runs.
set clock_gates [concat [cells_under u_quarter_clock_mux] [cells_under u_tile_clock_mux] \
                        [cells_under u_ctrl_clock_mux.] [cells_under u_ctrl_clock_gate.] \
                        [cells_under u_test_clkgen.]]
foreach inst $clock_gates {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
}

# Wires are estimated with M5's values, where the tree is routed, and the
# resistance scaled to the routed tree (settings_route.tcl)
set handle [open $platform/setRC.tcl]
set platform_rc [read $handle]
close $handle
if {![regexp -line "^set_layer_rc -layer $clock_wire_layer -resistance (\\S+) -capacitance (\\S+)" \
          $platform_rc -> clock_layer_r clock_layer_c]} {
    error "cts: no values for $clock_wire_layer in the platform's setRC.tcl"
}
set_wire_rc -clock -resistance [expr {$clock_layer_r * $clock_wire_r_scale}] -capacitance $clock_layer_c
puts [format "cts: clock wires at %.4g per um and %.4g per um (%s, resistance x %.2f)" \
          [expr {$clock_layer_r * $clock_wire_r_scale}] $clock_layer_c $clock_wire_layer $clock_wire_r_scale]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets $tree_nets \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
foreach inst $clock_gates {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]]} {
        error "cts: the tree builder copied [$inst getName]"
    }
}

# Each memory joins the register tree of its quarter through a buffer of its
# own beside its clock pins, driven from the input of the leaf buffer nearest
# them. On the leaf net itself a bank's pins lay up to 63 um from the leaf
# buffer and took 165 ps and 374 ps of slew, which hold repair then matched
# with 8,400 buffers on the memories' inputs.
proc quarter_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
if {$memory_buffer_master eq "NULL"} { error "cts: no master $memory_clock_buffer" }
set memory_nets [dict create]
foreach entry $memory_pins {
    lassign $entry iterm root
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [centre [$iterm getBBox]] px py
    if {![dict exists $memory_nets $name]} {
        set best ""
        set best_distance 0
        foreach leaf [quarter_leaves $root] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [centre [[$driver getInst] getBBox]] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "cts: no register leaf on [$root getName] for $name" }
        set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
        set tag    [regsub -all {[^A-Za-z0-9_]} $name _]
        set buffer [odb::dbInst_create $block $memory_buffer_master clock_memory_$tag]
        set net    [odb::dbNet_create $block clock_memory_${tag}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        dict set memory_nets $name $net
        puts $clock_structure [format "memory %s on %s through %s, leaf buffer %.1f um away" $name \
            [$parent getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
    }
    $iterm connect [dict get $memory_nets $name]
}
global_connect

# Far sinks
# Where a tree's sinks are few and scattered, the builder leaves a buffer to
# drive some of them over a long wire: on Y5's tree one buffer drove the six
# scan heads and three lock-up latches 85 um east of it and 55 um apart
# (178 ps of slew at TT, against the sign-off's 60), and on a trial with
# clusters of 14 and 30 um, 43 buffers still had 153 registers more than
# 45 um away, all 14 of some. Registers further than $clock_far_um from their
# driver are gathered into groups no wider than the cluster diameter. A
# group that holds every load of its net takes the driver to its centre;
# any other group gets a buffer at its centre.
set far_reach  [expr {round($clock_far_um * $dbu)}]
set far_width  [expr {round($clock_cluster_um * $dbu)}]
set far_buffer [lindex $clock_buffers 2]
set far_nets   {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set far   {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [centre [[$iterm getInst] getBBox]] x y
        if {abs($x - $dx) + abs($y - $dy) > $far_reach} { lappend far [list $x $y $iterm] }
    }
    # A repeater's one load is left to the repair that placed it
    if {[llength $far] && $loads > 1} { lappend far_nets [list $net $far $loads] }
}
set far_count 0
set far_moved 0
foreach entry $far_nets {
    lassign $entry net far loads
    # Groups: the sink furthest west, then south, that is left, and every
    # sink left within the diameter of it in both axes
    set far [lsort -real -index 1 [lsort -real -index 0 $far]]
    while {[llength $far]} {
        lassign [lindex $far 0] x0 y0
        set group {}
        set rest  {}
        foreach sink $far {
            lassign $sink x y
            if {abs($x - $x0) <= $far_width && abs($y - $y0) <= $far_width} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set far $rest
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach sink $group {
            lassign $sink x y iterm
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        if {[llength $group] == $loads} {
            set driver [[$net getFirstOutput] getInst]
            set width  [[$driver getMaster] getWidth]
            set height [[$driver getMaster] getHeight]
            $driver setLocation [expr {round($cx - $width / 2)}] [expr {round($cy - $height / 2)}]
            incr far_moved
            puts $clock_structure [format "far sinks: %s moved to its %d loads at (%.1f, %.1f)" \
                [$driver getName] $loads [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
            continue
        }
        set first [lindex $group 0 2]
        insert_buffer -buffer_cell $far_buffer -net [$net getName] -load_pins $pins \
            -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
            -buffer_name clock_far -net_name clock_far_net
        set far_net [$first getNet]
        if {$far_net eq $net} { error "cts: insert_buffer left [$first getName] on [$net getName]" }
        $far_net setSigType CLOCK
        incr far_count
        puts $clock_structure [format "far sinks: %d of %s behind a buffer at (%.1f, %.1f)" \
            [llength $group] [$net getName] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    }
}
puts $clock_structure "far sinks: $far_count buffers, $far_moved drivers moved"

# Drivers left apart from their loads
# A leaf that gave some sinks to far buffers keeps its driver where the
# builder put it. In R7 the leaf buffer of clknet_leaf_115_clk_quarter_0
# stood 31 um south of its seven remaining registers and drove two far
# buffers, one 113 um away, over the same net: 90.6 ps of clock slew at TT
# at those registers (sign-off's limit 60). Where the remaining loads of
# such a net are all registers and far buffers, at least one a register,
# and their centre lies more than half the cluster diameter from the
# driver, the driver goes to it.
# A centre from which a load lies across the TSV field is not taken: on
# R10's tree, clknet_leaf_70_clk_quarter_1's driver went to the west side
# of the field, 73 um from a far buffer on its east side, and the leaf's
# route went round the field, 28.9 um beyond its pins' box.
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $keep_outs]} { error "cts: no blockage of the TSV field" }
proc across_keep_out {x0 y0 x1 y1 keep_outs} {
    foreach area $keep_outs {
        lassign $area bx0 by0 bx1 by1
        if {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
            return 1
        }
    }
    return 0
}
set centred 0
foreach entry $far_nets {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sx 0.0
    set sy 0.0
    set count 0
    set leaf 1
    set registers 0
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || (![$master isSequential] && ![string match clock_far* [$inst getName]])} {
            set leaf 0
            break
        }
        if {[$master isSequential]} { incr registers }
        lassign [centre [$inst getBBox]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend points [list $x $y]
        incr count
    }
    # Repeaters and upper tree buffers whose loads are all far buffers stay
    if {!$leaf || $registers == 0} continue
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set inst [$driver getInst]
    lassign [centre [$inst getBBox]] dx dy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance <= $far_width / 2} continue
    set blocked 0
    foreach point $points {
        lassign $point x y
        if {[across_keep_out $cx $cy $x $y $keep_outs]} { set blocked 1 }
    }
    if {$blocked} {
        puts $clock_structure [format "far sinks: %s stays, a load lies across the TSV field from the centre of its loads" \
            [$inst getName]]
        continue
    }
    $inst setLocation [expr {round($cx - [[$inst getMaster] getWidth] / 2)}] \
                      [expr {round($cy - [[$inst getMaster] getHeight] / 2)}]
    incr centred
    puts $clock_structure [format "far sinks: %s moved %.1f um to the centre of its %d loads" \
        [$inst getName] [expr {$distance / double($dbu)}] $count]
}
puts $clock_structure "far sinks: $centred drivers moved to their remaining loads"

# Drivers of the trees' roots
# The builder puts a tree's first buffer at the centre of its sinks, so the
# phase gates of the test clock generator and the clock muxes drove it over
# a long wire: on C10 the phase 3 gate (ICGx1) took 418 ps of slew at SS
# (219 ps at FF) into clkbuf_0_shift_phase_3, and quarter 3's mux 203 ps at
# SS, the worst of the shift mode's clock slew (156 ps at TT against 60).
# A root buffer now stands at each such driver and takes the wire.
set root_drivers {}
foreach inst [concat [cells_under u_test_clkgen.] [cells_under u_ctrl_clock_gate.]] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend root_drivers [$inst findITerm GCLK] }
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    lappend root_drivers [[$block findInst "[indexed u_quarter_clock_mux $quarter].u_mux"] findITerm Y]
}
lappend root_drivers [[$block findInst u_ctrl_clock_mux.u_mux] findITerm Y]
set root_reach [expr {10 * $dbu}]
foreach driver $root_drivers {
    set net [$driver getNet]
    lassign [centre [[$driver getInst] getBBox]] x y
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [centre [[$iterm getInst] getBBox]] lx ly
        set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set first_load $iterm
    }
    set name [[$driver getInst] getName]
    if {$reach <= $root_reach} {
        puts $clock_structure [format "root driver %s reaches its loads in %.1f um" $name [expr {$reach / double($dbu)}]]
        continue
    }
    set tag [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_root_$tag -net_name clock_root_${tag}_clock
    # The resizer appends a number to the names it is given, so the new
    # buffer is found as the driver of a load
    set root_net [$first_load getNet]
    set root_buffer [[$root_net getFirstOutput] getInst]
    if {![string match clock_root_* [$root_buffer getName]]} {
        error "cts: [$first_load getName] is driven by [$root_buffer getName] after insert_buffer"
    }
    $root_net setSigType CLOCK
    puts $clock_structure [format "root driver %s: buffer at the driver for %d loads up to %.1f um away" \
        $name [llength $loads] [expr {$reach / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Balance
# =============================================================================
# Every register group of the top and every tile should see the same clock
# arrival at SS. A tile's registers are clocked its internal latency after
# its pin. The latest group sets the target, and the others get delay
# buffers at their mux's functional input, so the shift clocks keep their
# own timing. The control tree is delayed after its gate, which keeps the
# gate's enable timed against the trunk.
source /opt/signoff/sdc.tcl
set latency_file $views/pfc_tile_latency.txt
if {![file exists $latency_file]} { error "cts: no tile latency in $latency_file" }
set handle [open $latency_file]
set tile_latency [string trim [read $handle]]
close $handle
puts $clock_structure [format "tile internal latency %.1f ps at SS" $tile_latency]

# Mean arrival at SS, in ps, of the registers on a net's tree. Buffers and
# clock gates are followed; memories and tiles are left out.
proc tree_arrival {root} {
    sta::worst_slack_cmd max
    set times {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|ICG|INV)} [$master getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isSequential]} {
                lappend times [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {![llength $times]} { error "cts: no registers below [$root getName]" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set values {}
    dict for {clock corners} $times {
        if {[dict exists $corners SS]} { lappend values [dict get $corners SS] }
    }
    if {![llength $values]} { error "cts: no clock arrival at $pin" }
    return [expr {1e12 * [tcl::mathfunc::max {*}$values]}]
}

# Groups: name, mux, and how its arrival is measured
proc group_arrivals {} {
    global tile_latency
    set block [ord::get_db_block]
    set arrivals {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        dict set arrivals [list [indexed u_quarter_clock_mux $quarter] A1] \
            [tree_arrival [$block findNet clk_quarter_$quarter]]
    }
    dict set arrivals [list u_ctrl_clock_mux A1] [tree_arrival [$block findNet clk_control]]
    sta::worst_slack_cmd max
    for {set tile 0} {$tile < 8} {incr tile} {
        set tile_inst [$block findInst "[indexed g_tile $tile].u_tile"]
        dict set arrivals [list [indexed u_tile_clock_mux $tile] A1] \
            [expr {[pin_arrival "[$tile_inst getName]/clk"] + $tile_latency}]
    }
    return $arrivals
}

set added [dict create]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set arrivals [group_arrivals]
    set target   [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts $clock_structure [format "round %d, target %.1f ps" $round $target]
    set changed 0
    dict for {key arrival} $arrivals {
        lassign $key mux pin
        set count [expr {int(($target - $arrival) / $balance_step)}]
        puts $clock_structure [format "  %-28s %7.1f ps, %d buffers more" $mux $arrival [expr {max($count, 0)}]]
        if {$count < 1} continue
        set changed 1
        set mux_cell [$block findInst "$mux.u_mux"]
        set iterm    [$mux_cell findITerm $pin]
        lassign [centre [$mux_cell getBBox]] x y
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            set index [expr {[dict exists $added $mux] ? [dict get $added $mux] : 0}]
            set tag   [string map {\\ "" \[ _ \] ""} $mux]
            insert_buffer -buffer_cell $balance_buffer -net [[$iterm getNet] getName] \
                -load_pins [list "[$mux_cell getName]/$pin"] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name "clock_delay_${tag}_$index" -net_name "clock_delay_${tag}_${index}_clock"
            dict set added $mux [expr {$index + 1}]
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
dict for {mux count} $added {
    puts $clock_structure [format "%-28s %d delay buffers" $mux $count]
}

# Shift balance of the control tree
# In shift the control registers and quarter 3 both take phase 3 through
# their muxes' shift inputs (B1), which have none of the functional input's
# delay buffers. C8's control registers were then clocked 222 ps before
# quarter 3's at FF, and every scan or data hop from the control block into
# quarter 3 missed hold in shift by up to 153 ps (253 ps at SS). The
# earlier of the two gets delay buffers at its shift input. A group's shift
# arrival is taken as the arrival at B1 plus its tree below the mux. With
# scan_en free the phase gates pass test_clk to B1, which the functional
# constraints cut from Y, so the registers still see core_clk alone.
proc shift_arrival {mux tree} {
    set block [ord::get_db_block]
    set below [expr {[tree_arrival [$block findNet $tree]] - [pin_arrival "$mux.u_mux/A1"]}]
    return [expr {[pin_arrival "$mux.u_mux/B1"] + $below}]
}
set shift_groups [list u_ctrl_clock_mux clk_control \
                       [indexed u_quarter_clock_mux $scan_ctrl_quarter] clk_quarter_$scan_ctrl_quarter]
set shift_added [dict create]
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set arrivals [dict create]
    foreach {mux tree} $shift_groups { dict set arrivals $mux [shift_arrival $mux $tree] }
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts $clock_structure [format "shift round %d, target %.1f ps" $round $target]
    set changed 0
    dict for {mux arrival} $arrivals {
        set count [expr {int(($target - $arrival) / $balance_step)}]
        puts $clock_structure [format "  %-28s %7.1f ps, %d buffers more at B1" $mux $arrival [expr {max($count, 0)}]]
        if {$count < 1} continue
        set changed 1
        set mux_cell [$block findInst "$mux.u_mux"]
        set iterm    [$mux_cell findITerm B1]
        lassign [centre [$mux_cell getBBox]] x y
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            set index [expr {[dict exists $shift_added $mux] ? [dict get $shift_added $mux] : 0}]
            set tag   [string map {\\ "" \[ _ \] ""} $mux]
            insert_buffer -buffer_cell $balance_buffer -net [[$iterm getNet] getName] \
                -load_pins [list "[$mux_cell getName]/B1"] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name "shift_delay_${tag}_$index" -net_name "shift_delay_${tag}_${index}_clock"
            dict set shift_added $mux [expr {$index + 1}]
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]
dict for {mux count} $shift_added {
    puts $clock_structure [format "%-28s %d shift delay buffers" $mux $count]
}
detailed_placement
close $clock_structure

# Scan order by clock leaf (scan_order.tcl)
source [file join [file dirname [info script]] scan_order.tcl]
reorder_scan_runs $build/reports/6_cts_scan_order.txt

# =============================================================================
# Repair
# =============================================================================
# Port budgets follow the built tree. Repair frees the mode pins so that
# shift paths get hold repair too. Scan hops between core and control
# registers are repaired like any other path: func sign-off times them
# between core_clk and ctrl_clk, and C8, whose repair left them out, missed
# hold there by 57.5 ps at SS.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_gate_cloning -skip_buffer_removal \
    -max_iterations $repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect

# Every register and memory clock pin has a clock
source flow/common/clock_check.tcl
check_clocked $build/reports/6_cts_unclocked.rpt

write_db $build/6_cts.odb

# =============================================================================
# Reports
# =============================================================================
set stage 6_cts
source [file join [file dirname [info script]] report.tcl]
report_clock_skew -digits 1 > $build/reports/6_cts_skew.rpt
