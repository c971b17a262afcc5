# =============================================================================
# settings_eco.tcl
# Cluster ECO settings
# =============================================================================
# Margins cover the gap between the ECO's view of the changed nets, whose
# wires are estimated until the final extraction, and that extraction.

set eco_setup_margin   10          ;# ps
set eco_hold_margin    10          ;# ps
set eco_iterations     100

# Repair is off for run C7. On its routed database hold repair added 11,581
# buffers against clock leaf nets routed on M2 and M3 (up to 270 ps of wire
# at FF), 13,090 cells changed and 20,146 nets lost their wires, and the
# incremental global route of those nets had not ended after 40 minutes. The
# stage then writes the routed database unchanged, with its figures; repair
# returns once the leaf nets are routed as the tree stage estimates them.
set eco_repair         0

# Incremental route of the changed nets, then one round of antenna repair
# (none in the route stage). The rounds are bounded, since the windows that
# the route stage left unresolved would otherwise hold every call to its
# limit.
set droute_iterations          5
set antenna_rounds             1
set antenna_droute_iterations  3
