# =============================================================================
# scan_chain_unknown.tcl
# Scan database with one chain flop on the falling edge
# =============================================================================

read_db $::env(CASE_SOURCE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# SDFL has the pins of SDFH, so the swap keeps every connection
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set victim [$block findInst [lindex [lsort $flops] 100]]
set twin   [string map {SDFH SDFL} [[$victim getMaster] getName]]
if {![$victim swapMaster [$db findMaster $twin]]} {
    error "scan_chain_unknown: $twin does not fit [$victim getName]"
}
puts "scan_chain_unknown: [$victim getName] swapped to $twin"
write_db $::env(CASE_DB)
