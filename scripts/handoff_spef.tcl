# =============================================================================
# handoff_spef.tcl
# Parasitics of one corner from a level's final database
# =============================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

set database $::env(SPEF_DB)
set corner   $::env(SPEF_CORNER)
set spef     $::env(SPEF_OUT)
set rules    $platform_dir/rcx_patterns.rules

if {$corner ni {SS TT FF}} {
    puts "spef: FAIL, unknown corner $corner"
    exit 1
}

# The kit's rules hold one process model, which every corner takes. The
# corner name stays in the file name only.
set handle [open $rules]
set models ""
while {[gets $handle line] >= 0} {
    if {[regexp {^DensityRate\s+(\d+)} $line -> models]} break
}
close $handle
if {$models ne "1"} {
    puts "spef: FAIL, $rules holds [expr {$models eq "" ? "no" : $models}] process models, one expected"
    exit 1
}

read_db $database
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $spef

# Extraction of an unrouted database writes a header and no net
set handle [open $spef]
set nets 0
while {[gets $handle line] >= 0} {
    if {[string match "*D_NET *" $line]} { incr nets }
}
close $handle
if {$nets == 0} {
    puts "spef: FAIL, $spef holds no net"
    exit 1
}
puts "spef: [file tail $spef], $corner, $nets nets from [file tail $database]"
