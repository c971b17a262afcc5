..
   =============================================================================
   fourteenth_pass.rst
   Both levels rebuilt by make at 69c0ec6: T11 and C12
   =============================================================================

##########################################
Run Record: Fourteenth Pass (T11 and C12)
##########################################

A ``make signoff`` from a clean checkout of 9f2c768 failed on two DRC
rules of the cluster and on three recorded figures, none of them on the
pending list:

- ``pfc_cluster:drc:rule/M4.S.1``: 2 markers of 'Min. vertical spacing
  between M4 : 24nm' at (96.07, 74.23) and (96.07, 74.24);
- ``pfc_cluster:drc:rule/M4.S.2``: 4 markers of 'Min. horizontal spacing
  between M4 : 40nm' at (97.67, 73.40), (97.68, 73.40), (120.48, 70.91)
  and one more;
- ``pfc_cluster:record``: ``cell_area_um2`` 9331 against 8914.7,
  ``engine_cycles_per_packet`` 59.28 against 56.568 and
  ``excepted_endpoints`` 12 against 14.

This pass rebuilt both levels on this machine with ``make`` at 69c0ec6,
whose RTL, constraints and flow are those of 9f2c768 (69c0ec6 changes
``runs/signoff.csv`` alone), and read the failing items with ``signoff
run --only``, each in its own output folder. It is not a whole sign-off
run. Figures of the cluster that involve the SRAMs rest on their
typical-only abstracts and are estimates.

1 Recorded Figures
==================

``engine_cycles_per_packet`` is the goal's formula, the bench's cycles per
packet times its engines (2.47 x 24 = 59.28). ``signoff run --only bench
--record`` (3460e1d) renewed the bench's figures but not the goal's.
``signoff run --only bench,goals --record`` renewed it (69c0ec6).

``cell_area_um2`` and ``excepted_endpoints`` belong to the final layout.
The file held C10's figures (release 1.0), and the cluster has been laid
out again since then. ``signoff run --only placement,exceptions`` on C12's
final database gave exactly the clean checkout's figures: cell area
9,331 um2, 12 excepted endpoints, 13 exceptions, die 102,852 um2. The same
items with ``--record`` wrote them to ``runs/signoff.csv``. Those items
also give ``exceptions`` (13, against 15 recorded) and ``max_delays_ns``
(1.176, against 1.764), and the file now holds these too. The exceptions
items pass (3 of 3), as do the placement items (4 of 4).

2 T11 and C12
=============

T11 is the tile's flow from synthesis (``make tile-gds tile-views
tile-chains``, 6 threads). Its detailed route ended with no violation, and
its final stage repeats T9 and T10: setup +11.1 ps at SS, hold +9.9 ps at
FF (the stage's own report).

C12 is the cluster's flow from synthesis on T11's routed views (``make
cluster-gds cluster-chains``), at the thread counts that the Makefile
fixes. By stage, from the stages' own reports:

================================  =========================================
Stage                             C12
================================  =========================================
Detailed route, ten rounds        170 violations: 78 at the program
                                  memories' foot, 91 at the TSV field's
                                  south-west corner, 1 elsewhere
ECO passes                        hold at FF: func -22.4 to +10.0 ps, shift
                                  -2.1 to +10.2 ps; setup at SS -127.0 to
                                  -93.7 ps (108 flavour swaps); 273 nets
                                  routed again
ECO route                         one restart on a scan pin without an
                                  access point (DRT-1231, net8098); 1,853
                                  violations after its five rounds
DRC stage, one round              1,028 nets rerouted; 219 violations
                                  kept: 89 at the foot, 121 at the TSV
                                  field's corner, 9 elsewhere
Final stage                       setup -112.2 ps at SS, hold -5.3 ps at FF
                                  (several corners in one session)
================================  =========================================

3 The Cluster's DRC
===================

``signoff run --only drc`` on C12's final GDS (1,368 s) fails with the
clean checkout's markers exactly: M4.S.1 at (96.07, 74.23) and (96.07,
74.24); M4.S.2 at (97.67, 73.40), (97.68, 73.40), (120.48, 70.91) and
(120.52, 70.91). The deck ran on 216 of the die's 1,080 windows.

Each marker lies on a violation that the router reports itself and that
the DRC stage's kept round (``reports/7_drc_drc.rpt``) still lists:

==========================  ============  ==============================
Sign-off marker             Router's      Nets
==========================  ============  ==============================
M4.S.1 (96.02 to 96.12,     M4 metal      ``net4141`` and a VDD shape
74.23)                      spacing
M4.S.2 (97.67, 73.39 to     M4 end-of-    ``net5937`` and ``net16470``
73.42)                      line spacing
M4.S.2 (120.49 to 120.52,   M4 end-of-    ``net2396`` and ``net16481``
70.90 to 70.92)             line spacing
==========================  ============  ==============================

The foot is the 11.9 um strip between the program memories' lower edge
(y 78.34 um) and the south tile row (y 66.48 um). Below the third and
fourth memories (x 86 to 130 um) it holds dispatcher and loader cells
densely, and the third memory's pin edge stands at x 103.14 um. The router
has left violations there in every run since R4. The DRC stage reroutes
only the nets that a marker names, in one round, and its kept round still
has 89 violations at the foot, mostly M2 shorts and end-of-line spacings.
Three of them are on M4, and the sign-off deck judges those. The rest of
the foot's violations lie in rules that stock blocks break too, or are
shorts, which the routing and lvs items judge (listed in
``signoff/pending``).

Not mended in this pass. A DRC stage that also reroutes every net with a
pin in a window round each marker was tried on a trial cluster's routed
database (R17, the cluster on T11's tree-stage views, its route stage
ending at 122 violations, 10 at the foot). With 2 um windows it took 937
nets, and its route restarted twice on scan pins without an access point
(DRT-1231). It was stopped before it ended, to keep memory for C12's ECO,
so it gives no figure. Both M4 rules are listed in ``signoff/pending``
with these figures.

4 Not Run
=========

In this pass the sign-off ran only the items above (placement, exceptions,
drc, bench, goals and record). Slack, clocks, electrical, routing, lvs,
crossings and the other checks were not read on C12, and neither were the
project's own checks on its netlists. The tile's whole sign-off was not
run on T11. R17 was stopped in its ECO, and only its route stage's report
was read.
