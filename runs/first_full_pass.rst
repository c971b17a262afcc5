..
   =============================================================================
   first_full_pass.rst
   Clock trees, routing and sign-off of both levels
   =============================================================================

######################################
Run Record: First Full Pass (T3, C3)
######################################

1 Clock Trees
=============

The first tile tree, built by ``clock_tree_synthesis`` with its own delay
insertion, clocked the free registers 130 ps late behind six delay buffers
and the gated ones early, so that setup fell from +17.5 ps at placement to
-97.9 ps, with 238 ps of skew.

.. code-block:: text

   Clock core_clk
     358.4 source latency g_engine[0].u_engine.state_q[0]$_DFF_P_/CLK ^
    -154.8 target latency _52083_/CLK ^

The same builder at the top inserted 294 delay buffers on ``core_clk`` to
balance the subtrees of the thirteen muxes, and the top registers' mean
arrival rose to 1,850 ps at SS. Both levels now build their trees without
that insertion and balance them by script (Topsail-PFC Specification,
section 5.5). The tile's 116 branches went from 176.5-343.5 ps to
394.6-430.0 ps in four rounds with 544 buffers:

.. code-block:: text

   round 0: 116 branches from 176.5 to 343.5 ps, 231 buffers added
   round 1: 116 branches from 309.8 to 399.9 ps, 228 buffers added
   round 2: 116 branches from 365.3 to 419.0 ps, 59 buffers added
   round 3: 116 branches from 394.6 to 430.0 ps, 26 buffers added

A first attempt that delayed every leaf net, the gates' leaves included,
doubled the delay below each gate and moved the whole range up by 140 ps a
round without narrowing it. It was stopped after four rounds.

At the top, the thirteen groups (four quarters, the control tree and eight
tiles at pin arrival plus the tile's 379.3 ps) ended within 720.3-748.2 ps
at SS, with 69 delay buffers at the mux inputs.

2 Repair
========

Once the clocks are propagated, each repair move takes seconds on these
databases (about 3 s a move on the tile at three threads), where placement
repair took a fraction of that. Setup repair after the tree and after global
routing is therefore bounded by ``-max_iterations`` and works on the worst
20% of the violating endpoints. The tile went from -58.2 ps to -9.8 ps after
the tree and reached -16.7 ps at global route.

Hold repair in func with ``scan_en`` free also repairs the scan hops. At the
top, the hops between the control block (``ctrl_clk``) and quarter 3
(``core_clk``) read as a crossing of two clocks, and the first run padded them
against the divided clock's other edge (-170.8 ps at
``u_ctrl.s_axil_rdata[6]/SI`` after 2,690 iterations and 4,357 buffers). It
was stopped. The flow now gives those 313 hops a hold exception during
repair only, and leaves them to the shift-mode sign-off.

3 Cluster Global Route
======================

The cluster's first global route, with the layer adjustments of the tile
(0.45 on M2 down to 0.2 on M5 to M7) and 50 congestion iterations, was still
in its maze rounds after an hour and was stopped. A trial with an adjustment
of 0.1 on every layer and ``-allow_congestion`` finished in 20 minutes with
overflow left on every layer but M1:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1272693        330333           25.96%             6 /  1 / 1919
   M3             1618355        349138           21.57%             1 /  8 / 448
   M4             1175199        304174           25.88%             6 /  1 / 1182
   M5             1211493        196977           16.26%             1 /  3 / 75
   M6              952257        235718           24.75%             6 /  1 / 1541
   M7              948123         35700            3.77%             1 /  3 / 37
   Total          7178120       1452040           20.23%            21 / 17 / 5202

Average use is only 20%, so the overflow is local, and most of it is on the
horizontal layers (M2, M4 and M6). Summed over 40 x 20 um windows, it lies
in two places:

==================================  ========  ==============================================
Window (x, y in um)                 Overflow  Content
==================================  ========  ==============================================
360-440, 120-140                    2,198     the flanks of the TSV field's north edge, which
                                              meets the north row with no gap
160-200, 60-140                     2,498     the east end of the bank row (bank 7 ends at
                                              x 171.9) and the first program memory (from
                                              x 182.9)
==================================  ========  ==============================================

The same trial on the placed database, before the tree and its hold
buffers, left 4,041 of overflow in the same two places (2,123 at the TSV
field, 1,738 at x 160-200).

The macros of the spine form a wall from x 40 to 273 um. The banks reach
y 113.3 and the program memories y 125.3, 1 um below the north row at 126.3,
so east-west wires must cross the macros on M6 or take the 17 um strip below
the program memories. East of them the TSV field blocks every layer up to M7
from y 86.3 to the north row. Some overflow lies inside the field itself,
from pins at its edge.

A trial floorplan with the program memories centred in the spine, 9 um from
either row, was placed and globally routed in the same way. It moved
overflow from the TSV field (1,140) to the east end of the bank row (4,562),
5,976 in all against 4,041, and was not kept. The channel at x 160-200 is
where east-west wires from the strips above and below the banks meet the
strip of the program memories, so the next floorplan has to give those
wires a straight way through (a taller spine or program memories that line
up with one of the bank strips), and a keep-out of logic and pins at the TSV
field's edge. The cluster has no routed database in this pass.

========================  ========  ========  =========================
Global route, adj. 0.1    C3 tree   C3 place  trial, memories centred
========================  ========  ========  =========================
overflow, total           5,202     4,041     5,976
at the TSV field          2,198     2,123     1,140
at x 160-200              2,498     1,738     4,562
========================  ========  ========  =========================

4 Results
=========

Figures below are from the runs of this record; the SRAM figures rest on
their typical-only views and are estimates.

The tile (T3, commit 16b78d3 for the flow it ran) was routed to GDS. Its
detailed route ended with no violations and no antenna violations after
seven iterations (12,141, 2,111, then down to 0). The first complete route
was lost to the fill step, which then had fillers of one threshold flavour
only; the flow now keeps the routed database before fill.

==============================  =====================
Tile, extracted (kit rules)     T3
==============================  =====================
setup slack, func, SS           -8.8 ps (TNS -9.1 ps)
hold slack, func, SS            +30.5 ps
setup slack, func, FF           +382.7 ps
hold slack, func, FF            +8.0 ps
standard-cell area              4,699 um2 before fill
clock branches at SS            394.6-430.0 ps
mean register arrival, SS       379.3 ps (views of the tree)
DRC (router), antennas          0, 0
==============================  =====================

Not run in this pass: the whole ``signoff run`` of the tile was started on
the routed database and GDS but had not ended when this record was written;
the cluster has no routed database, so its sign-off, flat timing, the column
3 legs on routed wires, the shift-mode IR drop and the scan simulations of
the final netlists were not run. The scan simulations and the analysis
scripts passed or reported on the placed netlists (``verify/README.rst``,
``scripts/README.rst``).

