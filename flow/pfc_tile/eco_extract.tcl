# =============================================================================
# eco_extract.tcl
# Extraction of the routed tile for an ECO round
# =============================================================================
# A session of its own: extraction reorders the wires of the database that
# it reads, and this one is never written back.

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/common/platform.tcl

read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $::env(ECO_SPEF)
write_spef $::env(ECO_SPEF)
if {![file exists $::env(ECO_SPEF)] || [file size $::env(ECO_SPEF)] == 0} {
    puts stderr "eco_extract: no parasitics written from $::env(ECO_INPUT)"
    exit 1
}
