# =============================================================================
# export_level.tcl
# Netlist and estimated SPEF of a stage database
# =============================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

set database   $::env(EXPORT_DB)
set out_dir    $::env(EXPORT_DIR)
set with_spef  [expr {[info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF)}]

read_db $database
file mkdir $out_dir/layout
write_verilog $out_dir/layout/final.v
puts "export: $out_dir/layout/final.v from $database"

# Placement estimates, one file a corner
if {$with_spef} {
    file mkdir $out_dir/parasitics
    read_platform_liberty SS
    foreach library [expr {[info exists ::env(EXPORT_LIBS)] ? $::env(EXPORT_LIBS) : ""}] {
        read_liberty $library
    }
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
    # The kit's wire figures have no corner, so both files are the same
    file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
    puts "export: $out_dir/parasitics/{SS,FF}.spef (placement estimate)"
}
