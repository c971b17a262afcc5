# =============================================================================
# scan_chain_loop.tcl
# Scan database with one flop feeding its own scan input
# =============================================================================

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# The output moves onto the net of the flop's own SI, which the trace
# reaches again right after the flop
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set victim [$block findInst [lindex [lsort $flops] 100]]
set output [$victim findITerm QN]
$output disconnect
$output connect [[$victim findITerm SI] getNet]
puts "scan_chain_loop: QN of [$victim getName] drives its own SI"
write_db $::env(CASE_DB)
