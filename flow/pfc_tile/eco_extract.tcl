# =============================================================================
# eco_extract.tcl
# Extraction of the routed tile for the ECO stage
# =============================================================================
# A session of its own: extraction reorders the wires of the database that
# it reads, and this one is never written back.

source flow/pfc_tile/settings.tcl
source flow/pfc_tile/settings_route.tcl
source flow/common/platform.tcl

read_db $tile_build/7_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_build/7_route.spef
