# =============================================================================
# leaf_balance.tcl
# Delay buffers that even out the leaves of built clock trees
# =============================================================================
# The tree builder balances gated against free branches coarsely. Each leaf
# net (one that clocks registers) is measured by the mean arrival of its
# registers at one corner, and its driver's input gets buffers until the
# leaf meets the latest one.

# Mean arrival in ps at a corner of the clock pin's rising edge
proc clock_pin_arrival {pin corner} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set values {}
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} { lappend values [dict get $corners $corner] }
    }
    if {![llength $values]} { error "leaf_balance: no clock arrival at $pin" }
    return [expr {1e12 * [tcl::mathfunc::max {*}$values]}]
}

# Leaf nets below a root: {net {register clock pins}}
proc clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set pins {}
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
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $pins]} {
            lappend leaves $net $pins
        }
    }
    return $leaves
}

# Returns the number of buffers added. The report gets one line a round.
proc balance_leaves {roots corner buffer step rounds limit report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        sta::worst_slack_cmd max
        set arrivals {}
        foreach root $roots {
            foreach {net pins} [clock_leaves $root] {
                set sum 0.0
                foreach pin $pins { set sum [expr {$sum + [clock_pin_arrival $pin $corner]}] }
                lappend arrivals [list $net [expr {$sum / [llength $pins]}]]
            }
        }
        set values [lmap entry $arrivals {lindex $entry 1}]
        set target [tcl::mathfunc::max {*}$values]
        set early  [tcl::mathfunc::min {*}$values]
        set added  0
        foreach entry $arrivals {
            lassign $entry net arrival
            set count [expr {min(int(($target - $arrival) / $step), $limit)}]
            if {$count < 1} continue
            set driver [$net getFirstOutput]
            set inst   [$driver getInst]
            set input  [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set box    [$inst getBBox]
            set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            for {set index 0} {$index < $count} {incr index} {
                set iterm [$inst findITerm $input]
                insert_buffer -buffer_cell $buffer -net [[$iterm getNet] getName] \
                    -load_pins [list "[$inst getName]/$input"] -location [list $x $y] \
                    -buffer_name "leaf_delay_[$net getId]_${round}_$index" \
                    -net_name "leaf_delay_[$net getId]_${round}_$index"
            }
            incr added $count
        }
        puts $report [format "round %d: %d leaves from %.1f to %.1f ps, %d buffers added" \
            $round [llength $arrivals] $early $target $added]
        incr total $added
        if {!$added} break
        estimate_parasitics -placement
    }
    return $total
}
