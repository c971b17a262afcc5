# =============================================================================
# pfc_cluster_shift.sdc
# Cluster constraints in scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every clock mux selects the shift phase of its region
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the control clock gate open
set_case_analysis 1 [get_ports test_mode]
# The tester holds core_clk low while it shifts
set_case_analysis 0 [get_ports core_clk]
# The open control gate ignores its enable, which is held low so that no
# check is left on a stopped clock
set_case_analysis 0 [get_ports ctrl_clk_en]

# -----------------------------------------------------------------------------
# test_clk
# -----------------------------------------------------------------------------
create_clock -name test_clk -period 2500 [get_ports test_clk]

# -----------------------------------------------------------------------------
# shift_ph0 to shift_ph3
# -----------------------------------------------------------------------------
# The one-hot counter opens gate k for one test_clk pulse in every four, so
# phase k rises at test_clk edge 2k+1 and repeats every 10 ns. The gates
# sort by name in phase order.
set phase_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_test_clkgen*] {
    dict set phase_gates [get_full_name $gate] $gate
}
set phase 0
foreach name [lsort [dict keys $phase_gates]] {
    # Phase clock at the output of its gate
    create_generated_clock -name shift_ph$phase \
        -source [get_ports test_clk] \
        -edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 2}] [expr {2 * $phase + 9}]] \
        [get_pins -of_objects [dict get $phase_gates $name] -filter "direction == output"]
    incr phase
}

# test_clk itself stops at the phase gates, so each register is timed on its
# phase alone and not also on every test_clk edge
set_sense -stop_propagation -clocks [get_clocks test_clk] \
    [get_pins -of_objects [dict values $phase_gates] -filter "direction == output"]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source [file join [file dirname [info script]] pfc_cluster_common.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Each interface counts from the phase of the quarter that holds its port
# registers: ingest and the scan heads in quarter 0, control and the
# reorder stage in quarter 3. The functional budgets hold.
source /opt/signoff/sdc.tcl
set ingest_outside  [at_mean_arrival shift_ph0]
set control_outside [at_mean_arrival shift_ph3]
set verdict_outside [at_mean_arrival shift_ph3]

set ingest_in        [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set ingest_out       [get_ports s_axis_tready]
set verdict_in       [get_ports m_verdict_tready]
set verdict_out      [get_ports {m_verdict_tvalid m_verdict_tdata*}]
set control_in       [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                                 s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set control_out      [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                                 s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

set_input_delay  {*}$ingest_outside  -max 590  $ingest_in
set_input_delay  {*}$ingest_outside  -min 0    $ingest_in
set_output_delay {*}$ingest_outside  -max 590  $ingest_out
set_output_delay {*}$ingest_outside  -min 0    $ingest_out

set_input_delay  {*}$verdict_outside -max 530  $verdict_in
set_input_delay  {*}$verdict_outside -min 0    $verdict_in
set_output_delay {*}$verdict_outside -max 530  $verdict_out
set_output_delay {*}$verdict_outside -min 0    $verdict_out

set_input_delay  {*}$control_outside -max 940  $control_in
set_input_delay  {*}$control_outside -min 0    $control_in
set_output_delay {*}$control_outside -max 940  $control_out
set_output_delay {*}$control_outside -min 0    $control_out

# Resets, on the phase of their synchronisers, timed by the bound in the
# common file
set_input_delay  -clock shift_ph3 0    [get_ports {core_rst_n ctrl_rst_n}]

# Scan ports, half the phase period
set_input_delay  {*}$ingest_outside  -max 5000 [get_ports scan_in*]
set_input_delay  {*}$ingest_outside  -min 0    [get_ports scan_in*]
set_output_delay {*}$ingest_outside  -max 5000 [get_ports scan_out*]
set_output_delay {*}$ingest_outside  -min 0    [get_ports scan_out*]
