..
   =============================================================================
   third_full_pass.rst
   Cluster slew limits, port buffers, memory clocks and routing
   =============================================================================

######################################
Run Record: Third Full Pass (C6, C7)
######################################

1 Program Data Slew
===================

C5's repair on routed wires started from -2,374 ps at the tiles'
``pgm_data`` inputs. The tree stage's database shows the cause: each bit of
the program data bus leaves its register through one INVx4 that drives all
eight tiles, 120 fF, and reaches tile 7 with 1.95 ns of slew, for a setup
time of 182 ps in the tile's timing model and 651 ps of wire. The tile's
timing model carries no slew limit on its pins, so repair saw nothing to
fix. The cluster SDC now holds every net to the cells' own limit of 320 ps
(``set_max_transition``), and placement repair buffers those nets.

2 Ports and Constant Pins
=========================

With the limit in force, placement showed three more kinds of net over it,
which the flow had not seen before:

==================================  =============  ==============================================
Net                                 Slew           Fix
==================================  =============  ==============================================
bank ``wmask_in``, 512 pins         5,098 ps       a tie cell for each macro pin (one TIEHI drove
                                                   all eight banks; ``repair_tie_fanout`` leaves
                                                   macro pins alone), placement stage
AXI4-Lite outputs                   up to 1.2 ns   ``buffer_ports``, and each port's buffer moved
                                                   to its pin, placement stage; the control
                                                   block lies about 220 um from its pins
``scan_out``                        up to 834 ps   the kept scan output buffers moved to their
                                                   pins and released for repair, placement stage
``s_axil_bresp[0]``, ``rresp[0]``   349 ps         a tie for each constant output, global-route
                                                   stage
==================================  =============  ==============================================

Every port that switches now has a buffer at its pin. Setup repair runs with
buffer removal off in every stage, so that no port loses its buffer.

3 Memory Clocks
===============

Each memory clock pin was joined to the leaf net nearest it. A bank's pins
lay up to 63 um from that leaf's buffer, which then drove 128 fF: bank 4's
``wclk`` arrived 165 ps after the leaf at FF, with 374 ps of slew, and hold repair
matched that with up to 22 buffers on each write data bit. Each memory now
has a BUFx8 of its own beside its clock pins, driven from the input net of
the nearest leaf buffer, so it is clocked about as early as the registers
of that leaf.

4 Control Block to Dispatch
===========================

C5's worst path after the tree (-179.6 ps) ran from the control block's
request register through the program commit's tile compare into the
dispatch choice. A program is written only while no class maps to it and its
use count is zero, so no window entry can match the tile that a commit
clears. The dispatcher now leaves the commit out of the choice and only
clears the copy's valid bit with it (commit eb3f9fa; all 12 bench runs and
the cluster's mutant check pass).

5 Results
=========

C6 ran from synthesis on T5's views, with the flow of commit 632359e up to
global routing. SRAM figures rest on typical-only views and are estimates.

==================================  ====================  ====================
Cluster                             C5                    C6
==================================  ====================  ====================
placed: setup slack, SS             +2.6 ps               +6.2 ps
placed: cells, area                 52,438, 8,196 um2     52,687, 8,406 um2
placed: slew misses                 not checked           2 (349 ps, constant
                                                          outputs)
tree: setup slack, SS               -179.6 ps             -89.2 ps
tree: TNS                           -23,949 ps            -783.8 ps
tree: hold buffers                  8,403                 4,329
tree: cells, area                   61,569, 8,943 um2     57,743, 8,862 um2
SLVT share (tree)                   5.61%                 5.6%
global route overflow               111 (30 rounds)       528 (30 rounds),
                                                          1,982 (15 rounds)
global route: setup slack, SS       -2,374 ps (after      -1,476.7 ps (no
                                    repair_design)        repair)
==================================  ====================  ====================

The worst paths after the tree now run from quarter 3's reset register to
the control block's registers (-89.2 ps).

Global routing is where C6 went wrong. The stage's first run left 528 of
overflow after its 30 rounds (60 minutes, against 111 for C5), and its
repair on the routed estimates was stopped after ``repair_design`` had run
15 minutes without a result. A second run, with 15 rounds and no repair,
left 1,982 (M2 436, M3 756, M4 209, M5 264, M6 184, M7 133; up to 15 tracks
a cell). Its congestion report puts 1,200 of 1,228 regions at x 240 to
300 um and y 40 to 140 um: the channel between columns 1 and 2 where it
meets the spine, just above the south pins. The nets named there are the
banks' read data (902), the crossbar's return data (633) and the tiles'
``ld_rsp_data`` (235). On the routed estimates setup reads -1,476.7 ps (TNS
-734,444 ps), and the return data reach tile 5's ``ld_rsp_data`` pins with
up to 2.5 ns of slew, so those nets detour around the congestion. The
overflow map (``runs/pfc_cluster_congestion_c6.png``, made by ``make
congestion-picture`` from C6's global route) shows where:

.. image:: pfc_cluster_congestion_c6.png

The windows crowd at the east end of the bank row, beside bank 7, and where
the channel between columns 1 and 2 meets the spine above tiles 5 and 6.
Every bank's read data must reach the return muxes of all four columns, and
the bank row ends at x 270 um, so the data for columns 2 and 3 all leave the
row there, across the mouth of the channel that carries the south pins'
nets up into the spine. C5's overflow lay at the same end of the bank row,
at a quarter of the amount. What raised it (the 512 write-mask ties placed
beside the banks' pins in the gaps that hold the read registers, the buffers
at the 129 south pins, or the placement that followed) has not been found.
Short trials then compared five global-route rounds (about two minutes
each) on copies of C6's databases:

==========================================  ==============  =============
Trial                                       Overflow        Windows
==========================================  ==============  =============
C6 tree                                     19,971          14,132
C6 tree, one tie for each bank's mask pins  20,133          14,388
C6 tree, south port buffers bypassed        20,256          14,313
C6 placement                                17,274          12,684
C6 placement, bank row centred on the die   5,387           3,289
==========================================  ==============  =============

Neither the ties nor the port buffers cause the overflow; the bank row's
place does. Centred on the die (x 200.8 to 332.7 um, against 137.9 to 269.7
um), the row sends its read data out at both ends and the overflow falls by
69%. The floorplan stage now centres it (commit dbb8ae1). The centred trial
placed at -115.6 ps on a single endpoint, a reset register's fanout (quarter
0), against +6.2 ps for C6, and has not been taken through the tree.

6 Centred Bank Row (C7)
=======================

C7 ran the centred floorplan of commit dbb8ae1 from synthesis to global
route on T5's views.

==================================  ====================  ====================
Cluster                             C6                    C7
==================================  ====================  ====================
placed: setup slack, SS             +6.2 ps               -115.6 ps (1 endpoint)
tree: setup slack, SS               -89.2 ps              -117.1 ps
tree: TNS                           -783.8 ps             -160.7 ps
tree: hold buffers                  4,329                 4,026
tree: cells, area                   57,743, 8,862 um2     57,747, 8,915 um2
SLVT share (tree)                   5.6%                  5.4%
global route, 15 rounds             1,982 overflow        400 overflow
global route: wire, run time        1,407,035 um, 25 min  1,098,603 um, 12 min
global route: setup slack, SS       -1,476.7 ps           -986.5 ps
==================================  ====================  ====================

C7's worst path after the tree runs from quarter 0's reset register to
``s_axis_tready`` (-117.1 ps); the next is -14.7 ps. On the router's
estimates, with no repair in that stage, quarter 0's reset register misses
by up to 986.5 ps at tile 5's crossbar FIFO pointers, and nets reach tile 5's
``ld_rsp_data`` pins with up to 1.87 ns of slew; the ECO stage is to repair
them on the routed database. The overflow left
(``runs/pfc_cluster_congestion.png``) lies in one column of the spine just
east of the bank row and at the mouth of the south channel. C7's detailed
route (40 rounds at most, 8 threads) fell from 35,576 violations after its
first round to 10,551, 8,380, 2,134, 1,595, 1,378, 1,147, 1,145, 1,094,
1,067 and 947 after the eleventh, about 3 hours in, and was still running
when this record was written; it has written no database.

.. image:: pfc_cluster_congestion.png

7 Tile Mutants
==============

The tile's mutant check had left six survivors. The cluster bench now has a
``scratch`` run, which catches a scratch store that misses its word. Four
more changed only timings that the cluster never produces: a dispatch in the
cycle after the last program write, a load request in the first cycle of a
tile reset, and an engine dispatched in the cycle its verdict leaves. A
tile bench (``tb/pfc_tile_tb.sv``) drives one tile in those timings and joins
the tile's sign-off as an extra bench. Whether a top may dispatch so early
is not stated by the specification; the bench takes it as allowed.

``signoff run signoff/pfc_tile.toml --only coverage,mutants`` on commit
09e8394 caught 30 of 30 mutants and 19 of 20 in control logic (29 and 16 by
the cluster bench alone, which is what binds at a release), with 100% of
lines and branches covered. The survivor is the reset of the tile's load
response valid: during a tile reset the crossbar's response register is
already in reset, and a stray response would reach only idle engines, so no
test that keeps to the specification sees it.

8 Tile ECO Trial
================

A trial of the tile's ECO stage ran on T5's routed database outside the
committed flow, with the setup margin raised from 10 to 30 ps and every cell
that kept its master locked while the new and resized cells were
legalised. It touched 257 cells and rerouted 665 nets (router 0 violations).
Its own view read +28.0 ps of setup and +10.1 ps of hold; the final
extraction of the flow and ``signoff --only slack,clocks,electrical`` both
read -26.5 ps (5 endpoints, engine 2's accumulator to its instruction
register), against T5's -12.4 ps. The gap lies in the rerouted nets, whose
extraction the ECO's view does not have, so a larger margin does not close
it; the ECO needs a second round on the database re-extracted after its
route. The trial was not committed, and T5 stays the tile of record.

The same run read the clock slew misses unchanged (63.5 ps against 60 at TT
on 20 pins), so the ECO's moves are not their cause. In T5 those pins hang on
the last BUFx4 of a delay chain that the tree stage's leaf balance put ahead
of their leaf, which drives all 20 registers.

9 Checks on C7's Netlist Before Routing
=======================================

The cluster's logic checks had never run on a scan-inserted netlist. They
ran on C7's global-route database, written out by the final stage's script
(``signoff run signoff/pfc_cluster.toml --only
size,equiv,rtl,structure,crossings,gatesim`` with ``cluster_odb`` set to
it), and found four faults, all since mended or listed:

- ``structure``: two drivers on ``s_axil_bresp[0]``. The global-route stage
  gives each constant output its own tie on a new net, and the old net kept
  the port's name while it drove ``s_axil_rresp[0]``, so the written netlist
  joined both ties to one port. The final stage now names each port's net
  after its port. The two constant response bits and the four low address
  bits, which the interface ignores, are listed under ``[[allow]]``.
- ``crossings``: the two reset synchronisers and the clock gate's enable
  had no ``[[crossing]]`` entry. The check counted 27 crossings in func and
  capture; the 24 scan hops among them did not appear again once the port
  nets were mended, and with the three entries added the check passes.
- ``equiv`` and ``rtl``: each tile's scan inputs are tied low in the
  synthesised netlist and driven by the chains in the final one. The
  comparison now holds them low, as it holds ``scan_en``, which the tile's
  own comparison holds too. Both checks then pass, with every register
  matched.
- ``gatesim``: the run ``test=registers,shift`` fails on the final netlist
  from every start, at "waiting verdict not taken on the first shift_ph3
  edge". The shift test runs traffic with ``scan_en`` high, which in the
  RTL only selects the phase clocks; in a scan-inserted netlist the same pin
  puts every flop on its chain. The test stays in and the miss is listed in
  ``signoff/pending``.

The same database also passed ``placement``, ``grid`` and ``macros`` (die
102,850 um2, core 101,290 um2), and the project's ``shift-cluster``,
``shift-series`` and ``reset-x`` on its netlist with T5's tile netlist
(six chains of 7,372 flops, 0 wrong bits in the series join).

10 Detailed Route of C7
=======================

C7's first detailed route (40 rounds at most) was started again at 12
threads from the same global route and gave the same counts round for round:
35,576 violations after the first round, then 10,551, 8,380, 2,134, 1,595,
1,378, 1,147, 1,145, 1,094 and 1,067 after the tenth, 80 minutes in. The
rounds from the sixth on took 4 to 10 minutes each and ran on about three
threads, in the few windows that the global route had overflowed, and gained
about 25 violations a round; at that pace the 40 rounds and the antenna loop
would not have ended in the session, so the run was stopped. The route stage
now stops after its rounds run out (``flow/pfc_cluster/settings_droute.tcl``)
and leaves antenna repair to the ECO stage. Its run at commit 6992e22 (``-droute_end_iter 9``) ended
after ten rounds (rounds 0 to 9) with 1,067 violations in 56 minutes of
rounds: 355 shorts, 336 end-of-line keep-outs, 195 metal spacings, 91 cut
spacings, 72 end-of-line spacings, 9 cut shorts and 9 rechecks, 470 of them
on M4. Wire length 952,271 um, 823,884 vias; check_antennas found no
violation.

.. image:: pfc_cluster_route_drc.png

The markers (``runs/pfc_cluster_route_drc.png``, drawn by
``flow/common/congestion_png.py`` from the router's report) lie where the
global route had overflowed: a column of the spine at x = 342 um, just east
of the bank row, the mouth of the south channel between the banks (x 240 to
280 um, y 60 to 80 um), and one spot at x = 380 um.

The routed database also shows why hold moved. The clock tree stage estimates
clock wires on M5 (19 ohm/um), but 81% of the leaf nets' routed segments lie
on M2 and M3, and some leaf nets wander far beyond their registers:
``clknet_leaf_11_clk_quarter_1`` drives 21 registers within 73 x 9 um, and
its wire runs over 125 x 71 um with single segments of 1.1 to 3.6 kohm. Its
registers' clock arrives 270 ps after the leaf buffer's output at FF, which
makes the worst hold path on the extracted route -559.4 ps (quarter 0's
``u_ingest.arrival_len[8]`` into quarter 1's ``u_dispatch.u_length``
registers); setup on the same extraction is -869.3 ps. The global router's guides for that net are on
M1 to M3 (96 of 98 boxes): its clock layer range (M4 to M7 here) binds only
clock nets that drive no register, so leaf nets take the signal range. The
next pass needs the leaf nets kept short and off M2 and M3 (a non-default
rule, or an own layer range for them), or the tree stage's wire estimate
made to match how they are routed.

11 ECO, Final Database, GDS and Sign-off of C7
==============================================

The ECO stage ran once on C7's routed database (commit 6992e22). On the
extracted route it read setup -869.3 ps at SS, hold -559.4 ps at FF (-560.3
with the scan hops free) and 2,502 slew misses. ``repair_design`` inserted
454 buffers and resized 129 cells; setup repair (20% of 1,858 failing
endpoints, 100 moves) left -677.3 ps; hold repair then inserted 11,581
buffers against the misrouted clock leaves and left -352.7 ps. Legalising
with the unchanged cells locked failed (DPL-0036), and the unlocked fallback
moved no cell more than 6.2 um. 13,090 cells had changed and 20,146 nets
lost their wires, and the incremental global route of those nets ran on one
thread for 40 minutes without ending, so the run was stopped. Repair is off
for C7 (``flow/pfc_cluster/settings_eco.tcl``, commit 40fc0b3): the stage
writes the routed database unchanged with its figures, and the final stage,
GDS, chain definitions and sign-off ran on it.

``signoff run signoff/pfc_cluster.toml --record`` on that database: SIGNOFF
OPEN, 20 checks passing (the first run was SIGNOFF FAIL on ``ir`` alone,
which had no pending row yet; the second, with the rows of
``signoff/pending`` giving every open check its figures, gave the same
figures). The tile's whole run was repeated beside it, since the cluster's
``levels`` check found T5's report older than the dispatcher's last change:
SIGNOFF OPEN, 25 checks passing, figures unchanged.

==================================  ==========================================
Item                                C7, routed, no ECO repair
==================================  ==========================================
die, core                           533.52 x 192.78 um (102,852 um2), core
                                    101,288 um2
logic cells, area, utilization      57,748 cells, 8,914.7 um2; 71.9% of the
                                    core with taps and macros
wire, vias                          952,272 um, 823,884
setup / hold, func                  SS -869.3 / -572.8 ps, TT -650.6 / -552.4,
                                    FF -560.1 / -559.4
setup / hold, capture               SS +302.8 / -572.8 ps, TT +366.5 / -552.4,
                                    FF +410.8 / -559.4
setup / hold, shift                 SS -128.7 / -572.8 ps, TT +90.4 / -541.8,
                                    FF +219.2 / -527.7
clock slew, port skew               817 ps at TT on 687 pins; 68.7 ps
                                    against 58.8 (func), 550 against 500
                                    (shift_ph0)
electrical                          2,499 slew and 72 capacitance misses at SS
power (workload, estimate)          129.07 mW
static IR drop (estimate)           VDD 8.20% (57.4 mV), VSS 8.54% (59.8 mV),
                                    against 1.92%
routing, DRC                        1,067 router violations; 478 deck markers
                                    in 11 rules on 216 of 1,080 windows
LVS                                 102 shorts, 864 untapped n-wells at
                                    x = 466.9 um, VDD and VSS ports without a
                                    pin shape
passed                              lock, design, bench, coverage, mutants,
                                    size, equiv, rtl, structure, crossings,
                                    placement, macros, grid, power,
                                    parasitics, corners, sdc, constrained,
                                    exceptions
==================================  ==========================================

The hold and clock figures follow from the leaf nets of section 10: the
registers' clock arrivals spread from 339 to 988 ps at SS in func (the
project's ``clock-report``). The IR drop peaks at quarter 3's clock buffers
in the spine between the bank row's memories (x = 254 um), which has not
been analysed further. The untapped n-wells and the supply ports without a
pin shape are faults of the floorplan and grid stages that only this run
could show; they are open. ``gatesim`` fails only the shift run of section
9. The project's own scripts on the final netlists: ``shift-tile``,
``shift-cluster``, ``shift-series`` and ``reset-x`` pass; the SLVT share is
5.35% of the cluster's logic cells and 0.00% of the tile's. ``shift-ir``
fails on the cluster: 2.43% on VDD and 2.52% on VSS against 2.4% at 1.25
times shift power (5.45 mW of logic), worst at banks 2 and 3; the tile reads
0.134%. ``column3-timing`` passes (tile 3: request 527.7 ps, return 424.7
ps; tile 7: 542.2 and 443.1 ps; placement parasitics). ``flat-timing`` on
both levels' sign-off netlists and SPEF, after a fix to its lookup of
unannotated ports (commit 10f4d9d), gives the top's figures in every mode and
corner: func SS -869.3 / -572.8 ps, FF -539.5 / -559.4 ps (setup / hold),
the worst paths being the top's own; the worst paths across the tile
boundary are listed apart in each report (SS func: tile 5's load request
into the crossbar's entry registers).

.. image:: pfc_cluster_routed.png

12 Not Run
==========

C6's detailed route was started on the congested global route. Its first
round ended at 45,995 violations after 18 minutes, and it was stopped in its
second round (15,215 at 80%) once the centred bank row had shown the cause,
so C6 has no routed database. The cluster ECO's repair has not completed
on any pass (section 11).
