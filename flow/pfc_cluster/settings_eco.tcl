# =============================================================================
# settings_eco.tcl
# Cluster ECO settings
# =============================================================================
# Margins cover the gap between the ECO's view of the changed nets, whose
# wires are estimated until the final extraction, and that extraction.

set eco_setup_margin   10          ;# ps
set eco_hold_margin    10          ;# ps
set eco_iterations     200
