..
   =============================================================================
   thirteenth_pass.rst
   Control reset keeps the staging register: trial R16
   =============================================================================

#################################
Run Record: Thirteenth Pass (R16)
#################################

The control reset cleared the program window's staging register, so a
high-half write after a control reset stored its word over a zero low half
and was answered OKAY. A high-half write cut by the control reset could also
be stored twice, the second time over the cleared register. The mend
(3295412) is laid out by a new run of the cluster from synthesis, R16, on
the tile's tree-stage views (T10), as R15 was. No ECO script or patch on an
earlier database was written for it. None of it is a run of ``make
signoff`` from a clean checkout. Figures of the cluster that involve the
SRAMs rest on their typical-only abstracts and are estimates.

1 Changes
=========

=====================================================  ==========
Change                                                 Commit
=====================================================  ==========
The staging register and the core side's hand-off      3295412
acknowledge are taken by neither reset. The
acknowledge falls only once the control side has
withdrawn the request.
Specification 6.1 gives ``ctrl_clk_en`` its own row    f4e13e9
(300 ps on ``core_clk``, south).
Interface 2.2 and 4.1 and the control block's unit     dafdc4b
description: the staging register keeps its value
across both resets, and ``ctrl_rst_n`` alone clears
the AXI4-Lite slave and no other register.
Bench runs ``reset_ctrl_staging`` and                  37581fb
``reset_ctrl_cut``, which ``make reset-cases`` also
runs on the block before the mend. The reference
model keeps its staging register across the control
reset.
=====================================================  ==========

The cause of the torn word was a difference of one core edge between the
two resets of the hand-off. The control reset is synchronised on
``ctrl_clk``, so the core side sees it at the odd core edge before the
control edge at which the request register is cleared. At that odd edge the
core side took the request and stored the word, while the same reset held
its acknowledge low. At the next edge it saw the request still valid and
itself idle, and took the same request again, now over a staging register
cleared at the odd edge. With the acknowledge free of the reset, the first
take raises it, and it falls at the edge after the request is withdrawn.

2 Bench
=======

Both new runs fail on ``tests/cases/ctrl_reset_kept_before`` (the control
block of 91b919f) and pass on the mend. ``make reset-cases`` (all four of
its runs fail, as they must):

::

   tb: reset_ctrl_cut: error at cycle 119: PROGRAM[16][19] reads low 00000000 high 00161300
       after a high half cut with a control reset falling after core edge -1 of the hand-off,
       expected low ae87f302 high 00161300 or low 51780cfd high 00061300
   tb: reset_ctrl_staging: error at cycle 129: PROGRAM[16][9] reads low 00000000 high 00160000
       after a control reset 0 cycles behind the low half, expected low ae86c302 high 00160000

CI on 37581fb (clean clone, empty home, 4 cores, 2,010 s) passed: all 12
bench runs (``reset_ctrl,reset_ctrl_staging,reset_ctrl_cut`` 4,953 cycles),
coverage 99.8% of lines and 99.5% of branches, mutants 80.0% and 95.0% by
the bench alone with the same survivors as before (22, 26, 28 and 90).
``make reset-x-rtl`` passes on the mend.

Weaknesses of the new runs:

- ``reset_ctrl_cut`` sweeps the reset's fall over core edges -1 to 9 of the
  hand-off. On the block before the mend only edge -1 tears the word.
- The bench's AXI4-Lite master drops a request at its first drive point
  after ``ctrl_rst_n`` falls, so a fall at edge -3 or earlier, where the
  control reset reaches the slave before the hand-off, is never reached,
  and on the mend every cut write was stored (none was left out).
- With no reset, the staging register and the acknowledge power up
  unknown. The acknowledge is known from the first core edge after the
  request register is reset. A high-half write with no low-half write
  since power-up stores an undefined low half, as the Interface
  Specification allows.

3 Tile
======

T10's detailed route, stopped in the twelfth pass, was run again from its
global-route database at the tile's pinned six threads, beside the
cluster's run at a lower priority. It ended with no violation, and the ECO
stage found nothing to repair. The final stage repeats T9: setup +11.1 ps
at SS, hold +9.9 ps at FF, +33.4 ps at SS. ``make tile-views`` then wrote
the routed tile's views, whose mean register arrival at SS is 369.5 ps
(the tree-stage views: 375.9 ps).

``signoff run signoff/pfc_tile.toml`` on T10 (not from a clean checkout)
passed every check but ``record``, with T8's figures exactly: setup
+11.1 ps at SS, hold +11.4 ps at FF, 34,798 cells placed, 5.35 mW. Record
failed on three bench figures that ``runs/signoff.csv`` still held from
before f2e05c7, whose free-pulse register stage moved them
(``cycles_per_packet`` 2.47 against 2.357, ``contention_cycles_per_packet``
4.612 against 4.3, ``eight_class_cycles_per_packet`` 3.70 against 3.83).
``signoff run --only bench --record`` renewed the tile's bench figures;
the whole sign-off was not run again after that, so T10 has no SIGNOFF
PASS of its own. The cluster's rows in the file held the same old bench
figures and were renewed the same way.

4 Trial R16
===========

R16 is the cluster flow from synthesis on T10's tree-stage views with the
flow of 68bc43c and the RTL of 3295412, the same flow and views as R15.
Each stage report times several corners in one session.

=============================  ==============================  ==============================
Stage                          R15                             R16
=============================  ==============================  ==============================
placement, setup at SS         +13.3 ps (hold +12.4 ps)        +3.0 ps (hold +12.4 ps)
tree, setup at SS / TNS        -68.3 ps / -417 ps              -56.2 ps / -296 ps
tree, hold                     +9.5 ps                         +12.1 ps
first global route             overflow 0, 1,000,035 um        overflow 0, 977,779 um
global-route stage, setup      -105.0 ps / -8,141 ps           -56.5 ps / -148 ps
global-route stage, hold       -262.4 ps                       -115.9 ps
detailed route, ten rounds     96 violations                   122 violations
=============================  ==============================  ==============================

Of R16's 122 router violations, 112 lie at the TSV field's south-west
corner (x 378 to 382 um, y 85 to 87 um, metal spacing on M2) and 10 at
the program memories' foot (x 100 to 140 um, y 60 to 80 um), the two
windows of every run since R4, in the other proportion than R15's (22 and
74). ``runs/pfc_cluster_routed_r16.png`` shows the routed database and
``runs/pfc_cluster_route_drc_r16.png`` the router's last markers, drawn by
``flow/common/layout_png.py`` and ``flow/common/congestion_png.py`` from a
DEF of R16's routed database, as ``make routed-pictures`` draws them from
a final one.

``signoff run --only`` on the routed database before its ECO, with T10's
tree-stage views (not a sign-off):

==============================  ============================  ==================================
Item                            R15 routed                    R16 routed
==============================  ============================  ==================================
slack, items passed (of 54)     47                            45
func setup at SS                -69.0 ps, 110 endpoints       -113.4 ps, 117 endpoints
worst func setup path at SS     ``g_tile[5]``'s ``scan_out``  ``m_verdict_tready`` into
                                into ``u_reorder``            ``u_reorder.output_slot[0]``
hold at FF, func / shift        -28.2 / -28.2 ps              -25.6 ps (53 endpoints) /
                                                              -25.6 ps (18)
hold at SS, func and capture    passes                        -10.2 ps (2 endpoints,
                                                              ``u_ctrl.class_map_q`` into
                                                              ``u_ingest.beat_prog``)
rtl                             not run                       passes (6 of 6 items, 355 s)
equiv                           not run                       passes (6 of 6 items, 60 s)
==============================  ============================  ==================================

Read again with the routed tile's views (section 3), the slack item gives
the same 45 of 54 and the same worst figures, but func hold at FF misses
at 415 endpoints instead of 53 (total -2,939 ps): the routed tile's clock
arrives 6.4 ps earlier than the tree-stage views say, and R16's tree was
balanced to the latter. A top meant for sign-off must therefore be built
on the routed tile's views, which now exist.

The ``rtl`` item proves the routed netlist equal to the RTL of 3295412
with ``scan_en`` low, so the mend is in R16's layout. R16's worst setup path
enters at ``m_verdict_tready`` with its 530 ps budget and crosses the
spine to ``u_reorder.output_slot[0]`` through two hold buffers and four
long-wire buffers (one of them 164 ps). Read on the routed database, two
of the six ``output_slot`` registers, bits 0 and 3, stand at x 25.2 and
23.2 um by the west edge, beside the six ``release_slot`` registers
(x 15.9 to 20.7 um), and the other four at x 422 to 436 um. The port is at
x 533.4 um on the east edge, and the path's first gate at x 423.0 um.
``output_slot`` feeds ``release_slot``, the release registers that the
placement stage sets at the west edge beside the free slot map, which is
likely what drew those two bits west, so the path from the verdict port
crosses the die. R15's reports
list no path from that port among their worst; where R15 placed the
register was not read. A mend would hold ``output_slot`` near the verdict
ports and leave the crossing to the register-to-register path into
``release_slot``; it was not tried.

The ``structure`` and ``crossings`` items fail on the routed database.
Structure finds two drivers on ``s_axil_bresp[0]``, whose port net the
final stage renames for that reason. Crossings finds 24 unlisted
crossings in func mode on the scan paths (``g_unit_rst[1].rst_q`` into
``scan_lockup_1``, ``scan_head_0`` into tile 3's ``scan_in[0]`` and
others), in func and again in capture. R15's routed database, with the
flow and tile views of R16 and the RTL before the mend, fails crossings
with the same 24, and so does R16's routed database read with the routed
tile's views (section 3), so the finding is neither the mend's nor the
tree-stage views'. Both items passed on D3's final database, read by the
sign-off command as installed on the previous machine (this one has
1.6d). Whether the flow of the twelfth pass or the command's version
brings the 24 crossings was not traced, and neither item was run on an
R16 final database.

5 ECO of R16
============

The ECO stage ran on R16's routed database with the tree-stage views. Its
passes, each one mode and corner in a session of its own:

::

   func     FF  hold before    -25.6 ps, setup     56.4 ps
   func     FF  hold after      10.2 ps, setup     56.4 ps
   shift    FF  hold before      3.5 ps, setup    674.0 ps
   shift    FF  hold after      10.1 ps, setup    674.0 ps
   setup_SS_before            -129.7 ps
   setup_SS_repaired          -119.4 ps
   flavour_swaps                 296
   rerouted_nets                 306
   hold_FF_placed              -16.7 ps

Setup repair gained 10.3 ps, and the legalised database read -16.7 ps of
hold at FF in the routing session. The route of the 306 changed nets
stopped four times on pins without an access point (DRT-1231: the SE or
SI pins of ``u_dispatch.engine_prog_q[1][58]``,
``u_xbar.g_bank[7].read_data[38]``, ``u_xbar.g_bank[4].read_data[29]`` and
``u_reorder.g_group[0].group_value[0][94]``). Each time the stage took
that pin's net off and began the route again from its first round. The
route that went furthest had 9,105 violations after its first round and
5,871 after its second (E11: 571 after its five). The fifth attempt, the
last that the stage allows, was stopped about 95 minutes into the stage's
route for time and for want of convergence, so R16 has no ECO database,
no DRC stage and no final database.

6 Not Run
=========

Not run on R16: the DRC stage and the final stage, and on any R16
database the sign-off's drc, lvs (so the cluster's LVS wells item, listed
with a reason starting 'tool:', was not tried again), routing, clocks,
electrical, gatesim, IR and power items, flat timing and the project's
netlist simulations. The cluster was not built on the routed tile's views
in this pass.

