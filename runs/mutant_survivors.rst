..
   =============================================================================
   mutant_survivors.rst
   Cluster mutant survivors 22, 26, 29 and 90
   =============================================================================

##########################################
Run Record: Cluster Mutant Survivors
##########################################

1 Decode of the Written Word
============================

Mutants 22, 26 and 29 of the cluster's last mutant run (commit 4600782)
change ``fetched_written`` in one engine each: the 0xb1 match reads 0xb9
(22), the match of ``ld [k]`` is stuck at 0 (26), and the 0x84 match is
inverted (29). An idle engine loads its instruction register from word 0 of
the store in every cycle. Only when the store's write of word 0 falls in the
cycle before the engine's start does it take the decoded written word
instead, and only that start runs the mutated decode. Without a start, the
next cycle's prefetch reloads the register from the store, which then holds
the new word.

The top never makes that case. ``make copy-check`` (commit 3859223) proves
on the RTL of the dispatcher and the loader that no tile is dispatched to in
a cycle that writes its store, nor between its writes of instructions 0 and
31. The tile registers both buses once, so the relation holds at the
engines. The proof passes, and its bad input fails on the property:

.. code-block:: text

   PROOF PASS: no tile is dispatched to while its program store is written
   verify-cases: dispatch-open-loading failed as it must
   failed assertion pfc_copy_check._witness_.check_3751 at .../pfc_copy_check.sv:143.7-143.58 step 7

A watch bound into ``pfc_tile`` in a scratch build of the bench (not
committed) counted 993 writes of instruction 0 at the tiles and 8,412
dispatches over the 12 runs. Every tile's next dispatch came at least 35
cycles after its write of instruction 0, in each of the 12 runs.

Scratch copies of ``pfc_engine.sv`` made each change in a second decode
function used for ``fetched_written`` alone, in all 24 engines. For 26 the
item matches nothing and the code takes the default (verdict zero). For 29
code 0x84 takes the default and every other code gains the fields of
``neg``. Each copy ran the cluster bench (``CASE`` of ``tb/run_bench.sh``)
and the tile bench, which the tile's sign-off runs as its extra bench. The
tile bench catches all three in ``first_word``:

.. code-block:: text

   tb: first_word: error at cycle 3151: engine 0 slot 5 verdict 00000000, expected 00000100
   tb: first_word: error at cycle 2839: engine 0 slot 63 verdict 00000000, expected 965e8ee0
   tb: first_word: error at cycle 2041: engine 0 slot 45 verdict 00000000, expected 00000100

2 Reorder Write Valid
=====================

Mutant 90 removes the reset of ``write_valid`` in ``pfc_reorder``. In the
first cycle of a core reset the register then follows the tile verdict
FIFOs, which were cleared at the same edge, and from the second cycle on it
is low in both designs. The extra pulse reaches three places. The dispatcher
and the table's valid bits are still in reset at the next edge, because
every register sees at least 7 cycles of a core reset (Topsail-PFC
Interface Specification, section 4.2). The table's value of the pulse's slot
is written with the verdict of a dropped packet. That value is read only
after the slot's next verdict has rewritten it, except by the output
register, which loads the head slot's value whenever it is open. The
mutant therefore changes ``m_verdict_tdata`` only while
``m_verdict_tvalid`` is low.

The interface specification defines ``tdata`` only with ``tvalid`` high,
and the design itself shows stale table values there, so no rule of the
specification separates the two. The sign-off's proof counts every output
in every cycle and so cannot set the mutant aside. It stays a survivor.

In the bench only ``reset_core`` starts a reset with a verdict in a tile
FIFO, once in 27 resets. Its verdict port, traced every cycle on the RTL and
on the scratch copy, was identical over the 3,783 cycles, so the changed
table value did not reach the port in that run. A scratch miter of ``pfc_reorder``
against the copy (not committed) drove random arrivals, verdicts, readies
and resets for 2,000,000 cycles from each of seeds 1, 2 and 3. With a reset
of 1 cycle the mutant shows in valid verdicts, which confirms that the
miter sees it.

=======================  ===============  ==========================  =========================  =============
Reset at the reorder     Resets (3 runs)  Resets with a FIFO entry    ``tdata``, ``tvalid`` low  Other outputs
=======================  ===============  ==========================  =========================  =============
8 cycles                 14,362           2,993                       17,061 cycles              0
2 cycles                 14,786           3,140                       15,383 cycles              0
1 cycle                  15,077           3,182                       15,950 cycles              11,934
=======================  ===============  ==========================  =========================  =============

The engine release to the dispatcher also differed once at each reset with
a FIFO entry, always in a cycle with the reorder in reset, and is not
counted among the other outputs.

Left unknown from power-up, the register does not show either. The
four-state reset simulation of ``verify/reset/run_reset.sh`` on the RTL with
the copy in place passes, with every control output known in the 200 cycles
after reset (``reset-x: PASS``, build 466 s, run 7 s). It watches
``m_verdict_tvalid`` and not ``m_verdict_tdata``.

3 Results
=========

The table gives each survivor before and after this work.

======  ===================================  ==============================================================
Mutant  Before (4600782)                     After
======  ===================================  ==============================================================
22      survivor, argued unreachable         survivor; unreachable from the cluster, proved by
                                             ``copy-check``; cluster bench passes, tile bench fails
26      survivor, argued unreachable         the same as 22
29      survivor, argued unreachable         the same as 22
90      survivor, argued unreachable         survivor; changes ``m_verdict_tdata`` only while
                                             ``m_verdict_tvalid`` is low; cluster bench passes
======  ===================================  ==============================================================

``make test`` passes 12 of 12 runs on the RTL of commit 3859223. No test was
added to the bench, since none of the four changes a behaviour that the
specification fixes.

4 Not Checked
=============

The proof covers func and capture, where the dispatcher and loader share
``core_clk``. It does not cover shift, where they clock on phases 0 and 1.
The scratch copies model the mutants on the source, in every engine, and
not Yosys's cells in one engine, and the reading of 26 and 29 as whole case
items is an assumption. The sign-off's mutant check was not run again.

5 Numbering in Later Runs
=========================

The sign-off draws its mutants from the design of each run, so a number
names a change only within its run. In the function items run on the RTL of
commit 26d4c80 (eighth pass), the survivors were 22, 26, 28 and 90; there
28 is the inverted 0x84 match, numbered 29 above, and the other three are
the changes of the same numbers above.
