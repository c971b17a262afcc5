# =============================================================================
# scan.tcl
# Cluster scan flop swap and chain stitching
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/3_pdn.odb
read_platform_liberty $corner
foreach lib $macro_libs { read_liberty $lib }

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc location {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                 [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# The scan twin has two more pins, so odb cannot swap the master in place.
# The flop is rebuilt under its own name on the same nets.
proc rebuild_instance {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Ties and buffers that drove a scan pin go once they drive nothing. The
# scan_out ports hang on buffers of the tie net of the tiles' scan inputs.
proc drop_if_dead {inst} {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
    set inputs  {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} return
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs { prune $net }
}

proc prune {net} {
    if {[llength [$net getBTerms]] > 0} return
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        odb::dbNet_destroy $net
    } elseif {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getIoType] eq "OUTPUT"} {
        drop_if_dead [[lindex $iterms 0] getInst]
    }
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    prune $net
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { drop_if_dead [$iterm getInst] }
}

# =============================================================================
# Clock regions
# =============================================================================
# A flop's quarter is that of the clock mux feeding it, through buffers and
# clock gates. The control block's mux belongs to quarter 3. The phase
# counter runs on test_clk behind no mux and stays out of the chains.
proc clock_source {net} {
    global clock_sources
    set key [$net getName]
    if {[dict exists $clock_sources $key]} { return [dict get $clock_sources $key] }

    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        set source [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "open"}]
    } else {
        set inst   [$driver getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_quarter_clock_mux\\?\[([0-9])\\?\]\.u_mux$} $name -> quarter]} {
            set source quarter:$quarter
        } elseif {$name eq "u_ctrl_clock_mux.u_mux"} {
            set source quarter:$::scan_ctrl_quarter
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        } elseif {[string match ICG* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } else {
            set source "cell:$name"
        }
    }
    dict set clock_sources $key $source
    return $source
}
set clock_sources {}

set quarter_flops {}
set counter_flops {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set source [expr {[$clock getNet] eq "NULL" ? "open" : [clock_source [$clock getNet]]}]
    if {[regexp {^quarter:([0-9])$} $source -> quarter]} {
        dict lappend quarter_flops $quarter $inst
    } elseif {$source eq "port:test_clk" && [string match u_test_clkgen.* [$inst getName]]} {
        dict set counter_flops [$inst getName] $inst
    } else {
        error "scan: [$inst getName] is in no quarter (clock from $source)"
    }
}
set quarters [lsort -integer [dict keys $quarter_flops]]
if {$quarters ne {0 1 2 3}} {
    error "scan: flops found in quarters $quarters only"
}
puts "scan: [dict size $counter_flops] phase counter flops left out"

# =============================================================================
# Scan flops
# =============================================================================
# Every quarter flop becomes the SDFH of the same drive and threshold, with
# SE on scan_en. SI is left open until the chains are stitched.
set scan_flops {}
foreach quarter $quarters {
    set rebuilt {}
    foreach inst [dict get $quarter_flops $quarter] {
        regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
        set inst [rebuild_instance $inst [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]]
        [$inst findITerm SE] connect $scan_en
        lappend rebuilt $inst
    }
    dict set scan_flops $quarter $rebuilt
}

# Every other flop must already have a scan input
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [dict exists $counter_flops [$inst getName]]} continue
    if {![regexp {^(SDFH|ICG)} [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Clock gates open in shift
# Gates that synthesis inferred get scan_en as test enable. The control gate
# (test_mode) and the phase gates are left as they are.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_ctrl_clock_gate.* [$inst getName]] || \
        [string match u_test_clkgen.* [$inst getName]]} continue
    detach [$inst findITerm SE]
    [$inst findITerm SE] connect $scan_en
    incr gate_count
}
puts "scan: $gate_count inferred clock gates enabled by scan_en"

# =============================================================================
# Locations
# =============================================================================
# A plain global placement gives the flops a location for the stitching.
global_placement -density $scan_place_density

set tiles {}
foreach inst [$block getInsts] {
    if {[regexp {^g_tile\\?\[([0-9])\\?\]\.u_tile$} [$inst getName] -> index]} {
        dict set tiles $index $inst
    }
}
if {[dict size $tiles] != 8} {
    error "scan: [dict size $tiles] tiles found, 8 expected"
}

set phase_clock NULL
foreach inst [$block getInsts] {
    if {[regexp {^u_test_clkgen\.u_phase_gate\\?\[0\\?\]} [$inst getName]] && \
        [string match ICG* [[$inst getMaster] getName]]} {
        set phase_clock [[$inst findITerm GCLK] getNet]
    }
}
if {$phase_clock eq "NULL"} {
    error "scan: no phase 0 gate in u_test_clkgen"
}

# Tile segment lengths from the tile's own chain report, lock-up latch left out
set tile_segments {}
set stream [open $tile_chain_report]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 2} { error "scan: $tile_chain_report: unparsed line: $line" }
    lassign $line segment name
    if {![string match scan_lockup_* $name]} { dict incr tile_segments $segment }
}
close $stream
if {[lsort [dict keys $tile_segments]] ne {0 1 2}} {
    error "scan: $tile_chain_report holds segments [dict keys $tile_segments]"
}

# =============================================================================
# Quarter segments
# =============================================================================
# Each quarter is cut by height into six bands, one for each chain, chain 0
# at the top. The north chains so stay near the north tiles' pins and the
# south chains near the south row. The one-flop remainders rotate over the
# chains from quarter to quarter, so the chain lengths differ by one flop at
# most.
set segments {}
set rotation 0
foreach quarter {3 2 1 0} {
    set members {}
    foreach inst [dict get $scan_flops $quarter] {
        lappend members [list $inst {*}[location $inst]]
    }
    set members [lsort -real -decreasing -index 2 $members]
    set count   [llength $members]
    set first   0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length [expr {$count / $scan_chains}]
        if {($chain - $rotation + $scan_chains) % $scan_chains < $count % $scan_chains} {
            incr length
        }
        dict set segments $quarter $chain [lrange $members $first [expr {$first + $length - 1}]]
        incr first $length
    }
    set rotation [expr {($rotation + $count) % $scan_chains}]
}

# Serpentine order of a band from the pin at `start` towards the pin at
# `finish`, in strips of scan_strip_width across the run, up one strip and
# down the next. The first strip begins on the side of the start pin.
proc serpentine {members start finish} {
    global scan_strip_width
    if {[llength $members] == 0} { return {} }
    set direction [expr {[lindex $finish 0] < [lindex $start 0] ? -1 : 1}]
    set run_min   Inf
    set y_sum     0.0
    foreach member $members {
        lassign $member inst x y
        set run_min [expr {min($run_min, $direction * $x)}]
        set y_sum   [expr {$y_sum + $y}]
    }
    set downward [expr {[lindex $start 1] > $y_sum / [llength $members]}]
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set strip [expr {int(($direction * $x - $run_min) / $scan_strip_width)}]
        set rank  [expr {($strip + $downward) % 2 ? -$y : $y}]
        lappend keyed [list $member $strip $rank]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# =============================================================================
# Chains
# =============================================================================
# Chain c: head flop, then from column 3 to column 0 the tile segment and
# the quarter segment of each column, then the lock-up latch. Chains 0 to 2
# pass the north tiles, 3 to 5 the south tiles.
file mkdir $build/reports
set chain_report [open $build/reports/4_scan_chains.txt w]
set chain_length {}
set chain_parity {}
set chain_wire   {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set segment [expr {$chain % 3}]
    set row     [expr {$chain < 3 ? 0 : 4}]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set port    [$block findBTerm "scan_out\[$chain\]"]

    # Head flop on phase 0
    # It takes scan_in on phase 0 and the first phase 3 flop takes the same
    # bit in that shift cycle, so clusters join in series without a bit lost.
    set head [odb::dbInst_create $block [$db findMaster $scan_head_cell] "scan_head_$chain"]
    [$head findITerm CLK] connect $phase_clock
    [$head findITerm D] connect [$in_port getNet]
    set previous [odb::dbNet_create $block "scan_head_${chain}_q"]
    [$head findITerm QN] connect $previous
    puts $chain_report "$chain head scan_head_$chain"
    set flops  1
    set parity 1
    set wire   0.0
    set here   [location $in_port]

    foreach column {3 2 1 0} {
        set tile [dict get $tiles [expr {$row + $column}]]
        set tile_in  [$tile findITerm "scan_in\[$segment\]"]
        set tile_out [$tile findITerm "scan_out\[$segment\]"]
        detach $tile_in
        $tile_in connect $previous
        if {[$tile_out getNet] eq "NULL"} {
            $tile_out connect [odb::dbNet_create $block "[$tile getName]_scan_out_$segment"]
        }
        set previous [$tile_out getNet]
        set length [dict get $tile_segments $segment]
        puts $chain_report "$chain segment [$tile getName] $segment $length"
        incr flops $length
        set parity [expr {$parity ^ ($length % 2)}]
        set wire   [expr {$wire + abs([lindex $here 0] - [lindex [location $tile_in] 0]) \
                                + abs([lindex $here 1] - [lindex [location $tile_in] 1])}]
        set here   [location $tile_out]

        if {$column > 0} {
            set target [location [[dict get $tiles [expr {$row + $column - 1}]] findITerm "scan_in\[$segment\]"]]
        } else {
            set target [location $port]
        }
        foreach member [serpentine [dict get $segments $column $chain] $here $target] {
            lassign $member inst x y
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
            puts $chain_report "$chain flop [$inst getName]"
            incr flops
            set parity [expr {1 - $parity}]
            set wire   [expr {$wire + abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y)}]
            set here   [list $x $y]
        }
    }

    # Lock-up latch on phase 0 to the scan output
    # It is transparent while phase 0 is low, so scan_out changes once a
    # shift cycle, after phase 0 falls.
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { detach $iterm }
    }
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] "scan_lockup_$chain"]
    [$latch findITerm CLK] connect $phase_clock
    [$latch findITerm D] connect $previous
    # The port is driven by a buffer of its own, kept through buffer removal
    set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $latch_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $latch_net
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    puts $chain_report "$chain lockup scan_lockup_$chain"
    set wire [expr {$wire + abs([lindex $here 0] - [lindex [location $port] 0]) \
                          + abs([lindex $here 1] - [lindex [location $port] 1])}]

    dict set chain_length $chain $flops
    dict set chain_parity $chain $parity
    dict set chain_wire   $chain $wire
}
close $chain_report

# Supplies of the new cells
global_connect

# =============================================================================
# Reports
# =============================================================================
# Lengths count flops, the head and the tiles' flops included. Chain balance
# is (max - min) / max, quarter balance the largest distance from the mean
# over the mean. The wire is the Manhattan sum from pin to pin at the global
# placement.
proc spread {values} {
    set top [tcl::mathfunc::max {*}$values]
    return [expr {100.0 * ($top - [tcl::mathfunc::min {*}$values]) / $top}]
}

proc from_mean {values} {
    set mean [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
    set far 0.0
    foreach value $values { set far [expr {max($far, abs($value - $mean))}] }
    return [expr {100.0 * $far / $mean}]
}

set report [open $build/reports/4_scan_segments.txt w]
set registers {}
foreach quarter $quarters {
    set count [llength [dict get $scan_flops $quarter]]
    lappend registers $count
    puts $report [format "%-24s %10d" "quarter_$quarter registers" $count]
}
puts $report [format "%-24s %10.1f %%" "quarter from mean" [from_mean $registers]]
puts $report [format "%-24s %10d" "phase counter flops" [dict size $counter_flops]]
puts $report ""
dict for {segment length} $tile_segments {
    puts $report [format "%-24s %10d" "tile segment_$segment" $length]
}
puts $report ""
puts $report [format "%-24s %10s %10s %10s %10s %10s %10s %10s" \
                     chain quarter_3 quarter_2 quarter_1 quarter_0 flops inverted wire_um]
dict for {chain flops} $chain_length {
    set row [format "%-24s" "chain_$chain"]
    foreach quarter {3 2 1 0} {
        append row [format " %10d" [llength [dict get $segments $quarter $chain]]]
    }
    append row [format " %10d %10d %10.0f" $flops [dict get $chain_parity $chain] [dict get $chain_wire $chain]]
    puts $report $row
}
set length_spread [spread [dict values $chain_length]]
puts $report [format "%-24s %10.2f %%" "chain spread" $length_spread]
close $report
puts [exec cat $build/reports/4_scan_segments.txt]

if {$length_spread > 100 * $scan_length_spread} {
    error "scan: chain lengths spread by [format %.2f $length_spread] %, [expr {100 * $scan_length_spread}] % allowed"
}

write_db $build/4_scan.odb
