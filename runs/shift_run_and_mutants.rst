..
   =============================================================================
   shift_run_and_mutants.rst
   Bench shift run on netlists, cluster and tile mutant survivors
   =============================================================================

#########################################################
Run Record: Shift Run on Netlists and Mutant Survivors
#########################################################

1 Shift Run on Netlists
=======================

The sign-off's netlist simulation of C7 failed the bench's shift run from
every start, while the other eleven runs passed:

.. code-block:: text

   tb: registers,shift: error at cycle 4483: waiting verdict not taken on the first shift_ph3 edge

The run sent packets with ``scan_en`` high and checked their verdicts, the
counters and ``TILE_STATE``. That holds on the RTL and on the synthesised
netlist, where ``scan_en`` only selects the phase clocks. In the final
netlist ``scan_en`` also selects the scan input of every flip-flop, so no
packet is filtered in shift. The run checked the function of a design
without chains rather than the phases.

The run now judges only where and when things move in shift (test plan,
section 3): the quarter 0 and quarter 3 ports on their phase edges,
``scan_out`` as ``shift_ph0`` falls, and the clock pins of the tiles and
memories once a shift cycle on their own phase. After the burst both resets
clear what the chains left, and 30 packets are filtered in func. The clock
pins are watched by probes bound into ``pfc_tile`` and the two memory
modules. The sign-off's design check refused them in the bench itself:

.. code-block:: text

   fail bench/inside: 4 places where the bench reaches inside the design: tb/pfc_cluster_tb.sv:2165 bind pfc_tile, ...

They therefore live in ``tb/pfc_clock_probes.sv``, which ``tb/run_bench.sh``
compiles and which an extra bench of ``signoff/pfc_cluster.toml`` adds for the
coverage and mutant checks. The sign-off's bench and netlist simulation see
the ports alone.

The runs below were made on C7's synthesised and final netlists (the build
of commit 40fc0b3) with the bench of commit 4600782.

==========================================================  ===============================  ================================
Run                                                         Before                           After
==========================================================  ===============================  ================================
``signoff --only gatesim``, synthesised netlist              12 of 12 runs pass               12 of 12 runs pass
``signoff --only gatesim``, final netlist                    11 of 12 (shift fails)           12 of 12 runs pass
``make test`` (RTL, probes)                                  12 of 12                         12 of 12, 28 probes
``NETLIST=final.v``, shift run (probes)                      none                             pass, 28 probes
``NETLIST=1_synth.v``, shift run (probes)                    none                             pass, 28 probes
``make shift-cases``                                         not run                          3 of 3 fail as they must
==========================================================  ===============================  ================================

On the final netlist the ports of quarter 0 moved 29 to 39 times in the 64
shift cycles from the four starts, those of quarter 3 93 to 95 times and
``scan_out`` 64 times, all on their edges. The tile fault fails the same way
on the RTL and on both netlists:

.. code-block:: text

   clock of pfc_cluster_tb.dut.g_tile[2].u_tile.u_clock_probe rose at 5019.949 ns, not on a shift_ph2 edge (test_clk edge 2 of the burst at 5019.949 ns)

The bench build now compiles the model at -O0. At -O1 the compiler took 22
minutes on the bench's largest C++ file and at -O0 46 s, so ``make test``
builds and runs in 1.5 minutes, with 12.8 s of runs against 1.5 s before.

2 Mutant Survivors
==================

``signoff run --only design,bench,coverage,mutants -j 3`` on each level
(commit 4600782) gave the figures below. The draw is that of the last whole
runs, since the RTL did not change.

=================  =======================  ============================  ===============================
Level              Before (09e8394)         After (4600782)               Own bench alone, after
=================  =======================  ============================  ===============================
cluster, all       26 of 30                 27 of 30 (1 equivalent)       24 of 30 (80.0%)
cluster, control   19 of 20                 19 of 20                      19 of 20 (95.0%)
tile, all          30 of 30                 30 of 30                      29 of 30 (96.7%)
tile, control      19 of 20 (1 equivalent)  19 of 20 (1 equivalent)       16 of 20 (80.0%)
=================  =======================  ============================  ===============================

Coverage is unchanged: cluster 99.8% of lines and 99.5% of branches, tile
100% of both. Mutants 10, 11 and 16 of the cluster are now caught by the
extra bench's shift run. Mutants 10 and 16 were caught before by the shift
run's traffic, through RTL function in shift that no scan-inserted netlist
has, so the cluster's own bench alone falls from 26 to 24 of 30, under the
85% that binds at a release. A run that must also pass on a netlist with
chains cannot use that function, and the RTL shows them at no port
otherwise.

The table gives each survivor of the last whole runs and what became of it.

===================  ===============================================  ==================================================
Mutant               Change                                           Result
===================  ===============================================  ==================================================
cluster 11           phase gate 1 clocked by inverted ``test_clk``,   caught by the extra bench: the clocks of banks 2
                     so ``shift_ph1`` rises 1.25 ns early, as         and 3 and the program memories rise off their
                     ``test_clk`` falls after edge 1                  edge. No port changes, since phases 0 and 2 keep
                                                                      their order around it.
cluster 22, 26, 29   decode of the word being written                 no cluster input shows them
                     (``fetched_written``), which an idle engine
                     takes only for a write of instruction 0 in
                     the cycle before its dispatch
cluster 90           the reorder's ``write_valid`` skips its reset    no legal input shows it
                     and keeps the FIFO valid in the first reset
                     cycle
tile 96              the tile's load response valid skips its reset   no input shows it
===================  ===============================================  ==================================================

A copy writes instruction 0 of a tile first and 31 words after it, and the
top dispatches only to a tile that holds a valid copy (Topsail-PFC Interface
Specification, section 5). No dispatch therefore follows the write of
instruction 0 in the next cycle, and the engines load their instruction
register from the store again before any dispatch. A watch bound into
``pfc_engine`` in a scratch build (not committed) counted 2,979 such writes
to idle engines over the 12 runs and no dispatch in the next cycle. The
tile's own bench (``first_word``) catches these mutations at the tile.

In the first reset cycle the mutated ``write_valid`` reaches only the
verdict table, whose reset comes first, and the dispatcher, which is in
reset too. It differs from the design only if the reorder's registers see
the reset for one cycle. A core reset must last 8 cycles (Interface
Specification, section 4.2), and every register then sees at least 7.

A load word present at the tile's last reset edge reaches the load unit in
the first cycle after the reset. Every engine is then idle without a start,
because ``disp_valid_q`` was held in reset at the same edge, so A and X are
cleared in that cycle. A first word also writes the hold register, which the
first word of any later spanning load overwrites before it is read.

3 Not Checked
=============

The sign-off's mutant check flattens the tiles into the top, so its extra
bench has no tile probes, and a mutant that moves only a tile's phase is not
caught there. The sign-off's netlist simulation has no probes at all and
judges the ports alone, and none of these runs simulates the tiles' own
netlists, whose chains the bench does not drive (``shift-cluster`` covers
them). The equivalence of mutants 22, 26, 29, 90 and 96 rests on the
reasoning above and was not proved.
