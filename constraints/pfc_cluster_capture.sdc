# =============================================================================
# pfc_cluster_capture.sdc
# Cluster constraints in scan capture mode
# =============================================================================

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every clock mux selects core_clk, which the tester drives
set_case_analysis 0 [get_ports scan_en]
# test_mode holds the control clock gate open, so the control block runs on
# core_clk like its quarter. OpenSTA passes no rising edge through a gate
# whose SE is tied high, so a flow session shows the control registers as
# unclocked in this mode. Sign-off times them.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The phase counter runs on test_clk in every mode. scan_en = 0 holds it at
# phase 0, so no path joins it to core_clk.
create_clock -name test_clk -period 2500 [get_ports test_clk]

set clock_muxes [get_cells -hierarchical -filter "ref_name =~ AO22*" *clock_mux*]
# scan_en = 0 selects clk0 at all 13 clock muxes, but the timer's clock
# search ignores the constant and would take test_clk through the phase
# gates to every register, so the shift input of each mux is cut
set_disable_timing -from B1 -to Y $clock_muxes

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source [file join [file dirname [info script]] pfc_cluster_common.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The functional budgets hold, all on core_clk
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set ingest_in        [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set ingest_out       [get_ports s_axis_tready]
set verdict_in       [get_ports m_verdict_tready]
set verdict_out      [get_ports {m_verdict_tvalid m_verdict_tdata*}]
set control_in       [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                                 s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set control_out      [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
                                 s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

set_input_delay  {*}$core_outside -max 590  $ingest_in
set_input_delay  {*}$core_outside -min 0    $ingest_in
set_output_delay {*}$core_outside -max 590  $ingest_out
set_output_delay {*}$core_outside -min 0    $ingest_out

set_input_delay  {*}$core_outside -max 530  $verdict_in
set_input_delay  {*}$core_outside -min 0    $verdict_in
set_output_delay {*}$core_outside -max 530  $verdict_out
set_output_delay {*}$core_outside -min 0    $verdict_out

set_input_delay  {*}$core_outside -max 940  $control_in
set_input_delay  {*}$core_outside -min 0    $control_in
set_output_delay {*}$core_outside -max 940  $control_out
set_output_delay {*}$core_outside -min 0    $control_out

# Control gate enable from a core_clk register of the clock generator,
# timed like the other core ports from the mean clock arrival. The gate
# stands at the root of the tree and takes its clock about the tree's
# insertion earlier than that register, so the chip keeps 300 ps for its
# register and wire, and the cluster the rest up to the gate's setup.
set_input_delay  {*}$core_outside -max 300 [get_ports ctrl_clk_en]
set_input_delay  {*}$core_outside -min 0   [get_ports ctrl_clk_en]

# Resets, timed by the bound in the common file
set_input_delay  -clock core_clk 0    [get_ports {core_rst_n ctrl_rst_n}]

# Scan ports, half the tester's period
set_input_delay  {*}$core_outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0    [get_ports scan_out*]
