# =============================================================================
# pfc_tile.sdc
# Tile constraints for func, capture and shift
# =============================================================================
# Units are the Liberty's: ps and fF. The mode comes from a Tcl variable
# `mode`, else from SIGNOFF_MODE, else func. With abstract_view set to 1 the
# file serves the tile's timing models (see Mode and Drivers).

if {![info exists mode]} {
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {![info exists abstract_view]} {
    set abstract_view 0
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# In shift the tile port carries the shift phase of its column. The phases
# differ only in offset, so the tile is timed on phase 0 alone.
switch -- $mode {
    func    { set clock_name core_clk  ; set clock_period 1176  }
    capture { set clock_name core_clk  ; set clock_period 10000 }
    shift   { set clock_name shift_ph0 ; set clock_period 10000 }
    default { error "pfc_tile.sdc: unknown mode $mode" }
}
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# A timing model must keep the arcs that the top times in every mode, so it
# is written with scan_en free and the scan paths of the next section kept.
if {!$abstract_view} {
    # scan_en selects the scan input of every flop and opens every clock
    # gate. It is static within a mode, because the tester moves it only
    # while the clocks are low, so it is 0 in func and capture, 1 in shift.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set data_inputs  [get_ports {rst_n disp_* pgm_* ld_rsp_*}]
set data_outputs [get_ports {ld_req_* verdict_*}]
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $data_inputs $scan_inputs [get_ports scan_en]]
# A timing model would count the clock driver into every arc, so the
# abstract leaves it to the top.
if {!$abstract_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every data port is registered on both sides of the boundary, and rst_n
# too. Delays count from the mean clock arrival at the tile's registers.
# Of the 1176 ps cycle, 35 ps is uncertainty. The tile keeps 541 ps for its
# register, a buffer and up to 60 um of wire to the south edge. The top gets
# 600 ps for the wire and repeaters to its register in the spine, which is
# up to 470 um at 160 to 230 ps, plus the logic ahead of that register. The
# same figures hold in capture and shift. Minimum delays are 0, so the tile
# closes hold against a register clocked with its own mean arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

set data_input_max   600
set data_input_min   0
set data_output_max  600
set data_output_min  0

set_input_delay  {*}$outside -max $data_input_max  $data_inputs
set_input_delay  {*}$outside -min $data_input_min  $data_inputs
set_output_delay {*}$outside -max $data_output_max $data_outputs
set_output_delay {*}$outside -min $data_output_min $data_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# In shift, scan_in comes from the end of the previous segment, which is
# clocked by the next later phase, 2.5 ns after this tile's phase, and is
# captured a full period later. Its budget is half the period. scan_out
# leaves a lock-up latch that opens half a period in, and the next segment
# on the same phase captures at the end of the period, so the top gets the
# remaining 2.5 ns. In func and capture they take the data budgets.
if {$mode eq "shift"} {
    set scan_input_max   5000
    set scan_output_max  2500
} else {
    set scan_input_max   $data_input_max
    set scan_output_max  $data_output_max
}
set scan_input_min   0
set scan_output_min  0

set_input_delay  {*}$outside -max $scan_input_max  $scan_inputs
set_input_delay  {*}$outside -min $scan_input_min  $scan_inputs
set_output_delay {*}$outside -max $scan_output_max $scan_outputs
set_output_delay {*}$outside -min $scan_output_min $scan_outputs

if {$mode ne "shift" && !$abstract_view} {
    # In func and capture, scan_out reaches only the scan input of the next
    # segment's first flop in the top, which scan_en = 0 deselects, so no
    # register takes it. The lock-up latch launches it half a cycle in,
    # which the data budget could not hold.
    set_false_path -to $scan_outputs
}
