..
   =============================================================================
   fifth_full_pass.rst
   Routed-database repair, tile scan outputs, shift balance of the control tree
   =============================================================================

###########################################
Run Record: Fifth Full Pass (T7, C9)
###########################################

1 Detailed Route Run Again on a Routed Tile
===========================================

T6's ECO stage stopped on DRT-1231 (``Pin g_engine[2].u_engine.a_q[17]$_SDFFE_PP0P_/SI
does not have access point``) in every attempt of the fourth pass. The ECO
had changed 18 instances and unwired 40 nets; none of them lies within
18 um of that flop, and the flop, its neighbours in the row and its SI
net (``net5466``) were as routed. Three runs in scratch sessions, at 3 to
6 threads, each on a copy of T6's routed database:

=====================================================  ============================  ===================
Run                                                    First round                   End
=====================================================  ============================  ===================
ECO round 1 as in the flow                             195 violations by 30%         DRT-1231 at 40-50%
ECO round 1, the route's guides read first             218 violations by 30%         DRT-1231 at 40-50%
                                                       (incremental route: 33 nets)
``detailed_route`` alone on the unchanged database     104 violations by 30%         DRT-1231 at 40-50%
(fillers removed, no ECO change)
the same with ``-no_pin_access``                       104 violations by 30%         stopped there
=====================================================  ============================  ===================

So the failure does not come from the ECO's edits: a detailed route run a
second time on this routed tile reroutes far more than the changed nets and
meets the same pin, whatever was changed. Destroying that pin's net and
routing again (the retry of the fourth pass) then rerouted the whole tile
at about 13 minutes a round. The cause inside the router was not found.
What follows from it:

- The tile's scan output buffers, which only the ECO added, are now added
  by the scan stage and placed and routed with the tile
  (``flow/pfc_tile/scan.tcl``); the floorplan check follows them from the
  lock-up latch to the port.
- The tile's repair on global routes has a setup margin of 20 ps and may
  use SLVT cells (``flow/pfc_tile/groute.tcl``). With RVT and LVT alone,
  T7's global route read -6.5 ps after the repair; with SLVT allowed,
  +17.7 ps at 1.1% SLVT (the specification allows 32%). The routed tile is
  then to meet timing without the ECO, whose first round ends at once
  ("no repair needed") when it does.
- The cluster's routed timing rests on the tree stage's repair. A hold
  margin of 20 ps there, in place of 10, took 10,414 hold buffers against
  C8's 4,026 and was withdrawn before the global route; the routed misses
  that it was meant for (C8: up to 42 ps at FF) were mostly the scan hops
  of section 4.

2 Cluster: Repair on Global Routes
==================================

A repair on the cluster's global routes (slew, setup with 10 ps and hold
with 25 ps of margin, then an incremental route), placed after the clock
nets' own route, stopped at its first net: signal 11 in
``grt::GlobalRouter::getPinGridPositions`` from ``repair_design``. That
route sets the signal nets aside, and the router then holds only the 755
clock nets. C9 was therefore built without a repair on global routes. The
repair was then tried between the signal nets' global route and the clock
nets' own route, with slew and setup only, since hold there would be timed
against leaf nets on M2 and M3 that the clock route then moves (section 7).

3 Cluster: Shift Balance of the Control Tree
============================================

In shift the control registers and quarter 3 both take phase 3, through
the shift inputs (B1) of their clock muxes. The tree stage balanced only the
functional inputs, so in C8 the control registers were clocked 222 ps
before quarter 3's at FF, and every hop from the control block into
quarter 3 (scan inputs and data inputs alike) missed hold in shift:

.. code-block:: text

   u_ctrl.req_wdata_q[19]$_DFFE_PP_ (shift_ph3) -> u_reorder.engine_free_valid$_SDFF_PN0_/SI
   8.0099 ^ u_ctrl.req_wdata_q[19]$_DFFE_PP_/CLK       (clk_control)
   8.2325 ^ u_reorder.engine_free_valid$_SDFF_PN0_/CLK (clk_quarter_3)
   -0.1529   slack (VIOLATED)

The tree stage now measures each group's shift arrival (the arrival at B1,
which test_clk reaches with scan_en free, plus its tree below the mux) and
puts delay buffers at the earlier mux's B1. In C9's tree stage the control
tree read 836.6 ps against quarter 3's 1,073.4 ps at SS; eight buffers
brought it to 1,047.6 ps.

4 Cluster: Scan Hops Between Core and Control Registers
=======================================================

The tree stage's repair left scan hops between core and control registers
out of hold repair, on the ground that they would be padded against the
divided clock's other edge. The func sign-off times them between core_clk
and ctrl_clk as any other path, and C8 missed hold there by 57.5 ps at SS
(``u_ctrl.core_ack_q`` on quarter 3's tree to ``u_ctrl.req_valid_q/SI`` on
the control tree, which arrives 127 ps later). The exception is removed and
these hops are repaired like any path (``flow/pfc_cluster/cts.tcl``).

5 Cluster Congestion: Third Attempt
===================================

C8's overflow (552) lay in the column at x = 341.4 to 342.0 um, the
crossbar FIFO region's east wall, the whole height of the spine. Cell area
by 2 um column from C8's tree stage:

===========  ===========  =============
x (um)       all cells    crossbar
===========  ===========  =============
330-338      7 to 42%     3 to 27%
340-342      78%          65%
342-380      50 to 61%    1 to 16%
===========  ===========  =============

The FIFOs of columns 2 and 3 are pulled east against the wall. The same
gcell column also holds one VDD and one VSS M5 strap 0.19 um apart, each
with a via stack to the rails in every row, which leaves it 19 to 20
horizontal tracks against about 35 elsewhere. The third attempt gave the
region 30 um more on its east side only (C9 trial, from C8's scan
database): the wall column emptied (overflow at x = 340 um from 300 to
0), but the logic that had sat between the wall and the TSV field was
pushed round the field, and the total rose to 4,625 (2,096 at x = 380 to
390 um, north and south of the field). The region went back to 10 um on
every side. With the two trials of the fourth pass (30 um wider on every
side: 32,487; FIFOs padded: 573), three attempts have missed this
overflow, and it stays open at C8's 552.

6 Tool Row Tried Again
======================

The ``lvs`` check of signoff 1.6d was run again on C8's final database: its
wells item still counts the 864 n-wells inside the eight tile layouts
(466.872 um, 141.15 um and 863 more) and traces the tile only to its pins,
so the ``tool:`` row stands.

7 Cluster: Repair on Global Routes, Trial on C9's Tree
======================================================

The repair of section 2 was run on a copy of C9's tree-stage database, with
the global route of the flow ahead of it. ``repair_design`` inserted 1,133
buffers in 547 nets (551 slew and 21 capacitance misses), and setup repair
then resized 892 cells and inserted 59 buffers in its 150 moves:

=========================================  ===========  ============
C9's tree, global routes                   before       after repair
=========================================  ===========  ============
worst setup at SS                          -960.5 ps    -202.5 ps
endpoints under the 10 ps margin           --           634
worst path                                 reset tree   ingest write data
=========================================  ===========  ============

The legalisation after the repair moved every one of the 59,021 cells
(28,156 um in all, up to 72.8 um), so the incremental route that follows
became a route of the whole level through its overflow rounds; it had not
ended after 40 minutes (at 6 threads, beside the other runs) and the trial
was stopped there, so neither its overflow nor the clock nets' own route
after it was seen. A second trial legalised only the new and resized cells,
as the ECO stages do (``legalise_changed``, unchanged cells locked, one
site of padding): 1,950 of the 1,954 were placed, and four of
``repair_design``'s wire buffers found no site (DPL-0036), so the
procedure fell back to moving every cell, as before, and the trial was
stopped. The repair stays out of the flow (the global route stage is
C9's); the next pass is to place such buffers on free rows before the
locked legalisation and judge the overflow after the repair.

8 T7: Tile Sign-off
===================

T7 was routed with 0 violations after nine rounds. The ECO stage's first
round read +11.1 ps of setup at SS and +9.9 ps of hold at FF on its own
extraction, repaired nothing and passed the database on; the stage joined
the supplies of the three scan output buffers, which the scan stage had
marked do-not-touch before connecting supplies (global_connect skips such
cells, ODB-0383). Its views were written one corner a session. The whole
sign-off at 9a7b7f4 gives SIGNOFF PASS:

============  ==================  ==================  ==================
Mode          SS setup / hold     TT setup / hold     FF setup / hold
============  ==================  ==================  ==================
func          +11.1 / +33.4 ps    +330.3 / +23.2 ps   +395.8 / +11.4 ps
capture       +4,840.5 / +33.4    +4,867.4 / +23.2    +4,887.0 / +11.4
shift         +2,196.6 / +33.4    +2,294.5 / +23.2    +2,348.6 / +11.4
============  ==================  ==================  ==================

Die 121.392 x 60.48 um, core 6,928.4 um2, 34,798 cells and 4,704.0 um2
(68.3%), SLVT 1.1%, clock skew 88.9 ps and insertion 401.6 ps at SS, IR
drop 0.27% at the workload, power 5.37 mW, chains 3 x 1,467. Its view
latency is 369.5 ps (T5: 373.6 ps).

9 C9: Cluster Sign-off
======================

C9 is the cluster from synthesis at 904d2b1 on the frozen copy of T5's
views, routed in ten rounds to 1,483 violations (C8: 1,539), with its final
stage run on the route stage's database, as for C8, since the ECO stage
reroutes the whole level. Its whole sign-off is SIGNOFF OPEN on slack,
clocks, electrical, routing, drc, lvs and levels, and 21 checks pass. Its
figures against C8's:

===================================  ==================  ==================
Item                                 C8                  C9
===================================  ==================  ==================
func setup SS / TT / FF              -859.9 / -572.9 /   -1,000.7 / -730.6 /
                                     -447.6 ps           -612.6 ps
func hold SS / FF                    -57.5 / -42.0 ps    +9.6 / -18.2 ps
shift setup SS                       +163.7 ps           +13.6 ps
shift hold SS / TT / FF              -253.1 / -186.4 /   +9.0 / -14.0 /
                                     -152.9 ps           -30.6 ps
capture setup SS                     +160.5 ps           +200.9 ps
clock slew at TT (func / shift)      94.5 / 159.6 ps     89.1 / 160.2 ps
global-route overflow                552                 522
router violations                    1,539               1,483
drc markers beyond stock blocks      522                 477
lvs shorts                           108                 126
IR at the workload, worst rail       1.54%               1.54%
===================================  ==================  ==================

Hold at SS now passes in every mode. The shift hold that is left at FF
(-30.6 ps, 70 endpoints) runs from control registers to registers of the
control block on quarter 3's tree, within the residue of the shift balance
(25.8 ps at SS in its tree stage); shift setup fell to +13.6 ps at SS, since
the control tree now arrives later in shift. Func hold at FF (-18.2 ps,
299 endpoints) is from tile 6's verdict outputs into u_reorder. Setup is
led by quarter 0's reset tree, as in C8, through the detoured net of
section 7.

10 Not Run
==========

The shift simulation passed on T7's final netlist, and the shift, series
and four-state reset simulations on C9's final netlist with T5's tile
netlist (0 phase errors, 44,248 and 29,504 shift cycles). The project's
own analysis (flat timing, column 3, SLVT share, skew script), the
shift-mode IR and the cluster's views were not run on C9; the README keeps
their earlier figures with the runs that made them. No `make signoff` from a clean
checkout was run, and no release was made.
