# =============================================================================
# place.tcl
# Cluster placement, repair and placed timing
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build/4_scan.odb
read_platform_liberty $corner
foreach lib $macro_libs { read_liberty $lib }
read_sdc $sdc_file
source $platform/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_min-$signal_max -clock $clock_min-$signal_max

# =============================================================================
# Global placement
# =============================================================================
# Synthesis buffers go first, so that repair sizes the nets it can see. The
# tiles, memories and pins stay where the floorplan put them.
remove_buffers

# Synthesis leaves one tie cell for the whole die, so each load gets its own
foreach tie [list TIELOx1_ASAP7_75t_$primary_vt/L TIEHIx1_ASAP7_75t_$primary_vt/H] {
    repair_tie_fanout -separation 0 [get_full_name [lindex [get_lib_pins */$tie] 0]]
}

# Macro pins
# repair_tie_fanout leaves the memories' constant pins on one tie cell (512
# write mask pins of the banks on one TIEHI, 5.1 ns of slew), so each macro
# pin gets a tie of its own, which the placer puts beside the pin.
set block    [ord::get_db_block]
set tie_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![[[$load getInst] getMaster] isBlock]} continue
            set name [regsub -all {[^A-Za-z0-9_]} "[[$load getInst] getName]_[[$load getMTerm] getName]" _]
            set tie      [odb::dbInst_create $block $master tie_$name]
            set tie_net  [odb::dbNet_create $block tie_${name}_net]
            $load disconnect
            $load connect $tie_net
            [$tie findITerm [[$iterm getMTerm] getName]] connect $tie_net
            incr tie_pins
        }
    }
}
puts "place: $tie_pins macro pins on ties of their own"

# Port buffers
# Every port that switches has a buffer at the pin. Without them the
# AXI4-Lite outputs were driven from the control block across the die (slew
# up to 1.2 ns).
buffer_ports

# Request FIFOs beside the banks. Each bank's arbiter reads every FIFO head
# and pops it in the same cycle (cycle 2), so the FIFOs stay with the banks
# and the long wire falls in cycle 1, from the tile's request register. The
# placer moved column 3's FIFOs beside column 3 if left free. A placement
# region held them in the box of the banks and 10 um round them through C10
# to Y5, and kept every other cell out of the box: on Y5's placement it held
# 854 um2 of cells, the FIFOs and their neighbours. But the placer's region
# step converged only by chance: on Y5 its overflow fell from 0.65 to 0.098
# in five iterations, while with the reset and free registers of 26d4c80 it
# stayed between 0.3 and 0.7 for 700 iterations and stopped the placer on
# divergence (GPL-0307). Placed freely and moved into the box afterwards
# (trial R2), the FIFOs converged, but the placer filled the box with
# 2,674 um2 of the reorder stage, the dispatcher and the crossbar, and the
# first global route overflowed 292 (Y5: 70), in a column across the spine
# at the die's centre (x 260 to 280 um). So the FIFO registers are now set in
# the box's east and west margins before global placement, each tile's in a
# band of its own, and held there, and the box keeps no other cells while
# the placer runs.
set dbu     [$block getDbUnitsPerMicron]
set bank_x  {}
set bank_y  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend bank_x [$box xMin] [$box xMax]
    lappend bank_y [$box yMin] [$box yMax]
}
set margin  [expr {10 * $dbu}]
set fifo_x0 [expr {[tcl::mathfunc::min {*}$bank_x] - $margin}]
set fifo_x1 [expr {[tcl::mathfunc::max {*}$bank_x] + $margin}]
set fifo_y0 [expr {[tcl::mathfunc::min {*}$bank_y] - $margin}]
set fifo_y1 [expr {[tcl::mathfunc::max {*}$bank_y] + $margin}]
set fifo_insts {}
foreach inst [$block getInsts] {
    if {[regexp {^u_xbar\.g_tile\\?\[[0-9]\\?\]\.(entry|entry_valid|read_pointer|write_pointer)} [$inst getName]]} {
        lappend fifo_insts $inst
    }
}
if {![llength $fifo_insts]} { error "place: no FIFO registers of the crossbar" }
puts "place: [llength $fifo_insts] FIFO registers beside the banks"

# Tiles of columns 0 and 1 take the west margin, of columns 2 and 3 the east.
# Each margin is cut into four bands, from the top: the outer north tile,
# the inner north tile, the inner south tile, the outer south tile, so that
# each band faces its tile's request pins. In a band the registers stand in
# seven slots 1 um apart, from 2.2 um off the banks, in order of name.
set halo        [expr {round(2.2 * $dbu)}]
set spread_step [expr {round(1.0 * $dbu)}]
set fifo_slots  [expr {($margin - $halo - round(1.5 * $dbu)) / $spread_step + 1}]
set band_h      [expr {($fifo_y1 - $fifo_y0) / 4}]
set by_tile     [dict create]
foreach inst $fifo_insts {
    regexp {^u_xbar\.g_tile\\?\[([0-9])\\?\]\.} [$inst getName] -> tile
    dict lappend by_tile $tile $inst
}
dict for {tile insts} $by_tile {
    set column [expr {$tile % 4}]
    set north  [expr {$tile < 4}]
    set outer  [expr {$column == 0 || $column == 3}]
    set band   [expr {$north ? ($outer ? 3 : 2) : ($outer ? 0 : 1)}]
    set rows   [expr {([llength $insts] + $fifo_slots - 1) / $fifo_slots}]
    set step_y [expr {$band_h / ($rows + 1)}]
    set rank   0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set offset [expr {$halo + $spread_step * ($rank % $fifo_slots)}]
        if {$column >= 2} {
            set x [expr {$fifo_x1 - $margin + $offset}]
        } else {
            set x [expr {$fifo_x0 + $margin - $offset - [[$inst getMaster] getWidth]}]
        }
        set y [expr {$fifo_y0 + $band * $band_h + $step_y * (1 + $rank / $fifo_slots)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr rank
    }
}

# Beat registers at the stream pins
# The registers that take the stream's data and byte enables have 0.59 ns of
# external delay before them, and the banks that they write a whole cycle
# after. The placer put them beside the banks, 65 to 378 um from their pins
# on the west edge, and in C10 the port paths missed setup by up to 669 ps
# at SS (s_axis_tdata into u_ingest.write_data). They are set at the west
# edge and held there through global placement, in eight columns 1.6 um
# apart, in the order of their pins. Set beside their pins, which the pin
# placer packs into 16 um of the edge (y 90 to 106 um), 289 registers and
# their port buffers left 141 of Y2's 283 router violations in a 7 x 5 um
# box there; so they are spread over the spine's height.
# (A region would serve too, but the placer counts every placement
# blockage of the die into each region's fixed area, so that with the
# strip below it stopped on divergence, GPL-0305.)
set core        [$block getCoreArea]
set spine_y0    [$core yMin]
set spine_y1    [$core yMax]
set middle      [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "pfc_tile"} continue
    if {[$box yMax] < $middle} {
        set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
}
set beat_ports [dict create write_data s_axis_tdata beat_keep s_axis_tkeep beat_last s_axis_tlast]
set beat_regs  {}
foreach inst [$block getInsts] {
    if {![regexp {^u_ingest\.(write_data|beat_keep|beat_last)(\\?\[([0-9]+)\\?\])?\$} [$inst getName] -> reg - bit]} continue
    set port_name [dict get $beat_ports $reg]
    if {$bit ne ""} { append port_name "\[$bit\]" }
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} { error "place: no port $port_name for [$inst getName]" }
    lassign [$port getFirstPinLocation] found x y
    if {!$found} { error "place: port $port_name has no pin" }
    lappend beat_regs [list $y [$inst getName] $inst]
}
set beat_pins [llength [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast}]]
if {[llength $beat_regs] != $beat_pins} {
    error "place: [llength $beat_regs] beat registers of the ingest for $beat_pins pins"
}
set beat_y0   [expr {$spine_y0 + 2 * $dbu}]
set beat_step [expr {($spine_y1 - $spine_y0 - 4 * $dbu) / double([llength $beat_regs])}]
set rank 0
foreach entry [lsort -index 0 -integer [lsort -index 1 $beat_regs]] {
    set inst [lindex $entry 2]
    $inst setLocation [expr {[$core xMin] + round((2.0 + 1.6 * ($rank % 8)) * $dbu)}] \
                      [expr {$beat_y0 + round($rank * $beat_step)}]
    $inst setPlacementStatus FIRM
    incr rank
}
set beat_regs [lmap entry $beat_regs { lindex $entry 2 }]
puts [format "place: %d beat registers at the west edge from y %.1f to %.1f um" [llength $beat_regs] \
          [expr {$beat_y0 / double($dbu)}] [expr {($beat_y0 + $rank * $beat_step) / double($dbu)}]]

# The other registers that the stream's inputs reach through logic alone
# (valid, last and class into the ingest's handshake, slot and class
# registers) share their budget: with the beat registers at the edge, Y2's
# sign-off missed setup by 226 ps at SS from s_axis_tvalid into
# u_ingest.reserved_slot. They take the next four columns, spread the same
# way, in the order of their names.
set control_regs [dict create]
set queue {}
foreach port [$block getBTerms] {
    if {[regexp {^s_axis_(tvalid|tlast|tuser)} [$port getName]]} { lappend queue [$port getNet] }
}
set seen [dict create]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            if {[$inst getPlacementStatus] ne "FIRM"} { dict set control_regs [$inst getName] $inst }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
# The ingest's free slot map joins them. Its refill waits on the reserved
# slot count, one of those registers, and its lowest free slot goes to the
# reserved slots, others of them, in the same cycle. Left to the placer,
# R4's map stood at x 438 um, beside the reorder stage that frees its
# slots, and the path from the map through the west edge and back (820 um
# of wire, ten repeaters) missed setup at SS by 177.4 ps at 46 of its
# registers. The reorder stage's release registers, whose slot the map
# decodes in the same cycle, come with it: with the map alone at the west
# edge (R5), the placer put the decoder at the release registers and an
# inverter of the release at the map, and the path crossed the spine three
# times (-317.1 ps at SS after the global-route stage's repair). A freed
# slot so crosses once, into a register.
set handle [open rtl/pfc_pkg.sv]
if {![regexp {parameter\s+int\s+NUM_SLOTS\s*=\s*(\d+)} [read $handle] -> num_slots]} {
    error "place: no NUM_SLOTS in rtl/pfc_pkg.sv"
}
close $handle
set free_map 0
foreach inst [$block getInsts] {
    if {[string match {u_ingest.free_map*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set control_regs [$inst getName] $inst
        incr free_map
    }
}
if {$free_map != $num_slots} { error "place: $free_map registers of the ingest's free slot map, not $num_slots" }
set release 0
foreach inst [$block getInsts] {
    if {[regexp {^u_reorder\.release_(valid|slot)} [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set control_regs [$inst getName] $inst
        incr release
    }
}
set slot_bits 0
while {(1 << $slot_bits) < $num_slots} { incr slot_bits }
if {$release != 1 + $slot_bits} {
    error "place: $release release registers of the reorder stage"
}
set control_regs [lmap {name inst} $control_regs { list $name $inst }]
set control_step [expr {($spine_y1 - $spine_y0 - 4 * $dbu) / double(max(1, [llength $control_regs]))}]
set rank 0
foreach entry [lsort -index 0 $control_regs] {
    set inst [lindex $entry 1]
    $inst setLocation [expr {[$core xMin] + round((2.0 + 1.6 * (8 + $rank % 4)) * $dbu)}] \
                      [expr {$beat_y0 + round($rank * $control_step)}]
    $inst setPlacementStatus FIRM
    lappend beat_regs $inst
    incr rank
}
puts "place: $rank other registers of the stream's inputs beside them"

# Strip under the TSV field
# The field takes the spine from its north edge down to 20 um above the
# south row, and every spine net between x 380 and 420 um goes through the
# strip below it: 384 nets cross it in C11's tree, with 100 to 120 um2 of
# cells in each 10 um of it. In C11's first global route its cells held 24
# to 38 of overflow per 0.57 um column at the field's west edge, and in a
# placement with the FIFOs spread 657 (M2 and M6). The strip keeps no
# cells through placement, so that its tracks carry the crossing nets; the
# blockage goes once the cells are legal, since the floorplan check counts
# the field's blockage alone.
if {[llength [$block getBlockages]] != 1} { error "place: blockages other than the TSV field's" }
set tsv_box   [[lindex [$block getBlockages] 0] getBBox]
set fifo_box  [odb::dbBlockage_create $block $fifo_x0 $fifo_y0 $fifo_x1 $fifo_y1]
set strip     [odb::dbBlockage_create $block [expr {[$tsv_box xMin] - 2 * $dbu}] $spine_y0 \
                   [expr {[$tsv_box xMax] + 2 * $dbu}] [$tsv_box yMin]]
puts [format "place: no cells under the TSV field, x %.1f to %.1f um, y %.1f to %.1f um" \
          [expr {[$tsv_box xMin] / double($dbu) - 2}] [expr {[$tsv_box xMax] / double($dbu) + 2}] \
          [expr {$spine_y0 / double($dbu)}] [expr {[$tsv_box yMin] / double($dbu)}]]

# Cells fill about a fifth of the free core. A target density of 0.55 keeps
# each unit together near its macros and pins instead of spreading it out.
set density 0.55
# With the program memories at the west end, the default step ceiling (1.05)
# made the placer stop on divergence (GPL-0307), as its message advises
global_placement -timing_driven \
                 -routability_driven \
                 -skip_io \
                 -density $density \
                 -max_phi_coef 1.02
odb::dbBlockage_destroy $fifo_box
foreach inst $fifo_insts { $inst setPlacementStatus PLACED }

# FIFO registers spread over the box's margins
# The FIFOs of the outer columns are pulled toward their tiles, and the
# placer held them on the region's walls: in C10 and C11, 146 FIFO registers
# of columns 2 and 3 stood in the one 0.57 um column of global-route cells at
# the east wall (x 341 um), with the 10 um strip west of them a fifth full,
# and that column held 315 of the 548 global-route overflow (every cell of
# it across the spine). Tile 0's FIFOs stood the same way on the west wall.
# The registers in each margin, beyond the banks and their 2 um halo, are
# therefore dealt out over the margin's width in order of height, before
# legalisation.
set margins      [dict create east {} west {}]
set moved_in     0
foreach inst $fifo_insts {
    set box [$inst getBBox]
    set w   [expr {[$box xMax] - [$box xMin]}]
    set h   [expr {[$box yMax] - [$box yMin]}]
    set x   [expr {min(max([$box xMin], $fifo_x0), $fifo_x1 - $w)}]
    set y   [expr {min(max([$box yMin], $fifo_y0), $fifo_y1 - $h)}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        incr moved_in
    }
    set box [$inst getBBox]
    if {[$box xMin] > $fifo_x1 - $margin} {
        dict lappend margins east [list [$box yMin] [$inst getName] $inst]
    } elseif {[$box xMax] < $fifo_x0 + $margin} {
        dict lappend margins west [list [$box yMin] [$inst getName] $inst]
    }
}
foreach side {east west} {
    set slots $fifo_slots
    set slot  0
    foreach entry [lsort -index 0 -integer [lsort -index 1 [dict get $margins $side]]] {
        lassign $entry y name inst
        set offset [expr {$halo + $spread_step * ($slot % $slots)}]
        if {$side eq "east"} {
            set x [expr {$fifo_x1 - $margin + $offset}]
        } else {
            set x [expr {$fifo_x0 + $margin - $offset - [[$inst getMaster] getWidth]}]
        }
        $inst setLocation $x $y
        incr slot
    }
    puts "place: [llength [dict get $margins $side]] FIFO registers spread over the $side margin in $slots slots"
}

puts "place: $moved_in FIFO registers moved into the box beside the banks"
foreach inst $beat_regs { $inst setPlacementStatus PLACED }

# Port buffers at their pins
# The placer left the output buffers beside their registers, and repair does
# not size a wire into a port (1.1 ns of slew at the AXI4-Lite outputs, with
# the control block 220 um from its pins). Each port's buffer therefore goes
# to its pin, and repair buffers the wire on the core side. A tie cell that
# drives constant outputs goes to the first of its pins. The scan output
# buffers are kept cells until here, and are released for repair, which
# cannot buffer a net into a kept cell. No later stage removes buffers: setup
# repair runs with buffer removal off, so that every port keeps its buffer.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
    lassign [$port getFirstPinLocation] found x y
    if {!$found} { error "place: port [$port getName] has no pin" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
    incr port_buffers
}
puts "place: $port_buffers port buffers and ties at their pins"

# Inverters and buffers whose pins span 200 um of the spine go to the median
# of their pins where that saves 100 um (median_moves.tcl)
source [file join [file dirname [info script]] median_moves.tcl]
move_to_median 200 100 $build/reports/5_place_median_moves.txt

# =============================================================================
# Repair
# =============================================================================
# Repair skips nets under case analysis, so scan_en and test_mode are
# freed for it, to get buffer trees like any high-fanout net
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Paths as placed, before timing repair, for the RTL owners
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 1 \
              > $build/reports/5_place_before_repair.rpt
# Gate cloning is left out, since it cloned a phase gate of the test clock,
# whose generated clock then missed the copy
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
repair_design
detailed_placement
optimize_mirroring
# The taps in the strip stand in its blockage, which the placement check
# would count against them
odb::dbBlockage_destroy $strip
check_placement -verbose

# Supplies of the repair buffers
global_connect

write_db $build/5_place.odb

# =============================================================================
# Reports
# =============================================================================
set stage 5_place
source [file join [file dirname [info script]] report.tcl]
