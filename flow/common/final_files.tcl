# =============================================================================
# final_files.tcl
# Extraction, corner slacks and hand-off netlist of a routed level
# =============================================================================
# Sourced with the routed design, its corners and its SDC loaded, and with
# `out` set to the level's build folder.

# The routed database and its DEF are written ahead of extraction, which
# reorders each net's wire in the database and so breaks the router's shapes
# (a database saved after it read 74,210 rule markers against the router's
# 75 on the tile).
# Supplies of kept cells
# global_connect passes over dont_touch instances (the scan output buffers),
# so their supply pins are joined here with the mark lifted for the moment.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_db $out/8_final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_only $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

set report [open $out/reports/8_final_slack.txt w]
foreach corner $repair_corners {
    puts $report [format "%-22s %10.1f ps" setup_$corner [worst_slack -corner $corner -max]]
    puts $report [format "%-22s %10.1f ps" hold_$corner [worst_slack -corner $corner -min]]
    report_checks -path_delay max -corner $corner -digits 1 -group_path_count 5 \
        > $out/reports/8_final_setup_$corner.txt
    report_checks -path_delay min -corner $corner -digits 1 -group_path_count 5 \
        > $out/reports/8_final_hold_$corner.txt
}
close $report

