..
   =============================================================================
   integration.rst
   What the chip provides to the cluster and receives from it
   =============================================================================

#############################
Topsail-PFC Integration Notes
#############################

Topsail-PFC is delivered as one hardened block, ``pfc_cluster``, which holds
eight placed copies of the hardened tile ``pfc_tile``, twelve SRAM macros and
the logic of the spine. The chip places four clusters. This chapter gives
what the chip must provide to a cluster and what it can rely on. Ports,
registers and behaviour are defined in the Topsail-PFC Interface
Specification, and architecture, floorplan and clocking in the Topsail-PFC
Specification.

Figures measured on a layout come from release 1.0, the run of
``make signoff`` on a clean checkout of commit 3296e07 (tile run T8,
cluster run C10), unless a table names another run (Run Record: Sixth Full
Pass). The tile is signed off: the whole sign-off of T8 gives SIGNOFF PASS.
The cluster is not: C10's whole sign-off leaves timing, clock slew,
electrical limits, routing, DRC and LVS shorts open. Figures that involve
the SRAMs rest on their typical-only abstract views and are estimates.

1 Clocks
========

1.1 Clock Inputs
----------------

The clock inputs must be driven as below.

=================  ==========================================================================
Input              Requirement
=================  ==========================================================================
``core_clk``       850 MHz (1.176 ns) in func, 100 MHz from the tester in capture. Low
                   whenever ``scan_en`` changes, and held low while the cluster shifts.
``ctrl_clk_en``    From a ``core_clk`` register of the chip clock generator with no logic after
                   it. High in the core cycle before each rising edge of the chip's 425 MHz
                   control clock, which is every other core cycle. Held low in shift and
                   ignored in capture, where ``test_mode`` holds the control clock gate open.
``test_clk``       400 MHz (2.5 ns) from the tester, asynchronous to ``core_clk``, shared by
                   the four clusters. Low whenever ``scan_en`` changes. It may run in func and
                   capture, where the phase counter stays at phase 0.
=================  ==========================================================================

The cluster makes ``ctrl_clk`` from ``core_clk`` with a clock gate, whose
rising edges are the ``core_clk`` edges that follow a core cycle with
``ctrl_clk_en`` high. The AXI4-Lite master must therefore run on the chip
control clock from which ``ctrl_clk_en`` is derived, so that both see the
same edges. ``ctrl_clk_en`` has a port budget like the other core ports
(section 3.3). The gate stands beside the ``ctrl_clk_en`` pin, near the root
of the cluster's tree, so it takes its clock about the tree's insertion
delay before the chip's register that drives the enable, and the budget is
smaller than those of the data ports.

1.2 Clock Insertion Delay
-------------------------

The chip balances its clock trees against the cluster's insertion delay,
which the Liberty models carry. The mean register clock arrivals below are
the sign-off's figures for C10, whose setup, hold and clock slew are not
closed, so they serve for planning only.

=================================  ==========  ==========  ==========  =====================================
Clock                              SS          TT          FF          Run
=================================  ==========  ==========  ==========  =====================================
``core_clk``, func                 765 ps      566 ps      456 ps      C10, release run at 3296e07
``ctrl_clk``, func                 793 ps      581 ps      461 ps      C10, release run at 3296e07
``shift_ph0`` to ``shift_ph3``     818 to      599 to      480 to      C10, release run at 3296e07
                                   1,221 ps    886 ps      706 ps
``test_clk`` (phase generator)     209 ps      161 ps      135 ps      C10, release run at 3296e07
=================================  ==========  ==========  ==========  =====================================

The tile's own mean register arrival at SS, 369.5 ps in T8's views (as in
T7's), is
delivered beside its timing models (``pfc_tile_latency.txt``). The cluster
flow balances each tile's clock pin against it.

2 Resets
========

Both resets are active low and asynchronous at the port. Each passes a
two-stage synchroniser on its own clock. Every register has a synchronous
reset, and a reset therefore takes effect only while its clock runs. The
SDC bounds the wire from each reset port to its first synchroniser stage to
1,176 ps and checks no hold on it. The lengths and the behaviour of the
neighbours are listed below.

==================  ================================================================================
Neighbour           Requirement
==================  ================================================================================
reset source        Holds ``core_rst_n`` low for at least 8 ``core_clk`` cycles, and ``ctrl_rst_n``
                    for at least 8 ``core_clk`` cycles in which ``ctrl_clk_en`` toggles (4
                    ``ctrl_clk`` edges). The ports accept transfers again at most 8 ``core_clk``
                    cycles after the reset port rises.
ingest source       Is reset with the core domain. It abandons a packet that the reset cuts and
                    starts again with a first beat.
verdict sink        Is reset with the core domain, since AXI4-Stream lets ``tvalid`` fall without
                    a handshake only in reset. Takes the first verdict after a core reset as that
                    of the first packet whose first beat was accepted after the reset. A cut
                    packet gets no verdict.
AXI4-Lite master    Is reset with the control domain, because a transaction that the control reset
                    cuts gets no response. During a core reset alone the cluster holds its ready
                    outputs low and completes the access afterwards.
software            Restores the class map after a core reset, which returns class c to program c.
                    Programs survive both resets.
==================  ================================================================================

3 Outline and Pins
==================

3.1 Outline
-----------

The cluster outline is 533.52 x 192.78 um (C10). Tiles 0 to 3 form the north
row and tiles 4 to 7 the south row, with their pins facing the 60 um spine
between the rows. The cluster routes signals on M1 to M7 and carries its
power grid on M8 and M9.

3.2 Signal Pins
---------------

The signal pins lie on three sides, as listed below for C7's final database
(final stage at 40fc0b3), which C10's pins repeat. No pin lies on the north
side. From commit 14c094a the floorplan stage spreads the ingest pins over
the spine's height in bus order: ``s_axis_tdata[0]`` at y 69.0 um, then
``tdata`` upwards, ``tkeep``, ``tlast``, ``tuser``, ``tvalid`` and
``tready`` at y 123.8 um, 0.187 um apart on M4 and M6 in turn (trial R4's
floorplan; no final database of it has been signed off).

==================  ===============================================  ======  ===================  ======  ====
Interface           Ports                                            Side    Place (um)           Layers  Pins
==================  ===============================================  ======  ===================  ======  ====
ingest              ``s_axis_*``                                     west    y 92.69 to 105.08    M4, M6  294
verdicts            ``m_verdict_*``                                  east    y 95.58 to 97.16     M4      34
control             ``s_axil_*``                                     south   x 260.79 to 269.53   M3, M5  110
clocks and resets   ``core_clk``, ``ctrl_clk_en``, ``core_rst_n``,   south   x 266.75 to 269.58   M5      4
                    ``ctrl_rst_n``
test                ``test_clk``, ``test_mode``, ``scan_en``,        south   x 260.94 to 269.29   M3, M5  15
                    ``scan_in``, ``scan_out``
==================  ===============================================  ======  ===================  ======  ====

The south pins lie in the channel between the south tiles of columns 1 and
2 (tiles 5 and 6). Each switching port has its own buffer at its pin, and
each constant output its own tie cell.

3.3 Port Budgets
----------------

The chip paths to and from the ports must fit the budgets below. Every
budget is the cluster SDC's input or output delay, counted from the mean
clock arrival at the cluster's port registers, with a minimum delay of 0 ps.
The SDC drives each input with a ``BUFx2_ASAP7_75t_R`` and loads each output
with 10 fF, and every net is held to a slew of 320 ps.

==========================  ==========================  ==========================  ==========================
Ports                       Func                        Capture                     Shift
==========================  ==========================  ==========================  ==========================
``s_axis_*``                590 ps on ``core_clk``      590 ps on ``core_clk``      590 ps on ``shift_ph0``
``m_verdict_*``             530 ps on ``core_clk``      530 ps on ``core_clk``      530 ps on ``shift_ph3``
``s_axil_*``                940 ps on ``ctrl_clk``      940 ps on ``core_clk``      940 ps on ``shift_ph3``
``scan_in``, ``scan_out``   588 ps on ``core_clk``      5,000 ps on ``core_clk``    5,000 ps on ``shift_ph0``
``ctrl_clk_en``             300 ps on ``core_clk``      300 ps on ``core_clk``      held low
==========================  ==========================  ==========================  ==========================

In func mode this leaves 551 ps of the 1,176 ps core cycle inside the
cluster for ingest, 611 ps for verdicts and 1,377 ps of the 2,352 ps control
cycle for control, after the 35 ps setup uncertainty. The path from
``ctrl_clk_en`` to the control clock gate is checked against the gate's own
clock arrival, with the gate's setup time. The resets have no budget of this
kind (section 2).

4 Power
=======

4.1 Bump Map
------------

VDD and VSS bumps alternate on a 50 um pitch, in 11 columns and 4 rows
centred on the cluster, at x = 16.76 + 50i um and y = 21.39 + 50j um for
column i from 0 (west) and row j from 0 (south). A bump is VDD where i + j
is even and VSS where it is odd. M8 and M9 are solid meshes of 2 um VDD and
VSS straps 1 um apart, so each 16 um pad covers two or three M9 straps of
its own net. The site at column 8, row 2 (416.76, 121.39 um) reaches the TSV
field and has no bump. The map is
given below, north row first.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Row    0     1     2     3     4     5     6     7     8     9     10
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
3      VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
2      VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   none  VSS   VDD
1      VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
0      VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The cluster thus has 21 VDD and 22 VSS bumps. The feed points that the
sign-off and the shift-mode drop check take for them, three along each bump
pin, are listed in ``flow/pfc_cluster/bumps.toml``, which
``flow/pfc_cluster/bumps.py`` writes from the pins.

4.2 Supply Pins
---------------

The cluster is supplied only through its bumps. Each bump has a supply pin
on every M9 strap of its net under its pad (47 VDD and 52 VSS pins from C8
on), and the LEF carries them. The grid runs from the M8 and M9 meshes down
through M7 straps, which join the tiles' M6 supply pins, and M5 and M6
straps over the rails of the spine. C10's LVS passes its supply pins,
ports and opens.

4.3 Static IR Drop
------------------

The specification limits static drop to 3% of the supply per rail at 1.25
times the power. Because the drops of the two levels add, the limit is
shared as 2.4% for the top and 0.6% for the tile, measured from the bumps. Any drop
ahead of the bumps belongs to the chip's budget. The ``signoff`` command
measures drop at the sustained workload's own power. Drop scales with
power, and its limits are therefore 1.92% for the top and 0.48% for the
tile. A project
script measures drop in shift directly at 1.25 times the shift power, with
half the flip-flops toggling. The figures are listed below.

=========================  =======  =====  =========================  ==============================================
Condition                  Level    Limit  Measured, VDD / VSS        Run
=========================  =======  =====  =========================  ==============================================
workload, 1.0 x            tile     0.48%  0.27%, worst net           T8, release run at 3296e07
workload, 1.0 x            cluster  1.92%  1.31% / 1.57% (estimate)   C10, release run at 3296e07
shift, 1.25 x              tile     0.6%   0.109 to 0.132% over the   ``shift-ir`` in the release run
                                           eight copies
shift, 1.25 x              cluster  2.4%   0.37% / 0.41% (estimate)   ``shift-ir`` in the release run
=========================  =======  =====  =========================  ==============================================

C10's workload drop peaks at quarter 3's clock buffers in the spine between
the bank row's memories (x = 254 um). Its shift drop peaks at tile 4's pins
on VDD and at bank 4 on VSS.

4.4 Power by Mode
-----------------

The power of each mode is listed below at TT (0.7 V). Workload power is the
sign-off's, with the switching activity of the testbench run of 64-byte
packets with every engine busy. Shift power is the shift-mode drop check's,
with every register output toggling at a density of 0.5 a 10 ns shift
cycle. Both count 1.5 mW for each packet bank and 0.5 mW for each program
memory. These are assumed figures, and every cluster figure is an estimate.

=======  =======  ==========================================================  ==============================
Mode     Level    Power                                                       Run
=======  =======  ==========================================================  ==============================
func     tile     5.37 mW (clock 2.81, sequential 1.63, combinational 0.93)    T8, release run at 3296e07
func     cluster  129.01 mW, of which 104.39 in the tiles and memories as      C10, release run at 3296e07
                  the sign-off counts them
shift    tile     3.82 mW                                                     ``shift-ir`` in the release run
shift    cluster  50.01 mW (top cells 5.46, memories 14.00, eight tiles        ``shift-ir`` in the release run
                  30.54), analysed at 1.25 x as 62.51 mW
=======  =======  ==========================================================  ==============================

Capture power was not measured. A capture cycle clocks every flip-flop once
at the tester's 100 MHz, so it lies below the func figure.

Each of the four phases of a shift cycle clocks about a quarter of the
flip-flops. The four clusters' phases fire together (section 6.4), and the
peak shift current of the chip is four times that of one phase of one
cluster. The peak current of a single phase was not measured.

5 TSV Field
===========

The stacked capture-memory die connects through a 40 x 40 um TSV field
inside the cluster. In C7 to C10 it lies at x 380.18 to 420.18 um and y 86.30 to
126.30 um, in the spine against the north row and in line with the channel
between columns 2 and 3. The field holds no cells, no metal below M8 and no
bump. The cluster marks it with a placement blockage and routing
obstructions on M1 to M7 and splits its rows around it. One VDD and one VSS
strap of each of M8 and M9 cross it.

The cluster has no port for the stacked die. Its connections land in the
field itself, and the chip must add nothing there below M8, fill included.
The cluster LEF obstructs M1 to M9 over the whole outline and does not show
the field. The chip takes its place from this section.

6 Test
======

6.1 Modes and Tester Rules
--------------------------

The modes are set by ``test_mode`` and ``scan_en`` as given in the
Topsail-PFC Specification, section 5.2. The tester must follow the rules
below.

=====  ====================================================================================
Rule   Requirement
=====  ====================================================================================
1      ``test_mode`` is high throughout capture and shift.
2      ``scan_en`` changes only while ``test_clk`` and ``core_clk`` are low.
3      Shifting runs in whole shift cycles of four ``test_clk`` cycles (10 ns).
4      Capture runs with ``scan_en`` low and ``core_clk`` at 100 MHz.
5      ``scan_in[c]`` is set before the first ``test_clk`` rising edge of a shift cycle and
       held past it, and ``scan_out[c]`` changes once a shift cycle, after ``shift_ph0``
       falls.
=====  ====================================================================================

6.2 Shift Phases
----------------

A one-hot counter on ``test_clk`` opens four phase clock gates in turn. It is
held at phase 0 while ``scan_en`` is low, so every shift burst starts with
phase 0. ``shift_ph<k>`` rises at ``test_clk`` edge 2k + 1 of each shift
cycle, 2.5k ns into it, and is high for half a ``test_clk`` period. Phase 0
clocks the tiles of column 0 (tiles 0 and 4) and quarter 0 of the top, and
so on to phase 3, which clocks column 3 and quarter 3.

6.3 Scan Chains
---------------

A cluster has six chains, one for each ``scan_in[c]`` and ``scan_out[c]``
pair. Chain c passes its groups in the order below, each on the phase
given. Chains 0 to 2 pass the north tiles and chains 3 to 5 the south tiles.

=====  ========================================================  =============
Order  Group of chain c                                          Clock
=====  ========================================================  =============
1      head flip-flop at ``scan_in[c]``                          ``shift_ph0``
2      segment c mod 3 of tile 3 (c below 3) or tile 7           ``shift_ph3``
3      flops of quarter 3                                        ``shift_ph3``
4      segment c mod 3 of tile 2 or tile 6                       ``shift_ph2``
5      flops of quarter 2                                        ``shift_ph2``
6      segment c mod 3 of tile 1 or tile 5                       ``shift_ph1``
7      flops of quarter 1                                        ``shift_ph1``
8      segment c mod 3 of tile 0 or tile 4                       ``shift_ph0``
9      flops of quarter 0                                        ``shift_ph0``
10     lock-up latch at ``scan_out[c]``                          ``shift_ph0``
=====  ========================================================  =============

The chain runs from each phase into the one that fires 2.5 ns before it,
and from the head flip-flop into phase 3, which fires 7.5 ns after it.
Every crossing between phases therefore has 7.5 ns for setup and about
2.5 ns of hold margin. Each tile segment ends in a lock-up latch on the tile
clock, which covers the skew between the tile's tree and the top's on the
same phase. The head flip-flop takes its bit on phase 0 and passes it to
the first phase 3 flip-flop in the same shift cycle, so it adds no shift
cycle. The tail latch is transparent while ``shift_ph0`` is low.

The lengths of the release run's chains (C10) are listed below, from its
chain definitions. They equal C7's. The ``shift-cluster`` simulation of the
final netlist shifts each chain in exactly its shift cycles, and the
hand-off check compares the two.

=====  =====  ============  ============  ====================  ==============
Chain  Flops  Shift cycles  Each tile     Quarters 3, 2, 1, 0   Inverted at
                            segment                             ``scan_out``
=====  =====  ============  ============  ====================  ==============
0      7,373  7,372         1,467         402, 347, 377, 378    yes
1      7,372  7,371         1,467         402, 347, 377, 377    no
2      7,372  7,371         1,467         402, 347, 377, 377    no
3      7,372  7,371         1,467         402, 347, 376, 378    no
4      7,372  7,371         1,467         401, 348, 376, 378    no
5      7,372  7,371         1,467         401, 348, 376, 378    no
=====  =====  ============  ============  ====================  ==============

6.4 Clusters in Series
----------------------

The chip's six pairs of scan pins serve the four clusters, which are joined
in series with ``scan_out[c]`` of one cluster driving ``scan_in[c]`` of the
next. All clusters take the same ``test_clk``, ``test_mode`` and
``scan_en``. Their phase counters therefore start together at phase 0, and
their phases fire at the same time. The head flip-flop and tail latch of each
chain make the join exact, and no lock-up latch is added between clusters.
The hold margin at a join is half a ``test_clk`` period, 1.25 ns, less the
skew of ``test_clk`` between the two clusters, and the chip's ``test_clk``
tree must keep that skew well below 1.25 ns.

Loading the four clusters takes four times the shift cycles of one cluster,
29,488 shift cycles for chain 0, or 295 us at 10 ns a shift cycle. A chain
that inverts in one cluster inverts once in each, so chain 0 does not
invert through four clusters. In the release run, the ``shift-series``
simulation of two cluster netlists in series passes every chain in 29,504
shift cycles with no phase error. The ``shift-chip`` simulation of four of
the release run's cluster netlists in series, with its tile netlist, passes
every chain at every cluster with no phase error in 58,992 shift cycles. Chain 0 leaves the
fourth cluster after 29,488 shift cycles, and chains 1 to 5 after 29,484.

7 Hand-off Views
================

The views below are delivered for both levels in one folder, with a
manifest that gives each file's size, SHA-256 and source. ``make handoff``
gathers them with ``scripts/handoff.sh`` and ``make handoff-check`` checks
them (Topsail-PFC Own Analyses, section 9).

=========================  ================================================  ==========================================
View                       Content                                           Use on the chip
=========================  ================================================  ==========================================
``LEVEL.gds``              layout, the cluster's with the tiles              stream-in for the chip's GDS, DRC, LVS
``LEVEL.lef``              outline, pins, obstructions                       floorplan, placement and routing
``LEVEL_SS.lib`` (TT, FF)  timing model at SS (0.63 V, 100 C), TT (0.7 V,    chip timing and clock balance
                           25 C) and FF (0.77 V, 0 C)
``LEVEL.v``                netlist after scan insertion and ECO              chip netlist, simulation, LVS, scan
``LEVEL_SS.spef`` (TT,     parasitics of the final database                  flat timing of the chip with the
FF)                                                                          netlist
``LEVEL_MODE.sdc``         constraints of func, capture and shift            block budgets, flat timing
``LEVEL_chains.txt``       every element of every chain, in shift order      ATPG and pattern translation
``LEVEL_scan.txt``         ports, lengths, inversion, groups with their      tester set-up, chain order across the
                           phases and lock-up latches                        four clusters
``pfc_tile_latency.txt``   the tile's mean register arrival at SS            clock balance of a level that places it
``ir/workload_*``          voltage and current maps at workload power        the chip's static drop analysis
``ir/shift_*``             voltage maps at 1.25 x shift power, drop          the chip's shift-mode drop analysis
                           reports, shift power
=========================  ================================================  ==========================================

The final stage of the flow writes one SPEF. The kit's extraction rules hold
one process model, and the SS, TT and FF files are each extracted from the
final database with that model. They carry the same parasitics. The corners
differ in the cell timing of the Liberty files. The SDC files source the
sign-off command's ``sdc.tcl`` for the mean clock arrival that the budgets
count from, and the tile's mode files set ``mode`` and source
``pfc_tile.sdc``. The tile's shift voltage maps are those of tile 7's feeds,
and the drop reports of all eight copies are delivered.

The tile's timing models are written from its routed database with
extracted parasitics, one corner a session, from an SDC without a driving
cell on ``clk``, so the top's tree is not counted twice. The memory timing
carries a 10% derate, because the memories have typical views only.

The hand-off of release 1.0 (``make handoff`` after ``make signoff`` on the
clean checkout of 3296e07) holds 67 files, and its check gave the results
below.

==================  ======  ======================================================================
Check               Result  Finding
==================  ======  ======================================================================
``files``           pass    48 required views present, 67 files as listed in the manifest
``tile-link``       pass    8 tiles of 227 signal pins linked in the cluster netlist
``cluster-link``    pass    4 clusters of 457 signal pins linked in a wrapper, supply pins on
                            the bumps
``tile-chains``     pass    3 segments of 1,467 shift cycles, as ``shift-tile`` shifted them
``cluster-chains``  pass    6 chains of 7,371 and 7,372 shift cycles, as ``shift-cluster``
                            shifted them
==================  ======  ======================================================================

The delivered SDC files source the sign-off command's ``sdc.tcl`` by its
installed path (``/opt/signoff/sdc.tcl``), which is not part of the
hand-off. A chip flow must provide that file or replace the procedure that
it supplies, ``at_mean_arrival``, which gives the mean register clock
arrival of a clock, from which the port budgets count.
