# =============================================================================
# settings_eco.tcl
# Cluster ECO settings
# =============================================================================
# Margins cover the gap between the ECO's view of the changed nets, whose
# wires are estimated until the final extraction, and that extraction.
# The DRC stage's reroutes moved hold at FF by up to 15 ps on R13 (from
# +10 ps in the ECO's passes to -5.2 ps), but a hold margin of 20 ps took
# R14's func pass at FF to 4,225 hold buffers at 4,507 endpoints (R13's
# margin of 10 ps: 187), and the ECO to 8,645 nets to route again.

set eco_setup_margin   10          ;# ps
set eco_hold_margin    10          ;# ps
set eco_iterations     100

# Buffers at the pins of the endpoints that the hold repair leaves: at most
# this many endpoints, one buffer for each 12 ps missed (BUFx2 at FF), where
# the endpoint's setup slack at the pass's corner keeps 300 ps beyond them
set eco_pin_buffer        BUFx2_ASAP7_75t_$primary_vt
set eco_pin_buffer_delay  12.0        ;# ps
set eco_pin_buffer_limit  200
set eco_pin_setup_room    300.0       ;# ps
set eco_pin_buffer_rounds 3

# What the ECO repairs: none, hold, slew (slew and hold), setup (setup and
# hold) or all (slew, setup and hold). Slew is repaired in the func pass at
# SS, before the hold passes (rules.mk), and setup in the routing session
# after them.
# On C7's routed database, with its clock leaf nets on M2 and M3, hold
# repair added 11,581 buffers and the incremental global route of the 20,146
# nets that lost their wires had not ended after 40 minutes. On C8 and C9 the
# detailed route after a repair of all three rerouted the whole level through
# the overflow windows that the route stage left (C9: 2,596 changed cells,
# 4,842 nets to route again). C10's routed hold misses were a few endpoints
# in each mode (5 in func at FF, 7 in shift at FF), which a hold repair on
# the routed database mends with a few buffers; setup stays with the
# global-route stage's repair. Slew does not: E3's routed database had 466
# slew misses at SS, most on nets that the detailed route took round the
# crowded mouth of the south channel (one net from the channel ran 305 um for
# a span of 116 um, along the die's south margin and up the next channel),
# which the global-route stage's repair could not foresee. But on R4's
# routed database (trial E5) the slew pass took the misses at SS from 597 to
# 154 with changes that left 2,823 nets to route again, 456 of them without
# guides from the incremental global route, and the detailed route ended its
# five rounds with 2,296 violations (1,606 shorts) over the whole spine,
# against the route stage's 103. So slew stays with the global-route stage's
# repair until the ECO's route can carry such a change. Setup is repaired
# too: R13's routed database missed it at SS on 46 endpoints by up to
# 68.3 ps, few enough for resizing with little new wire.
set eco_repair         setup

# Incremental route of the changed nets, then one round of antenna repair
# (none in the route stage). The rounds are bounded, since the windows that
# the route stage left unresolved would otherwise hold every call to its
# limit.
set droute_iterations          5
set antenna_rounds             1
set antenna_droute_iterations  3

# The router's last violations (eco_drc.tcl): rounds, and the detailed
# router's rounds in each. A second round has never gained: on E8 its
# passes read 124, 30, 31, 13 and 13 after a first round that had left 5,
# and on E11 its first pass read 1,106 after a first round that had left 81,
# at about six minutes a pass. One round is kept.
set drc_repair_rounds      1
set drc_repair_iterations  5
