..
   =============================================================================
   fourth_full_pass.rst
   Tile leaf buffers, cluster grid, bump pins and clock routing
   =============================================================================

###########################################
Run Record: Fourth Full Pass (T6, C8, C9)
###########################################

1 Tile Leaf Buffers
===================

T5 missed setup at SS by 12.4 ps on two endpoints, engine 2's accumulator
to its instruction register, and clock slew at TT on 20 pins. Both came
from one buffer. The tree stage's leaf balance moves a leaf's registers
behind a buffer of their own and adds delay buffers ahead of it, all BUFx4.
The last one drove 18 registers of engine 2's accumulator:

.. code-block:: text

        18   15.8   68.4   61.8  425.9 ^ leaf_delay_0_1256993/Y (BUFx4_ASAP7_75t_R)
                    68.6    2.6  428.5 ^ g_engine[2].u_engine.a_q[31]$_SDFFE_PP0P_/CLK

so the accumulator launched about 26 ps later than a leaf buffer's strength
gives (34 ps a stage elsewhere on the chain). The buffer that takes a
leaf's registers now has the master of the leaf's own driver
(``flow/common/leaf_balance.tcl``). The ECO stage repairs in rounds, each on
a new extraction of the last round's database, until a round finds nothing
to repair, since the repair's own view of rerouted nets read 22.7 ps better
than their extraction on T5.

==========================  =========  =========
Tile, func SS setup         T5         T6
==========================  =========  =========
tree stage (placement RC)   -9.8 ps    +7.7 ps
global route                -16.7 ps   +0.8 ps
==========================  =========  =========

2 Cluster Grid and IR Drop
==========================

C7 dropped 8.20% (VDD) and 8.54% (VSS) at the workload against 1.92%. The
drop map of its run rose steadily from about 12 mV at the die's ends to
57 mV in the middle of the bank row, a gradient over 250 um, while the
bumps stand 50 um apart all over the spine. M8 and M9 held one VDD and one
VSS strap of 1.6 um under each bump row and column, which gives each net an
effective sheet of about 12.5 ohm a square on either layer (0.401 ohm a
square at 1.6 um in 50 um). The current of a bump, about 9 mA, had to spread
through that sheet and through M7 at 0.544 um in 10.8 um.

M8 and M9 carry no signals at the top, so each is now a mesh of 2 um VDD
and VSS straps 1 um apart (M8's maximum width is 2 um), about 1.2 ohm a
square for each net. The grid was judged on C7's routed database with the
grid rebuilt in a scratch session and the sign-off's ``ir`` check, and with
the project's shift-mode script:

================================================  ==============  ==============  ==============
Grid on C7's routed database                      workload VDD    workload VSS    shift VDD/VSS
================================================  ==============  ==============  ==============
C7 as built                                       8.20%           8.54%           2.43% / 2.52%
M8/M9 mesh                                        --              --              0.61% / 0.66%
mesh, M5 at 2.7 um over the memories (B)          2.69%           2.59%           0.55% / 0.52%
B, M5 at 2.7 um and M7 at 5.4 um in the core (C)  1.32%           1.52%           0.36% / 0.41%
================================================  ==============  ==============  ==============

With the mesh alone the worst points were the bank memories (their M4 pins
reach the grid through the core's M5 straps), then quarter 3's clock
buffers between the banks at x = 254 um. M5 carries 18% of the signals'
wire and M7 4%, so both were made twice as dense; M6 was left, since it
carries the spine's east-west buses. The C7 figures are estimates on the
memories' typical-only views, as are all drop figures here.

3 Supply Pins at the Bumps
==========================

C7's grid stage destroyed the VDD and VSS pins after pdngen, so that the
sign-off fed the grid at the bump points alone. The sign-off's LVS then
found the supply ports without a shape (opens, no labels), and the
cluster's LEF had none. The grid stage now gives every bump a pin on each
M9 strap of its net under the 16 um pad (43 bumps, 99 pins), and
``bumps.py`` takes the sign-off's feed points from those pins, three along
each. The floorplan check fails a supply net without M9 pins and a feed
point on no pin of its net (C7's placed database fails it).

4 Clock Leaf Nets
=================

The global router's clock layer range (M4 to M7) binds only clock nets that
reach no register, so C7's leaf nets were routed in the signal range. A
stage check now measures each clock net's guides: routing below M4 (guides
longer than one and a half gcells) and the reach of its guides beyond its
pins' bounding box. On C7's tree it failed 466 leaf nets (86% of their
routing below M4 on average).

Two ways of keeping the leaves up were tried on C7's tree:

* A non-default rule with 1 um spacing on M2 and M3 for the leaf nets, taken
  off before detailed routing. The router dropped the rule net by net
  wherever overflow stayed (GRT-0273), each time with a new series of
  overflow rounds, and the trial was stopped.
* A second global route of the clock nets alone, with every signal net set
  aside (marked special) and the signal range at M4 to M7. The signal nets
  keep the guides of the first route. All 722 clock nets passed the check:
  no routing below M4, and no guide more than 0.5 um beyond its pins.

The second is in the global-route stage, followed by the check
(``flow/common/clock_routes.tcl``), which fails the stage on a leaf net
with more than 10 um and 10% of its routing below M4 or a guide more than
20 um beyond its pins.

5 N-Wells in the Tiles
======================

C7's sign-off LVS reported 864 n-wells that reach no tap, all listed at
x = 466.872 um. That is the middle of tile columns 3 and 7, and 864 is 108
n-wells in each of the eight tiles (the tile's GDS merges its n-well layer
into 108 strips of 118.8 um). The check counts the n-wells inside the
tiles' layouts, but traces a hardened block only to its pins, so it does
not see the tap cells there. The tile's own run passes its wells item. The
cluster's own rows (933 merged n-wells outside the tiles) all hold a tap,
by the project's ``make wells`` (``scripts/wells_check.py``), which fails
on the tile's GDS with the taps of its east half removed.

6 Congestion at the FIFO Region's Walls
=======================================

C7's and C8's global-route overflow lies in two places: a column at
x = 341 to 342 um through the spine (300 of the 505 that C8's congestion
report lists) and the mouth of the south pin channel at x = 260 to 280 um,
y = 60 to 80 um (148). The crossbar's request FIFOs are held in an
inclusive region round the bank row with a 10 um margin, whose east wall is
at x = 341.6 um and whose south wall is at y = 69.5 um. The FIFOs of the
tiles in columns 2 and 3, and of the south row, are pulled against those
walls, and the bank read data and return buses cross the piles. A trial
with the region 30 um wider on each side and the full spine high spread
the FIFOs and made the wires far longer: 32,487 of overflow and -276.6 ps
at the tree stage, against 552 and -117.1 ps. A second trial kept the
region and padded the 768 FIFO registers by three sites on each side in
legalisation, to thin the piles: 573 of overflow, in the same windows. The
piles are 362 crossbar cells in the 6 um inside the east wall, which the
buses cross on M2 to M6. Both trials leave the overflow where it was, so
the region stays as it was and the overflow is open.

7 C8: Cluster on T5's Views
===========================

C8 is the cluster rebuilt from synthesis with the grid, the bump pins and
the clock routing above, on a frozen copy of T5's views, while T6 was routed
(build folder of its own; ``make cluster-final BUILD=... CLUSTER_VIEWS=...``
at ``CLUSTER_ROUTE_THREADS=9``). Placement and tree came out as C7's
(57,748 cells, -117.1 ps at the tree stage). Global route: 552 of overflow
after 15 rounds, then the clock nets again on their own, all 722 within
their layers. Detailed route: 39,608, 14,603, 11,612, 3,140, 2,195, 2,029,
1,742, 1,630, 1,601 and 1,539 violations after its ten rounds, about two
hours on 9 threads beside T6's route.

The ECO stage's repair on that route added 1,218 hold buffers (C7: 11,581)
and brought setup to -529.1 ps in its own view, but the first round of its
detailed route left 78,184 violations on the 5,003 nets that had lost their
wires, in the congested windows, so it was stopped. The final stage, GDS,
chains and the whole sign-off then ran on the route stage's database (the
ECO's output replaced by it, by hand).

Whole sign-off of C8 (root at d14f3a0, SIGNOFF OPEN):

=====================================  ==========================  ==========================
Item                                   C7                          C8
=====================================  ==========================  ==========================
func setup SS / TT / FF                -869.3 / -650.6 / -560.1    -859.9 / -572.9 / -447.6
func hold SS / FF                      -572.8 / -559.4             -57.5 / -42.0
clock slew at TT (func)                817 ps on 687 pins          94.5 ps on 117 pins
port skew                              68.7 ps against 58.8        pass
IR drop VDD / VSS (workload)           8.20% / 8.54%               1.29% / 1.54%
LVS ports and opens                    VDD and VSS without pins    pass
LVS shorts                             102                         108
router violations                      1,067                       1,539
=====================================  ==========================  ==========================

The worst setup path starts at ``quarter_rst_n[0]``, whose tree of buffers
spans the die, and ends at tile 5's FIFO read pointers; 778 ps of it lie in
one NAND2x1 on a net detoured round the overflow, and 2,503 pins miss the
slew limit. The setup misses therefore follow the congestion, which stays
open, and the reset tree's reach.
8 T6 and its ECO
================

T6 is T5's placement rebuilt from the tree with the leaf buffers of
section 1. Its detailed route ended with 0 violations (11,638, 2,247, 1,688,
94, 0 after its rounds). The ECO's extraction read -1.1 ps of setup at SS
and +6.4 ps of hold at FF; its first round repaired 18 to 22 cells and
reached +10.1 ps in its own view, and its detailed route then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_engine\[2\].u_engine.a_q\[17\]$_SDFFE_PP0P_/SI does not have access point

Four attempts met the same pin: as it was, with the cells that abut a
changed cell losing their nets' wires, with new and resized cells a site
from their neighbours, and with the flip-flops kept from setup repair (which
also kept hold repair from buffering their outputs, RSZ-3009, so that change
was withdrawn). The route stage now takes the failing pin's net off and
routes again in the same session, but that second route re-routed the
whole tile (741 violations after its first round, about 20 minutes a round)
and did not finish in this pass. The cause is not found.

The whole sign-off of the route stage's own database (final stage and GDS
on a copy, T6 row of the runs table) gives setup -1.1 ps at SS on one
endpoint (engine 0's x register to its instruction register), hold +8.2 ps
at FF, clock slew within 60 ps at TT (the three pending rows of T5 were
removed), IR 0.254% at the workload, and the scan outputs without their
port buffers, which only the ECO adds.

9 Open after this Pass
======================

* Tile: the ECO's DRT-1231, then setup (1.1 ps) and the scan output buffers.
  T6's views were not written, so C8 ran on T5's.
* Cluster: overflow at the FIFO region's east wall and the south channel's
  mouth, which the detailed route cannot clear (1,539 violations), and the
  slew, setup and LVS shorts that follow from it; the worst setup path is
  the quarter reset's tree to tile 5's FIFO pointers. The ECO cannot repair
  on such a route: its first round of 5,003 re-routed nets left 78,184
  violations.
* Not run on C8: flat timing, column 3, the scan and reset simulations and
  the chain check (C7's figures stand in the README with their run named).
