..
   =============================================================================
   second_full_pass.rst
   Tile ECO, final database, top clock gates and routing
   =============================================================================

########################################
Run Record: Second Full Pass (T5, C5)
########################################

1 Final Database
================

The whole sign-off of T4 found thousands of router-rule and deck markers
(corner spacing, minimum area, end-of-line, V1 enclosure) and four M2 shapes
missing from the GDS, where the router had reported none. The router's own
rule check, run on T4's databases with one grid, read 75 markers on the
routed database before fill (``7_droute.odb``) and after it (``7_route.odb``),
and 74,210 on the final database (``8_final.odb``). The final stage wrote its
database after extraction, and extraction reorders each net's wire in the
database that it reads: the paths come back merged, with vias and extensions
moved. The final stage now writes the database, DEF and netlist first and
extracts afterwards; on the same routed database its output reads 75 markers
again. The tile's ECO extracts in a session of its own for the same reason.

2 Tile ECO (T5)
===============

``tile-eco`` works on the routed tile: it buffers each ``scan_out`` port
behind its lock-up latch, repairs setup (margin 10 ps) and hold (margin
10 ps) with the routed extraction of the same database, legalises, removes
the wires of every net whose cells were added, resized or moved, and routes
incrementally. On T4 it touched 193 instances and rerouted 388 nets; setup
repair made 20 resizes (11 to a faster threshold flavour) and 11 pin swaps,
hold repair 8 buffers. The detailed router took about 45 minutes at 6
threads (1,267, 371, 351, 7, 0 violations), since its first round re-routes
the whole tile.

==============================  ==============  ==============
Tile, extracted (kit rules)     T4              T5 (ECO)
==============================  ==============  ==============
setup slack, func, SS           -23.1 ps        -12.4 ps
hold slack, func, SS            +34.6 ps        +34.4 ps
setup slack, func, FF           +385.8 ps       +383.6 ps
hold slack, func, FF            +6.6 ps         +10.2 ps
router violations, antennas     0, 0            0, 0
==============================  ==============  ==============

The ECO's own view read +10.3 ps after repair, and the final extraction of
the rerouted nets is 22.7 ps worse: the margin was too small. The ECO's
moves rerouted 20 clock pins' leaves to 62.0 ps of slew at TT (limit 60).
The ECO's buffers were marked dont_touch, which ``global_connect`` passes
over; the final stage now joins the supplies of such cells (the first T5
sign-off run failed grid and ir on it).

3 Top Clock Stage
=================

The tree builder copies a clock gate or mux for each group of its sinks
that lies a long wire from the rest, places the copy at that group and gives
the copy's net no tree. On the spine floorplan, quarter 3's mux, whose
registers include the control block's core-side registers at the west end,
and the phase gates of phases 0 and 3 were copied so; 222 register clock
pins were then driven by repair buffers and had no clock. The builder
copies no fixed cell, so the clock stage now fixes the muxes and gates
while it runs, and fails if any register, latch or SRAM clock pin has no
clock (``flow/common/clock_check.tcl``; it failed with 222 pins on the
database of that run).

4 Top Routing
=============

With adjustments of 0.35 on M2 (0.25, 0.2, 0.15 above), the global router
on the tree of the spine floorplan had not ended its overflow rounds after
80 minutes and was stopped. The placed trial of this floorplan (C4C) left
416 of overflow at a flat 0.1, one or two tracks in each of 231 small
windows at the east end of the bank row. The flow now gives the global
router nearly all tracks (0.15 on M2, 0.1 above), allows the small overflow
that is left, and bounds the detailed router at 40 rounds.
