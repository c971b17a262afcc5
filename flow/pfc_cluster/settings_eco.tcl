# =============================================================================
# settings_eco.tcl
# Cluster ECO settings
# =============================================================================
# Margins cover the gap between the ECO's view of the changed nets, whose
# wires are estimated until the final extraction, and that extraction.

set eco_setup_margin   10          ;# ps
set eco_hold_margin    10          ;# ps
set eco_iterations     100

# Incremental route of the changed nets, then one round of antenna repair
# (none in the route stage). The rounds are bounded, since the windows that
# the route stage left unresolved would otherwise hold every call to its
# limit.
set droute_iterations          5
set antenna_rounds             1
set antenna_droute_iterations  3
