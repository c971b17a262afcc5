# =============================================================================
# check_floorplan.tcl
# Placed cluster against its floorplan targets
# =============================================================================
# The database is CLUSTER_CHECK_DB, by default the placed one. Every failed
# rule prints one line, and any failure exits with status 1.

source [file join [file dirname [info script]] settings.tcl]

set database $build/5_place.odb
if {[info exists ::env(CLUSTER_CHECK_DB)]} {
    set database $::env(CLUSTER_CHECK_DB)
}
read_db $database

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Instances of a master by the first index in their names
proc instances_by_index {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

set max_channel 12.0
set tsv_size    40.0
set layers      {M1 M2 M3 M4 M5 M6 M7}

# =============================================================================
# Flow settings
# =============================================================================
if {$signal_min ne "M2" || $signal_max ne "M7"} {
    fail "signal layers are $signal_min to $signal_max, not M2 to M7"
}

# =============================================================================
# Tiles
# =============================================================================
# Eight tiles, tile t in column t mod 4, north row R0 for t below 4, south
# row MX, all on one row height, channels at most 12 um
set tiles [instances_by_index pfc_tile]
if {[dict size $tiles] != 8} {
    fail "[dict size $tiles] tiles, not 8"
}
set rows {north {} south {}}
dict for {index inst} $tiles {
    set row    [expr {$index < 4 ? "north" : "south"}]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orient} {
        fail "tile $index is [$inst getOrient], not $orient"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "tile $index is not fixed"
    }
    dict lappend rows $row [list [[$inst getBBox] xMin] $index $inst]
}
set north_y0 {}
foreach row {north south} {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    set column 0
    set previous {}
    foreach entry $sorted {
        lassign $entry x index inst
        if {$index % 4 != $column} {
            fail "tile $index is in column $column of the $row row, not [expr {$index % 4}]"
        }
        set box [$inst getBBox]
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            if {$gap > $max_channel || $gap < 0} {
                fail [format "channel of %.3f um between columns %d and %d of the %s row" \
                          $gap [expr {$column - 1}] $column $row]
            }
            if {[$box yMin] != [$previous yMin]} {
                fail "tile $index is off its row"
            }
        }
        set previous $box
        incr column
    }
}
set north_box [[dict get $tiles 0] getBBox]
set south_box [[dict get $tiles 4] getBBox]
set spine_y0  [$south_box yMax]
set spine_y1  [$north_box yMin]

# =============================================================================
# Memories
# =============================================================================
# Banks in mirrored pairs with their pin edges facing a shared gap: bank 2k
# is MY, bank 2k+1 R0 and east of it. Program memories likewise, upright.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach master {fakeregfile_128x64 fakeram_256x64} {
    set macros [instances_by_index $master]
    dict for {index inst} $macros {
        set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $orient} {
            fail "$master $index is [$inst getOrient], not $orient"
        }
        set box [$inst getBBox]
        if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
            fail "$master $index lies outside the spine"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            fail "$master $index is off the manufacturing grid"
        }
        if {$index % 2 == 1} {
            set partner [[dict get $macros [expr {$index - 1}]] getBBox]
            if {[$partner xMax] >= [$box xMin]} {
                fail "$master [expr {$index - 1}] and $index do not face a shared gap"
            }
        }
    }
}

# =============================================================================
# Rows
# =============================================================================
# Cells go in the spine, and in the south channel of the control pins only
set pin_channel_x0 [[[dict get $tiles 5] getBBox] xMax]
set pin_channel_x1 [[[dict get $tiles 6] getBBox] xMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_spine   [expr {[$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
    set in_channel [expr {[$box xMin] >= $pin_channel_x0 && [$box xMax] <= $pin_channel_x1 &&
                          [$box yMax] <= $spine_y0}]
    if {!$in_spine && !$in_channel} {
        fail "row [$row getName] lies outside the spine and the control pins' channel"
    }
}

# =============================================================================
# TSV field
# =============================================================================
# One 40 x 40 um placement blockage over the channel between columns 2 and 3,
# against the north row, off centre, with obstructions on M1 to M7
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    fail "[llength $blockages] placement blockages, not the TSV field alone"
}
set tsv [[lindex $blockages 0] getBBox]
lassign [list [$tsv xMin] [$tsv yMin] [$tsv xMax] [$tsv yMax]] tsv_x0 tsv_y0 tsv_x1 tsv_y1
if {abs([um [$tsv getDX]] - $tsv_size) > 0.01 || abs([um [$tsv getDY]] - $tsv_size) > 0.01} {
    fail [format "TSV field is %.3f x %.3f um" [um [$tsv getDX]] [um [$tsv getDY]]]
}
set channel_x0 [[[dict get $tiles 2] getBBox] xMax]
set channel_x1 [[[dict get $tiles 3] getBBox] xMin]
if {$tsv_x0 > $channel_x0 || $tsv_x1 < $channel_x1} {
    fail "TSV field does not cover the channel between columns 2 and 3"
}
if {$tsv_y1 != $spine_y1} {
    fail "TSV field is not against the north row"
}
set die [$block getDieArea]
if {abs(($tsv_x0 + $tsv_x1) - ([$die xMin] + [$die xMax])) < 2 * $dbu} {
    fail "TSV field is centred on the die"
}

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $tsv_x0 && [$box yMin] <= $tsv_y0 && [$box xMax] >= $tsv_x1 && [$box yMax] >= $tsv_y1} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach layer $layers {
    if {$layer ni $covered} {
        fail "no routing obstruction on $layer over the TSV field"
    }
}

# Cells
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $tsv_x0 $tsv_y0 $tsv_x1 $tsv_y1]} {
        fail "[$inst getName] lies in the TSV field"
    }
}

# Metal below M8: supply and signal wires, vias and pins
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                set layer [$via getBottomLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] in $layers && [overlaps $wire $tsv_x0 $tsv_y0 $tsv_x1 $tsv_y1]} {
                fail "[$net getName] has [$layer getName] metal in the TSV field"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer in $layers && [overlaps $shape $tsv_x0 $tsv_y0 $tsv_x1 $tsv_y1]} {
                fail "[$net getName] is routed on $layer through the TSV field"
                break
            }
        }
    }
}

# Bumps: no feed point within half a pad of the field
set bump_file [file join [file dirname [info script]] bumps.toml]
set reach     [expr {8.0 * $dbu}]
set points    0
foreach line [split [exec cat $bump_file] \n] {
    if {![regexp {\["M[0-9]", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} continue
    incr points
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    if {$x > $tsv_x0 - $reach && $x < $tsv_x1 + $reach && $y > $tsv_y0 - $reach && $y < $tsv_y1 + $reach} {
        fail "bump feed point at [um $x] [um $y] um lies over the TSV field"
    }
}
if {$points == 0} {
    fail "no bump feed points in $bump_file"
}

# Supply pins: M9 pins at the bumps, and every feed point on a pin of its net
foreach net_name {VDD VSS} {
    set boxes {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "$net_name pin on [[$box getTechLayer] getName], not M9"
                }
                lappend boxes $box
            }
        }
    }
    if {![llength $boxes]} {
        fail "$net_name has no pin"
        continue
    }
    set section ""
    foreach line [split [exec cat $bump_file] \n] {
        regexp {^sources\.(\S+)\s*=} $line -> section
        if {$section ne $net_name} continue
        if {![regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} continue
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set on_pin 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set on_pin 1
                break
            }
        }
        if {!$on_pin} {
            fail "$net_name feed point at [um $x] [um $y] um lies on no $net_name pin"
        }
    }
}

# =============================================================================
# Pins
# =============================================================================
# Ingest on the west edge and verdicts on the east edge, both across the
# spine; everything else on the south edge in the middle channel, between
# columns 1 and 2. No pin above the signal layers.
set middle_x0 [[[dict get $tiles 5] getBBox] xMax]
set middle_x1 [[[dict get $tiles 6] getBBox] xMin]
set top_level [[[[ord::get_db] getTech] findLayer $signal_max] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box  [$bterm getBBox]
    if {[string match s_axis_* $name]} {
        set side west
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
    } elseif {[string match m_verdict_* $name]} {
        set side east
        set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
    } else {
        set side south
        set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $middle_x0 && [$box xMax] <= $middle_x1}]
    }
    if {!$ok} {
        fail "pin $name is not on its $side edge segment"
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin $name lies above $signal_max"
            }
        }
    }
}

# =============================================================================
# Verdict
# =============================================================================
if {$failures > 0} {
    puts "check_floorplan: $failures failure(s) in $database"
    exit 1
}
puts "check_floorplan: PASS $database"
