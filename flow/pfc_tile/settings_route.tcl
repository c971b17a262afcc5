# =============================================================================
# settings_route.tcl
# Tile clock tree and routing settings
# =============================================================================
# Kept apart from the placement settings, so that a change here redoes only
# the stages from the clock tree on.

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set repair_corners     {SS FF}
set clock_wire_layer   M5          ;# the platform's clock estimate is M2-like
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_um   30
set leaf_buffer        BUFx4_ASAP7_75t_R
set leaf_step          25          ;# ps, a little over one buffer at SS
set leaf_rounds        4
set leaf_limit         12
set hold_margin        15          ;# ps, flat timing reads hold worse inside a block

# Each repair move takes seconds once the clocks are propagated, so setup
# repair is bounded and works on the worst paths first
set repair_iterations  300
set repair_tns_percent 20
set hold_buffer        BUFx2_ASAP7_75t_R
# Setup margin of the repair on global routes: T6 read +0.8 ps there and
# -1.1 ps on its extracted routes, and the ECO that was to close the rest on
# the routed tile could not route (DRT-1231), so the routed tile is to meet
# setup without it
set route_setup_margin 20          ;# ps

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set layer_adjustment   {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
set antenna_iterations 5
set route_threads      8
set fill_cells         {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
