# =============================================================================
# check_floorplan.tcl
# Holds the placed tile to its floorplan and scan targets
# =============================================================================
# openroad -exit -no_init flow/pfc_tile/check_floorplan.tcl, with TILE_DB
# and TILE_SETTINGS naming the database and the settings (defaults: the
# placed tile and flow/pfc_tile/settings.tcl). Exits 1 on any miss.

set database [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/pfc_tile/5_place.odb"}]
set settings [expr {[info exists ::env(TILE_SETTINGS)] ? $::env(TILE_SETTINGS) : "flow/pfc_tile/settings.tcl"}]

# Targets
set target_utilization  58.0
set utilization_band    4.0
set target_aspect       2.0
set aspect_band         0.2
set pin_band            0.60
set highest_layer       M6

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "pass  %-28s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

# Inputs
foreach file [list $database $settings] {
    if {![file exists $file]} {
        puts "FAIL  input                        $file is missing"
        puts "0 passed, 1 failed"
        exit 1
    }
}
source $settings
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set top_level [[$tech findLayer $highest_layer] getRoutingLevel]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
check settings_utilization [expr {abs(100 * $core_utilization - $target_utilization) < 0.5}] \
    "core_utilization $core_utilization"
check settings_aspect [expr {abs($core_aspect - $target_aspect) <= $aspect_band}] \
    "core_aspect $core_aspect"
check settings_pin_side [expr {$pin_side eq "south" && $pin_span <= $pin_band}] \
    "$pin_side, middle [expr {100 * $pin_span}]%"
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set ok [regexp {^(M\d)-(M\d)$} $range -> low high]
    if {$ok} {
        set ok [expr {[$tech findLayer $high] ne "NULL" && [[$tech findLayer $high] getRoutingLevel] <= $top_level}]
    }
    check settings_$name $ok "$range, highest allowed $highest_layer"
}
check settings_top_layer [expr {$top_layer eq $highest_layer}] "top_layer $top_layer"

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check die_aspect [expr {abs($aspect - $target_aspect) <= $aspect_band}] \
    [format "%.3f x %.3f um, %.2f:1" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $aspect]

set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    }
}
set utilization [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "%.1f%% against %.0f +/- %.0f" $utilization $target_utilization $utilization_band]
check taps [expr {$taps > 0}] "$taps tap and end cells"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set low_x  [expr {[$die xMin] + [$die dx] * (1 - $pin_band) / 2}]
set high_x [expr {[$die xMax] - [$die dx] * (1 - $pin_band) / 2}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set ok [llength $boxes]
    foreach box $boxes {
        if {[$box yMin] != [$die yMin] || [$box xMin] < $low_x || [$box xMax] > $high_x
                || [[$box getTechLayer] getRoutingLevel] > $top_level} {
            set ok 0
        }
    }
    if {!$ok} {
        lappend misplaced [$bterm getName]
    }
}
check pins_south_middle [expr {$signal_pins > 0 && ![llength $misplaced]}] \
    "$signal_pins signal pins, [llength $misplaced] off the middle [expr {int(100 * $pin_band)}]% of the south edge [lrange $misplaced 0 4]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
set max_level [$block getMaxRoutingLayer]
check routing_layers [expr {$max_level > 0 && $max_level <= $top_level && $high_shapes == 0}] \
    "highest routing level $max_level, $high_shapes supply shapes above $highest_layer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Every flop is a scan flop, and every chain runs from scan_in[k] through
# flops and buffers to a lock-up latch that drives scan_out[k].
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match SDF* $name]} {
        incr scan_flops
    }
}
check scan_flops [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
    "$scan_flops scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 2]"

# Next scan cell on a net, through buffers
proc next_scan_cell {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            return [list flop $inst]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
            return [list latch $inst]
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
            set onward [next_scan_cell [[$inst findITerm Y] getNet]]
            if {[llength $onward]} {
                return $onward
            }
        }
    }
    return {}
}

set lengths {}
for {set segment 0} {$segment < $scan_segments} {incr segment} {
    set port [$block findBTerm "scan_in\[$segment\]"]
    set length 0
    set ending "no end"
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_scan_cell $net] kind inst
        if {$kind eq "flop"} {
            incr length
            set net [[$inst findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            # The latch drives its port through the port buffer
            set output [[$inst findITerm Q] getNet]
            set ending "latch [$inst getName]"
            for {set hop 0} {$hop < 2 && $output ne "NULL"} {incr hop} {
                foreach bterm [$output getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$segment\]"} {
                        set ending "scan_out\[$segment\]"
                    }
                }
                if {[string match scan_out* $ending]} break
                set onward NULL
                foreach iterm [$output getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                        set ending "buffer [$load getName]"
                        set onward [[$load findITerm Y] getNet]
                    }
                }
                set output $onward
            }
            break
        } else {
            break
        }
    }
    check scan_segment_$segment [expr {$ending eq "scan_out\[$segment\]" && $length > 0}] \
        "$length flops, ends at $ending"
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
check scan_balance [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops && $longest - $shortest <= 1}] \
    "segments [join $lengths {, }] of $scan_flops flops"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
