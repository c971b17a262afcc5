# =============================================================================
# eco_extract.tcl
# Extraction of the routed cluster for the ECO stage
# =============================================================================
# A session of its own: extraction reorders the wires of the database that
# it reads, and this one is never written back.

source [file join [file dirname [info script]] settings_route.tcl]

read_db $build/7_route.odb
file delete $build/7_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
# A database without wires extracts nothing and writes no file
if {![file exists $build/7_route.spef] || [file size $build/7_route.spef] == 0} {
    puts stderr "eco_extract: no parasitics written from $build/7_route.odb"
    exit 1
}
