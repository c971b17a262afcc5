# =============================================================================
# settings_eco.tcl
# Tile ECO settings
# =============================================================================
# Kept apart from the routing settings, so that a change here redoes only the
# ECO and the stages after it.

# Margins cover the gap between the ECO's view of the changed nets (their
# extraction is stale until the final stage) and the final extraction.
set eco_setup_margin   10          ;# ps
set eco_hold_margin    10          ;# ps, flat timing reads hold worse inside a block
set eco_iterations     200
# As on the global routes, the repair may use SLVT cells
set eco_allow_slvt    1
