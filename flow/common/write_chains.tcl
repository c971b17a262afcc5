# =============================================================================
# write_chains.tcl
# Scan chain definitions traced from the netlist
# =============================================================================
# The database is CHAIN_DB and the definitions go to CHAIN_FILE. A cluster
# needs the tile's own definitions in CHAIN_TILE_FILE for its segment lengths.

read_db $::env(CHAIN_DB)
set chain_file $::env(CHAIN_FILE)

set block [ord::get_db_block]
set level [$block getName]

# =============================================================================
# Level
# =============================================================================
# Only the cluster has head flip-flops, tile segments and shift phase gates
switch -- $level {
    pfc_tile {
        set expected_chains 3
        set head_kind       {}
    }
    pfc_cluster {
        set expected_chains 6
        set head_kind       head
    }
    default {
        error "write_chains: unknown block $level"
    }
}
set shift_inputs {scan_en 1 test_mode 1}

# =============================================================================
# Cells
# =============================================================================
# Kind of a cell on the scan path: buffer, inverter, flop (SI to QN), head
# (D to QN), lockup (D to Q) or tile. Anything else is unknown.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return [expr {$name eq "pfc_tile" ? "tile" : "unknown"}]
    }
    switch -regexp -- $name {
        {^(BUF|HB)}  { return buffer }
        {^INV}       { return inverter }
        {^SDFH}      { return flop }
        {^DFFHQN}    { return head }
        {^DLL}       { return lockup }
        {^ICG}       { return gate }
        {^AO22}      { return mux }
        {^TIEHI}     { return high }
        {^TIELO}     { return low }
    }
    return unknown
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    error "write_chains: [$inst getName] has no output"
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "write_chains: [$inst getName] pin $pin is open"
    }
    return [$iterm getNet]
}

# =============================================================================
# Values and clocks in shift
# =============================================================================
# Value of a net with scan_en and test_mode high, for the clock mux selects
proc shift_value {net} {
    global shift_inputs
    foreach bterm [$net getBTerms] {
        if {[dict exists $shift_inputs [$bterm getName]]} {
            return [dict get $shift_inputs [$bterm getName]]
        }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        error "write_chains: net [$net getName] has no constant value in shift"
    }
    set inst [$driver getInst]
    switch -- [cell_kind [$inst getMaster]] {
        buffer   { return [shift_value [input_net $inst A]] }
        inverter { return [expr {1 - [shift_value [input_net $inst A]]}] }
        high     { return 1 }
        low      { return 0 }
    }
    error "write_chains: net [$net getName] has no constant value in shift"
}

# Clock of a clock pin's net in shift, through buffers, clock gates and the
# clock muxes: a shift phase gate of the cluster or a clock port of the tile
proc shift_clock {net} {
    global clock_of
    set key [$net getName]
    if {[dict exists $clock_of $key]} { return [dict get $clock_of $key] }

    set bterms [$net getBTerms]
    set driver [driver_iterm $net]
    if {[llength $bterms] > 0 && $driver eq "NULL"} {
        set clock [[lindex $bterms 0] getName]
    } elseif {$driver eq "NULL"} {
        error "write_chains: clock net [$net getName] has no driver"
    } else {
        set inst [$driver getInst]
        set name [$inst getName]
        switch -- [cell_kind [$inst getMaster]] {
            buffer -
            inverter {
                set clock [shift_clock [input_net $inst A]]
            }
            gate {
                if {[regexp {^u_test_clkgen\.u_phase_gate\\?\[([0-9])\\?\]} $name -> phase]} {
                    set clock shift_ph$phase
                } else {
                    set clock [shift_clock [input_net $inst CLK]]
                }
            }
            mux {
                set first  [shift_value [input_net $inst A2]]
                set second [shift_value [input_net $inst B2]]
                if {$first == 0 && $second == 1} {
                    set clock [shift_clock [input_net $inst B1]]
                } elseif {$first == 1 && $second == 0} {
                    set clock [shift_clock [input_net $inst A1]]
                } else {
                    error "write_chains: clock mux $name selects no single clock in shift"
                }
            }
            default {
                error "write_chains: clock net [$net getName] meets unknown cell $name\
                       ([[$inst getMaster] getName])"
            }
        }
    }
    dict set clock_of $key $clock
    return $clock
}
set clock_of {}

# =============================================================================
# Tile segments
# =============================================================================
# Length and inversion of each tile segment, from the tile's definitions
set segment_length {}
set segment_parity {}
set tile_count 0
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "tile"} { incr tile_count }
}
if {$tile_count > 0} {
    set tile_file $::env(CHAIN_TILE_FILE)
    set stream [open $tile_file]
    set first_line [gets $stream]
    if {![string match "# pfc_tile *" $first_line]} {
        error "write_chains: $tile_file does not hold pfc_tile chains"
    }
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 10} {
            error "write_chains: $tile_file: unparsed line: $line"
        }
        lassign $line chain position kind instance pin cell clock length inverted parity
        dict incr segment_length $chain $length
        if {$kind eq "port"} { dict set segment_parity $chain $parity }
    }
    close $stream
    foreach segment [dict keys $segment_length] {
        if {![dict exists $segment_parity $segment]} {
            error "write_chains: $tile_file: segment $segment has no scan_out line"
        }
    }
}

# =============================================================================
# Trace
# =============================================================================
# Scan inputs on a net, through buffers and inverters: a list of
# {kind instance pin parity}, and scan outputs as {port name name parity}.
# Functional loads of the same nets are passed over.
proc scan_loads {net parity first} {
    global head_kind
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin  [$mterm getName]
        set kind [cell_kind [$inst getMaster]]
        switch -- $kind {
            buffer {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} { lappend loads {*}[scan_loads $output $parity $first] }
            }
            inverter {
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} { lappend loads {*}[scan_loads $output [expr {1 - $parity}] $first] }
            }
            flop   { if {$pin eq "SI"} { lappend loads [list flop $inst $pin $parity] } }
            lockup { if {$pin eq "D"} { lappend loads [list lockup $inst $pin $parity] } }
            tile   { if {[string match scan_in* $pin]} { lappend loads [list segment $inst $pin $parity] } }
            head   {
                if {$first && $head_kind ne "" && $pin eq "D"} {
                    lappend loads [list head $inst $pin $parity]
                }
            }
            default {
                if {$pin eq "SI" || [string match scan_in* $pin]} {
                    error "write_chains: scan net [$net getName] meets unknown cell\
                           [$inst getName] ([[$inst getMaster] getName])"
                }
            }
        }
    }
    return $loads
}

set port_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} { incr port_count }
}
if {$port_count != $expected_chains} {
    error "write_chains: $level has $port_count scan inputs, $expected_chains expected"
}

set lines   {}
set summary {}
set visited {}
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} { error "write_chains: scan_in\[$chain\] is open" }
    set parity   0
    set position 0
    set flops    0
    set heads    0
    set from     "scan_in\[$chain\]"

    while 1 {
        set loads [scan_loads $net $parity [expr {$position == 0}]]
        if {[llength $loads] == 0} {
            error "write_chains: chain $chain stops at net [$net getName] after $from,\
                   scan_out\[$chain\] is not reached"
        }
        if {[llength $loads] > 1} {
            set names {}
            foreach load $loads {
                lassign $load kind inst pin
                lappend names [expr {$kind eq "port" ? $inst : "[$inst getName]/$pin"}]
            }
            error "write_chains: chain $chain branches after $from to [join $names {, }]"
        }
        lassign [lindex $loads 0] kind inst pin parity

        # End of the chain
        if {$kind eq "port"} {
            if {$inst ne "scan_out\[$chain\]"} {
                error "write_chains: chain $chain reaches $inst instead of scan_out\[$chain\]"
            }
            lappend lines [list $chain $position port $inst $inst port - 0 0 $parity]
            dict set summary $chain [list $flops [expr {$flops - $heads}] $parity]
            break
        }

        # One element
        # A tile is passed once for each segment
        set name [$inst getName]
        set key  [expr {$kind eq "segment" ? "$name/$pin" : $name}]
        if {[dict exists $visited $key]} {
            error "write_chains: chain $chain passes $key again (loop or shared element)"
        }
        if {[regexp {\s} $name]} {
            error "write_chains: instance name with white space: $name"
        }
        dict set visited $key $chain
        set cell [[$inst getMaster] getName]
        switch -- $kind {
            head {
                set clock    [shift_clock [input_net $inst CLK]]
                set output   [$inst findITerm QN]
                set length   1
                set inverted 1
                incr heads
            }
            flop {
                set clock    [shift_clock [input_net $inst CLK]]
                set output   [$inst findITerm QN]
                set length   1
                set inverted 1
            }
            lockup {
                set clock    [shift_clock [input_net $inst CLK]]
                set output   [$inst findITerm Q]
                set length   0
                set inverted 0
            }
            segment {
                regexp {\[([0-9]+)\]} $pin -> segment
                if {![dict exists $segment_length $segment]} {
                    error "write_chains: no tile segment $segment in $tile_file"
                }
                set clock    [shift_clock [input_net $inst clk]]
                set output   [$inst findITerm "scan_out\[$segment\]"]
                set length   [dict get $segment_length $segment]
                set inverted [dict get $segment_parity $segment]
            }
        }
        if {$level eq "pfc_cluster" && ![string match shift_ph* $clock]} {
            error "write_chains: $name is clocked by $clock in shift, not by a shift phase"
        }
        lappend lines [list $chain $position $kind $name $pin $cell $clock $length $inverted $parity]
        incr flops $length
        incr position
        set parity [expr {$parity ^ $inverted}]
        set from   $name
        set net    [$output getNet]
        if {$net eq "NULL"} {
            error "write_chains: chain $chain stops at the open output of $name,\
                   scan_out\[$chain\] is not reached"
        }
    }
}

# Every scan flop sits on a chain
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "flop" && ![dict exists $visited [$inst getName]]} {
        error "write_chains: scan flop [$inst getName] is on no chain"
    }
}

# =============================================================================
# Definitions
# =============================================================================
set stream [open $chain_file.tmp w]
puts $stream "# $level scan chain definitions"
puts $stream "# database  [file normalize $::env(CHAIN_DB)]"
puts $stream "# chains    $expected_chains"
puts $stream "#"
puts $stream "# One line per element, in shift order from scan_in\[c\] (position 0) to"
puts $stream "# scan_out\[c\], in ten columns separated by spaces. Instance names are as"
puts $stream "# in the database, with their escapes."
puts $stream "#"
puts $stream "#   chain     c"
puts $stream "#   position  0 at scan_in\[c\], rising towards scan_out\[c\]"
puts $stream "#   kind      head     flip-flop at scan_in\[c\], D to QN"
puts $stream "#             flop     scan flip-flop, SI to QN"
puts $stream "#             lockup   lock-up latch, D to Q, transparent while its clock is low"
puts $stream "#             segment  tile segment s, scan_in\[s\] to scan_out\[s\]"
puts $stream "#             port     scan_out\[c\], last line of the chain"
puts $stream "#   instance  instance, or the port"
puts $stream "#   pin       scan input of the element"
puts $stream "#   cell      master"
puts $stream "#   clock     clock in shift: shift_ph0 to shift_ph3, or the tile's port clk"
puts $stream "#   length    flip-flops in the element"
puts $stream "#   inverted  1 when the element's output is the complement of its input"
puts $stream "#   parity    inversions from scan_in\[c\] to the element's input, buffers"
puts $stream "#             and inverters on the nets included"
puts $stream "#"
puts $stream "# A head flip-flop takes its bit in the same shift cycle as the first"
puts $stream "# phase 3 flip-flop after it, so it adds no shift cycle."
puts $stream "#"
puts $stream [format "# %-7s %10s %14s %14s" chain flops "shift cycles" "scan_out parity"]
dict for {chain figures} $summary {
    lassign $figures flops cycles parity
    puts $stream [format "# %-7d %10d %14d %14d" $chain $flops $cycles $parity]
}
puts $stream "#"
puts $stream "# chain position kind instance pin cell clock length inverted parity"
foreach line $lines {
    puts $stream [join $line " "]
}
close $stream
file rename -force $chain_file.tmp $chain_file

dict for {chain figures} $summary {
    puts "write_chains: $level chain $chain: [lindex $figures 0] flops,\
          [lindex $figures 1] shift cycles, parity [lindex $figures 2]"
}
