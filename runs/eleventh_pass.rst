..
   =============================================================================
   eleventh_pass.rst
   Control block reset fixes, ctrl_clk_en budget and trial R14
   =============================================================================

#########################################
Run Record: Eleventh Pass (T8 again, R14)
#########################################

This pass mends two faults of the control block found at the ports, and
two faults of the cluster constraints, and lays the cluster out again on
them. The tile was rebuilt from synthesis on a new machine and the cluster
built on its views. None of it is a run of ``make signoff`` from a clean
checkout. Figures of the cluster that involve the SRAMs rest on their
typical-only abstracts and are estimates.

1 Faults and Fixes
==================

=================================  ===================================================  ==========
Fault                              Fix                                                  Commit
=================================  ===================================================  ==========
A high half held across a core     The staging register is reset by the control reset   acab31e
reset, or written after one,       alone, and keeps its value across a core reset.
stored a low half of zero, since
the core reset cleared the
staging register.
``awready``, ``wready`` and        The control block's core side takes the core reset   acab31e,
``arready`` could be raised at     through a second register, at the fifth core edge,   9474941
the control edge on core edge 3    and the readies, still control registers, are held
after ``core_rst_n`` fell and      low by the synchroniser's output, which falls two
taken at core edge 5, with the     edges earlier. No request is taken from the fifth
core side in reset (from edge 4).  core edge on, in either phase of ``ctrl_clk_en``.
``ctrl_clk_en`` was timed from     Timed from the mean register arrival like the other  f5e0044
the ideal edge with a maximum      core ports, 300 ps for the chip, against the gate's
delay of 588 ps that counted the   own clock and setup. The sign-off configuration
gate's clock latency into the      holds the budget, and the crossing entry that named
bound.                             the old bound is gone.
The shift constraints put both     ``shift_ph3``, the phase of both synchronisers.      f5e0044
reset inputs on ``shift_ph2``.
=================================  ===================================================  ==========

The first fix (acab31e, 31237db) gated each ready combinationally with a
copy of the core reset. That made a path from a core register to ports
timed on ``ctrl_clk`` in one core cycle against the 940 ps output budget,
which leaves 201 ps less the skew between the launching register and the
control clock's mean arrival. With the register beside the pins (fead5ba),
R14's first tree stage read -141.4 ps there, since the register took its
clock 132 ps after the control mean:

::

   g_unit_rst[7].rst_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)           2002.4
   g_unit_rst[7].rst_q$_DFF_P_/QN                          65.7   2068.1
   _62235_/Y (NOR2x2_ASAP7_75t_SL)                          27.2   2164.9
   s_axil_wready (out)                                             2212.6
   u_ctrl.req_wdata_q[8]$_DFFE_PP_/CLK (control mean)              3046.1
   output external delay                                  -940.0   2071.1
   slack (VIOLATED)                                               -141.4

No placement closes such a path, so that run was stopped at its
global-route stage, and the readies became control registers again
(9474941). The synchroniser's output falls after core edge 2, so a control
edge at core edge 3 or 4 takes the readies low, and the core side, now
reset at edge 5, takes no request that is accepted at edge 4. The placement
step of fead5ba was taken out with it.

The bench has two new runs, ``reset_staging`` and ``reset_ready``
(78301a2, edges as in 9474941). Both fail on the control block before its
fixes, kept as the case ``ctrl_reset_before`` (``make reset-cases``):

::

   tb: reset_staging: error at cycle 689: PROGRAM[13][14] reads low 00000000
       high 00060700 after a high-half write taken at core edge 3 of a core
       reset released after edge 8, answered 0, expected low 88407563 high 00060700
   tb: reset_ready: error at cycle 269: AXI4-Lite ready high at core edge 5 of
       a core reset (awready 0, wready 0, arready 1)

``reset_core`` had checked that the core reset clears the staging
register, which the fix reverses, and now checks that it is kept; its
window for responses during the reset starts one edge later, with the
control block's reset. The checks that every run makes of the ports during
a core reset start at the fourth core edge after the fall for
``s_axis_tready`` and ``m_verdict_tvalid`` and at the fifth for the readies
(which had been checked from the sixth), and their windows now open while
the reset port is still low. All 12 bench runs pass.

Two flow settings changed with the run (96811c9, 6ea22d9). The ECO now
repairs setup in its func pass at SS, before the hold passes, since R13's
routed database missed setup at 46 endpoints only. Its hold margin is
20 ps, since the DRC stage's reroutes moved hold at FF by up to 15 ps on
R13.

2 Tile
======

The tile was built again from synthesis on the new machine at its pinned
thread count, from the tile flow of release 1.0 (the only later change in
its inputs, ``flow/common/eco_state.tcl``, adds a procedure that the tile
does not call). It repeats T8 at every stage report: tree -1.3 ps (TNS
-2.0), global route +17.7 ps, 34,798 cells and 4,704.0 um2, router
0 violations after its tenth round, final setup +11.1 ps at SS. Its
sign-off was not run again.

3 Cluster Trial R14
===================

R14 is the cluster flow from synthesis on the rebuilt tile's views: RTL of
9474941, constraints of f5e0044, and the ECO of the commits named below.
Its stages read:

=============================  ==============================  ==============================
Stage                          R13 (66f9255)                   R14
=============================  ==============================  ==============================
placement, setup at SS         +3.6 ps                         +0.9 ps
median moves                   3                               1
tree, setup at SS / TNS        -43.2 ps / -80 ps               -44.2 ps / -350 ps
tree, hold                     +14.7 ps                        +9.4 ps
first global route             overflow 0, 1,005,015 um        overflow 0, 1,003,255 um
global-route stage, setup      -14.6 ps / -17 ps               -158.4 ps / -891 ps
router after ten rounds        54 violations                   89 violations
=============================  ==============================  ==============================

The global-route stage's worst path is the functional-mode check of
``scan_out[2]``, whose chain ends at ``u_ingest.reserved_slot[1][3]`` at the
west edge, 250 um from its pin in the south channel:

::

   u_ingest.reserved_slot[1][3]$_DFFE_PP_/CLK                       858.0
   scan_lockup_2/Q (DLLx3_ASAP7_75t_SL)                     48.4   1013.6
   wire17678/Y (BUFx16f_ASAP7_75t_SL)                       21.9   1337.0
   scan_out_buffer_2/A (slew 391.7 ps)                     130.3   1467.3
   scan_out[2] (out)                                               1531.8
   data required time                                              1373.4
   slack (VIOLATED)                                               -158.4

The next paths are the crossbar's FIFO pointers between columns
(``u_xbar.g_tile[3].read_pointer[4]`` into ``g_tile[1]``, -48.7 ps).
Of the router's 89 violations, 58 lie at the program memories' foot
(x 93 to 110 um, y 66 to 78 um, M2 and M3 mostly), 13 at the TSV field's
south-west corner and 18 at the mouths of the south channel and of the
strip under the field, where R4, R7, R12 and R13 left theirs.

On the routed database the ECO's passes read 29 slew misses at SS, func
hold at FF -16.9 ps and shift hold at FF +5.1 ps. The ECO's setup repair
read -71.3 ps at SS at 130 endpoints before it and -31.7 ps after it
(356 flavour swaps and 9 cells sized up), with ``scan_out[2]`` worst.

4 ECO
=====

The ECO ran three times on R14's routed database:

1. With setup repaired in its func pass at SS (96811c9), OpenROAD stopped
   at the first resize, in the router's callback
   (``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), since that
   session loads no router. Setup is now repaired in the routing session,
   after ``global_route -start_incremental`` (a72924f).
2. With a hold margin of 20 ps (6ea22d9), the func pass at FF found 4,507
   endpoints under the margin and inserted 4,225 hold buffers, and the
   session sent 4,751 cells to legalisation and 9,238 nets to the router,
   of them 381 cells that the setup repair had only swapped to another
   threshold flavour. The run was stopped. Flavour swaps now keep their
   place and wires (0c51538), since the kit's flavours share one layout,
   and the margin is 10 ps again (8d89ec1).
3. The third run (8d89ec1) read:

::

   func     FF  hold before    -16.9 ps, setup    128.5 ps
   func     FF  hold after      -4.0 ps, setup    128.5 ps
   func     FF  2 endpoints left by the repair, 2 buffers at their pins, hold now 5.7 ps
   shift    FF  hold before     -4.0 ps, setup    709.5 ps
   shift    FF  hold after      10.0 ps, setup    709.5 ps
   repair: setup
   setup_SS_before             -71.3 ps
   setup_SS_repaired           -31.7 ps
   flavour_swaps                 351
   touched_instances             149
   rerouted_nets                 285
   hold_FF_placed              -10.8 ps

Its route of 285 nets ran five rounds (3,591, 599, 4,125, 1,147 and 943
violations) and the antenna round left 571, over the spine's west half
(x 0 to 160 um, y 40 to 120 um: 411 of them), as R13's ECO had left 809
there. The cause was not traced.

5 Sign-off Items of R14
=======================

Each item below ran alone with ``signoff run --only`` in its own output
folder, on R14's databases with the rebuilt tile's views. None of them is
a sign-off.

======================================  ========================  ========================
Slack item (54 in all)                  routed (before ECO)       after the ECO (E11)
======================================  ========================  ========================
items passed                            49                        52
func setup at SS                        -71.3 ps, 112 endpoints   -37.4 ps, 30 endpoints
worst func setup endpoint at SS         ``write_value[22]``       ``u_icg/ENA``
output setup at SS (``scan_out[2]``)    -13.6 ps                  -13.7 ps
hold at FF, func and capture            -16.9 ps, 26 endpoints    passes
hold at FF, shift                       -16.5 ps, 11 endpoints    passes
worst hold, every mode and corner       -16.9 ps                  +3.6 ps
======================================  ========================  ========================

The worst endpoints are ``u_reorder.write_value[22]`` and the enable of the
control clock gate (``u_ctrl_clock_gate.u_icg/ENA``, from ``ctrl_clk_en``).

The path from ``ctrl_clk_en`` to the control clock gate after the ECO, at
SS in func (sign-off's report):

::

   u_reorder.g_group[2].group_value[0][118]$_DFFE_PP_/CLK (mean)   0.8034
   input external delay                                    0.3000   1.1034
   ctrl_clk_en (in)                                        0.0068   1.1102
   input2/Y (BUFx6f_ASAP7_75t_SL)                          0.0204   1.1306
   wire7878/Y, wire17543/Y, wire7877/Y, wire7876/Y                  1.3356
   u_ctrl_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)         0.0488   1.3844
   u_ctrl_clock_gate.u_icg/CLK                                      1.4604
   clock uncertainty                                      -0.0350   1.4254
   library setup time                                     -0.0785   1.3470
   slack (VIOLATED)                                                -0.0374

The gate stands with the control block at the west end, about 300 um of
wire from the pin in the south channel, and takes its clock 519 ps before
the mean register arrival. The cluster's share of the cycle, 1,176 ps less
the uncertainty, the gate's setup of 78.5 ps, that difference and the
chip's 300 ps, is 243.5 ps, and the path takes 281.0 ps from the pin. It
is a miss of 37.4 ps at SS. A gate beside the pins would shorten the data path
by most of its wire and the clock path by less.

6 DRC Stage and Final Database
==============================

The DRC stage took the ECO's 571 violations to 81 in its first round (400
nets rerouted; passes of 3,599, 760, 523, 240, 139 and 81). Its second
round, on the 65 nets that the 81 markers name, read 1,106 violations after
its first pass and ran at about six minutes a pass. It was stopped there
for time, so the stage did not finish and wrote no stamp. The first
round's database (``7_drc_round1.odb``) and report were copied by hand to
``7_drc.odb`` and ``reports/7_drc_drc.rpt``, the files that the stage keeps
for its best round, and the final stage, GDS and chains were run from them
with ``make -o cluster-drc``. A ``make`` from committed files runs all
three rounds instead.

On that final database (D3), the sign-off's items read as follows.

=======================================  =======================================
Item                                     D3 (R14 final, DRC stage's first round)
=======================================  =======================================
slack items passed                       52 of 54
func setup SS / TT / FF                  -44.9 / +86.3 / +141.4 ps (worst of
                                         setup and output setup)
failing setup endpoints at SS            46 (``g_unit_rst[2]`` into
                                         ``u_dispatch.use_count_q``, then
                                         ``ctrl_clk_en`` at -37.3 ps)
output setup at SS (``scan_out[2]``)     -13.4 ps
hold, worst of every mode and corner     +3.6 ps (func at FF)
``ctrl_clk_en`` to the gate, SS / FF     setup -37.3 / +242.6 ps, hold
                                         +651.5 / +440.6 ps
routing                                  3 of 20 items pass: no open, 22
                                         shorts (none with a supply net),
                                         81 rule markers in all, at the program
                                         memories' foot (x 93 to 102 um,
                                         y 70 to 73 um) and the TSV field's
                                         south-west corner (x 377 to 380 um,
                                         y 84 to 87 um)
electrical                               10 of 19 items pass: 41 slew misses
                                         at SS, 21 at TT, 25 at FF (worst
                                         388.3 ps at
                                         ``u_xbar.g_tile[3].response_data[11]``);
                                         capacitance and fanout pass
clocks                                   18 of 21 items pass: port skew in
                                         every mode; clock slew 77.4 ps at TT
                                         on 5 of 9,038 pins
                                         (``u_xbar.g_tile[5].response_data[40]``);
                                         skew 354 ps, insertion 946 ps
lvs                                      5 of 7 items pass: 13 shorts traced
                                         from the router's markers, none
                                         named with a supply net; opens,
                                         ports, cells and wires pass; wells
                                         fails with the finding of its
                                         ``tool:`` row (864 n-wells inside
                                         the tile layouts)
structure, crossings, sdc,               all pass (``ctrl_clk_en`` as a port
constrained, exceptions                  with its budget, no crossing)
=======================================  =======================================

Not run on R14, or not read: the sign-off's ``drc`` (started last, not
read before this record), ``equiv``, ``rtl``, ``gatesim`` and the other
function and project checks,
IR, power, flat timing, the project's scan and reset simulations of the
netlists, and the tile's sign-off.
