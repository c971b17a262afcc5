# =============================================================================
# pdn.tcl
# Cluster power grid from bumps to rails
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Bump grid
# =============================================================================
# VDD and VSS bumps alternate on a 50 um pitch, centred on the die, with no
# bump whose 16 um pad reaches the TSV field.
set bump_pitch  50.0
set bump_edge   10.0
set bump_pad    16.0

set columns     [expr {int(($die_w - 2 * $bump_edge) / $bump_pitch) + 1}]
set rows        [expr {int(($die_h - 2 * $bump_edge) / $bump_pitch) + 1}]
set bump_x0     [expr {($die_w - $bump_pitch * ($columns - 1)) / 2}]
set bump_y0     [expr {($die_h - $bump_pitch * ($rows - 1)) / 2}]
puts "pdn: $columns x $rows bump sites from ($bump_x0, $bump_y0) um"

# =============================================================================
# Core grid
# =============================================================================
# Rails on M1 and M2, M5 and M6 straps in the spine, channels and edges, M7
# over the whole die except the TSV field. Core straps stop at the tiles,
# which obstruct M1 to M6. M8 and M9 carry no signals, so each is a mesh of
# VDD and VSS straps at M8's widest (2 um), 1 um apart: with one strap pair
# under each bump row and column the bank row dropped 8.2% at the workload,
# most of it spreading out from the bumps along 1.6 um straps. With that mesh
# the drop left (2.7%) lay in the bank row's gaps, between the rails and M7,
# so M5 (18% used by signals) and M7 (3%) are twice as dense as at first;
# M6 stays, since it carries the spine's east-west buses.
set top_width   2.0
set top_space   1.0
set top_pitch   6.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_space -pitch $top_pitch \
               -offset 1.0 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_space -pitch $top_pitch \
               -offset 1.0 -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the cut spacing rule, hence the pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the GDS wire rules, hence the pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Macro grids
# =============================================================================
# The memories' supply pins run along M4. Over them, M5 straps at twice the
# core's density meet the pins and the M6 straps, since the banks' current
# through the core's M5 alone made them the worst point of the grid.
define_pdn_grid -name memories -voltage_domains CORE -macro \
                -cells {fakeregfile_128x64 fakeram_256x64} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.12 -pitch 2.7 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The tiles' supply pins are M6 straps, joined by the core M7 straps above
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pfc_tile -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# =============================================================================
# Bump pins
# =============================================================================
# Each bump has a pin on each M9 strap of its net under the pad. bumps.py takes
# the sign-off's feed points from these pins.
set tsv_boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
set pad_half  [expr {round($bump_pad / 2 * $dbu)}]
set bump_pins 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net $net_name] }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} { lappend straps $wire }
        }
    }
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {[lindex {VDD VSS} [expr {($column + $row) % 2}]] ne $net_name} continue
            set x [expr {round(($bump_x0 + $column * $bump_pitch) * $dbu)}]
            set y [expr {round(($bump_y0 + $row * $bump_pitch) * $dbu)}]
            set pad [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] \
                          [expr {$x + $pad_half}] [expr {$y + $pad_half}]]
            set blocked 0
            foreach box $tsv_boxes {
                if {[lindex $pad 0] < [$box xMax] && [lindex $pad 2] > [$box xMin] &&
                    [lindex $pad 1] < [$box yMax] && [lindex $pad 3] > [$box yMin]} { set blocked 1 }
            }
            if {$blocked} continue
            set pins_here 0
            foreach strap $straps {
                if {[$strap xMin] < [lindex $pad 0] || [$strap xMax] > [lindex $pad 2]} continue
                if {[$strap yMax] <= [lindex $pad 1] || [$strap yMin] >= [lindex $pad 3]} continue
                set bpin [odb::dbBPin_create $port]
                odb::dbBox_create $bpin [$strap getTechLayer] [$strap xMin] \
                    [expr {max([$strap yMin], [lindex $pad 1])}] [$strap xMax] \
                    [expr {min([$strap yMax], [lindex $pad 3])}]
                $bpin setPlacementStatus FIRM
                incr pins_here
            }
            if {!$pins_here} { error "pdn: no $net_name strap under the bump at ($x, $y)" }
            incr bump_pins
        }
    }
}
puts "pdn: $bump_pins bump pins"

# =============================================================================
# Checks
# =============================================================================
# The kit gives M8 and M9 no resistance, which stops the grid checks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
