# =============================================================================
# clock_report.tcl
# Utilization, clock insertion delay and skew of one level
# =============================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

proc fail {message} {
    puts "clock: FAIL, $message"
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

# Output of a report command, which must not fail
proc captured {body} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    if {$code} { fail "$body: $result" }
    return $text
}

set database    [setting CLOCK_DB]
set level       [setting CLOCK_LEVEL]
set corner      [setting CLOCK_CORNER]
set mode        [setting CLOCK_MODE]
set tree        [setting CLOCK_TREE built]
set report_file [setting CLOCK_REPORT]
set lib_dir     $platform_dir/lib/NLDM

if {$level ni {pfc_tile pfc_cluster}} { fail "level $level is not pfc_tile or pfc_cluster" }
if {$corner ni {SS FF}} { fail "corner $corner is not SS or FF" }
if {$mode ni {func capture shift}} { fail "mode $mode is not func, capture or shift" }
if {$tree ni {built ideal}} { fail "CLOCK_TREE is $tree, not built or ideal" }
if {![file exists $database]} { fail "no database $database" }

# A leaf net of a built tree drives a cluster of sinks, never more than this
set leaf_limit 64

# =============================================================================
# Design
# =============================================================================
read_db $database
read_platform_liberty $corner
if {$level eq "pfc_cluster"} {
    set views [setting CLOCK_VIEWS]
    if {![file exists $views/pfc_tile_$corner.lib]} { fail "no tile view $views/pfc_tile_$corner.lib" }
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $views/pfc_tile_$corner.lib
    set sdc_file constraints/pfc_cluster_$mode.sdc
} else {
    set sdc_file constraints/pfc_tile.sdc
}
source $platform_dir/setRC.tcl

if {$tree eq "built"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
estimate_parasitics -placement

# =============================================================================
# Utilization
# =============================================================================
# Standard cells include taps and fill. Without macros, the area of the
# macros and of placement blockages is taken off the core.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set keep_out   0.0
foreach blockage [$block getBlockages] {
    set box      [$blockage getBBox]
    set keep_out [expr {$keep_out + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
}
set with_macros    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set without_macros [expr {100.0 * $cell_area / ($core_area - $macro_area - $keep_out)}]

# =============================================================================
# Clock tree
# =============================================================================
# Register clock pins by the net that drives them. A net with more sinks
# than a leaf cluster means no tree was built.
set sinks_by_net [dict create]
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    dict incr sinks_by_net [get_full_name $net]
}
set largest_net  ""
set largest_size 0
dict for {net size} $sinks_by_net {
    if {$size > $largest_size} {
        set largest_net  $net
        set largest_size $size
    }
}
if {$tree eq "built"} {
    if {$largest_size > $leaf_limit} {
        fail "no clock tree in $database: $largest_net drives $largest_size register clock pins"
    }
    set_propagated_clock [all_clocks]
}

# Latency of every clock over its sinks, rise to rise. Ideal clocks have
# none, and the timer's figures for an unbuffered net mean nothing.
set latency_report ""
set clock_rows {}
if {$tree eq "built"} {
    set latency_report [captured { report_clock_latency -digits 1 }]
    set current ""
    set edge ""
    foreach line [split $latency_report "\n"] {
        if {[regexp {^Clock (\S+)} $line -> current]} {
            set edge ""
            continue
        }
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set edge "$from$to"
            continue
        }
        if {$edge ne "riserise"} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
            dict set clock_rows $current low $low
            dict set clock_rows $current high $high
        } elseif {[regexp {^\s*(-?[0-9.]+) skew$} $line -> skew]} {
            dict set clock_rows $current skew $skew
        }
    }
}

set clocks {}
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set count [llength [all_registers -clock $name -clock_pins]]
    if {$count == 0} continue
    if {$tree eq "ideal"} {
        lappend clocks [list $name $count ideal ideal ideal]
        continue
    }
    if {![dict exists $clock_rows $name skew]} {
        fail "no latency reported for $name"
    }
    lappend clocks [list $name $count [dict get $clock_rows $name low] \
                        [dict get $clock_rows $name high] [dict get $clock_rows $name skew]]
}
if {![llength $clocks]} { fail "no clock reaches a register in $mode" }

# =============================================================================
# Report
# =============================================================================
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clocks of $level, $corner, $mode, from $database"
puts $report ""
puts $report [format "%-36s %10.1f um2" "core area" $core_area]
puts $report [format "%-36s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-36s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-36s %10.1f um2" "placement blockage" $keep_out]
puts $report [format "%-36s %10.1f %%" "utilization with macros" $with_macros]
puts $report [format "%-36s %10.1f %%" "utilization without macros" $without_macros]
puts $report [format "%-36s %10s" "largest register clock net" $largest_size]
puts $report ""
if {$tree eq "ideal"} {
    puts $report "Clocks are ideal: this database has no clock tree, so it has no latency or skew."
    puts $report ""
}
puts $report [format "%-12s %8s %14s %14s %10s" clock sinks "min latency ps" "max latency ps" "skew ps"]
foreach row $clocks {
    puts $report [format "%-12s %8d %14s %14s %10s" {*}$row]
}
puts $report ""
puts $report $latency_report
close $report

puts [format "clock: PASS, %s %s %s, utilization %.1f%% with macros, %.1f%% without" \
          $level $corner $mode $with_macros $without_macros]
foreach row $clocks {
    lassign $row name count low high skew
    if {$tree eq "ideal"} {
        puts [format "clock:   %-10s %6d sinks, ideal clock (no tree, not sign-off)" $name $count]
    } else {
        puts [format "clock:   %-10s %6d sinks, latency %s to %s ps, skew %s ps" $name $count $low $high $skew]
    }
}
