# =============================================================================
# scan_flop_no_quarter.tcl
# Cluster database with one flop clocked past the clock muxes
# =============================================================================

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# The first flop by name of the ingest unit takes core_clk straight from the port
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && [string match u_ingest.* [$inst getName]]} {
        lappend flops [$inst getName]
    }
}
set victim [$block findInst [lindex [lsort $flops] 0]]
set clock  [$victim findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm core_clk] getNet]
puts "scan_flop_no_quarter: [$victim getName] clocked by core_clk"
write_db $::env(CASE_DB)
