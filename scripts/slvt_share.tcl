# =============================================================================
# slvt_share.tcl
# SLVT share of the logic cells of one level
# =============================================================================

set database  $::env(SLVT_DB)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]

if {![file exists $database]} {
    puts "slvt: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "slvt: FAIL, $database holds no block"
    exit 1
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
# A logic cell is a standard cell with a signal pin that is not a welltap,
# end cap, filler or antenna diode. Taps, fill and decap have no logic and
# are counted apart, by flavour. Macros are neither.
proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master_name -> suffix]} {
        return [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    }
    return unknown
}

proc is_physical_only {master} {
    set type [$master getType]
    if {[string match *WELLTAP $type] || [string match *SPACER $type] ||
        [string match ENDCAP* $type] || [string match *ANTENNACELL $type]} {
        return 1
    }
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

set logic     [dict create SLVT 0 LVT 0 RVT 0 SRAM 0 unknown 0]
set physical  [dict create SLVT 0 LVT 0 RVT 0 SRAM 0 unknown 0]
set macros    0
set others    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
        incr macros
        continue
    }
    set kind [flavour [$master getName]]
    if {[is_physical_only $master]} {
        dict incr physical $kind
    } else {
        dict incr logic $kind
        if {$kind eq "unknown"} {
            lappend others [$master getName]
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set logic_total    [tcl::mathop::+ {*}[dict values $logic]]
set physical_total [tcl::mathop::+ {*}[dict values $physical]]

puts "slvt: [$block getName] from $database"
puts [format "  %-10s %10s %10s" flavour logic physical]
foreach kind {SLVT LVT RVT SRAM unknown} {
    puts [format "  %-10s %10d %10d" $kind [dict get $logic $kind] [dict get $physical $kind]]
}
puts [format "  %-10s %10d %10d" total $logic_total $physical_total]
puts [format "  %-10s %10d" macros $macros]

if {[llength $others]} {
    puts "slvt: FAIL, logic cells of no known flavour: [lsort -unique $others]"
    exit 1
}
if {$logic_total == 0} {
    puts "slvt: FAIL, no logic cells in $database"
    exit 1
}

set share [expr {100.0 * [dict get $logic SLVT] / $logic_total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "slvt: %s, SLVT share %.2f%% of %d logic cells (limit %.1f%%)" \
          $verdict $share $logic_total $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
