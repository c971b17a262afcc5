# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching
# =============================================================================

source flow/pfc_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl

read_db $tile_build/3_pdn.odb
read_platform_liberty $timing_corner
set_platform_rules $allow_slvt
set mode func
read_sdc $tile_sdc

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set clock   [[$block findBTerm clk] getNet]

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

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en. SI is left open until the chains are stitched.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set inst [rebuild_instance $inst $scan_master]
    [$inst findITerm SE] connect $scan_en
    lappend scan_flops $inst
}

# Every other flop must already have a scan input.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Clock gates open in shift
# Synthesis ties their test enable low. It goes to scan_en, so every gated
# flop shifts.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_en
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# A plain global placement gives the flops a location. The flops are split
# by x into equal segments, west to east, and each segment is ordered in
# strips of scan_strip_width, up one strip and down the next, so that it
# starts and ends near the south edge where its ports are.
global_placement -density $place_density

set by_x {}
foreach inst $scan_flops {
    set box [$inst getBBox]
    lappend by_x [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                             [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set by_x [lsort -real -index 1 $by_x]
set flop_count [llength $by_x]

set chain_report [open $tile_build/reports/4_scan_chains.txt w]
for {set segment 0} {$segment < $scan_segments} {incr segment} {
    set first [expr {$segment * $flop_count / $scan_segments}]
    set last  [expr {($segment + 1) * $flop_count / $scan_segments - 1}]
    set members [lrange $by_x $first $last]
    set west [lindex $members 0 1]

    # Serpentine order
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set strip [expr {int(($x - $west) / $scan_strip_width)}]
        set rank  [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $inst $strip $rank]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

    # Stitch from the scan input
    set previous [[$block findBTerm "scan_in\[$segment\]"] getNet]
    foreach member $ordered {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
        puts $chain_report "$segment [$inst getName]"
    }

    # Lock-up latch to the scan output
    # It is transparent while the tile clock is low, so the last bit leaves
    # half a period after the phase edge and covers the skew between the
    # tile's tree and the top's tree of the same phase.
    set port [$block findBTerm "scan_out\[$segment\]"]
    set tie  [$port getNet]
    $port disconnect

    # Tie that drove the port, once it drives nothing else
    # Synthesis may have given the tie net the port's name, which the new
    # output net needs.
    if {$tie ne "NULL"} {
        set loads [expr {[llength [$tie getBTerms]] + [llength [$tie getITerms]] - 1}]
        set driver [expr {$loads == 0 ? [[lindex [$tie getITerms] 0] getInst] : "NULL"}]
        if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        } elseif {[$tie getName] eq [$port getName]} {
            $tie rename "[$port getName]_tie"
        }
    }

    set latch  [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$segment"]
    set output [odb::dbNet_create $block [$port getName]]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $previous

    # The latch drives the port through a buffer of known strength, placed
    # and routed with the rest. Added only by the ECO before, it left the
    # routed tile's scan outputs unbuffered whenever the ECO could not route
    # (DRT-1231). Its area, 0.3 um2 a segment, is not in the floorplan's
    # sizing.
    set latch_net [odb::dbNet_create $block "scan_lockup_${segment}_q"]
    [$latch findITerm Q] connect $latch_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$segment"]
    [$buffer findITerm A] connect $latch_net
    [$buffer findITerm Y] connect $output
    $buffer setDoNotTouch 1
    $port connect $output
    puts $chain_report "$segment scan_lockup_$segment"
}
close $chain_report

# Supplies of the new cells
global_connect

# Reports
set report [open $tile_build/reports/4_scan_segments.txt w]
puts $report [format "%-22s %10d" scan_flops $flop_count]
for {set segment 0} {$segment < $scan_segments} {incr segment} {
    set length [expr {($segment + 1) * $flop_count / $scan_segments - $segment * $flop_count / $scan_segments}]
    puts $report [format "%-22s %10d" "segment_$segment" $length]
}
close $report
write_stage_report $tile_build/reports/4_scan.txt

write_db $tile_build/4_scan.odb
