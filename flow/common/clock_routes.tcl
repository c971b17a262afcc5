# =============================================================================
# clock_routes.tcl
# Layers and reach of each clock net's global route
# =============================================================================
# A guide one gcell long is a pin's access; longer ones are routing.

# Nets that reach a register, latch, memory or tile clock pin
proc clock_leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Routing length in um of a net's guides below and from a layer level, and
# the guides' bounding box in dbu
proc guide_figures {net level gcell} {
    set low 0.0
    set high 0.0
    set box {}
    foreach guide [$net getGuides] {
        set rect   [$guide getBox]
        set length [expr {max([$rect dx], [$rect dy])}]
        if {$box eq ""} {
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
                          [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
        }
        if {$length <= 1.5 * $gcell} continue
        if {[[$guide getLayer] getRoutingLevel] < $level} {
            set low [expr {$low + $length}]
        } else {
            set high [expr {$high + $length}]
        }
    }
    return [list $low $high $box]
}

# Writes one line a clock net and fails on a leaf net (one that reaches a
# register, latch, memory or tile clock pin) with more than max_low_um and
# max_low_share of its routing below the clock layers, or whose guides reach
# more than max_reach_um beyond its pins
proc check_clock_routes {report clock_min max_low_share max_low_um max_reach_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set level [[[[ord::get_db] getTech] findLayer $clock_min] getRoutingLevel]
    set grid_x [[$block getGCellGrid] getGridX]
    set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set out   [open $report w]
    puts $out [format "%-48s %-5s %6s %10s %10s %7s %9s" net kind sinks "low um" "high um" "low %" "reach um"]
    set nets 0
    set failed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        set leaf  0
        set pins  {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$iterm isOutputSignal]} continue
            incr sinks
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
                set leaf 1
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $pins] < 2} continue
        lassign [guide_figures $net $level $gcell] low high box
        if {$box eq ""} {
            puts $out "[$net getName]: no guides"
            lappend failed [$net getName]
            continue
        }
        set x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
        lassign $box gx0 gy0 gx1 gy1
        set reach [expr {max(0, $x0 - $gx0, $gx1 - $x1, $y0 - $gy0, $gy1 - $y1) / double($dbu)}]
        set share [expr {$low + $high > 0 ? $low / ($low + $high) : 0.0}]
        set kind  [expr {$leaf ? "leaf" : "trunk"}]
        puts $out [format "%-48s %-5s %6d %10.1f %10.1f %7.1f %9.1f" [$net getName] $kind $sinks \
                       [expr {$low / $dbu}] [expr {$high / $dbu}] [expr {100 * $share}] $reach]
        incr nets
        if {$leaf && (($share > $max_low_share && $low / $dbu > $max_low_um) || $reach > $max_reach_um)} {
            lappend failed [$net getName]
        }
    }
    puts $out "$nets clock nets, [llength $failed] leaf nets off their layers or beyond their pins"
    close $out
    if {[llength $failed]} {
        error "clock routes: [llength $failed] leaf nets below $clock_min or beyond their pins, first [lrange $failed 0 2] (see $report)"
    }
    puts "clock routes: $nets clock nets on their layers and within reach of their pins"
}
