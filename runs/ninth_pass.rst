..
   =============================================================================
   ninth_pass.rst
   Cluster clock wire values, scan order by leaf, TSV field rows, free slot
   map placement and the ECO's estimates
   =============================================================================

#########################################
Run Record: Ninth Pass (R5 to R7, E8)
#########################################

All runs of this pass are trials on the tile views of the release run
(release 1.0, commit 3296e07, T8); none is a run of ``make signoff`` from a
clean checkout. Each R run starts from synthesis at the named commit.
Figures of the cluster that involve the SRAMs rest on their typical-only
abstracts and are estimates. The analysis scripts of this pass (clock
arrivals at every clock pin, hold buffers grouped by the pins that they
join) were run outside the repository and are not part of it.

1 Clock Wire Values of the Tree Stage
=====================================

R4's routed func hold at FF missed by up to 31.0 ps, and the ECO put 1,083
hold buffers in, although its tree stage had read +7.3 ps at FF with one
corner loaded as with two. The worst path (tile 2's ``verdict_slot[2]``
into ``u_reorder.g_tile[2].entry[0][114]``) shows why: routed, its launch at
the tile's clock pin came 17.7 ps later than the tree stage's estimate and
its capture at quarter 3's leaf 62.0 ps later, as every stage of the deep
quarter tree grew by a few ps.

The clock arrival (FF, func, latest rise) at each of the 9,054 register,
memory and tile clock pins of R4's routed database (its extraction) was
compared with the same pin on R4's tree-stage database, estimated from
placement with the clock wires at M5's capacitance and a scaled resistance
(routed minus estimated):

==========================  ===========  ===========  ==============
Clock wires                 mean (ps)    spread (ps)  tile pins (ps)
==========================  ===========  ===========  ==============
M5's values (the flow)      +44.5        12.7         +12.8
resistance x 1.3            +10.7        10.6         -6.1
resistance x 1.4            -0.6         10.5         -12.6
resistance x 1.5            -11.8        10.6         -19.0
capacitance x 1.3           +1.8         10.9         -15.4
==========================  ===========  ===========  ==============

With M5's values the registers' clocks came 44.5 ps late against the tile
pins' 12.8 ps, which is the hold miss of tile-to-register paths. The tree
stage now estimates its wires at 1.4 times M5's resistance
(``clock_wire_r_scale``, commit 14e73d1), and the stage's hold margin went
from 10 to 15 ps, to cover the spread of 10.5 ps that is left.

2 R5: TSV Field Rows, Free Slot Map, Tree Stage (14e73d1)
=========================================================

- Rows stop 2 um short of the TSV field on its west, east and south sides:
  83 of R4's 103 router violations lay within 1.5 um of the field's
  south-west corner, where the repairs' wire buffers stood on the last sites
  against the field and the nets that bend round the corner passed over
  their pins.
- The ingest's free slot map (64 registers) joins the stream-side registers
  at the west edge: in R4 it stood at x 438 um and its path through the
  west edge and back missed setup at SS by 177.4 ps at 46 registers.
- The ECO's hold and routing sessions estimate every net before reading the
  extraction, so the nets of buffers that an earlier pass added are no
  longer taken at wire-load values (EST-0027 in E7's shift passes).

=================================  ==========  ==========
Item                               R4          R5
=================================  ==========  ==========
placement: setup at SS             +9.7 ps     +3.4 ps
tree stage: hold buffers           5,868       8,971
tree stage: setup at SS            -10.8 ps    -127.2 ps
tree stage: cells                  60,155      63,291
first global route overflow        0           0
global-route stage: setup at SS    -112.0 ps   -317.1 ps
=================================  ==========  ==========

R5's tree stage missed setup on ``s_axis_tvalid`` into
``u_ingest.reserved_count``, through five hold buffers on the input. Its
global-route stage missed on ``u_reorder.release_valid`` into the free slot
map: the placer put the decoder of the released slot (x 431 um) at the
release registers (x 422 um) and an inverter of the release (x 33 um) at the
map, so the path crossed the spine three times. R5 was not routed.

3 Scan Order by Leaf (R6, 01528b4)
==================================

R5's 8,971 hold buffers were grouped by the pins that each series of them
joins:

=================================  ======  ======  ======
Hold buffers into                  R4      R5      R6
=================================  ======  ======  ======
a flop's SI (shift hops)           1,243   3,413   1,519
a flop's D                         1,169   1,541   1,550
from an input port                 1,682   1,426   1,426
other cells                        1,774   2,590   2,634
total                              5,868   8,971   7,130
=================================  ======  ======  ======

The chains are ordered in the scan stage by a plain global placement,
before the real placement and the trees, so neighbours in a chain hung on
different leaves. The tree stage now takes the flops between the ends of
each run leaf by leaf (``flow/pfc_cluster/scan_order.tcl``): on R6's tree
(R5's placement) 8,812 hops in 176 runs, 4,126 of them between leaves
before and 1,618 after, 32,106 um of hop wire before and 27,458 um after,
6,552 SI pins moved. ``write_chains.tcl`` on R6's tree-stage database gave
the six chains the same lengths (7,374 or 7,375 flops) and parities as on
R4's. The shift-hop buffers fell from 3,413 to 1,519; R6 was stopped after
its tree stage, since it kept R5's placement of the release path.

The input ports' 1,426 buffers are seven on each stream input: its beat
register hangs on a leaf behind a long-wire buffer of quarter 0's tree and
is clocked 128 ps after the port's reference register at FF (R6), against a
minimum input delay of 0. Not changed in this pass.

4 Release Registers and R7 (db9e4bf)
=====================================

The reorder stage's release registers (``release_valid`` and the six bits
of ``release_slot``) join the free slot map at the west edge, so that the
map decodes a freed slot beside it; the slot crosses the spine once, into a
register. R7 starts from synthesis with R6's tree stage (scan order by
leaf, clock wires at 1.4 times M5's resistance, 15 ps hold margin).

=================================  ==========  ==========  ==========
Item                               R4          R5          R7
=================================  ==========  ==========  ==========
placement: setup at SS             +9.7 ps     +3.4 ps     +3.6 ps
scan hops between leaves           --          --          4,052 to 1,677
tree stage: hold buffers           5,868       8,971       6,015
tree stage: setup at SS            -10.8 ps    -127.2 ps   -42.4 ps
first global route overflow        0           0           0
global-route stage: setup at SS    -112.0 ps   -317.1 ps   -8.6 ps
router violations (ten rounds)     103         --          23
=================================  ==========  ==========  ==========

R7's 23 router violations lie at the program memories' foot (x 96 to
103 um, y 72 to 78 um) and at x 259.5 um on the spine's south edge, where
the south channel meets it; none at the TSV field
(``runs/pfc_cluster_route_drc_r7.png``, ``runs/pfc_cluster_routed_r7.png``).

5 R7's ECO and Sign-off Items
=============================

R7's ECO (commit db9e4bf, whose hold passes still estimated every net
before reading the extraction):

=================================  ==================================
Pass                               Reading
=================================  ==================================
slew, func at SS                   542 misses (slew repair off)
hold, func at FF                   -28.8 ps before; 362 endpoints
                                   under the 10 ps margin, 166 buffers
hold, shift at FF                  +10.0 ps, no repair
hold, shift at SS                  +30.8 ps, no repair
routing session                    359 cells changed, 706 nets routed
                                   again; router 2,449, 227, 190, 34,
                                   20 violations in its five rounds
=================================  ==================================

Against R4's routed database, whose hold pass at FF met 1,204 endpoints
under the margin and put 1,083 buffers in, R7's took 166; its routing
session ended with fewer violations than the route stage's (20 against
23). The func pass read -809.8 ps of setup at FF after its repair, which a
new session on its database did not (+184.9 ps). A rerun of that pass with
a timing report at its end stopped on EST-0104 (inconsistent parasitics
state), so the estimates under the extraction were taken out again
(df77694, comment corrected in 4263191). E9 is the ECO of 58c77f6 (without
them) on R7's routed database: its passes read the same figures, -809.8 ps
included, its routing session the same counts, and its database came out
identical to E8's (the final stage found its input unchanged and did not
run). E8's sign-off figures below therefore stand for the ECO as it is
now.

``signoff run --only slack`` on R7's final database (not a sign-off): 53 of
its 54 items pass.

==========  ==================  ==================  ==================
Mode        setup SS / TT / FF  hold SS / TT / FF   worst setup at SS
==========  ==================  ==================  ==================
func        -120.0 / +131.6 /   +25.4 / +16.7 /     ``u_ingest.arrival_valid``
            +229.7 ps           +1.8 ps             into ``u_dispatch.use_count_q``
capture     +214.3 / +330.6 /   +25.4 / +16.7 /     --
            +395.6 ps           +1.8 ps
shift       +418.5 / +599.8 /   +30.8 / +18.3 /     --
            +698.0 ps           +10.2 ps
==========  ==================  ==================  ==================

298 of 20,333 endpoints miss setup at SS, by 11.21 ns in all; 263 of them
start at ``u_ingest.arrival_valid`` (x 107 um). Its one inverter, shared by
the dispatcher's use counters at the west edge (x 1 to 36 um) and the
reorder stage (x 431 um), stood at x 431 um, so the dispatcher's paths ran
east through ten repeaters and back (about 650 ps of wire). The rest are
crossbar pointers into the register files, ``s_axis_tuser`` and a few
control paths.

The other items on R7's final database, each in its own run (``--only``,
not sign-offs):

- ``clocks``: 18 of 21 items pass. Port skew passes in every mode (R4
  missed it on one register). Clock slew at TT misses in each mode on 7 of
  about 9,040 pins, up to 90.6 ps against 60
  (``u_xbar.g_bank[0].priority_mask[3]``); R4 had 62.0 ps on 5 pins.
- ``electrical``: 10 of 19 items pass. Capacitance and fanout pass; slew
  misses on 541 pins at SS, 44 at TT and 45 at FF, up to 669 ps at SS
  (``wire15574/A``, a net from a repeater in the south pin channel at
  x 263 um, y 22 um to one in the spine at x 190 um, y 74 um). R4 had 597
  at SS.
- ``routing``: 3 of 14 items pass (no opens). The 20 router violations
  stand as rule markers, 4 of them shorts: three at the program memories'
  foot (x 96 um, y 72 um) and one at x 259.6 um, y 66.5 um, where tile 5's
  corner meets the mouth of the south channel. R4 had 40 shorts.
- The first runs of ``electrical`` and ``routing`` were started beside
  ``slack`` and ``clocks`` and were ended by the kernel for want of memory
  (openroad exit -9); the figures above come from runs of their own.

- ``lvs`` (on a GDS merged by ``flow/common/gds.sh`` from R7's final DEF
  and T8's tile GDS): 5 of 7 items pass. Supply pins, opens and ports pass;
  3 shorts traced from the router's violations (one at tile 5's corner by
  the south channel, two at the program memories' foot), none between VDD
  and VSS (C10 had 114); the wells item gives the ``tool:`` row's finding
  again (864 n-wells inside the tile layouts).
- ``drc``: every judged rule passes on the deck's 216 of the die's 1,080
  windows (C10: 579 markers in 16 rules); 387,009 markers lie in the 17
  rules that stock blocks break too, which are not judged. The item fails
  only because its pending row no longer matches, so the row was removed.
  The router's 20 violations were not in the windows drawn.

IR, power, flat timing and the project's own scan and analysis checks were
not run on R7.

6 Copies of Far-Shared Inverters (R8, 82792e7, taken out in 58c77f6)
====================================================================

After global placement and before repair, each inverter or buffer whose
loads formed two groups more than 150 um apart (two means on x) got a copy
on the same input for the far group, and each of the two went to the centre
of its group; clock nets, nets of ports and the clock and scan structures
were left alone. R8 (R7's flow with this step) copied 143 cells, among
them ``u_ingest.arrival_valid``'s inverter (nine loads to a copy at x
131 um, one left at x 431 um).

=================================  ==========  ==========
Item                               R7          R8
=================================  ==========  ==========
placement: setup at SS             +3.6 ps     +5.1 ps
tree stage: setup at SS            -42.4 ps    -56.1 ps
tree stage: hold buffers           6,015       6,135
first global route: overflow       0           93
first global route: wire length    1,019,841   1,064,343 um
global-route stage: setup at SS    -8.6 ps     -164.7 ps
=================================  ==========  ==========

R8's overflow lay on M4 (86 of 93) by the program memories (x 98 to 102 um,
y 77 to 120 um), one track over in each window; its worst setup paths at
the global-route stage ran from ``u_ingest.free_map`` through the lock-up
latches to ``scan_out`` (-164.7 ps) and from ``u_reorder.head_slot`` into
itself (-104.9 ps). With overflow left, R8 was not routed, and the step
was taken out again, so the flow's placement is R7's. Whether the copies
or the changed repair buffering caused the added wire was not traced.

Why the inverter stood east: in R7's placement database it is already at
x 431 um. Its input net (the register at x 107 um with loads from x 28 to
432 um) and its output net (loads from x 30 to 431 um) both span nearly the
whole spine, so every position between them gives the same wire length,
and global placement left it at the east end, beside its one eastern load.
A placement step that takes such a cell to the median of its pins is the
next attempt (trial R9, section 7).

7 Inverters and Buffers to the Median of Their Pins (R9)
========================================================

R9 ran R7's flow (commit 57af1ae) with one more placement step in the
working tree, not kept: after global placement, each inverter or buffer
whose pins (its driver and its loads) spanned at least 200 um in x went to
their median in x and y, where that shortened the sum of distances to them
by at least 100 um. 228 cells moved, among them the inverter of
``u_ingest.arrival_valid`` (from x 431 um to x 155 um, 2,455 um shorter).

=================================  ==========  ==========  ==========
Item                               R7          R8          R9
=================================  ==========  ==========  ==========
placement: setup at SS             +3.6 ps     +5.1 ps     +3.9 ps
tree stage: setup at SS            -42.4 ps    -56.1 ps    -40.1 ps
tree stage: hold buffers           6,015       6,135       6,041
first global route: overflow       0           93          37
first global route: wire length    1,019,841   1,064,343   1,033,211 um
global-route stage: setup at SS    -8.6 ps     -164.7 ps   -133.2 ps
=================================  ==========  ==========  ==========

R9's overflow lay on M4 (32 of 37) by the program memories (x 90 to
100 um), like R8's; its worst paths at the global-route stage ran from
``u_reorder.order_read_pointer`` into ``u_reorder.head_slot`` (-133.2 ps)
and from ``u_ingest.free_map`` to ``scan_out[4]`` (-74.8 ps). It was not
routed and the step was not kept. R7's first global route was the only one
of the three without overflow, and its stage read 125 to 156 ps better than
the other two on nearly the same placement, so the stage's figure on this
floorplan moves by that much with small changes of placement; the M4
tracks by the program memories' pins, where R7 also kept 20 of its router
violations, are the tightest window and the next to widen.
