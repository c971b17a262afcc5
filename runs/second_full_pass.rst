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

5 Cluster (C5)
==============

C5 ran from synthesis on T5's views with the flow of commit 06b2ed4 (the
stages up to the tree are those of f7c418c, which differs only later). The
SRAM figures rest on their typical-only views and are estimates.

==================================  ==========================================
Cluster                             C5
==================================  ==========================================
placed: setup slack, SS             +2.6 ps (52,438 cells, 8,196 um2)
tree: setup slack, SS               -179.6 ps, TNS -23,949 ps
tree: hold buffers                  8,403 (bank and program memory write data)
tree: cells, area                   61,569 cells, 8,943 um2
clock check                         every register, latch and SRAM clock pin
                                    clocked; no gate copied
SLVT share (tree)                   5.61% of 61,569 logic cells
global route (0.15 M2, 0.1 above)   111 overflow: M2 16, M3 5, M4 46, M5 6,
                                    M6 30, M7 8; at most 2 tracks a cell;
                                    30 rounds, 30 minutes
==================================  ==========================================

The worst setup paths at the tree run from the control block's request
registers (``u_ctrl.req_word_q``, clocked by the control tree at about
830 ps) to the dispatch queue (quarter 0, about 700 ps), through up to five
hold buffers that hold repair placed on the driver's net ahead of its fanout,
and through a chain of wire buffers across the spine: the control block sits
at the west end beside the program memories, and the dispatch queue in the
middle. The hold repair that put them there works on the scan hops and the
SRAM inputs with ``scan_en`` free. Neither has been changed yet.

Repair on routed wires then ran: ``repair_design`` over 63,177 nets with
global-route parasitics took about 55 minutes and fixed 608 slew and 63
capacitance violations (134 resized, 1,351 buffers in 487 nets). Setup
repair on the routed estimates started from -2,374 ps (4,085 endpoints),
worst at the tiles' ``pgm_data`` inputs (tile 3, then tiles 6 and 7), where
the tree stage's placement estimates had read -179.6 ps worst; the program
memories stand at the west end and their data run up to 450 um to tile 7.
This was not investigated further, and the stage was still in setup repair
when this record was written; the detailed route, final database,
GDS, the whole sign-off of the cluster, flat timing across the hierarchy,
the column 3 legs on routed wires, the top's shift-mode IR drop and the scan
and reset simulations of the final cluster netlist have not run.

An early sign-off run on C5's tree passed lock, placement (taps),
constrained (26 items) and sdc (30 items), and failed exceptions: the false
paths from the scan head flip-flops in func and capture
(``constraints/pfc_cluster_func.sdc`` line 105,
``constraints/pfc_cluster_capture.sdc`` line 89) match no path, since those
flip-flops run on phase 0, which these modes hold off, and no copied phase
gate clocks them any more. They are left in until the next run of the
cluster from its floorplan, since any SDC change reruns every stage.

6 Tile Sign-off (T5)
====================

The whole ``signoff run`` of T5 (commit d252ced, recorded in
``runs/signoff.csv``) is SIGNOFF OPEN with 24 checks passing, among them
routing, drc, lvs, grid, ir (0.256% static drop), electrical, equiv,
gatesim, power (5.35 mW) and coverage (100% of lines and branches). Open:
setup at SS in func (-12.4 ps, 2 endpoints) and clock slew at TT (62.0 ps
against 60 on 20 pins); both are rows in ``signoff/pending``. Hold is
+10.6 ps at FF in every mode. Die 121.392 x 60.48 um (7,341.8 um2), core
6,928.4 um2, utilisation 68.2%, clock latency 406 ps and skew 52 ps.

The mutant check at the tile caught 29 of 30 and 15 of 20 control mutants.
The survivors are listed as misses, with no test written for them yet:
survivor 4 (an opcode constant in ``pfc_engine.sv`` line 164, in the logic
of ``fetched_written``), survivors 96 and 97 (``rst_n_q`` stuck at 1 in
``pfc_tile.sv`` lines 79 and 196), survivor 98 (the scratch store's index
compare in ``pfc_engine.sv`` line 488) and survivors 104 and 108 (the
scratch registers' reset value in ``pfc_engine.sv`` line 487).

The scan shift and capture simulation of T5's final netlist passed on all
three chains of 1,467 flip-flops (``make shift-tile``).
