# =============================================================================
# shift_ir.tcl
# Static IR drop in scan shift at 1.25 times shift power
# =============================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

proc fail {message} {
    puts "ir: FAIL, $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc require {path} {
    if {![file exists $path]} { fail "no file $path" }
    return $path
}

set step        [setting IR_STEP]
set level       [setting IR_LEVEL]
set database    [require [setting IR_DB]]
set work        [setting IR_WORK]
set lib_dir     $platform_dir/lib/NLDM
file mkdir $work

if {$level ni {pfc_tile pfc_cluster}} { fail "level $level is not pfc_tile or pfc_cluster" }
if {$step ni {power feeds grid}} { fail "step $step is not power, feeds or grid" }

# -----------------------------------------------------------------------------
# Conditions
# -----------------------------------------------------------------------------
# Power is taken at TT, as for the sign-off's drop. Each flip-flop clocks
# once a 10 ns shift cycle, and half of them toggle in each.
set power_corner   TT
set supply         0.7
set power_scale    1.25
set toggle_rate    0.5
set shift_cycle_ps 10000
set limit_pct      [dict get {pfc_tile 0.6 pfc_cluster 2.4} $level]

# The macros' assumed powers are taken whole in shift. Their wrappers hold
# the chip enables low, but the figures are not split into leakage, clock
# and access power, so no smaller share can be shown.
set macro_power_w  [dict create fakeregfile_128x64 1.5e-3 fakeram_256x64 0.5e-3]
set macro_share    1.0

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Power
# =============================================================================
if {$step eq "power"} {
    read_platform_liberty $power_corner
    if {$level eq "pfc_cluster"} {
        set views [setting IR_VIEWS]
        read_liberty [require $lib_dir/fakeregfile_128x64.lib]
        read_liberty [require $lib_dir/fakeram_256x64.lib]
        read_liberty [require $views/pfc_tile_$power_corner.lib]
        read_sdc constraints/pfc_cluster_shift.sdc
    } else {
        set mode shift
        read_sdc constraints/pfc_tile.sdc
    }
    source $platform_dir/setRC.tcl
    set spef [setting IR_SPEF none]
    if {$spef eq "none"} {
        estimate_parasitics -placement
    } else {
        read_spef [require $spef]
    }

    # Shift activity
    # The tester holds the functional inputs. Scan inputs and every register
    # output toggle at the shift rate, and the clocks follow the SDC. Rates
    # are given as densities, because set_power_activity scales -activity
    # by the shortest clock period of the mode (test_clk) whatever -clock
    # names.
    set density [expr {$toggle_rate / $shift_cycle_ps}]
    set_power_activity -input -density 0
    set_power_activity -input_ports [get_ports scan_in*] -density $density
    set outputs {}
    foreach reg [all_registers -cells] {
        foreach pin [get_pins -of_objects $reg -filter "direction == output"] {
            lappend outputs $pin
        }
    }
    if {![llength $outputs]} { fail "no register outputs in $database" }
    set_power_activity -pins $outputs -density $density

    # Instance powers, in watts at 1.0 times shift power
    set scene [sta::cmd_scene]
    set out [open $work/${level}_power.csv w]
    puts $out "instance,master,power_w"
    set total 0.0
    set counted 0
    foreach inst [get_cells *] {
        if {[get_property $inst liberty_cell] eq "NULL"} continue
        set power [lindex [sta::instance_power $inst $scene] 3]
        if {$power <= 0} continue
        set db_inst [sta::sta_to_db_inst $inst]
        set master  [[$db_inst getMaster] getName]
        puts $out "[$db_inst getName],$master,$power"
        if {[dict exists $macro_power_w $master] || $master eq "pfc_tile"} continue
        set total [expr {$total + $power}]
        incr counted
    }
    close $out
    report_power > $work/${level}_power.rpt
    puts [format "ir: %s shift power %.3f mW over %d logic cells at %s, %d register outputs at %.2f a shift cycle" \
              $level [expr {$total * 1e3}] $counted $power_corner [llength $outputs] $toggle_rate]
    exit 0
}

# =============================================================================
# Feed points of the tile
# =============================================================================
# Run on the cluster database. A feed point lies wherever an M7 strap of
# the top crosses an M6 supply pin of a tile, in the tile's own
# coordinates. North tiles are R0 and south tiles MX.
if {$step eq "feeds"} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pfc_tile"} { lappend tiles $inst }
    }
    if {[llength $tiles] != 8} { fail "[llength $tiles] pfc_tile instances in $database" }

    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { fail "no net $net_name" }

        # Top straps on M7
        set straps {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] ne "M7"} continue
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
        if {![llength $straps]} { fail "no M7 straps of $net_name" }

        foreach inst $tiles {
            set name    [$inst getName]
            set box     [$inst getBBox]
            set x0      [$box xMin]
            set y0      [$box yMin]
            set height  [$box getDY]
            set orient  [$inst getOrient]
            if {$orient ni {R0 MX}} { fail "$name is placed $orient" }

            # Tile M6 pins in die coordinates
            set pins {}
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getName] ne $net_name} continue
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[[$shape getTechLayer] getName] ne "M6"} continue
                        set low  [expr {$orient eq "R0" ? [$shape yMin] : $height - [$shape yMax]}]
                        set high [expr {$orient eq "R0" ? [$shape yMax] : $height - [$shape yMin]}]
                        lappend pins [list [expr {$x0 + [$shape xMin]}] [expr {$y0 + $low}] \
                                           [expr {$x0 + [$shape xMax]}] [expr {$y0 + $high}]]
                    }
                }
            }
            if {![llength $pins]} { fail "$name has no M6 pin of $net_name" }

            # Crossings, back in the tile's coordinates
            set points {}
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                foreach pin $pins {
                    lassign $pin px0 py0 px1 py1
                    set ix0 [expr {max($sx0, $px0)}]
                    set ix1 [expr {min($sx1, $px1)}]
                    set iy0 [expr {max($sy0, $py0)}]
                    set iy1 [expr {min($sy1, $py1)}]
                    if {$ix0 >= $ix1 || $iy0 >= $iy1} continue
                    set x [expr {($ix0 + $ix1) / 2.0 - $x0}]
                    set y [expr {($iy0 + $iy1) / 2.0 - $y0}]
                    if {$orient eq "MX"} { set y [expr {$height - $y}] }
                    lappend points [format "%.4f,%.4f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
                }
            }
            if {![llength $points]} { fail "no M7 strap of $net_name crosses $name" }
            if {![regexp {\[([0-9]+)\\?\]} $name -> index]} { fail "no index in $name" }
            set out [open $work/feeds_tile${index}_$net_name.csv w]
            puts $out [join [lsort -unique $points] "\n"]
            close $out
            puts "ir: tile $index $net_name, [llength [lsort -unique $points]] feed points"
        }
    }
    exit 0
}

# =============================================================================
# Grid
# =============================================================================
if {$step eq "grid"} {
    set net_name [setting IR_NET]
    set report_file [setting IR_REPORT]
    if {$net_name ni {VDD VSS}} { fail "net $net_name is not VDD or VSS" }

    # The solver adds the timer's power of every cell with a Liberty cell to
    # the powers given below, so only the kit's SRAM-flavour buffers are
    # read, which no cell of the design uses. They set the units of the
    # layer figures.
    read_liberty [require $lib_dir/asap7sc7p5t_INVBUF_SRAM_${power_corner}_nldm_220122.lib.gz]
    foreach inst [get_cells *] {
        if {[get_property $inst liberty_cell] ne "NULL"} {
            fail "[get_full_name $inst] uses an SRAM-flavour cell, whose power the solver would count twice"
        }
    }
    source $platform_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance. They take M7's sheet
    # resistance, 0.4 ohm a square at their 0.04 um width.
    set_layer_rc -layer M8 -resistance 1.0e-2
    set_layer_rc -layer M9 -resistance 1.0e-2
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0

    # Supply pins left unconnected take no current in the solver, so every
    # cell must be on both nets. A development run may connect them here.
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no net $net_name in $database" }
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne [$net getSigType]} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]
            }
        }
    }
    set connected_here 0
    if {[llength $loose]} {
        if {![setting IR_CONNECT 0]} {
            fail "[llength $loose] cells with $net_name unconnected, first [lrange $loose 0 2]"
        }
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
        global_connect
        set connected_here [llength $loose]
        puts "ir: $connected_here cells had $net_name unconnected, connected in this session (development run)"
    }

    # Instance powers
    set powers [open [require [setting IR_POWERS]]]
    gets $powers
    set logic_w 0.0
    set cells 0
    while {[gets $powers line] >= 0} {
        lassign [split $line ,] name master power
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "$name of the power file is not in $database" }
        if {[dict exists $macro_power_w $master] || $master eq "pfc_tile"} continue
        set_pdnsim_inst_power -inst $name -power [expr {$power_scale * $power}]
        set logic_w [expr {$logic_w + $power}]
        incr cells
    }
    close $powers
    if {$cells == 0} { fail "no instance power in [setting IR_POWERS]" }

    set macro_w 0.0
    set tile_w  0.0
    # Each tile copy draws the tile's own shift power through its M6 pins
    set tile_power 0.0
    if {$level eq "pfc_cluster"} {
        set tile_powers [open [require [setting IR_TILE_POWERS]]]
        gets $tile_powers
        while {[gets $tile_powers line] >= 0} {
            set tile_power [expr {$tile_power + [lindex [split $line ,] 2]}]
        }
        close $tile_powers
        if {$tile_power <= 0} { fail "no tile power in [setting IR_TILE_POWERS]" }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power_w $master]} {
            set power [expr {$macro_share * [dict get $macro_power_w $master]}]
            set macro_w [expr {$macro_w + $power}]
        } elseif {$master eq "pfc_tile"} {
            set power $tile_power
            set tile_w [expr {$tile_w + $power}]
        } else {
            continue
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_scale * $power}]
    }
    set total_w [expr {$power_scale * ($logic_w + $macro_w + $tile_w)}]

    # Feed points: bump points on the M9 straps from the bump list at the
    # top, M7 strap crossings for the tile. Each source square is a strap
    # wide, and the solver takes the grid nodes inside it, else the nearest.
    set feed_file [require [setting IR_FEEDS]]
    set feed_size [dict get {pfc_tile 0.544 pfc_cluster 1.6} $level]
    set voltage   [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set feeds     [open $feed_file]
    set vsrc_file $work/${level}_$net_name.vsrc
    set vsrc      [open $vsrc_file w]
    set points    0
    set section   ""
    while {[gets $feeds line] >= 0} {
        if {[string match *.toml $feed_file]} {
            if {[regexp {^sources\.(\S+)\s*=} $line -> section]} continue
            if {$section ne $net_name} continue
            if {![regexp {^\s*\[\s*"M9"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]} $line -> x y]} continue
        } elseif {![regexp {^\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*$} $line -> x y]} {
            fail "unread line in $feed_file: $line"
        }
        puts $vsrc "$x, $y, $feed_size, $voltage"
        incr points
    }
    close $feeds
    close $vsrc
    if {$points == 0} { fail "no feed points of $net_name in $feed_file" }

    # Each point must lie on a strap of the net's top layer, else the list
    # is stale
    set top_layer [dict get {pfc_tile M6 pfc_cluster M9} $level]
    set top_shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
            lappend top_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set vsrc [open $vsrc_file]
    while {[gets $vsrc line] >= 0} {
        lassign [split $line ,] x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set on_strap 0
        foreach shape $top_shapes {
            lassign $shape sx0 sy0 sx1 sy1
            if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} { fail "feed point ([string trim $line]) is on no $top_layer strap of $net_name" }
    }
    close $vsrc

    set voltage_file $work/${level}_$net_name.voltage.csv
    utl::teeStringBegin
    set code [catch {
        analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltage_file \
                           -error_file $work/${level}_$net_name.errors
    } result]
    set solver_log [utl::teeStringEnd]
    if {$code} { fail "analyze_power_grid on $net_name: $result" }

    regexp {Worstcase IR drop: *([-0-9.e+]+) V} $solver_log -> grid_drop
    regexp {Total power *: *([-0-9.e+]+) W} $solver_log -> solver_power
    if {![info exists grid_drop] || ![info exists solver_power]} {
        fail "no IR report for $net_name in the solver's output"
    }

    # Worst cell terminal
    set worst_drop -1.0
    set voltages [open $voltage_file]
    gets $voltages
    set terminals 0
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] inst_name terminal layer x y node_voltage
        incr terminals
        set drop [expr {$net_name eq "VDD" ? $supply - $node_voltage : $node_voltage}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_place [list $inst_name $x $y $layer]
        }
    }
    close $voltages
    if {$terminals == 0} { fail "no cell terminal in $voltage_file" }

    # Every watt given must reach the grid
    set drop_pct [expr {100.0 * max($grid_drop, $worst_drop) / $supply}]
    set verdict  [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {abs($solver_power - $total_w) > 1e-3 * $total_w} {
        set verdict FAIL
        puts [format "ir: the solver took %.4f mW of the %.4f mW given" [expr {$solver_power * 1e3}] [expr {$total_w * 1e3}]]
    }
    lassign $worst_place inst_name x y layer

    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "shift-mode static drop of $net_name in $level, from $database, fed from $feed_file"
    puts $report ""
    puts $report [format "%-36s %12.4f mW" "logic cells, 1.0 x shift" [expr {$logic_w * 1e3}]]
    puts $report [format "%-36s %12.4f mW" "memories, 1.0 x shift" [expr {$macro_w * 1e3}]]
    puts $report [format "%-36s %12.4f mW" "tiles, 1.0 x shift" [expr {$tile_w * 1e3}]]
    puts $report [format "%-36s %12.4f mW" "analysed, $power_scale x shift" [expr {$total_w * 1e3}]]
    puts $report [format "%-36s %12.4f mW" "solver total" [expr {$solver_power * 1e3}]]
    puts $report [format "%-36s %12d" "feed points" $points]
    puts $report [format "%-36s %12d" "cells connected in this session" $connected_here]
    puts $report [format "%-36s %12.3f mV" "worst drop in the grid" [expr {$grid_drop * 1e3}]]
    puts $report [format "%-36s %12.3f mV" "worst drop at a cell" [expr {$worst_drop * 1e3}]]
    puts $report [format "%-36s %12s" "worst cell" "$inst_name at ($x, $y) um on $layer"]
    puts $report [format "%-36s %12.3f %% (limit %.1f %%)" "drop of $supply V" $drop_pct $limit_pct]
    puts $report ""
    puts $report $solver_log
    close $report

    puts [format "ir: %s, %s %s drop %.3f mV = %.3f%% of %.2f V (limit %.1f%%), worst at %s (%s, %s) um, %.3f mW analysed, fed from %s" \
              $verdict $level $net_name [expr {max($grid_drop, $worst_drop) * 1e3}] $drop_pct $supply $limit_pct \
              $inst_name $x $y [expr {$total_w * 1e3}] [file tail $feed_file]]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
