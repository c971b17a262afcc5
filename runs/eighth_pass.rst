..
   =============================================================================
   eighth_pass.rst
   Cluster reset and free registers, FIFO placement, clock leaves, ingest pins
   and the slew ECO
   =============================================================================

##############################################
Run Record: Eighth Pass (Y5 routed, R2 to R4)
##############################################

All runs of this pass are trials on the tile views of the release run
(release 1.0, commit 3296e07, T8); none is a run of ``make signoff`` from a
clean checkout. Each R run starts from synthesis at the named commit with
the working tree's changes that the text names. Figures of the cluster that
involve the SRAMs rest on their typical-only abstracts and are estimates.

1 Y5 Routed
===========

Y5 (commit 47b763c, the placement of the seventh pass's last commit) was
routed at 8 threads (ten rounds, 82 minutes) and its final stage run by hand
on the route stage's database, without the ECO:

=================================  ==============  ==============
Item                               Y3 (24b2fd2)    Y5 (47b763c)
=================================  ==============  ==============
first global route: overflow       96              70
router violations after each       26,228 / 8,415  38,903 / 11,906
round, first two
router violations (ten rounds)     249             454
  of them at the west edge         0               147
  at the program memories' foot    41              148
  at the TSV field's west edge     33              144
  at the south channel's mouth     163             2
final stage: setup at SS           -195.1 ps       -190.7 ps
=================================  ==============  ==============

Y5's worst setup paths at SS were quarter 3's reset register into
``m_verdict_tvalid`` (-190.7 ps), ``u_ingest.reserved_count`` (-103.8 ps)
and ``u_reorder.engine_free_tile`` into ``u_dispatch.use_count_q``
(-81.1 ps). The west edge's violations lie where the stream's 294 pins,
which the pin placer packed into 16 um of the edge (y 90 to 106 um), fan
out to the beat registers that 47b763c spreads over the spine's height.

2 Reset and Free Registers (RTL, 26d4c80)
=========================================

E3's failing endpoints at SS, grouped by startpoint, from the flow's timing
with the sign-off's parasitics (398 endpoints; the list of them was lost
before the worst and total of every group were taken):

=============================================  =========  ========  =========
Startpoint                                     endpoints  worst     total
=============================================  =========  ========  =========
``quarter_rst_n[0]`` and ``[3]``               110        -195.0    -4,565.5
``u_reorder.engine_free_tile``                 138        -47.2     -2,745.6
``u_reorder.engine_free_valid``                53         -51.6     -977.6
``u_dispatch.tile_valid``                      26         -51.4     -447.7
crossbar FIFO pointers and grants              26         --        --
``m_verdict_tready``                           16         -13.2     -131.4
=============================================  =========  ========  =========

Quarter 0's reset register drove the ingest, the whole crossbar (all four
columns and the bank arbiters) and the dispatcher; its net took 1.2 ns at
SS through a tree of 30 buffers. The free pulse runs from the reorder stage
at the east end (x = 375 um) to the dispatcher at the west end (x = 30 um),
625 ps of wire and repeaters before the decode into the use counts.

The RTL now has one core reset register for each unit and each crossbar
column, and one for each output that a reset gates (``s_axis_tready``,
``m_verdict_tvalid``), each on its unit's quarter clock and each taking the
synchroniser's output on the same edge, so every unit and gate enters and
leaves reset in the same cycle as before. The free pulse crosses the die
through a register stage in ``pfc_cluster``, so an engine stays busy one
cycle longer. Checks on the new RTL:

- ``make test``: all 12 runs pass; ``cycles_per_packet`` 2.357 to 2.470
  with 24 engines (59.3 against the limit of 80); contention 4.300 to
  4.612, eight classes 3.830 to 3.700 cycles a packet.
- ``make reset-x-rtl`` passes.
- ``signoff run --only lock,design,bench,coverage,mutants`` passes: lines
  99.8%, branches 99.5%; mutants 80% (all) and 95% (control) by the bench
  alone. The survivors are the same four kinds as before (the written-word
  decode of ``pfc_engine``, three of them, and ``u_reorder.rst_n`` stuck at
  1 in the write logic); the 0x84 decode case is now numbered 28 (29 in
  ``runs/mutant_survivors.rst``).

3 Crossbar FIFO Placement
=========================

- **R2** (26d4c80's RTL): the placer's region for the FIFO registers did not
  converge. Its overflow stayed between 0.3 and 0.7 for 700 iterations and
  the placer stopped on divergence (GPL-0307). On Y5 the same region had
  fallen from 0.65 to 0.098 in five iterations. With the FIFOs placed
  freely and then moved into the box of the banks and 10 um round them
  (e85320b), the placer converged (placed -1.6 ps). The box, which the
  region had kept for the FIFOs alone (854 um2 of cells on Y5's
  placement), then held 2,674 um2, most of it the reorder stage and the
  dispatcher. The first global route overflowed 292 (Y5: 70), with demand
  29.0% against 22.5%, in a column across the spine at the die's centre
  (x 260 to 280 um, horizontal). R2 was stopped in its global-route repair.
- **R3** (9cb8f0b): the FIFO registers are set in the box's east and west
  margins before global placement, each tile's in a band facing its
  request pins, and held there, and a placement blockage keeps the box free
  of other cells until global placement ends. The box held 304 um2 of
  FIFOs and 87 um2 of the crossbar after placement.

=================================  ==========  ==========  ==========
Item                               Y5          R2          R3
=================================  ==========  ==========  ==========
placement: worst setup at SS       -6.8 ps     -1.6 ps     +2.1 ps
tree: worst setup at SS            -132.2 ps   -63.6 ps    -17.3 ps
tree: hold buffers                 4,944       4,440       4,979
first global route: overflow       70          292         0
  demand                           22.5%       29.0%       21.3%
=================================  ==========  ==========  ==========

4 Clock Leaves
==============

E3's clock slew misses at TT (141 pins in func, over the sign-off's 60 ps)
sat on six leaf nets of 20 registers each, with 64 to 146 um of wire, and
on the shift tree of the scan heads and lock-up latches, where one buffer
drove six scan heads and three latches 85 um east of it and 55 um apart.
Clock pin slews at TT with placement estimates on the tree stage's
database, all on Y5's placement:

================================================  ==========  =====  ==========
Tree stage                                        pins > 50   > 60   worst
================================================  ==========  =====  ==========
clusters of 20 within 40 um (Y5)                  1,185       384    178.1 ps
clusters of 14 within 30 um (K1)                  188         89     186.9 ps
K1 and buffers for far registers (K2)             68          14     100.7 ps
================================================  ==========  =====  ==========

The tree stage now builds clusters of 14 within 30 um, and registers that
lie more than 45 um from their driver are gathered into groups no wider
than the cluster diameter, each behind a buffer at its centre (or the
driver moves to them where they are all of its loads) (ed5c527; K2 ran a
version that also moved repeaters with a single load, which the commit
leaves alone). K2 took 44 such buffers, R3 48. K2's tree stage read
-111.6 ps at SS against Y5's -132.2 ps, with 5,418 hold buffers against
4,944.

5 Global Route
==============

R3's global-route stage stopped in its repair on the router's error
GRT-0183 (heap underflow in the 3D maze route of a net that the repair had
changed, ``net14047``). A copy that estimated the repair's wires from the
placement instead crashed when the changed cells were legalised
(``GlobalRouter::addDirtyNet``). **R3b**, R3's tree routed again without
the router's resistance-aware layer choice, went through; R4 with it
stopped on the same error (``u_xbar.g_tile[5].return_data[28]``). The
stage now routes without it.

===================================  ==========  ==========
Item                                 Y5          R3b
===================================  ==========  ==========
first global route: overflow         70          0
global-route stage: setup at SS      -168.3 ps   -63.5 ps
global-route stage: TNS at SS        -4.07 ns    -1.95 ns
hold at FF, mode pins free           -54.3 ps    -281.5 ps
electrical report lines              --          76
===================================  ==========  ==========

R3b's stage's worst paths are the ingest's free map (``u_ingest.free_map``
into itself, -63.5 ps) and the crossbar's grant from tile 3's FIFO head
into tile 4's pointers (-56.1 ps). Its hold figure on the global routes
(-281.5 ps) does not stand with placement estimates of the same database
(-8.1 ps at FF, ``u_reorder.g_tile[2].entry``); it was not traced further.

6 Ingest Pins and R4 Routed
===========================

R4 is R3 with the ingest pins spread over the spine's height in bus order
(14c094a, 0.187 um apart on M4 and M6 in turn), its global-route stage
without the resistance-aware layer choice:

=================================  ==========  ==========  ==========
Item                               Y5          R3          R4
=================================  ==========  ==========  ==========
placement: worst setup at SS       -6.8 ps     +2.1 ps     +9.7 ps
tree: worst setup at SS            -132.2 ps   -17.3 ps    -10.8 ps
first global route: overflow       70          0           0
global-route stage: setup at SS    -168.3 ps   --          -112.0 ps
global-route stage: TNS at SS      -4.07 ns    --          -4.26 ns
=================================  ==========  ==========  ==========

R4's global-route stage is led by the ingest's free-slot map
(``u_ingest.free_map`` into itself, -112.0 ps): the launching register's
leaf buffer hangs behind two repeaters of the clock tree (970 ps of launch
latency at SS). R3b, with the pins packed, read -63.5 ps on the same paths.

R4 was routed at 12 threads (ten rounds, 46 minutes). Its violations after
each round were 34,933, 10,539, 8,742, 1,194, 361, 227, 139, 135, 135 and
103 (Y3: 249 after ten, Y5: 454). None lie at the west edge, the mouth of
the south channel or the column at the die's centre: 83 stand at the TSV
field's west edge (x 360 to 400 um, y 80 to 100 um), where every net of the
spine's upper half between x 380 and 420 um turns down into the strip below
the field, and 20 at the foot of the program memories (x 80 to 100 um).
Their rules: 44 shorts, 33 end-of-line keep-outs, 13 metal spacings, 13 cut
and end-of-line spacings.

7 Slew in the ECO
=================

E3's 466 slew misses at SS lay mostly on nets that the detailed route took
round a crowded window: one net from the south channel ran 305 um for a
span of 116 um, west along the die's south margin and up the next channel.
The global-route stage's repair cannot foresee such detours, so the ECO
stage now repairs slew on the routed database as well (``eco_repair slew``).

On R4's routed database the first version (E4) repaired slew in the routing
session, after the hold passes: the passes left func hold at FF at -0.4 ps
(two endpoints given buffers at their pins), and the slew repair, which
touched 1,284 cells and left 2,450 nets to route again, took it to
-26.8 ps, since buffered long nets grow faster. E4 was stopped in its
routing session. The slew repair is now a pass of its own ahead of the hold
passes (``func:SS:slew``). E5, the ECO of the working tree on R4's routed
database:

==============================  ==================
Item                            E5 (R4 routed)
==============================  ==================
slew misses at SS before/after  597 / 154
func FF hold before / after     -31.0 / +10.0 ps
shift FF hold before / after    +0.7 / +10.0 ps
shift SS hold before            +24.3 ps
endpoints left for pin buffers  0
cells changed with neighbours   1,496
nets routed again               2,823
nets left without guides        456
detailed route (five rounds)    15,161, 3,038, 2,338, 2,297, 2,296
==============================  ==================

The incremental global route left 456 of the 2,823 nets without guides (E3:
2 of 666), 316 of the routing session's wireless nets span more than 20 um
and 102 more than 50 um; the stage gave each unguided net guides of its own
on M2 and M3 over its pins' box (``flow/pfc_cluster/eco.tcl``). The
detailed route ended with 2,296 violations (1,606 shorts) spread over the
whole spine, against the route stage's 103, and E5's final stage read
-633.2 ps at SS (TNS -205.2 ns, in the dispatcher's queue window) and
-26.4 ps of hold in func. The ECO therefore repairs hold
only again (``eco_repair hold``); the slew pass stays in the stage, and
repairs only when ``eco_repair`` is ``slew`` or ``all``. E6 is the hold ECO
of the working tree on R4's routed database.

E6, the hold ECO on R4's routed database, left func hold at FF at -0.4 ps
after its pin buffers (one buffer for a 10 ps miss gave less than its
nominal 12 ps); it was stopped in its routing session once the pin buffers
ran in rounds. E7 is E6 with up to three rounds of pin buffers:

==============================  ==================
Item                            E7 (R4 routed)
==============================  ==================
func FF hold before / after     -31.0 / -10.0 ps (repair),
                                +1.2 ps (3 pin buffers for 2 endpoints)
shift FF hold before / after    -1.0 / +10.0 ps
shift SS hold before            +24.3 ps
hold buffers                    27, and 3 at pins
cells changed with neighbours   1,083
nets routed again               2,064
nets left without guides        1
detailed route                  5,277, 1,590, 1,453 after three rounds
==============================  ==================

E7's routing session was ended by the kernel for want of memory in its
fourth round (24 GB, beside two sign-off checks of R4 started alongside it),
so E7 has no final database. For 30 new cells the stage legalised with 1,083
changed cells and their neighbours and routed 2,064 nets again (E3: 342 and
666), and its route was heading well above the route stage's 103
violations; why so many cells count as changed was not traced.

8 R4's Sign-off Checks
======================

``signoff run --only slack``, ``clocks``, ``electrical`` and ``routing``,
each in a folder of its own, on R4's route stage database (no ECO) with T8's
views; not a sign-off:

================================  ==================  ==================
Item                              E3 (seventh pass)   R4
================================  ==================  ==================
func setup SS / TT / FF           -195.0 / -43.7 /    -177.4 / +58.0 /
                                  +25.6 ps            +186.4 ps
endpoints missing setup at SS     400 (11.09 ns)      359 (17.91 ns)
worst setup path at SS            quarter_rst_n[0]    u_ingest.free_map
                                  to u_ingest.        [48] to
                                  beat_valid          free_map[57]
func hold SS / TT / FF            +20.0 / +13.5 /     +9.3 / -2.0 /
                                  +9.2 ps             -31.0 ps (588)
shift hold at FF                  +9.2 ps             -36.6 ps (86)
capture and shift setup, outputs  pass                pass
clock slew at TT, func / shift    80.1 / 111.1 ps     62.0 / 62.0 ps
                                  (141 / 150 pins)    (5 / 5 pins)
port skew, core_clk at SS         passes              61.4 ps against
                                                      58.8 (1 of 356)
skew / insertion                  471 / 972 ps        503 / 969 ps
slew misses at SS / TT            466 / --            597 / 66
capacitance misses                --                  0
router violations                 174                 103
shorts / opens                    63 / 2              40 / 0
================================  ==================  ==================

E3 had the hold ECO; R4 has none, so its hold figures are the route
stage's. R4's worst setup paths are inside the ingest's free-slot map,
whose launching leaf hangs behind two repeaters of quarter 0's tree; the
reset and free paths that led E3 are gone from the worst. The port skew
miss is the new gate register of ``s_axis_tready``, which sits at the top
of the west edge beside its pin and is clocked 61.4 ps after the port
registers' mean (it may sit behind one of the tree stage's buffers for far
registers; not traced). Every shift clock pin now meets 62 ps, against
111.1 ps at the scan heads in E3.

9 Cluster LVS Wells, Tried Again
================================

``signoff run --only lvs`` (1.6d) on C10's final database gave the same
finding as before: 864 n-wells listed inside the tile layouts, which the
check traces only to their pins, and 114 shorts from C10's router
violations. The 'tool:' row stays.

10 Not Done in This Pass
========================

- No ``make signoff`` from a clean checkout was run: one takes 5 h 45 min.
  Every cluster figure of this pass is a trial on T8's views; DRC, LVS, IR,
  power, flat timing and the project's own scan and analysis checks were
  not run on any of them.
- The ECO's route: for about 30 new hold buffers the routing session
  counted 1,083 changed cells and routed 2,064 nets again, and its route
  was heading well above the route stage's 103 violations (E7, stopped
  for want of memory); with a slew pass, 2,296 (E5). Why so many cells
  count as changed, and why the incremental global route leaves nets
  without guides, was not traced.
- Slew: 597 misses at SS on R4, most on repeater inputs of long nets; the
  ECO's slew pass is in place but off.
- Setup at SS: the ingest's free-slot map (-177.4 ps) and the crossbar's
  grant from tile 3's FIFO head into tile 4's pointers were not worked on.
- Routing: the TSV field's south-west corner (x 378 to 381 um, y 85.6 to
  86.7 um) and the program memories' foot (x 96 um, y 71 to 73 um).
- The port skew miss of ``g_unit_rst[1]`` and the clock slew of 62.0 ps on
  five pins.
- The flow's own hold reading on R3b's global routes (-281.5 ps) against
  its placement estimate (-8.1 ps).
