# =============================================================================
# strap_cut.tcl
# Tile grid with its M5 straps cut out of the middle third
# =============================================================================
# The M5 straps of both supplies, with their vias and landings from M2 to
# M6, are removed between a third and two thirds of the width. The cells
# there are then fed along the rails alone, while every shape stays
# connected.

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set x0    [expr {[$die xMin] + [$die dx] / 3}]
set x1    [expr {[$die xMin] + 2 * [$die dx] / 3}]

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$centre < $x0 || $centre > $x1} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5}} continue
            } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5}} {
                continue
            }
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "strap_cut: $removed shapes removed between [expr {$x0 / 1000.0}] and [expr {$x1 / 1000.0}] um"
write_db $::env(CASE_DB)
