# =============================================================================
# slvt_heavy.tcl
# Tile database with two cells in five swapped to SLVT
# =============================================================================

read_db $::env(CASE_SOURCE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set index   0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    if {[incr index] % 5 >= 2} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "slvt_heavy: $swapped of $index cells swapped to SLVT"
write_db $::env(CASE_DB)
