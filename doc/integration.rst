..
   =============================================================================
   integration.rst
   What the cluster expects of the chip around it
   =============================================================================

#############################
Topsail-PFC Integration Notes
#############################

Topsail-PFC is delivered as one hardened block, ``pfc_cluster``, which holds
eight placed instances of the hardened tile ``pfc_tile``. The chip places four
clusters. These notes give what a cluster expects of its surroundings. Its
ports, registers and behaviour are defined in the Topsail-PFC Interface
Specification, and its architecture, floorplan and clocking in the Topsail-PFC
Specification.

1 Clocks
========

The clock inputs must be driven as below.

================  ================================================================================
Input             Requirement
================  ================================================================================
``core_clk``      850 MHz in func and 100 MHz from the tester in capture. Low whenever ``scan_en``
                  changes.
``ctrl_clk_en``   Driven by a ``core_clk`` register in the chip clock generator. High in the core
                  cycle before each rising edge of the chip's 425 MHz control clock, that is in
                  every other core cycle. Ignored in capture and shift.
``test_clk``      400 MHz from the tester, asynchronous to ``core_clk``, shared by the four
                  clusters. Low whenever ``scan_en`` changes.
================  ================================================================================

The cluster makes ``ctrl_clk`` from ``core_clk`` with a clock gate, so the
AXI4-Lite master must run on the chip control clock from which ``ctrl_clk_en``
is derived. The master and the cluster then see the same control clock edges.
The chip paths to and from the ports must fit the budgets of the Topsail-PFC
Specification, section 6.1, which are counted from the mean clock arrival at
the port registers. The Liberty models give the clock insertion delay of the
cluster for balancing.

2 Resets
========

Both resets are active low and may assert and release at any time, because
each passes a two-stage synchroniser in the cluster. The surroundings must
behave as below.

==================  ================================================================================
Neighbour           Requirement
==================  ================================================================================
reset source        Holds each reset low for at least its minimum length (Topsail-PFC Interface
                    Specification, section 4.2), with ``core_clk`` running and, for ``ctrl_rst_n``,
                    ``ctrl_clk_en`` toggling.
ingest source       Is reset with the core domain. It abandons a packet that the reset cuts and
                    starts again with a first beat.
verdict sink        Takes the first verdict after a core reset as that of the first packet whose
                    first beat was accepted after the reset. A cut packet gets no verdict.
AXI4-Lite master    Is reset with the control domain, because a transaction that the control reset
                    cuts gets no response. During a core reset alone the cluster holds its ready
                    outputs low and completes the access afterwards.
software            Restores the class map after a core reset, which returns class c to program c.
                    Programs survive both resets.
==================  ================================================================================

3 Test
======

3.1 Tester Rules
----------------

The modes are set by ``test_mode`` and ``scan_en`` as given in the Topsail-PFC
Specification, section 5.2. The tester must follow the rules below.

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

3.2 Scan Chains
---------------

A cluster has six scan chains of equal length, one for each ``scan_in`` and
``scan_out`` pair. Their cells and lengths are listed in the chain definitions
of the hand-off. The chip's six test pin pairs serve the four clusters, which
are joined in series with ``scan_out[c]`` of one cluster driving
``scan_in[c]`` of the next. The head flip-flop and tail latch of each chain
make the join exact, and no lock-up latch is added between clusters. Loading
the four clusters takes four times the chain length of one cluster in shift
cycles.

All clusters take the same ``test_clk``, ``test_mode`` and ``scan_en``. Their
phase counters start together at phase 0, so the clusters shift in step and
their phases fire at the same time. The hold margin at a join is half a
``test_clk`` period, 1.25 ns, less the skew of ``test_clk`` between the two
clusters, and the ``test_clk`` tree of the chip must keep that skew well below
1.25 ns. The peak shift current of the chip is four times that of one phase of
a cluster.

4 Power and TSV Field
=====================

The chip bump map must match the VDD and VSS bumps of the cluster, which
alternate as given in the Topsail-PFC Specification, section 8.1, with no bump
above the TSV field. The cluster's grid starts at the bumps on M8 and M9. The
static drop limits of the Topsail-PFC Specification, section 8.2, are measured
from the bumps, and any drop ahead of the bumps belongs to the budget of the
chip.

The TSV field of the stacked capture-memory die lies inside the cluster, at
the place given in the Topsail-PFC Specification, section 7.4. It holds no
cells, no metal below M8 and no bump. The chip must add nothing there below
M8, fill included.

5 Hand-off Views
================

The views below are delivered for both levels, ``pfc_tile`` and
``pfc_cluster``. The repository's Makefile builds them from the routed
databases.

==================  ======================================================================
View                Content
==================  ======================================================================
GDS                 layout of each level, the cluster's including the tiles
LEF                 abstract of each level with outline, pins and blockages
Liberty             timing model of each level at SS (0.63 V, 100 C) and at FF
                    (0.77 V, 0 C)
netlist             Verilog of each level after scan insertion and ECOs
SPEF                parasitics of each level extracted from the routed design
SDC                 constraints of each level for func, capture and shift
chain definitions   order, kind, clock and inversion of every element of each chain of
                    the cluster and each segment of the tile, traced from the final
                    netlist (format in the file's header)
IR maps             static drop of each level at sustained workload power and at 1.25 x
                    shift power
==================  ======================================================================

``make handoff`` gathers the views of both levels in ``build/handoff`` after
``make signoff``. The tile's Liberty models are written from its routed
database with extracted parasitics, one corner a session, from an SDC without
a driving cell on ``clk``, so the top's tree is not counted twice. The tile's
mean register arrival at SS is delivered beside them, for the clock balance
of a top that places it.

The SRAM macros have typical-only abstract views. The Liberty models and the
IR maps are therefore estimates wherever the macros take part, and the macro
timing carries a 10% derate. Until both levels sign off, the views come from
the best routed database, and the README says that the design is not signed
off.
