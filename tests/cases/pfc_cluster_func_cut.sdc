# =============================================================================
# pfc_cluster_func_cut.sdc
# Functional constraints with core_clk cut to 500 ps
# =============================================================================

source constraints/pfc_cluster_func.sdc

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 500 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
