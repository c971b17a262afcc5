..
   =============================================================================
   twelfth_pass.rst
   Control clock gate at its enable pin, chain tails nearest their ports: trial R15
   =============================================================================

##############################
Run Record: Twelfth Pass (R15)
##############################

This pass takes on the two output misses that R14's final database (D3)
left besides setup inside the cluster: the path from ``ctrl_clk_en`` to the
control clock gate (-37.3 ps at SS against its 300 ps budget) and
``scan_out[2]`` in func (-13.4 ps). Both are taken on in the tree stage and
tried on one trial, R15 (called R15a in the messages of cfe700a and
4284a25), which ran on the tile's tree-stage views, not on the routed
tile's. The first passes with room at the tree stage; the second change
does not move ``scan_out[2]``'s chain tail (section 3). None of it is a run
of ``make signoff`` from a clean checkout, and D3 stays the cluster's
latest final database. Figures of the cluster that involve the SRAMs rest
on their typical-only abstracts and are estimates.

1 Changes
=========

====================================================  ==========
Change                                                Commit
====================================================  ==========
The control clock gate stands at the ``ctrl_clk_en``  cfe700a
pin in the south channel, not with the control mux
at the west end of the spine. The placement's
buffers on the enable are removed, so the port's
input buffer drives the gate, and the gate's output
crosses to the mux through a row of ``BUFx12f``
repeaters 60 um apart. The control tree's delay
buffers stay after the gate.
The run of scan flops that feeds a chain's lock-up    4284a25
latch ends at its flop nearest the chain's
``scan_out`` port, and the latch moves beside it.
The chain keeps its flops, length and inversions.
The DRC stage runs one round (a second never gained:  68bc43c
E8 and E11).
====================================================  ==========

In R14 the enable crossed about 300 um of the spine to the gate (281 ps
at SS) while the trunk reached the gate in 284 ps. The first version of
the change kept the gate where it was and put the control tree's 19 delay
buffers ahead of it instead, so that the gate took its clock later. At
one corner (SS, placement parasitics) that tree stage read +436.1 ps on
the enable, but the stage itself, which times several corners in one
session, read -285.2 ps (``ctrl_core_rst_n`` into ``u_ctrl.acc_write``):
in such a session the generated clock's source latency up to the gate is
taken at one corner for all, so the control registers were clocked with
the fast corner's trunk in the slow corner's check, and the stage's hold
repair had put about 30 hold buffers on that path. That version was
dropped before it reached the global route.

2 Tile
======

The machine was new, so the tile was built again from synthesis at its
pinned thread count (T10). Its detailed route ran about three times as
long as T9's on the previous machine (2 h 1 min into its third round,
1,537 violations) and was stopped for time, so no routed tile views
exist in this pass. ``make tile-views-cts`` wrote the views of T10's tree
stage (one session a corner), and R15 ran on them. A top balanced to
those views differs from one balanced to the routed tile's by the tile's
change of clock latency (about 40 ps in earlier runs), so R15's hold
figures are not those of a top on the routed tile.

3 Trial R15
============

R15 is the cluster flow from synthesis on T10's tree-stage views, with
the flow of 68bc43c (RTL of 9474941, constraints of f5e0044). Each stage
report times several corners in one session; the lines marked "one
corner" are an own OpenROAD session with the stage's database, the SS or
FF views alone, the func SDC with propagated clocks and placement
parasitics.

=============================  ==============================  ==============================
Stage                          R14 (routed tile views)         R15 (tree-stage tile views)
=============================  ==============================  ==============================
placement, setup at SS         +0.9 ps                         +13.3 ps (hold +12.4 ps)
median moves                   1                               1
tree, setup at SS / TNS        -44.2 ps / -350 ps              -68.3 ps / -417 ps
tree, hold                     +9.4 ps                         +9.5 ps
tree, one corner at SS         not run                         -63.9 ps (``s_axis_tvalid``
                                                               into ``u_ingest.reserved_slot``)
``ctrl_clk_en`` to the gate,   not run (routed: -45.0 ps)      setup +257.4 ps, hold +412.6 ps
tree, one corner at SS
``scan_out``, tree, one        not run                         +110.0 ps worst
corner at SS                                                   (``scan_out[1]``; tails
                                                               as in R14 but chain 5's)
first global route             overflow 0, 1,003,255 um        overflow 0, 1,000,035 um
global-route stage, setup      -158.4 ps / -891 ps             -105.0 ps / -8,141 ps
global-route stage, hold       not recorded                    -262.4 ps
global route, one corner       not run                         SS: setup -38.1 ps,
                                                               ``scan_out`` +72.7 ps worst;
                                                               FF: hold -8.2 ps (one endpoint)
=============================  ==============================  ==============================

The tree stage placed the gate at (268.2, 3.1) um by the pin, removed
three buffers from the enable (``wire7875`` to ``wire7877``), and put five
repeaters over the 336.4 um to the control mux at (40.9, 108.6) um. The
path from the pin at the tree stage, one corner at SS:

::

   u_xbar.g_bank[2].priority_mask[1]$_SDFFE_PN0P_/CLK (mean)        684.9
   input external delay                                    300.0    984.9
   ctrl_clk_en (in)                                          3.9    988.8
   input2/Y (BUFx2_ASAP7_75t_L)                             20.7   1009.5
   u_ctrl_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)           0.1   1009.5
   u_ctrl_clock_gate.u_icg/CLK                                     1374.1
   clock uncertainty                                       -35.0   1339.1
   library setup time                                      -72.2   1266.9
   slack (MET)                                                     257.4

The gate now takes its clock 198 ps after the edge, 487 ps before the
mean register arrival (R14: 284 ps and 519 ps), and the path from the pin
takes 24.6 ps (R14: 281.0 ps).

The tree stage's scan order reported five of six chains with a new tail
(1,672 of 8,788 hops between clock leaves, hop wire 26,875 um). Traced back
from each ``scan_out`` port on the placed, tree and global-route databases
(an own OpenROAD script), every chain keeps its 379 or 380 top flops, but
the new tails of chains 0 to 4 are again ingest flops at the west edge
(x 18.0 to 20.7 um, a few um from the old ones), since the quarter-0 band
of those chains holds nothing nearer the ports in the south channel
(x 264 to 269 um). Only chain 5's tail moved far, from
``u_xbar.g_tile[4].response_data[48]`` at x 87.9 um to
``response_data[17]`` at x 169.2 um. So the change does not shorten the
wire of ``scan_out[2]``, whose tail stays 250 um from its port
(``u_ingest.reserved_slot[1][5]`` at (18.0, 112.9) um, R14's
``reserved_slot[1][3]`` at (15.3, 115.3) um), and the message of 4284a25
claims more than the trial shows. The one-corner figures below, with
placement parasitics, pass every ``scan_out``; R14 was not timed that way
at these stages, and its routed miss came with routed wires, so whether
the func check of ``scan_out[2]`` passes after routing is open.

The global-route stage's repair, which frees the mode pins, ended at
-99.9 ps on ``scan_out[4]`` (a path of shift or test timing, since the
func check of that port at one corner passes by 81.6 ps), and its hold
line read -253.7 ps at FF with the mode pins free. Its worst setup paths
at SS run from ``u_dispatch.engine_busy_q[0][3]`` into the dispatcher's
queue (-105.0 ps). At one corner with placement parasitics the same
database reads -38.1 ps at SS and -8.2 ps of hold at FF, so much of the
stage's figure is the spread of its estimate between several corners and
the global routes. The stage's hold of -262.4 ps was not traced to a path.

4 Routed R15
============

The route stage (12 threads, ten rounds) ended with 96 violations: 74 at
the program memories' foot (x 80 to 115 um, y 60 to 80 um) and 22 at the
TSV field's south-west corner, the two windows of every run since R4 (R14:
89). ``signoff run --only slack`` on the routed database, before any ECO,
with T10's tree-stage views (not a sign-off):

==============================  ============================  ==================================
Slack item (54 in all)          R14 routed                    R15 routed
==============================  ============================  ==================================
items passed                    49                            47
func setup at SS                -71.3 ps, 112 endpoints       -69.0 ps, 110 endpoints
worst func setup path at SS     ``write_value[22]``           ``g_tile[5].u_tile/scan_out[2]``
                                                              into ``u_reorder`` (an SI pin)
output setup at SS              -13.6 ps (``scan_out[2]``)    +69.2 ps (``scan_out[4]``)
hold, func and capture          -16.9 ps at FF                -28.2 ps at FF (11 endpoints),
                                                              -13.4 ps at TT (one)
hold, shift                     -16.5 ps at FF                -28.2 ps at FF (30 endpoints),
                                                              -13.4 ps at TT (one)
==============================  ============================  ==================================

The worst hold miss of each check is ``u_ingest.in_packet`` into
``u_ingest.write_half``, work for the ECO's hold passes; R15's hold rests
on the tile's tree-stage views (section 2). The same
database in the own one-corner script with the sign-off's SS parasitics
reads the same worst setup (-69.0 ps), and:

::

   ctrl_clk_en to u_ctrl_clock_gate.u_icg/ENA, SS   setup +226.7 ps, hold +430.8 ps
   scan_out[2], func, SS                             +125.5 ps

So the enable keeps its room through routing (R14 routed: -45.0 ps).
``scan_out[2]`` passes too, although its chain still ends at the west
edge (section 3); what made R14's wire to that port 139 ps slower was not
traced.

5 Not Run
=========

Not run on R15: the ECO, the DRC stage and the final stage, the sign-off's
items other than slack, IR, power, flat timing and the project's netlist
simulations. The routed tile (T10) was not
finished, so no cluster run of this pass is on routed tile views, and the
tile's sign-off was not run again.
