# =============================================================================
# views.tcl
# Tile abstract and timing model of one corner
# =============================================================================
# One corner a session, because a session with several gives every model
# the slow clock-to-output.

source flow/pfc_tile/settings.tcl
source flow/common/platform.tcl

# Latest stage database
set stages [lsort -dictionary [glob -nocomplain $tile_build/\[0-9\]_*.odb]]
if {![llength $stages]} {
    error "views: no stage database in $tile_build"
}
set source_db [lindex $stages end]
puts "views: from $source_db"

set corner $::env(TILE_CORNER)
read_db $source_db
read_platform_liberty $corner
set_platform_rules $allow_slvt
set mode func
set abstract_view 1
read_sdc $tile_sdc
estimate_parasitics -placement

file mkdir $tile_build/views
write_timing_model -library_name pfc_tile_$corner -cell_name pfc_tile \
    $tile_build/views/pfc_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $tile_build/views/pfc_tile.lef
}
