# =============================================================================
# floorplan.tcl
# Cluster die, tiles, memories, TSV keep-out and pins
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_platform_lef
foreach lef $macro_lefs { read_lef $lef }
read_platform_liberty $corner
foreach lib $macro_libs { read_liberty $lib }
read_verilog $build/1_synth.v
link_design pfc_cluster
read_sdc $sdc_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Instances of a master by the first index in their names (u_bank[3])
proc instances_by_index {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            error "floorplan: no index in [$inst getName] of $master"
        }
        dict set found $index $inst
    }
    return $found
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# =============================================================================
# Die
# =============================================================================
# Two rows of four tiles with the spine between them. Every size follows from
# the tile's abstract, whose pins face the spine.
set tile_master [[ord::get_db] findMaster pfc_tile]
set tile_w      [expr {[$tile_master getWidth]  / double($dbu)}]
set tile_h      [expr {[$tile_master getHeight] / double($dbu)}]

set channel     12.0
set edge        6.0
set spine_h     60.0
set row_h       0.27
set x_grid      0.432
set core_margin 1.08

set die_w       [snap [expr {4 * $tile_w + 3 * $channel + 2 * $edge}] $x_grid]
set die_h       [snap [expr {2 * $tile_h + $spine_h + 2 * $edge}] [expr {2 * $row_h}]]
set edge_x      [expr {($die_w - 4 * $tile_w - 3 * $channel) / 2}]
set spine_y0    [expr {$edge + $tile_h}]
set spine_y1    [expr {$die_h - $edge - $tile_h}]

# The core keeps a small margin, so that the outer rails get their vias
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
                     -core_area [list $core_margin $core_margin \
                                      [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
                     -site $site
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die $die_w x $die_h um, tile $tile_w x $tile_h um, spine $spine_y0 to $spine_y1 um"

# =============================================================================
# Tiles
# =============================================================================
# Tile t sits in column t mod 4, north for t below 4. The north row is R0 and
# the south row MX, so both pin edges face the spine.
proc column_x {column} {
    global edge_x tile_w channel
    return [expr {$edge_x + $column * ($tile_w + $channel)}]
}

set tiles [instances_by_index pfc_tile]
dict for {index inst} $tiles {
    set column [expr {$index % 4}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -orientation R0 \
                    -location [list [column_x $column] $spine_y1]
    } else {
        place_macro -macro_name [$inst getName] -orientation MX \
                    -location [list [column_x $column] $edge]
    }
}

# Channel edges as placed, on the track grid
proc tile_edge {index side} {
    global tiles dbu
    set box [[dict get $tiles $index] getBBox]
    return [expr {[$box $side] / double($dbu)}]
}

# =============================================================================
# Spine memories
# =============================================================================
# From the west: ingest, the program memories, the packet banks, the dispatch
# and control logic, the TSV field and the reorder stage. Pins of both macro
# kinds lie on one side edge, so each pair is mirrored (MY, R0) about a shared
# gap that holds its logic: bank pairs keep the crossbar arbiters and read
# registers there, program pairs the loader's memory ports. The banks stay
# together, so the request FIFOs, arbiters and read registers close locally
# and only the request and return legs (cycles 1 and 4) cross the spine.
#
# A program memory fills 42 of the spine's 60 um, so where it stands only the
# 18 um beside it and M6 over it carry east-west wires. Between the banks and
# column 3 the bank read data, the ingest write data and the verdicts make
# 1,200 to 1,550 nets cross any line across the spine, more than that; at the
# west end, where the ingest write data and column 0 alone cross, under 1,000.
# The program memories therefore stand at the west end, 6 um below the north
# row, so that the pins of tile 0 above them leave along that strip (1 um left
# 2,500 of global-route overflow in the first full pass). The bank row, with
# 13 um strips above and below, is centred on the die, so that the banks'
# read data leave it at both ends. Following the program memories it ended
# at x 270 um, and the data of columns 2 and 3 all left there, across the
# mouth of the south channel: five global-route rounds on the placed C6 left
# 17,274 of overflow, and 5,387 with the row centred.
set ingest_w    34.0
set bank_gap    14.0
set pgm_gap     10.0
set pgm_top_gap 6.0
set pair_space  3.0
set pgm_space   8.0

set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_w      [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_h      [expr {[$bank_master getHeight] / double($dbu)}]
set pgm_master  [[ord::get_db] findMaster fakeram_256x64]
set pgm_w       [expr {[$pgm_master getWidth]  / double($dbu)}]
set pgm_h       [expr {[$pgm_master getHeight] / double($dbu)}]

set banks       [instances_by_index fakeregfile_128x64]
set pgms        [instances_by_index fakeram_256x64]
set bank_y      [expr {$spine_y0 + ($spine_h - $bank_h) / 2}]
set pgm_y       [expr {$spine_y1 - $pgm_top_gap - $pgm_h}]
set manufacturing_grid [expr {[$tech getManufacturingGrid] / double($dbu)}]

# Mirrored pairs from x on: memory 2k MY, 2k+1 R0 east of the shared gap.
# Returns the x after the last pair.
proc place_pairs {memories x y gap space} {
    global manufacturing_grid dbu
    foreach index [lsort -integer [dict keys $memories]] {
        set inst  [dict get $memories $index]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x     [snap $x $manufacturing_grid]
        if {$index % 2 == 0} {
            place_macro -macro_name [$inst getName] -orientation MY -location [list $x $y]
            set x [expr {$x + $width + $gap}]
        } else {
            place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $y]
            set x [expr {$x + $width + $space}]
        }
    }
    return [expr {$x - $space}]
}

set x [expr {$edge_x + $ingest_w}]
set x [place_pairs $pgms $x $pgm_y $pgm_gap $pair_space]
set bank_row_w [expr {4 * (2 * $bank_w + $bank_gap) + 3 * $pair_space}]
set x [place_pairs $banks [expr {max($x + $pgm_space, $die_w / 2 - $bank_row_w / 2)}] \
                   $bank_y $bank_gap $pair_space]
puts [format "floorplan: program memories from %.2f um, banks end at %.2f um" \
          [expr {$edge_x + $ingest_w}] $x]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# =============================================================================
# TSV field
# =============================================================================
# 40 x 40 um over the channel between columns 2 and 3, against the north
# row, which leaves a strip for the spine's buses along its south side. No
# cell and no wire below M8 may enter it.
set tsv_size    40.0
set tsv_x0      [expr {([tile_edge 2 xMax] + [tile_edge 3 xMin]) / 2 - $tsv_size / 2}]
set tsv_y0      [expr {$spine_y1 - $tsv_size}]
set tsv_x1      [expr {$tsv_x0 + $tsv_size}]
set tsv_y1      $spine_y1
set tsv_box     [lmap value [list $tsv_x0 $tsv_y0 $tsv_x1 $tsv_y1] {expr {round($value * $dbu)}}]
puts "floorplan: TSV field $tsv_x0 $tsv_y0 $tsv_x1 $tsv_y1 um"

odb::dbBlockage_create $block {*}$tsv_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$tsv_box
}

# Rows are split around the field, so no rail or tap lands in it
proc split_rows {box} {
    set block [ord::get_db_block]
    lassign $box box_x0 box_y0 box_x1 box_y1
    foreach row [$block getRows] {
        set origin [$row getOrigin]
        set bbox   [$row getBBox]
        if {[$bbox yMax] <= $box_y0 || [$bbox yMin] >= $box_y1} continue
        if {[$bbox xMax] <= $box_x0 || [$bbox xMin] >= $box_x1} continue
        set row_site  [$row getSite]
        set site_w    [$row_site getWidth]
        set name      [$row getName]
        set orient    [$row getOrient]
        set row_x0    [$bbox xMin]
        set row_x1    [$bbox xMax]
        set row_y     [lindex $origin 1]
        odb::dbRow_destroy $row
        set west_sites [expr {($box_x0 - $row_x0) / $site_w}]
        set east_x     [expr {$row_x0 + (($box_x1 - $row_x0 + $site_w - 1) / $site_w) * $site_w}]
        set east_sites [expr {($row_x1 - $east_x) / $site_w}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_w
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $site_w
        }
    }
}
# The rows stop 2 um short of the field on its west, east and south sides.
# Routed, R4 had 83 of its 103 router violations within 1.5 um of the
# field's south-west corner, where the repairs' wire buffers stood on the
# last sites against the field's edge (the legaliser's nearest sites to
# routes that cross the field) and the nets that turn round the corner
# passed over their pins.
set tsv_halo 2.0
split_rows [list [expr {[lindex $tsv_box 0] - round($tsv_halo * $dbu)}] \
                 [expr {[lindex $tsv_box 1] - round($tsv_halo * $dbu)}] \
                 [expr {[lindex $tsv_box 2] + round($tsv_halo * $dbu)}] \
                 [lindex $tsv_box 3]]

# =============================================================================
# Rows outside the spine
# =============================================================================
# Logic belongs in the spine. Cells in the channels between tiles, or in the
# margins round the rows, reach the spine only through a channel's mouth, and
# in the first trial of this floorplan the placer strung a path of 40 buffers
# along the north margin. The channel between columns 2 and 3 of the north
# row ends on the TSV field and could not reach the spine at all (1,900 of
# global-route overflow in the first full pass). Rows stay only in the spine
# and in the south channel of the control pins, between tiles 5 and 6.
set pin_channel [list [expr {round([tile_edge 5 xMax] * $dbu)}] [expr {round([tile_edge 6 xMin] * $dbu)}]]
set spine_box   [list [expr {round($spine_y0 * $dbu)}] [expr {round($spine_y1 * $dbu)}]]
foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= [lindex $spine_box 0] && [$bbox yMax] <= [lindex $spine_box 1]} continue
    set row_site [$row getSite]
    set site_w   [$row_site getWidth]
    set name     [$row getName]
    set orient   [$row getOrient]
    set row_x0   [$bbox xMin]
    set row_y    [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    if {[$bbox yMax] > [lindex $spine_box 0]} continue
    lassign $pin_channel channel_x0 channel_x1
    set x0    [expr {$row_x0 + (($channel_x0 - $row_x0 + $site_w - 1) / $site_w) * $site_w}]
    set sites [expr {($channel_x1 - $x0) / $site_w}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_pins $row_site $x0 $row_y $orient HORIZONTAL $sites $site_w
    }
}

# =============================================================================
# Rows and taps
# =============================================================================
tapcell -distance 25 \
        -tapcell_master $tap_cell \
        -endcap_master $tap_cell \
        -halo_width_x 2 \
        -halo_width_y 2

# =============================================================================
# Pins
# =============================================================================
# Ingest enters on the west edge across the spine and verdicts leave on the
# east edge. Control, clocks, resets and test sit on the south edge in the
# middle channel, between tiles 5 and 6.
set ingest_pins   [get_ports s_axis_*]
set verdict_pins  [get_ports m_verdict_*]
set south_pins    {}
foreach port [get_ports *] {
    if {[string match s_axis_* [get_name $port]]} continue
    if {[string match m_verdict_* [get_name $port]]} continue
    lappend south_pins $port
}

set middle_x0     [tile_edge 5 xMax]
set middle_x1     [tile_edge 6 xMin]
set spine_in0     [expr {$spine_y0 + 2}]
set spine_in1     [expr {$spine_y1 - 2}]

set_io_pin_constraint -pin_names $ingest_pins  -region left:$spine_in0-$spine_in1
set_io_pin_constraint -pin_names $verdict_pins -region right:$spine_in0-$spine_in1
set_io_pin_constraint -pin_names $south_pins   -region bottom:$middle_x0-$middle_x1
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks

# Ingest pins spread over the spine's height in bus order
# The pin placer packed the stream's pins into 16 um of the west edge (y 90
# to 106 um), while their beat registers stand over the spine's height (the
# placement stage sets them in their pins' order): Y5's detailed route left
# 147 of its 454 violations at the edge (x 0 to 20 um, y 100 to 120 um),
# where the nets fan out from the pins. The pins now stand evenly over the
# same height as the registers, tdata from bit 0 at the bottom, then tkeep,
# tlast, tuser, tvalid and tready at the top, on M4 and M6 in turn, each on
# a track of its layer, with the shape that the pin placer gave it.
set ingest_order {}
foreach bus {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready} {
    set bits {}
    foreach port [get_ports -quiet ${bus}*] {
        set name [get_name $port]
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend bits [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $bits] { lappend ingest_order [lindex $entry 1] }
}
if {[llength $ingest_order] != [llength $ingest_pins]} {
    error "floorplan: [llength $ingest_order] ingest pins in bus order of [llength $ingest_pins]"
}
set ingest_y0   [expr {$spine_in0 + 0.5}]
set ingest_step [expr {($spine_in1 - 0.5 - $ingest_y0) / ([llength $ingest_order] - 1)}]
set tracks [dict create]
foreach layer {M4 M6} {
    dict set tracks $layer [lsort -integer [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY]]
}
set shapes [dict create]
foreach name $ingest_order {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {![dict exists $shapes $layer]} {
        dict set shapes $layer [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
                                     [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
    }
}
foreach layer {M4 M6} {
    if {![dict exists $shapes $layer]} { error "floorplan: no ingest pin on $layer to take its shape from" }
}
set rank 0
foreach name $ingest_order {
    set layer  [expr {$rank % 2 ? "M6" : "M4"}]
    lassign [dict get $shapes $layer] width height
    set grid   [dict get $tracks $layer]
    set target [expr {round(($ingest_y0 + $rank * $ingest_step) * $dbu)}]
    set index  [expr {max(0, [lsearch -bisect -integer $grid $target])}]
    set best   [lindex $grid $index]
    set next   [lindex $grid [expr {$index + 1}]]
    if {$next ne "" && abs($next - $target) < abs($best - $target)} { set best $next }
    place_pin -pin_name $name -layer $layer -location [list [expr {$width / 2}] [expr {$best / double($dbu)}]] \
        -pin_size [list $width $height] -force_to_die_boundary
    incr rank
}
puts [format "floorplan: %d ingest pins from y %.1f to %.1f um, %.3f um apart" \
          $rank $ingest_y0 [expr {$ingest_y0 + ($rank - 1) * $ingest_step}] $ingest_step]

write_db $build/2_floorplan.odb
report_design_area
