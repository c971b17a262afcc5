# =============================================================================
# column3_timing.tcl
# Column 3 load request and return legs at SS
# =============================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

proc fail {message} {
    puts "column3: FAIL, $message"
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

set database    [setting COLUMN3_DB]
set tile_views  [setting COLUMN3_VIEWS]
set report_file [setting COLUMN3_REPORT]
set sdc_file    [setting COLUMN3_SDC constraints/pfc_cluster_func.sdc]
set parasitics  [setting COLUMN3_PARASITICS placement]
set clocks      [setting COLUMN3_CLOCKS propagated]
set lib_dir     $platform_dir/lib/NLDM

foreach input [list $database $sdc_file $tile_views/pfc_tile_SS.lib] {
    if {![file exists $input]} { fail "no file $input" }
}
if {$clocks ni {propagated ideal}} { fail "COLUMN3_CLOCKS is $clocks, not propagated or ideal" }

# =============================================================================
# Design
# =============================================================================
read_db $database
read_platform_liberty SS
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $tile_views/pfc_tile_SS.lib
source $platform_dir/setRC.tcl

if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Extracted parasitics of the routed level, or an estimate
switch -- $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        if {![file exists $parasitics]} { fail "no SPEF $parasitics" }
        read_spef $parasitics
    }
}

# =============================================================================
# Legs
# =============================================================================
# Request leg (load cycle 1): the tile's request register, through its
# ld_req_* pins, into the FIFO beside the banks. Return leg (cycle 4): the
# bank read registers through the 8:1 mux into the response register beside
# the column. Tile edge (cycle 5): the response register into the tile's
# data register.
proc tile_instance {index} {
    foreach inst [get_cells -filter "ref_name == pfc_tile" *] {
        if {[get_full_name $inst] eq "g_tile\[$index\].u_tile"} {
            return $inst
        }
    }
    fail "no instance g_tile\[$index\].u_tile"
}

proc registers {pattern} {
    set found {}
    foreach reg [all_registers -cells] {
        if {[string match $pattern [get_full_name $reg]]} {
            lappend found $reg
        }
    }
    if {![llength $found]} { fail "no registers match $pattern" }
    return $found
}

# The timer frees its paths at the next search, so each is read at once
proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        fail "no timed path for $args"
    }
    set path [lindex $paths 0]
    return [dict create \
                slack      [get_property $path slack] \
                arrival    [get_property [lindex [get_property $path points] end] arrival] \
                startpoint [get_full_name [get_property $path startpoint]] \
                endpoint   [get_full_name [get_property $path endpoint]] \
                from       [get_property $path startpoint] \
                to         [get_property $path endpoint]]
}

set bank_registers [registers {u_xbar.g_bank\[[0-7]\].read_data*}]
set legs {}
foreach tile {3 7} {
    set inst     [tile_instance $tile]
    set requests [get_pins -of_objects $inst -filter "name =~ ld_req_*"]
    set returns  [get_pins -of_objects $inst -filter "name =~ ld_rsp_*"]
    set fifo     [registers "u_xbar.g_tile\\\[$tile\\\].entry*"]
    set fifo     [concat $fifo [registers "u_xbar.g_tile\\\[$tile\\\].write_pointer*"]]
    set response [registers "u_xbar.g_tile\\\[$tile\\\].response_*"]

    lappend legs [list $tile request [worst_path -through $requests -to $fifo]]
    lappend legs [list $tile return  [worst_path -from $bank_registers -to $response]]
    lappend legs [list $tile edge    [worst_path -from $response -through $returns]]
}

# =============================================================================
# Report
# =============================================================================
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "column 3 load legs of [file tail $database], SS, [file tail $sdc_file]"
puts $report [format "%-14s %s" parasitics $parasitics]
puts $report [format "%-14s %s" clocks $clocks]
puts $report ""
puts $report [format "%-6s %-9s %10s %10s  %-44s %s" tile leg "slack ps" "arrival ps" startpoint endpoint]
set verdict PASS
set summary {}
foreach leg $legs {
    lassign $leg tile name path
    set slack   [dict get $path slack]
    set arrival [dict get $path arrival]
    set start   [dict get $path startpoint]
    set end     [dict get $path endpoint]
    puts $report [format "%-6s %-9s %10.1f %10.1f  %-44s %s" $tile $name $slack $arrival $start $end]
    lappend summary [format "tile %s %s %.1f ps" $tile $name $slack]
    if {$slack < 0} { set verdict FAIL }
}
puts $report ""
close $report

foreach leg $legs {
    lassign $leg tile name path
    report_checks -path_delay max -format full_clock_expanded -fields {input_pin slew capacitance} \
                  -digits 1 -from [dict get $path from] -to [dict get $path to] \
                  >> $report_file
}

puts "column3: $verdict, [join $summary {, }] ($parasitics parasitics, $clocks clocks)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
