# =============================================================================
# settings_route.tcl
# Cluster clock tree and routing settings
# =============================================================================
# Kept apart from the placement settings, so that a change here redoes only
# the stages from the clock tree on.

source [file join [file dirname [info script]] settings.tcl]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set place_db           5_place.odb
set repair_corners     {SS FF}
set clock_wire_layer   M5
set clock_root_buffer  BUFx12f_ASAP7_75t_$primary_vt
set clock_buffers      [list BUFx4_ASAP7_75t_$primary_vt BUFx6f_ASAP7_75t_$primary_vt \
                             BUFx8_ASAP7_75t_$primary_vt BUFx12f_ASAP7_75t_$primary_vt]
set clock_cluster_size 20
set clock_cluster_um   40
set balance_buffer     BUFx4_ASAP7_75t_$primary_vt
set balance_step       30          ;# ps, over one buffer at SS, so rounds undershoot
set balance_rounds     4
set setup_margin       10          ;# ps
set hold_margin        10          ;# ps

# Each repair move takes seconds once the clocks are propagated, so setup
# repair is bounded and works on the worst paths first
set repair_iterations  150
set repair_tns_percent 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Average use is about a fifth of the tracks, and the overflow that is left
# lies at the east end of the bank row, where the buses leave the strips
# beside the banks (416 at an adjustment of 0.1 on the placed trial of this
# floorplan). The tile's values (0.45 on M2) left the first full pass in its
# maze rounds after an hour.
set layer_adjustment   {M2 0.35 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set antenna_iterations 5
set fill_cells         [list FILLERxp5_ASAP7_75t_$primary_vt FILLER_ASAP7_75t_$primary_vt \
                             DECAPx1_ASAP7_75t_$primary_vt DECAPx2_ASAP7_75t_$primary_vt \
                             DECAPx4_ASAP7_75t_$primary_vt DECAPx6_ASAP7_75t_$primary_vt \
                             DECAPx10_ASAP7_75t_$primary_vt]
