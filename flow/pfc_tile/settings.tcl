# =============================================================================
# settings.tcl
# pfc_tile flow settings by stage
# =============================================================================

set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/pfc_tile"}]
set tile_sdc   constraints/pfc_tile.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set core_utilization   0.58
set repair_growth      1.09        ;# placed over scanned cell area, first run
set core_aspect        2.0         ;# width over height
set core_margin_x      1.296       ;# 24 sites, 27 M5 tracks
set core_margin_y      1.08        ;# 4 rows
set outline_step_x     0.432       ;# sites and M5 tracks
set outline_step_y     2.16        ;# rows and M4 tracks
set pin_side           south
set pin_span           0.60        ;# middle share of the south edge
set pin_layer          M5
set pin_length         0.192
set pin_group_gap      4           ;# empty pin slots between groups
set pin_groups         {pgm_* disp_* scan_in* clk rst_n scan_en scan_out* ld_req_* ld_rsp_* verdict_*}
set signal_layers      M2-M6
set clock_layers       M4-M6
set top_layer          M6
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m5_pitch     5.4
set strap_m5_offset    0.300
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     5.4
set strap_m6_offset    0.513

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_segments      3
set scan_strip_width   4.32        ;# column width of the serpentine order
set lockup_cell        DLLx1_ASAP7_75t_R
# Each lock-up latch drives its scan_out port through this buffer
set scan_port_buffer   BUFx4f_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set timing_corner      SS
set allow_slvt         0
set place_density      0.66
set setup_margin       20          ;# ps, held for the tree and routing
