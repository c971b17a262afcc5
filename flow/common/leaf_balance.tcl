# =============================================================================
# leaf_balance.tcl
# Delay buffers that even out the branches of built clock trees
# =============================================================================
# The tree builder balances gated against free branches coarsely. A branch
# is either a clock gate with every register below it, or a leaf net of
# free registers. Each is measured by the mean arrival of its registers at
# one corner and delayed until it meets the latest branch: a gate by buffers
# ahead of its clock pin, so that its enable keeps its timing against the
# gated registers, and a leaf by moving its registers behind a buffer of
# their own with more buffers ahead of that one.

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

# Register clock pins below a net, through buffers and gates
proc registers_below {root} {
    set pins {}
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
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Branches below a root: {kind object {register clock pins}}, with kind gate
# (object: the gate instance) or leaf (object: the leaf net)
proc clock_branches {root} {
    set branches {}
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
            if {[string match ICG* [$master getName]]} {
                set gated [registers_below [[$inst getFirstOutput] getNet]]
                if {[llength $gated]} {
                    lappend branches [list gate $inst $gated]
                }
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isSequential]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $pins]} {
            lappend branches [list leaf $net $pins]
        }
    }
    return $branches
}

proc centroid {pins} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[$block findInst [file dirname $pin]] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}

# One buffer ahead of an instance's input pin, beside it
proc buffer_ahead {inst pin buffer name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    insert_buffer -buffer_cell $buffer -net [[[$inst findITerm $pin] getNet] getName] \
        -load_pins [list "[$inst getName]/$pin"] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_clock
}

# Returns the number of buffers added. The report gets one line a round.
proc balance_leaves {roots corner buffer step rounds limit report} {
    set block [ord::get_db_block]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        sta::worst_slack_cmd max
        set measured {}
        foreach root $roots {
            foreach branch [clock_branches $root] {
                lassign $branch kind object pins
                set sum 0.0
                foreach pin $pins { set sum [expr {$sum + [clock_pin_arrival $pin $corner]}] }
                lappend measured [list $kind $object $pins [expr {$sum / [llength $pins]}]]
            }
        }
        set values [lmap entry $measured {lindex $entry 3}]
        set target [tcl::mathfunc::max {*}$values]
        set early  [tcl::mathfunc::min {*}$values]
        set added  0
        foreach entry $measured {
            lassign $entry kind object pins arrival
            set count [expr {min(int(($target - $arrival) / $step), $limit)}]
            for {set index 0} {$index < $count} {incr index} {
                set name "leaf_delay_${round}_[incr ::leaf_delay_count]"
                if {$kind eq "gate"} {
                    # Ahead of the gate, or of the delay buffers already there
                    set inst $object
                    set pin  CLK
                    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
                    while {$driver ne "NULL" && [string match leaf_delay_* [[$driver getInst] getName]]} {
                        set inst   [$driver getInst]
                        set pin    A
                        set driver [[[$inst findITerm A] getNet] getFirstOutput]
                    }
                    buffer_ahead $inst $pin $buffer $name
                } else {
                    set driver [[$object getFirstOutput] getInst]
                    if {[string match leaf_delay_* [$driver getName]]} {
                        buffer_ahead $driver A $buffer $name
                    } else {
                        # The leaf's registers move behind a buffer of their own, as
                        # strong as the leaf's driver: a delay buffer's strength gave
                        # 68 ps of slew on 18 registers at SS
                        set strength [[$driver getMaster] getName]
                        if {![string match BUF* $strength]} { set strength $buffer }
                        insert_buffer -buffer_cell $strength -net [$object getName] -load_pins $pins \
                            -location [centroid $pins] -buffer_name $name -net_name ${name}_clock
                        set first  [lindex $pins 0]
                        set object [[[$block findInst [file dirname $first]] findITerm [file tail $first]] getNet]
                    }
                }
            }
            incr added [expr {max($count, 0)}]
        }
        puts $report [format "round %d: %d branches from %.1f to %.1f ps, %d buffers added" \
            $round [llength $measured] $early $target $added]
        incr total $added
        if {!$added} break
        estimate_parasitics -placement
    }
    return $total
}
