# =============================================================================
# split_loads.tcl
# A copy of each inverter or buffer whose loads lie in two far groups
# =============================================================================
# Sourced by place.tcl after global placement and before repair. Synthesis
# shares one inverter among all the loads of a signal, wherever the units
# that take them stand. In R7 the inverter of u_ingest.arrival_valid served
# the dispatcher at the west edge (x 1 to 36 um) and the reorder stage at
# x 431 um; the placer put it at x 431 um, so the dispatcher's paths ran from
# the register (x 107 um) east and back west, 650 ps of wire, and missed
# setup at SS at 263 endpoints, by up to 120.0 ps.
#
# The loads of each such cell are split in two by x (two means); where the
# two groups' centres lie more than split_far_um apart, the group further
# from the cell gets a copy of it on the same input, at its centre, and the
# cell goes to the centre of the group it keeps. Clock nets, nets of ports
# and cells under the clock and scan structures are left alone. Returns the
# number of copies.

proc split_far_loads {split_far_um report_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set far   [expr {$split_far_um * $dbu}]
    set report [open $report_file w]
    set copies 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(INV|BUF)} [$master getName]]} continue
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[regexp {clock|clkgen|scan_} [$inst getName]]} continue
        set output [$inst getFirstOutput]
        set input  [$inst findITerm A]
        if {$output eq "NULL" || $input eq "NULL"} continue
        set net    [$output getNet]
        set in_net [$input getNet]
        if {$net eq "NULL" || $in_net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL" || [$in_net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]] || [llength [$in_net getBTerms]]} continue
        lappend candidates $inst
    }
    foreach inst $candidates {
        set net [[$inst getFirstOutput] getNet]
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
                set clocked 1
                break
            }
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {$clocked || [llength $loads] < 2} continue
        # Two means on x, from the two extremes
        set loads [lsort -integer -index 0 $loads]
        set c0 [lindex $loads 0 0]
        set c1 [lindex $loads end 0]
        if {$c1 - $c0 <= $far} continue
        for {set round 0} {$round < 10} {incr round} {
            set g0 {}
            set g1 {}
            foreach load $loads {
                if {abs([lindex $load 0] - $c0) <= abs([lindex $load 0] - $c1)} { lappend g0 $load } else { lappend g1 $load }
            }
            if {![llength $g0] || ![llength $g1]} break
            set n0 [tcl::mathop::+ {*}[lmap load $g0 { lindex $load 0 }]]
            set n1 [tcl::mathop::+ {*}[lmap load $g1 { lindex $load 0 }]]
            set c0 [expr {$n0 / [llength $g0]}]
            set c1 [expr {$n1 / [llength $g1]}]
        }
        if {![llength $g0] || ![llength $g1] || $c1 - $c0 <= $far} continue
        # The group further from the cell moves to the copy
        set box [$inst getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($x - $c0) < abs($x - $c1)} {
            set keep $g0
            set move $g1
        } else {
            set keep $g1
            set move $g0
        }
        set name  [$inst getName]
        set tag   [regsub -all {[^A-Za-z0-9_]} $name _]
        set copy  [odb::dbInst_create $block [$inst getMaster] split_$tag]
        set split_net [odb::dbNet_create $block split_${tag}_net]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy getFirstOutput] connect $split_net
        foreach load $move {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $split_net
        }
        foreach {cell group} [list $copy $move $inst $keep] {
            set sx [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]]
            set sy [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]
            $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $cell setPlacementStatus PLACED
        }
        puts $report [format "%-48s %3d loads kept, %3d to split_%s, centres %.1f and %.1f um" \
                          $name [llength $keep] [llength $move] $tag \
                          [expr {[lindex [lsort -real [list $c0 $c1]] 0] / double($dbu)}] \
                          [expr {[lindex [lsort -real [list $c0 $c1]] 1] / double($dbu)}]]
        incr copies
    }
    puts $report "copies: $copies"
    close $report
    puts "split_loads: $copies inverters and buffers copied for loads more than $split_far_um um apart"
    return $copies
}
