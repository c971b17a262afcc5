# =============================================================================
# flat_timing.tcl
# Flat timing of the cluster and its tiles, one corner and mode
# =============================================================================

proc fail {message} {
    puts "flat: FAIL, $message"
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

set corner       [setting FLAT_CORNER]
set mode         [setting FLAT_MODE]
set cluster_run  [setting FLAT_CLUSTER]
set tile_run     [setting FLAT_TILE]
set report_file  [setting FLAT_REPORT]
set development  [setting FLAT_DEV 0]
set path_count   [setting FLAT_PATHS 10]
set flow_home    [setting FLOW_HOME /opt/orfs/flow]
set lib_dir      $flow_home/platforms/asap7/lib/NLDM
set sdc_file     [setting FLAT_SDC constraints/pfc_cluster_$mode.sdc]

if {$corner ni {SS FF}} { fail "corner $corner is not SS or FF" }
if {$mode ni {func capture shift}} { fail "mode $mode is not func, capture or shift" }

file mkdir [file dirname $report_file]
set log_file [file rootname $report_file].log
log_begin $log_file

# Messages that the kit's Liberty raises on every read
suppress_msg 1212

# =============================================================================
# Libraries
# =============================================================================
# The kit's cells of the corner, then the memories' typical views
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib
foreach library $libraries {
    if {![file exists $library]} { fail "no Liberty $library" }
    read_liberty $library
}

# =============================================================================
# Netlists
# =============================================================================
set tile_netlist    $tile_run/layout/final.v
set cluster_netlist $cluster_run/layout/final.v
foreach netlist [list $tile_netlist $cluster_netlist] {
    if {![file exists $netlist]} { fail "no netlist $netlist" }
}
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design pfc_cluster

# Leaf cells without a Liberty cell are black boxes. Taps are the only
# cells allowed without one, because they have no signal pin.
set tiles      {}
set taps       0
set unlinked   {}
foreach inst [get_cells -hierarchical *] {
    set ref [get_property $inst ref_name]
    if {$ref eq "pfc_tile"} {
        lappend tiles [get_full_name $inst]
        continue
    }
    if {[get_property $inst is_hierarchical]} continue
    if {[get_property $inst liberty_cell] ne "NULL"} continue
    if {[string match TAPCELL_* $ref]} {
        incr taps
        continue
    }
    lappend unlinked "[get_full_name $inst] ($ref)"
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells without a Liberty cell, first [lrange $unlinked 0 4]"
}
if {[llength $tiles] != 8} {
    fail "[llength $tiles] pfc_tile instances in $cluster_netlist, 8 expected"
}
set tiles [lsort -dictionary $tiles]

# =============================================================================
# Parasitics
# =============================================================================
# The cluster's SPEF holds the top's nets and each tile's SPEF the nets of
# one copy. Every net must be annotated in a sign-off run.
set spef_files [list $cluster_run/parasitics/$corner.spef $tile_run/parasitics/$corner.spef]
set spef_present [expr {[file exists [lindex $spef_files 0]] && [file exists [lindex $spef_files 1]]}]
if {!$spef_present && !$development} {
    fail "no SPEF of $corner in $cluster_run/parasitics and $tile_run/parasitics"
}
if {$spef_present} {
    read_spef [lindex $spef_files 0]
    foreach tile $tiles {
        read_spef -path $tile [lindex $spef_files 1]
    }
    report_parasitic_annotation -report_unannotated > [file rootname $report_file].annotation
}

# =============================================================================
# Constraints
# =============================================================================
# A sign-off run has clock trees on both levels. The development run times
# placed levels with ideal clocks.
if {![file exists $sdc_file]} { fail "no SDC $sdc_file" }
if {!$development} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {!$development} {
    set_propagated_clock [all_clocks]
}
log_end

# =============================================================================
# Analysis
# =============================================================================
# The endpoint counts are read after a full search. Without one, sta gave
# 117,727 endpoints for the 81,217 of a searched func run and crashed in
# shift mode.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

set endpoints        [sta::endpoint_count]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations  [sta::endpoint_violation_count min]
set wns              [worst_slack -max]
set tns              [total_negative_slack -max]
set whs              [worst_slack -min]
set ths              [total_negative_slack -min]

# Data pins of every tile copy, for the paths across the boundary
set data_boundary {}
set pin_counts {}
foreach tile $tiles {
    set pins [get_pins -of_objects [get_cells $tile] -filter "name != clk"]
    lappend pin_counts [llength $pins]
    set data_boundary [concat $data_boundary $pins]
}
if {[lindex $pin_counts 0] == 0 || [llength [lsort -unique $pin_counts]] != 1} {
    fail "tile copies have $pin_counts data pins"
}

# =============================================================================
# Report
# =============================================================================
set report [open $report_file w]
puts $report "flat timing of pfc_cluster with [llength $tiles] pfc_tile copies, $corner, $mode"
puts $report ""
puts $report [format "%-34s %s" "cluster netlist" $cluster_netlist]
puts $report [format "%-34s %s" "tile netlist" $tile_netlist]
puts $report [format "%-34s %s" "constraints" $sdc_file]
if {$spef_present} {
    puts $report [format "%-34s %s" "parasitics" [join $spef_files ", "]]
} else {
    puts $report [format "%-34s %s" "parasitics" "none (development run, not sign-off)"]
}
puts $report [format "%-34s %s" "clocks" [expr {$development ? "ideal (development run, not sign-off)" : "propagated"}]]
puts $report [format "%-34s %d" "taps without timing" $taps]
puts $report [format "%-34s %d" "tile data pins" [llength $data_boundary]]
puts $report ""
puts $report [format "%-34s %10.1f ps" "worst setup slack" $wns]
puts $report [format "%-34s %10.1f ps" "total negative setup slack" $tns]
puts $report [format "%-34s %10.1f ps" "worst hold slack" $whs]
puts $report [format "%-34s %10.1f ps" "total negative hold slack" $ths]
puts $report [format "%-34s %10d" "timed endpoints" $endpoints]
puts $report [format "%-34s %10d" "setup violations" $setup_violations]
puts $report [format "%-34s %10d" "hold violations" $hold_violations]
puts $report ""
close $report

# Paths across the tile boundary, then the worst of all
foreach side {max min} {
    report_checks -path_delay $side -through $data_boundary -group_path_count $path_count \
                  -endpoint_path_count 1 -format end >> $report_file
    report_checks -path_delay $side -through $data_boundary -format full_clock_expanded \
                  -fields {input_pin slew capacitance} -digits 1 >> $report_file
}
report_checks -path_delay min_max -format full_clock_expanded -digits 1 >> $report_file
check_setup -verbose -no_clock -unconstrained_endpoints -loops >> $report_file

# =============================================================================
# Verdict
# =============================================================================
# Reading the libraries, netlists, parasitics and constraints may raise no
# warning but the taps' black boxes
set warnings {}
set log [open $log_file]
foreach line [split [read $log] "\n"] {
    if {![regexp {^Warning( [0-9]+)?:} $line]} continue
    if {[regexp {module TAPCELL_\S+ not found} $line]} continue
    lappend warnings $line
}
close $log

set verdict PASS
set reasons {}
if {$wns < 0} { set verdict FAIL ; lappend reasons "setup [format %.1f $wns] ps" }
if {$whs < 0} { set verdict FAIL ; lappend reasons "hold [format %.1f $whs] ps" }
if {$endpoints == 0} { set verdict FAIL ; lappend reasons "no timed endpoint" }
if {[llength $warnings]} {
    set verdict FAIL
    lappend reasons "[llength $warnings] read warnings, first: [lindex $warnings 0]"
}
# Drivers left without parasitics count unless they drive nothing
if {$spef_present} {
    set annotation [open [file rootname $report_file].annotation]
    set lines [split [read $annotation] "\n"]
    close $annotation
    set section ""
    set missing {}
    foreach line $lines {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            if {$section eq "partially unannotated" && $count > 0} {
                lappend missing "$count partially annotated"
            }
            continue
        }
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} continue
        # A top port's net carries the port's name; sta takes only pins
        # for -of_objects
        if {[llength [get_ports -quiet $name]]} {
            set nets [get_nets -quiet $name]
            if {![llength $nets]} {
                lappend missing "$name (no net found)"
                continue
            }
        } else {
            set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
        }
        set loads {}
        foreach net $nets {
            set loads [concat $loads [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        if {[llength $loads]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        set verdict FAIL
        lappend reasons "drivers without parasitics: [lrange $missing 0 4]"
    }
}

set summary [format "flat: %s, %s %s, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d endpoints, %d setup and %d hold violations" \
                 $verdict $corner $mode $wns $tns $whs $endpoints $setup_violations $hold_violations]
if {$development} {
    append summary " (development run: [expr {$spef_present ? {} : {no parasitics, }}]ideal clocks, not sign-off)"
}
puts $summary
foreach reason $reasons {
    puts "flat: $reason"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
