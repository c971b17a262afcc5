# =============================================================================
# scan_order.tcl
# Scan order by clock leaf, once the trees are built
# =============================================================================
# Sourced by cts.tcl after the trees and before the repair. scan.tcl orders
# each quarter segment of a chain by the locations of a plain global
# placement, before the real placement and the trees. On R5's tree the hold
# repair then put 8,971 buffers into the cluster, 2,890 of the 2,981 in its
# forty largest groups on shift hops (a flop's output to the next flop's SI),
# since neighbours in a chain hung on different leaves of the tree, up to
# 10 ps or more apart.
#
# A run is a series of scan flops in which each flop's output net holds the
# next one's SI pin. The first and the last flop of each run stay where they
# are, with the nets into and out of the run. The flops between them are
# taken leaf by leaf: the leaf nearest the last point taken comes next (the
# last flop's leaf at the end), and inside a leaf the nearest flop. Every
# flop keeps its own output pin for the hop, so each chain keeps its flops,
# its length and its inversions. The chain definitions are traced from the
# netlist later (write_chains.tcl), so they follow the new order; the stitch
# report of scan.tcl keeps the first order.
#
# A run that ends at a chain's lock-up latch (scan_lockup_<c>, before
# scan_out[c]) ends instead at its flop nearest that port, and the latch
# moves beside it. scan.tcl chose the tail by the plain global placement;
# in R14 the placement then put it at the west edge, 250 um from the port
# in the south channel, and scan_out[2] missed its output budget in func
# by 13.4 ps at SS.

proc scan_order_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net at a flop's clock pin: its leaf of the tree
proc scan_order_leaf {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "scan_order: [$inst getName] has no clock" }
    return [[$clock getNet] getName]
}

# Nearest item of `items` ({key location} pairs) to `point`
proc scan_order_nearest {items point} {
    set best   -1
    set best_d 0
    set index  0
    foreach item $items {
        set d [scan_order_distance [lindex $item 1] $point]
        if {$best < 0 || $d < $best_d} {
            set best   $index
            set best_d $d
        }
        incr index
    }
    return $best
}

# A flop's scan hop into a chain's lock-up latch: {output pin name, latch D
# iterm}, or an empty list
proc scan_order_exit_latch {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[string match scan_lockup_* [[$load getInst] getName]] && [[$load getMTerm] getName] eq "D"} {
                lappend found [list [[$iterm getMTerm] getName] $load]
            }
        }
    }
    if {[llength $found] > 1} { error "scan_order: [$inst getName] drives [llength $found] lock-up latches" }
    return [lindex $found 0]
}

# Location of the scan_out port that a chain's lock-up latch (D iterm) feeds
proc scan_order_port_point {latch_d} {
    set block [ord::get_db_block]
    set name  [[$latch_d getInst] getName]
    if {![regexp {^scan_lockup_(\d+)$} $name -> chain]} { error "scan_order: $name is no chain's lock-up latch" }
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "scan_order: no port scan_out\[$chain\] for $name" }
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_scan_runs {report_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Scan flops and the hop out of each: the output pin whose net holds
    # exactly one other scan flop's SI
    set flops [dict create]
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        if {![[$inst getMaster] isSequential]} continue
        dict set flops [$inst getName] $inst
    }
    set next [dict create]
    set prev [dict create]
    set out_pin [dict create]
    dict for {name inst} $flops {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] ne "SI"} continue
                if {![dict exists $flops [[$load getInst] getName]]} continue
                lappend loads [[$load getInst] getName]
            }
            if {[llength $loads] == 1 && [lindex $loads 0] ne $name} {
                if {[dict exists $next $name]} { error "scan_order: $name drives two scan flops' SI pins" }
                dict set next $name [lindex $loads 0]
                dict set prev [lindex $loads 0] $name
                dict set out_pin $name [[$iterm getMTerm] getName]
            }
        }
    }

    # Runs, from each flop that no scan flop drives
    set runs {}
    dict for {name inst} $flops {
        if {[dict exists $prev $name] || ![dict exists $next $name]} continue
        set run [list $name]
        set seen [dict create $name 1]
        set current $name
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            if {[dict exists $seen $current]} { error "scan_order: loop in the run from $name" }
            dict set seen $current 1
            lappend run $current
        }
        lappend runs $run
    }

    set hops       0
    set cross_old  0
    set cross_new  0
    set wire_old   0.0
    set wire_new   0.0
    set moved      0
    set retailed   0
    foreach run $runs {
        set count [llength $run]
        set insts [lmap name $run { dict get $flops $name }]
        for {set i 0} {$i < $count - 1} {incr i} {
            incr hops
            set a [lindex $insts $i]
            set b [lindex $insts [expr {$i + 1}]]
            if {[scan_order_leaf $a] ne [scan_order_leaf $b]} { incr cross_old }
            set wire_old [expr {$wire_old + [scan_order_distance [scan_order_location $a] [scan_order_location $b]]}]
        }
        # The chain's lock-up latch, where the run ends at one
        set exit [scan_order_exit_latch [lindex $insts end]]
        set insts_before $insts
        if {[llength $exit]} { dict set out_pin [lindex $run end] [lindex $exit 0] }
        if {$count < 4} {
            set order $insts
        } else {
            set first [lindex $insts 0]
            set last  [lindex $insts end]
            if {[llength $exit]} {
                set port_point [scan_order_port_point [lindex $exit 1]]
                set tail_items {}
                foreach inst [lrange $insts 1 end] {
                    lappend tail_items [list $inst [scan_order_location $inst]]
                }
                set last [lindex $tail_items [scan_order_nearest $tail_items $port_point] 0]
                set insts [concat [list $first] [lsearch -all -inline -not -exact [lrange $insts 1 end] $last] [list $last]]
            }
            set last_leaf [scan_order_leaf $last]
            # Interior flops by leaf
            set groups [dict create]
            foreach inst [lrange $insts 1 end-1] {
                dict lappend groups [scan_order_leaf $inst] [list $inst [scan_order_location $inst]]
            }
            set order [list $first]
            set point [scan_order_location $first]
            set leaf  [scan_order_leaf $first]
            while {[dict size $groups]} {
                if {![dict exists $groups $leaf]} {
                    # Next leaf: the one whose nearest flop is nearest, the last
                    # flop's leaf only when no other is left
                    set candidates {}
                    dict for {key members} $groups {
                        if {$key eq $last_leaf && [dict size $groups] > 1} continue
                        set best [lindex $members [scan_order_nearest $members $point]]
                        lappend candidates [list $key [lindex $best 1]]
                    }
                    set leaf [lindex $candidates [scan_order_nearest $candidates $point] 0]
                }
                set members [dict get $groups $leaf]
                set index   [scan_order_nearest $members $point]
                set pick    [lindex $members $index]
                lappend order [lindex $pick 0]
                set point   [lindex $pick 1]
                set members [lreplace $members $index $index]
                if {[llength $members]} {
                    dict set groups $leaf $members
                } else {
                    dict unset groups $leaf
                }
            }
            lappend order $last
            if {[llength $order] != $count} { error "scan_order: run from [$first getName] lost flops" }
        }
        # A chain's tail: the latch takes the new last flop's output and
        # stands beside it
        if {[llength $exit] && [lindex $order end] ne [lindex $insts_before end]} {
            lassign $exit old_pin latch_d
            set tail [lindex $order end]
            set tail_out [dict get $out_pin [$tail getName]]
            $latch_d disconnect
            $latch_d connect [[$tail findITerm $tail_out] getNet]
            set latch [$latch_d getInst]
            lassign [scan_order_location $tail] tx ty
            $latch setLocation [expr {$tx - [[$latch getMaster] getWidth] / 2}] \
                               [expr {$ty - [[$latch getMaster] getHeight] / 2}]
            incr retailed
        }
        # Stitch: each flop's hop net to the next flop's SI
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            if {[scan_order_leaf $a] ne [scan_order_leaf $b]} { incr cross_new }
            set wire_new [expr {$wire_new + [scan_order_distance [scan_order_location $a] [scan_order_location $b]]}]
            set net [[$a findITerm [dict get $out_pin [$a getName]]] getNet]
            set si  [$b findITerm SI]
            if {[$si getNet] ne $net} {
                $si disconnect
                $si connect $net
                incr moved
            }
        }
    }

    set report [open $report_file w]
    puts $report [format "%-34s %10d" "scan runs" [llength $runs]]
    puts $report [format "%-34s %10d" "hops" $hops]
    puts $report [format "%-34s %10d %10d" "hops between leaves, before after" $cross_old $cross_new]
    puts $report [format "%-34s %10.1f %10.1f" "hop wire um, before after" \
                      [expr {$wire_old / $dbu}] [expr {$wire_new / $dbu}]]
    puts $report [format "%-34s %10d" "SI pins moved" $moved]
    puts $report [format "%-34s %10d" "chain tails nearer their port" $retailed]
    close $report
    puts [exec cat $report_file]
    return $moved
}
