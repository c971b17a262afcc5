# =============================================================================
# settings.tcl
# Kit, views and layers shared by the cluster stages
# =============================================================================

source [file join [file dirname [info script]] .. common platform.tcl]

set build      $::env(CLUSTER_BUILD)
set views      $::env(CLUSTER_VIEWS)
set platform   $platform_dir
set lib_dir    $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The kit's cells come from the common readers, standard cells first, so
# that the SDC is read in their units (ps, fF)
set corner       SS
set macro_libs   [list $lib_dir/fakeregfile_128x64.lib \
                       $lib_dir/fakeram_256x64.lib \
                       $views/pfc_tile_${corner}.lib]
set macro_lefs   [list $platform/lef/fakeregfile_128x64.lef \
                       $platform/lef/fakeram_256x64.lef \
                       $views/pfc_tile.lef]

# -----------------------------------------------------------------------------
# Cells and layers
# -----------------------------------------------------------------------------
set primary_vt   [string map {VT ""} [lindex $::env(CLUSTER_VT) 0]]
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_$primary_vt
set dont_use     $::env(CLUSTER_DONT_USE)

set signal_min   M2
set signal_max   M7
set clock_min    M4

# Functional mode is the one placed and repaired
set sdc_file     constraints/pfc_cluster_func.sdc

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains         6
set scan_ctrl_quarter   3           ;# control block shifts on phase 3
set scan_place_density  0.55        ;# as in placement
set scan_strip_width    1.62        ;# column width of the serpentine order
set scan_length_spread  0.05        ;# chain lengths, (max - min) / max
set scan_head_cell      DFFHQNx1_ASAP7_75t_$primary_vt
set scan_lockup_cell    DLLx1_ASAP7_75t_$primary_vt
set scan_port_buffer    BUFx4f_ASAP7_75t_$primary_vt
set tile_chain_report   [file join [file dirname $views] reports 4_scan_chains.txt]
