# =============================================================================
# scan_chain_cut.tcl
# Scan database with one chain net cut
# =============================================================================

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# The scan input of the hundredth scan flop by name is left open
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set victim [$block findInst [lindex [lsort $flops] 100]]
[$victim findITerm SI] disconnect
puts "scan_chain_cut: SI of [$victim getName] left open"
write_db $::env(CASE_DB)
