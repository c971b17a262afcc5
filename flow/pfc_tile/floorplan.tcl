# =============================================================================
# floorplan.tcl
# Tile outline, pins, taps and routing layers
# =============================================================================

source flow/pfc_tile/settings.tcl
source flow/common/platform.tcl
source flow/common/stage_report.tcl

# Design
read_platform_lef
read_platform_liberty $timing_corner
read_verilog $tile_build/1_synth.v
link_design pfc_tile
set_platform_rules $allow_slvt
set mode func
read_sdc $tile_sdc

# Synthesis buffers
# ABC's buffers are sized for a guessed load, so they go, and repair buffers
# the placed nets.
remove_buffers

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core is sized for the cell area after placement. That is the area
# after the scan swap, which adds the difference between each flop and its
# scan twin and one latch a segment, times the growth that repair and the
# scan enable tree gave on the first placed run.
set db    [ord::get_db]
set block [ord::get_db_block]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set cell_area [expr {$cell_area + [master_area $name]}]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set scan_growth [expr {$scan_growth + [master_area SDFH${drive}_ASAP7_75t_$flavour] - [master_area $name]}]
    }
}
set scan_growth [expr {$scan_growth + $scan_segments * [master_area $lockup_cell]}]
set placed_area [expr {($cell_area + $scan_growth) * $repair_growth}]

set core_height [expr {sqrt($placed_area / $core_utilization / $core_aspect)}]
set core_width  [expr {$core_height * $core_aspect}]
set die_width   [expr {$outline_step_x * round(($core_width + 2 * $core_margin_x) / $outline_step_x)}]
set die_height  [expr {$outline_step_y * round(($core_height + 2 * $core_margin_y) / $outline_step_y)}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin goes on the south edge, facing the spine, in the middle
# share of its length. Groups follow pin_groups from west to east, with a
# few empty slots between them, and buses run from bit 0 upwards.
set ordered {}
set placed_names {}
foreach pattern $pin_groups {
    set group {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern $name] && $name ni $placed_names} {
            lappend group $name
        }
    }
    if {![llength $group]} {
        error "floorplan: pin group $pattern matches no port"
    }
    if {[llength $ordered]} {
        lappend ordered {*}[lrepeat $pin_group_gap {}]
    }
    lappend ordered {*}[lsort -dictionary $group]
    lappend placed_names {*}$group
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_names} {
        error "floorplan: port [$bterm getName] is in no pin group"
    }
}

set track_grid  [[$block findTrackGrid [[$db getTech] findLayer $pin_layer]] getGridX]
set track_first [expr {[lindex $track_grid 0] / 1000.0}]
set track_pitch [expr {([lindex $track_grid 1] - [lindex $track_grid 0]) / 1000.0}]
set span_start  [expr {$die_width * (1 - $pin_span) / 2}]
set slot_pitch  [expr {$die_width * $pin_span / [llength $ordered]}]
set slot 0
foreach name $ordered {
    set x [expr {$span_start + ($slot + 0.5) * $slot_pitch}]
    set x [expr {$track_first + $track_pitch * round(($x - $track_first) / $track_pitch)}]
    incr slot
    if {$name eq ""} continue
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list [expr {[[[$db getTech] findLayer $pin_layer] getWidth] / 1000.0}] $pin_length]
}

# -----------------------------------------------------------------------------
# Taps and routing layers
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reports
set report [open $tile_build/reports/2_floorplan_outline.txt w]
puts $report [format "%-22s %10.3f um" die_width  $die_width]
puts $report [format "%-22s %10.3f um" die_height $die_height]
puts $report [format "%-22s %10.1f um2" netlist_area $cell_area]
puts $report [format "%-22s %10.1f um2" scan_growth $scan_growth]
puts $report [format "%-22s %10.1f um2" placed_estimate $placed_area]
puts $report [format "%-22s %10d" pins [llength $placed_names]]
close $report
write_stage_report $tile_build/reports/2_floorplan.txt

write_db $tile_build/2_floorplan.odb
