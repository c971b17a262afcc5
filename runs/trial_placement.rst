..
   =============================================================================
   trial_placement.rst
   Record of the trial placement of both levels
   =============================================================================

###############################
Trial Placement of Both Levels
###############################

1 Tile
======

The first synthesis of the tile gave 19,049 cells with two engines, 11,620
with one and 28,357 with three. Three engines are nearest the 26,000 that
the specification plans, so the package was set to three (commit dc67d36).
Placement of the three-engine tile (run T2) closed at SS in func mode with
scan flops, 71 inferred clock gates, 5% OCV and the 35 ps uncertainty in.

==============================  =============  =============
Figure                          T1 (2 eng.)    T2 (3 eng.)
==============================  =============  =============
synthesised cells               19,049         28,357
placed cells                    18,876         28,413
outline (um)                    104.1 x 51.8   121.4 x 60.5
standard-cell area (um2)        2,938          4,086
utilization                     58.7%          59.3%
WNS at SS, func (ps)            +21.3          +17.5
TNS at SS, func (ps)            0              0
SLVT share                      0%             0%
==============================  =============  =============

The worst path is the jump compare that selects the next instruction, as the
specification expects::

    Startpoint: g_engine[2].u_engine.a_q[26]$_SDFFE_PP0P_
    Endpoint: g_engine[2].u_engine.ir_q[16]$_DFFE_PP_
                                  17.5   slack (MET)

RVT alone left -6.6 ps of WNS and -60.5 ps of TNS, so LVT was added as the
second threshold. No SLVT cell is used.

2 Cluster
=========

The cluster was placed with the tiles as hard macros, from the tile views of
T2. The die is 533.5 x 192.8 um and the TSV field lies at x 380.2 to 420.2 um
and y 86.3 to 126.3 um.

In run C1 the placer put the request FIFOs of tiles 3 and 7 beside their
column, so the cycle-2 path from a FIFO head through the bank arbiter back to
the FIFO pointer crossed the spine twice. Run C2 holds the 768 FIFO registers
in a region beside the banks during global placement only and releases the
region before legalisation.

==============================  ===========  ===========
Figure                          C1           C2
==============================  ===========  ===========
placed cells                    49,535       49,907
standard-cell area (um2)        7,030        7,133
utilization with macros         70.2%        70.3%
WNS at SS, func (ps)            -28.3        -0.02
TNS at SS, func (ps)            -55.4        -0.02
SLVT share                      7.2%         6.8%
==============================  ===========  ===========

The column 3 load legs, which the specification requires to close in one
cycle, have room at placement.

==========================================  =========  ==============  ==============
Leg                                         Length     Tile 3 slack    Tile 7 slack
==========================================  =========  ==============  ==============
cycle 1, tile pin to crossbar FIFO          ~300 um    +526 ps         +566 ps
cycle 4, bank 0 data to return register     ~460 um    +252 ps         +349 ps
==========================================  =========  ==============  ==============

3 Floorplan Checks
==================

``make tile-check`` passes 16 of 16 items on T2. Given a copy of the tile
settings whose signal layers read M2 to M7, it printed ``FAIL
settings_signal_layers M2-M7, highest allowed M6`` and exited 1. It also fails
on the database before the scan stage, on a missing database and on a file
that is not a database.

``make cluster-check`` passes on C2. On a copy of C2 with tile 2 moved by
4 um, bank 0 turned to R0 and one cell moved into the TSV field, it printed
four FAIL lines (tile 2 not fixed, a 16 um channel, bank 0 R0 where MY is
planned, a cell in the TSV field) and exited 1.

4 Not Checked
=============

No clock tree was built, so hold (worst -10.7 ps at the cluster with ideal
clocks) was not repaired, and the tile views carry no insertion delay. IR
drop, routing and DRC were not run. The SRAM timing is from typical-only
abstracts with a 10% derate, so cluster slack is an estimate. The cluster's
synthesised netlist has 49,183 cells against the plan's 17,000, within the
specification's size bar of 51,000 but at 96% of it. Synthesis merges the
per-quarter and per-tile reset registers into shared flops, which the clock
and scan stage must keep apart.
