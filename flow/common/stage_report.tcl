# =============================================================================
# stage_report.tcl
# Timing, size and threshold mix of a stage
# =============================================================================

# Cells leave out taps and end caps. Utilization counts every instance over
# the core, as the sign-off does.
proc write_stage_report {path} {
    set block [ord::get_db_block]
    set cells 0
    set slvt  0
    set cell_area 0.0
    set all_area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set all_area [expr {$all_area + $area}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]

    set report [open $path w]
    puts $report [format "%-22s %10.1f ps" wns [worst_slack -max]]
    puts $report [format "%-22s %10.1f ps" tns [total_negative_slack -max]]
    puts $report [format "%-22s %10d" cells $cells]
    puts $report [format "%-22s %10.1f um2" cell_area $cell_area]
    puts $report [format "%-22s %10.1f um2" core_area $core_area]
    puts $report [format "%-22s %10.1f %%" utilization [expr {100 * $all_area / $core_area}]]
    puts $report [format "%-22s %10.1f %%" slvt_share [expr {100.0 * $slvt / $cells}]]
    close $report
}
