# =============================================================================
# pfc_cluster_common.sdc
# Cluster drivers, loads, derates and reset bounds
# =============================================================================
# Sourced by each mode's file after its clocks and case analysis. Units are
# the Liberty's: ps and fF.

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The kit's cells limit every pin to 320 ps, but the tile's timing model
# carries no limit, so a net into a tile's pins was left unbuffered (a
# pgm_data bit reached tile 7 at 1.95 ns of slew after the tree of the fifth
# cluster run, and its setup then read 2.2 ns short on routed wires). The
# same limit holds on every net of the design.
set_max_transition 320 [current_design]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have typical views only
set typical_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets are asynchronous at the port and enter a two-stage
# synchroniser in their own domain. The wire to the first stage is bounded to
# one core cycle, and hold is not checked because the port has no clock.
set reset_bound 1176
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
# Asynchronous reset inputs carry no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
