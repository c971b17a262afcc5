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
ECO round 1, global route read from the route's guides 218 violations by 30%         DRT-1231 at 40-50%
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
with 25 ps of margin, then an incremental route) was tried in place of
the routed ECO. It stopped at its first net: signal 11 in
``grt::GlobalRouter::getPinGridPositions`` from ``repair_design``. After
the clock nets' own route, which sets the signal nets aside, the router
holds only the 755 clock nets. The repair was taken out again; doing it
before the clock nets' own route would time hold against leaf nets on M2
and M3, which the clock route then moves.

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
puts delay buffers at the earlier mux's B1. On the C9 trial the control
tree read 820.4 ps against 1,101.1 ps at SS; ten buffers brought it to
1,081.6 ps.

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
