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
# VDD and VSS bumps alternate on a 50 um pitch, centred on the die. Each bump
# row and column gets a VDD and a VSS strap side by side under the 16 um pad,
# so every bump lands on a strap of its own net.
set bump_pitch  50.0
set bump_edge   10.0
set strap_w     1.6
set strap_gap   4.8

set columns     [expr {int(($die_w - 2 * $bump_edge) / $bump_pitch) + 1}]
set rows        [expr {int(($die_h - 2 * $bump_edge) / $bump_pitch) + 1}]
set bump_x0     [expr {($die_w - $bump_pitch * ($columns - 1)) / 2}]
set bump_y0     [expr {($die_h - $bump_pitch * ($rows - 1)) / 2}]
set pair_half   [expr {$strap_w + $strap_gap / 2}]
puts "pdn: $columns x $rows bump sites from ($bump_x0, $bump_y0) um"

# =============================================================================
# Core grid
# =============================================================================
# Rails on M1 and M2, M5 and M6 straps in the spine, channels and edges, M7
# over the whole die except the TSV field, M8 and M9 under the bumps. Core
# straps stop at the tiles, which obstruct M1 to M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_w -spacing $strap_gap -pitch $bump_pitch \
               -offset [expr {$bump_y0 - $pair_half}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_w -spacing $strap_gap -pitch $bump_pitch \
               -offset [expr {$bump_x0 - $pair_half}] -starts_with POWER -extend_to_boundary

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
# The memories' supply pins run along M4 and meet the core M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro \
                -cells {fakeregfile_128x64 fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

# The tiles' supply pins are M6 straps, joined by the core M7 straps above
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pfc_tile -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# The grid is fed at the bumps listed by bumps.py, not along whole straps
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

# =============================================================================
# Checks
# =============================================================================
# The kit gives M8 and M9 no resistance, which stops the grid checks. The
# bumps come from bumps.py, so the checks need no terminals.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build/3_pdn.odb
