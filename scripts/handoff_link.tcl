# =============================================================================
# handoff_link.tcl
# Hand-off block views linked into a netlist that uses them
# =============================================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "link: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set block_name [setting LINK_BLOCK]
set block_lef  [setting LINK_LEF]
set block_libs [setting LINK_LIBS]
set netlist    [setting LINK_NETLIST]
set top        [setting LINK_TOP]
set report     [setting LINK_REPORT]
set ports      [setting LINK_PORTS]

set faults {}
proc port_direction {port} {
    return [string map {bidirect inout} [get_property $port direction]]
}
proc fault {text} {
    lappend ::faults $text
}

foreach file [concat $block_lef $block_libs $netlist $ports] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "link: FAIL, $file is missing or empty"
        exit 1
    }
}

# =============================================================================
# Views
# =============================================================================
read_platform_lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $block_lef

read_platform_liberty SS
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach lib $block_libs {
    read_liberty $lib
}

# =============================================================================
# Pins of the block in each view
# =============================================================================
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
    puts "link: FAIL, $block_lef holds no macro $block_name"
    exit 1
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        set shapes 0
        foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
        dict set lef_supplies [$mterm getName] $shapes
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# A supply pin without a shape cannot be joined to the grid above
dict for {supply shapes} $lef_supplies {
    if {$shapes == 0} { fault "supply pin $supply has no shape in the LEF" }
}

# Bus pins are compared bit by bit, as the LEF names them
foreach lib $block_libs {
    set handle [open $lib]
    set library_name ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library_name]} break
    }
    close $handle
    set library [sta::find_liberty $library_name]
    set cell NULL
    if {$library ne "NULL" && $library ne ""} {
        set cell [$library find_liberty_cell $block_name]
    }
    if {$cell eq "NULL" || $cell eq ""} {
        fault "[file tail $lib] holds no cell $block_name"
        continue
    }
    set lib_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        # The timing models give the supplies as plain input pins
        if {[$port is_pwr_gnd] || [dict exists $lef_supplies [$port name]]} {
            if {![dict exists $lef_supplies [$port name]]} {
                fault "LEF lacks supply pin [$port name] of [file tail $lib]"
            }
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set lib_pins [$member name] [port_direction $member]
            }
            $members finish
        } else {
            dict set lib_pins [$port name] [port_direction $port]
        }
    }
    $iterator finish
    foreach pin [dict keys $lef_pins] {
        if {![dict exists $lib_pins $pin]} {
            fault "[file tail $lib] lacks pin $pin of the LEF"
        } elseif {[dict get $lib_pins $pin] ne [dict get $lef_pins $pin]} {
            fault "$pin is [dict get $lib_pins $pin] in [file tail $lib],\
                   [dict get $lef_pins $pin] in the LEF"
        }
    }
    foreach pin [dict keys $lib_pins] {
        if {![dict exists $lef_pins $pin]} {
            fault "LEF lacks pin $pin of [file tail $lib]"
        }
    }
}

# =============================================================================
# Link
# =============================================================================
read_verilog $netlist
if {[catch {link_design $top} message]} {
    puts "link: FAIL, $top does not link: $message"
    exit 1
}

set db_block [ord::get_db_block]
set placed 0
foreach inst [$db_block getInsts] {
    set cell_master [$inst getMaster]
    if {[get_lib_cells -quiet */[$cell_master getName]] eq ""
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell_master getName]]} {
        fault "[$inst getName] ([$cell_master getName]) has no Liberty cell"
    }
    if {[$cell_master getName] eq $block_name} { incr placed }
}

# Connections as the netlist gives them
set connected {}
set handle [open $ports]
while {[gets $handle line] >= 0} {
    lassign $line inst pin
    if {![dict exists $lef_pins $pin] && [dict exists $lef_pins "$pin\[0\]"]} {
        set pin "$pin\[0\]"
    }
    dict set connected $inst $pin 1
    if {![dict exists $lef_pins $pin]} {
        fault "the netlist connects $inst/$pin, which the LEF lacks"
    }
}
close $handle
set instances [dict size $connected]
if {$instances == 0} {
    fault "$netlist places no $block_name"
} elseif {$instances != $placed} {
    fault "$instances instances of $block_name in the netlist, $placed linked"
}
set open_outputs 0
dict for {inst pins} $connected {
    dict for {pin direction} $lef_pins {
        if {[dict exists $pins $pin]} continue
        if {$direction eq "input"} {
            fault "$inst/$pin is not connected"
        } else {
            incr open_outputs
        }
    }
}

set handle [open $report w]
puts $handle "$block_name views linked in $top from [file tail $netlist]"
puts $handle [format "%-28s %s" "LEF" $block_lef]
foreach lib $block_libs {
    puts $handle [format "%-28s %s" "Liberty" $lib]
}
puts $handle [format "%-28s %d" "signal pins in the LEF" [dict size $lef_pins]]
puts $handle [format "%-28s %d" "instances of $block_name" $instances]
puts $handle [format "%-28s %d" "open outputs" $open_outputs]
puts $handle [format "%-28s %d" "faults" [llength $faults]]
foreach text $faults {
    puts $handle "  $text"
}
close $handle

if {[llength $faults] > 0} {
    puts "link: FAIL, $block_name in $top: [llength $faults] faults, first: [lindex $faults 0]"
    exit 1
}
puts "link: $block_name in $top, $instances instances, [dict size $lef_pins] signal pins, no link fault"
