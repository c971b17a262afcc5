<!--
=============================================================================
README.md
Topsail-PFC packet filter cluster
=============================================================================
-->

# Topsail-PFC

Topsail-PFC is the packet filter cluster of a 400G tap capture ASIC, in ASAP7
at 850 MHz. A 256-bit AXI4-Stream delivers packets, whose first 128 bytes are
kept in 64 slots across eight packet banks. Eight hardened tiles, each with
three classic-BPF engines and a 32-instruction program store, run the filter
of each packet's class and load packet bytes through a crossbar. Verdicts
leave in arrival order on a valid/ready stream, and an AXI4-Lite port holds
the class map and 32 programs in four program memories. The design has two
levels, `pfc_tile` (hardened once, placed eight times) and `pfc_cluster`.

![Routed cluster](runs/pfc_cluster_routed.png)

The routed cluster of release 1.0 (run C10, commit 3296e07, without the M8
and M9 meshes): eight tiles in two rows around the spine, the bank row and
program memories in the spine, the control pins' channel between tiles 5
and 6, and the TSV field (cross-hatched) against the north row between
columns 2 and 3. C10 is not signed off.

## Status

Release 1.0 is commit 3296e07. One `make signoff` from a clean checkout of
that commit built both levels (T8 and C10), ran the sign-off and the
project's own checks on them, and ended with status 2 on the cluster's
verdict and flat timing. `runs/sixth_full_pass.rst` records it, and
`make handoff` built every view from its results. C10 is the best routed
cluster so far, and the release goes on from it.

- **pfc_tile is signed off.** T8's whole sign-off gives SIGNOFF PASS. T8
  repeats T7 exactly (setup +11.1 ps at SS, hold +11.4 ps at FF).
- **pfc_cluster is not signed off.** C10's sign-off gives SIGNOFF FAIL.
  Open: slack, clocks, electrical, routing, drc and lvs, each listed in
  `signoff/pending` (drc's row was removed once trial R7 passed the item;
  rows for its rules M4.S.1 and M4.S.2 came back with C12, below). Failed: record and levels. Record failed because the
  slack had moved from C9's recorded figure. It has since been renewed from
  C10 by `signoff --only slack --record`. Levels failed because the pending
  list still held its C9 row, and nothing under it fails now.

A `make signoff` from a clean checkout of 9f2c768 failed on the cluster's
drc rules M4.S.1 and M4.S.2 and on three recorded figures, beyond the
pending list. C12, both levels built again by `make` at 69c0ec6 (the RTL,
constraints and flow of 9f2c768) on this machine and read with `signoff run
--only` (`runs/fourteenth_pass.rst`), gives the same markers and figures
exactly:
- **Record:** `engine_cycles_per_packet` (59.28, the goal's formula) was
  renewed with `--only bench,goals --record` (69c0ec6); `cell_area_um2`
  (9,331 um2) and `excepted_endpoints` (12) with `--only
  placement,exceptions --record` on C12's final database.
- **DRC (open, listed in `signoff/pending`):** 2 markers of M4.S.1 and 4
  of M4.S.2 at the program memories' foot (x 96 to 121 um, y 70 to 75 um).
  Each lies on an M4 spacing violation that the router left there and
  that the DRC stage's one round did not clear; that round keeps 219
  router violations, 89 of them at the foot.

In C10 the cluster's misses shared one cause: the global route overflowed
(590) and nets detoured round the overflowed windows. Setup at SS was
-668.7 ps, led by the ingest's input registers 65 to 378 um from their
pins; 2,473 slew misses; 1,877 router violations, 579 DRC markers and
114 LVS shorts.

Work after the release commit (`runs/seventh_pass.rst`), none of it in a
clean-checkout `make signoff` yet, so its figures are trials on copies of
the release run's databases:
- **Global route** (a3dd2bb): the worst tenth of the nets first and on the
  low-resistance layers, then slew and setup repaired on the global routes.
  On C10's tree (C11) the stage read -354.0 ps against -634.9; routed, C11
  ended with 2,352 router violations.
- **Overflow found and fixed** (08280c6): 315 of C11's 548 overflow lay in
  one column at x = 341 um, where the placer had held 146 crossbar FIFO
  registers on their region's east wall. They are now dealt out over the
  region's margins; the strip under the TSV field, which carries every
  spine net between x 380 and 420 um, keeps no cells; the ingest's beat
  registers stand at the stream's pins. Trial Y2: first global route 143
  overflow, stage -131.9 ps; routed 283 router violations; its sign-off
  checks (`--only`, not a sign-off) read func setup -226.0 ps at SS (149
  endpoints), 474 slew misses, 83 shorts.
- **Root drivers of the clock trees** (24b2fd2): a root buffer at each
  phase gate and clock mux whose tree starts far away (phase 3's gate took
  418 ps of slew at SS in C10). Trial Y3 on Y2's placement: overflow 96,
  stage -102.2 ps.
- **Hold ECO** (7319b18): the ECO stage repairs hold on the routed
  database, one mode and corner a session (func FF, shift FF, shift SS),
  since with two corners in one session the flow read false hold misses
  and never timed shift. On Y2's routed database (E2) its sign-off checks
  read func hold -9.9 ps at FF (3 endpoints, from 44 at -16.0 ps) and shift
  hold passing at every corner; the ECO's route left 232 router violations
  and one open. Endpoints that the repair leaves now get buffers at their
  pins.
- **Stream-side registers** (47b763c): the beat registers spread over the
  spine's height at the west edge, with the other registers that the
  stream's inputs reach through logic alone beside them. Trial Y5: placed
  -6.8 ps, overflow 70, stage -168.3 ps; routed without the ECO, 454 router
  violations (147 where the packed stream pins fan out) and -190.7 ps at
  SS, led by quarter 3's reset into `m_verdict_tvalid`
  (`runs/eighth_pass.rst`).

Work of the eighth pass (`runs/eighth_pass.rst`), also trials:
- **RTL** (26d4c80, f2e05c7): one core reset register for each unit and
  crossbar column and one for each reset-gated port, all taking the
  synchroniser's output on the same edge, since quarter 0's reset register
  drove the ingest, the whole crossbar and the dispatcher (110 of E3's 400
  failing endpoints, to -195.0 ps); and a register stage for the free
  pulse that crosses the die from the reorder stage to the dispatcher (191
  endpoints, to -51.6 ps), which keeps an engine busy one cycle longer.
  The bench passes; `cycles_per_packet` went from 2.357 to 2.470.
- **FIFO placement** (e85320b, 9cb8f0b): the crossbar FIFO registers are
  set in the bank box's margins before global placement and the box is
  kept free of other cells while the placer runs; the placer's region for
  them had converged only by chance and stopped the placer on the new RTL
  (GPL-0307).
- **Clock leaves** (ed5c527): clusters of 14 within 30 um, and registers
  more than 45 um from their tree driver behind a buffer of their own;
  clock pins over 60 ps at TT with placement estimates fell from 384 to 14.
- **Global route** (248a89a): without the router's resistance-aware layer
  choice, with which the stage's repair stopped on GRT-0183 twice.
- **Ingest pins** (14c094a): the stream's pins stand over the spine's
  height in bus order instead of 16 um of it.
- Trial R4 (14c094a, RTL of 26d4c80): placed +9.7 ps, tree -10.8 ps,
  first global route without overflow, stage -112.0 ps; detailed route 103
  violations after ten rounds (Y3 249, Y5 454), 83 of them at the TSV
  field's west edge and 20 at the foot of the program memories.

Trial R4, routed without the ECO, read func setup -177.4 ps at SS (359
endpoints, `u_ingest.free_map` into itself), hold -31.0 ps at FF in func
and -36.6 in shift, 597 slew misses at SS, clock slew 62.0 ps at TT on 5
pins, port skew 61.4 ps against 58.8 on `g_unit_rst[1]`, 103 router
violations and 40 shorts (`runs/eighth_pass.rst`). Its hold ECO (E7) had
to route 2,064 nets again and was ended for want of memory.

Work of the ninth pass (`runs/ninth_pass.rst`), also trials:
- **Clock wires of the tree stage** (14e73d1): estimated at 1.4 times M5's
  resistance. On R4 the routed clock arrived 44.5 ps later than the tree
  stage's estimate on average at FF, the tile pins 12.8 ps, which the
  balance and the hold repair did not see; with the scaled wires the mean
  difference was -0.6 ps (spread 10.5 ps). Hold margin 15 ps.
- **TSV field rows** (14e73d1): rows stop 2 um short of the field, where
  83 of R4's 103 router violations stood. None is left there in R7.
- **Free slot map and release registers** (14e73d1, db9e4bf): at the west
  edge with the reserved-slot registers, so that the map's refill and the
  release decode stay local.
- **Scan order by leaf** (01528b4): the tree stage takes the flops of each
  scan run leaf by leaf; hops between leaves 4,052 to 1,677 in R7, and
  R5's 3,413 hold buffers on shift hops fell to 1,519 on the same
  placement (R6).
- **ECO** (df77694, 4263191): the hold passes read the extraction without
  estimates under it again, since a pass with them stopped on EST-0104 when
  run again. Both ways (E8, E9) R7's ECO gave the same database.
- **Copies of far-shared inverters** (82792e7, taken out again in
  58c77f6): an inverter or buffer whose loads form two groups more than
  150 um apart got a copy for the far group before repair. Trial R8 with
  them ended its first global route with 93 overflow (R7: 0) and read
  -164.7 ps at the global-route stage (R7: -8.6 ps), so it was not routed.
- **Inverters and buffers to the median of their pins** (trial R9, not
  kept): after global placement, 228 cells whose pins span 200 um moved to
  their median, the inverter of `u_ingest.arrival_valid` among them. The
  first global route overflowed by 37 by the program memories (as R8's, by
  93) and the stage read -133.2 ps, so it was not routed either. The M4
  tracks by the program memories' pins are the tightest window of this
  floorplan and the next to widen.

The best routed cluster so far is trial R7 (commit db9e4bf) with its hold
ECO (E8; E9, the ECO of 58c77f6, gave the same database). Its sign-off
items slack, clocks, electrical, routing, drc and lvs, each run alone with
`signoff run --only` (not a sign-off; `runs/ninth_pass.rst`, section 5),
read:
- 53 of 54 slack items pass: every hold check in every mode and corner
  (worst +1.8 ps at FF), capture and shift setup, every output, func setup
  at TT (+131.6 ps) and FF (+229.7 ps); func setup misses at SS by
  -120.0 ps at 298 endpoints, 263 of them from `u_ingest.arrival_valid`,
  whose one inverter stood 400 um east of the dispatcher's loads (open:
  R8 and R9, which moved it, overflowed their first global routes; R13,
which moves it, reads -68.3 ps before its ECO);
- clock slew 90.6 ps at TT on 7 of about 9,040 pins in each mode; port
  skew passes;
- 541 slew misses at SS (worst 669 ps), no capacitance or fanout miss;
- 23 router violations after the route stage's ten rounds and 20 after the
  ECO's route (166 hold buffers, 706 nets routed again), 4 shorts and no
  open in the sign-off's reading, at the program memories' foot and at
  tile 5's corner by the south channel's mouth
  (`runs/pfc_cluster_route_drc_r7.png`, `runs/pfc_cluster_routed_r7.png`);
- `drc`: every judged rule passes on the deck's 216 windows (C10: 579
  markers), so its pending row is gone; `lvs`: 3 shorts (C10: 114), no
  VDD to VSS short, supply pins, opens and ports pass.
Work of the tenth pass (`runs/tenth_pass.rst`), also trials:
- **Slew on the global routes** (a3a8fdc): repaired to 80% of the limit,
  and once more after the incremental route that follows the repair, which
  had lengthened some buffered nets (R7's stage kept 64 slew misses after
  it, 38 and 39 in R12 and R13).
- **Leaf drivers** (1289927): a leaf that gave sinks to far buffers has
  its driver moved to the centre of its remaining loads, unless a load lies
  across the TSV field from there (R7's 90.6 ps of clock slew came from one
  such leaf).
- **Inverters and buffers to the median of their pins** (0beb8e6): R9's
  step, now only where the median lies no further from the cell's driver;
  three cells move, the inverter of `u_ingest.arrival_valid` among them.
  Moved to the median alone, one inverter went 291 um away from its driver
  and R12's stage read -63.7 ps.
- **DRC stage** (66f9255, d20a22b): `cluster-drc` takes the wires off the
  nets that the router's last violations name and routes them again, up to
  three rounds, and keeps the round with the fewest. On E8's database its
  first round took 20 violations to 5.
- Trial R13 (66f9255): first global route without overflow and the
  shortest wire yet (1,005,015 um); the global-route stage read -14.6 ps
  (R7 -8.6, total -17.2 against -99.3). Routed, ten rounds left 54
  violations, 40 at the program memories' foot.

R13's routed database before its ECO, with `signoff run --only` (not a
sign-off; `runs/tenth_pass.rst`, section 5):
- 50 of 54 slack items: func setup at SS -68.3 ps at 46 endpoints (R7 with
  its ECO: -120.0 at 298), TT +122.3, FF +196.4, every output passes; hold
  misses at FF (-38.6 ps at 55 endpoints in func and capture, -0.5 ps at
  one in shift), which the ECO is for;
- 59 slew misses at SS, 25 at TT and FF (R7: 541, 44, 45);
- clock slew 60.2 ps at TT on one pin against 60 (R7: 90.6 on 7); port
  skew passes;
- 27 shorts and no open in the sign-off's reading, one of them between VDD
  and a clock leaf at the program memories' foot.
R13's hold ECO (E10: 187 buffers, 497 nets routed again) ended its route at
809 violations over the spine's west half; why, where R7's converged, was
not traced. The DRC stage's first round on it took them to 50, where the
route stage had left its own (28 at the program memories' foot, 17 at the
TSV field's south-west corner); its second and third rounds ended at 78
and 126, and the stage kept the first. On that database (`--only`, not a sign-off): 50 of 54 slack items,
func setup at SS -68.8 ps at 46 endpoints, hold -3.3 ps at FF in func and
capture (one endpoint) and -5.2 ps in shift (three), where the ECO's passes
had read +10.0 ps before the reroutes; routing: no opens, 9 shorts (R7
with its ECO: 4), none with a supply net.

Work of the eleventh pass (`runs/eleventh_pass.rst`), also trials:
- **Control block, core reset** (acab31e, 9474941): the staging register
  is reset by the control reset alone (taken by neither reset since
  3295412, thirteenth pass), so a high half held across a core
  reset, or written after one, stores the low half written before it. The
  control block's core side takes the core reset at the fifth core edge,
  and its readies, control registers held low by the synchroniser's
  output, fall no later than the fourth, so no request is taken once the
  core side is in reset. The first fix, readies gated combinationally by a
  copy of the reset, made a one-core-cycle path to ports timed on
  `ctrl_clk` that read -141.4 ps at R14's first tree stage, and was
  replaced.
- **Bench** (78301a2): runs `reset_staging` and `reset_ready`, which fail
  on the control block before its fixes (`make reset-cases`); the port
  checks of every run start at the fourth core edge of a core reset (the
  readies at the fifth). All 12 runs pass, and CI's mutants read 90% and
  95% (80% and 95% by the bench alone, the same survivors).
- **Constraints** (f5e0044): `ctrl_clk_en` has a port budget of 300 ps from
  the mean clock arrival, in place of a maximum delay that counted the
  gate's clock latency into its bound; in shift both resets are timed on
  `shift_ph3`.
- **ECO** (a72924f, 0c51538, 8d89ec1): setup is repaired in the ECO's routing
  session, and cells swapped only to another threshold flavour keep their
  place and wires. The hold margin stays 10 ps: at 20 ps the func pass at
  FF inserted 4,225 hold buffers.
- **Tile**: rebuilt from synthesis on a new machine, it repeats T8 at every
  stage report (final setup +11.1 ps at SS).
- Trial R14 (RTL of 9474941): placed +0.9 ps, tree -44.2 ps, first global
  route without overflow (1,003,255 um), global-route stage -158.4 ps at
  `scan_out[2]`, whose chain ends 250 um from its pin; ten rounds of the
  router left 89 violations, 58 at the program memories' foot. Routed, its
  slack item (`--only`, not a sign-off) passed 49 of 54: func setup at SS
  -71.3 ps at 112 endpoints, `scan_out[2]` -13.6 ps, hold at FF -16.9 ps in
  func and capture (26 endpoints) and -16.5 ps in shift (11);
  `ctrl_clk_en` to its gate read -45.0 ps at SS.
- R14's ECO (E11, 8d89ec1): hold passes, then setup repaired from -71.3 to
  -31.7 ps by 356 flavour swaps and 9 upsized cells; its route of 285 nets
  ended at 571 violations over the spine's west half, and the DRC stage's
  first round took them to 81. The stage's second round ran at six minutes
  a pass and was stopped for time; the first round's database was taken by
  hand as the stage's output, and the final stage ran on it
  (`runs/eleventh_pass.rst`, section 6).
- On that final database (D3, `--only`, not a sign-off): 52 of 54 slack
  items pass, every hold check among them (worst +3.6 ps at FF). Func setup
  at SS misses by -44.9 ps at 46 endpoints (`g_unit_rst[2]` into the
  dispatcher's use counts, then `ctrl_clk_en` into the control clock gate
  at -37.3 ps, a miss of the new budget), and `scan_out[2]` by -13.4 ps.
  Routing: no open, 22 shorts, none with a supply net. 41 slew misses at SS
  (R13: 59). Clock slew 77.4 ps at TT on 5 pins; port skew passes. LVS:
  13 shorts, none named with a supply net, opens and ports passing; its
  wells item gives the finding of its `tool:` row again. Structure,
  crossings, sdc, constrained and exceptions pass. Not run on it, or not
  read: drc, equiv, rtl, gatesim, IR, power, flat timing and the project's
  netlist simulations.

Work of the twelfth pass (`runs/twelfth_pass.rst`), a trial on a new
machine:
- **Control clock gate** (cfe700a): the gate stands at the `ctrl_clk_en`
  pin in the south channel, driven by the port's input buffer, and its
  output crosses to the control mux through five repeaters. With the gate
  beside the mux, R14's enable crossed about 300 um (281 ps at SS) and
  missed its 300 ps budget by 37.3 ps on D3.
- **Chain tails** (4284a25): the run that feeds a chain's lock-up latch
  ends at its flop nearest the `scan_out` port, and the latch moves beside
  it. D3's `scan_out[2]` ended 250 um from its port and missed by 13.4 ps.
  In R15 only chain 5's tail moved far (x 88 to 169 um): the quarter-0
  bands of chains 0 to 4 hold only ingest flops at the west edge, so their
  tails stay there, and `scan_out[2]`'s miss is not mended by it.
- **DRC stage** (68bc43c): one round, as D3 was taken.
- **Tile**: rebuilt from synthesis (T10), its detailed route ran about
  three times as long as on the previous machine and was stopped for
  time; R15 ran on the views of T10's tree stage.
- Trial R15 (68bc43c, tree-stage tile views): at the tree stage, timed at
  SS alone, the enable passes by 257.4 ps (pin to gate 24.6 ps); on its
  global-route database, timed at SS and at FF alone with placement
  parasitics, setup reads -38.1 ps and hold -8.2 ps, and every `scan_out`
  passes by 72.7 ps or more, a figure that R14 has no counterpart of and
  that routed wires may not keep. The stage reports,
  several corners in one session, read -105.0 ps (TNS -8,141) and hold
  -262.4 ps, not traced to a path. First global route without overflow
  (1,000,035 um).
- R15 routed (96 router violations after ten rounds, in the same two
  windows as before), `signoff run --only slack` before any ECO (not a
  sign-off): 47 of 54 items; func setup at SS -69.0 ps at 110 endpoints
  (R14 routed: -71.3 at 112); every output passes (worst `scan_out[4]`
  +69.2 ps); hold -28.2 ps at FF in each mode, for the ECO. The own
  one-corner script with the sign-off's parasitics reads `ctrl_clk_en`
  into its gate +226.7 ps (R14 routed: -45.0) and `scan_out[2]` +125.5 ps,
  although its chain still ends at the west edge.

Work of the thirteenth pass (`runs/thirteenth_pass.rst`), a trial laid
out from synthesis:
- **Control block, control reset** (3295412): the staging register and the
  core side's hand-off acknowledge are taken by neither reset, so a
  high-half write after a control reset stores the low half written before
  it, and a high-half write cut by a control reset stores the old word or
  the new one. The control reset had cleared the staging register
  (eleventh pass) and released the acknowledge one core edge before it
  withdrew the request, so the core side could store a cut write twice,
  the second time over a zero low half.
- **Bench** (37581fb): runs `reset_ctrl_staging` and `reset_ctrl_cut`,
  which fail on the control block before the mend (`make reset-cases`) and
  pass on it; the reference model keeps its staging register. CI passed on
  37581fb: 12 bench runs, mutants 80% and 95% by the bench alone with the
  same survivors.
- **Documents** (f4e13e9, dafdc4b): Specification 6.1 gives `ctrl_clk_en`
  its own row; Interface 2.2 and 4.1 say that the staging register keeps
  its value across both resets and that `ctrl_rst_n` alone clears the
  AXI4-Lite slave and no other register.
- **Tile**: T10's detailed route, stopped in the twelfth pass, ran again
  from its global routes and ended with no violation; its final stage
  repeats T9 (setup +11.1 ps at SS, hold +9.9 ps at FF), and the routed
  tile's views are written. `signoff run` on T10 (not a clean checkout)
  passes every check but `record`, with T8's figures exactly; record
  failed on three bench figures that `runs/signoff.csv` held from before
  f2e05c7, which `signoff run --only bench --record` renewed for both
  levels (`runs/signoff.csv`).
- The mend is laid out by a new run, R16, on the tile's tree-stage views
  (T10), not by an ECO on an earlier database, so no ECO script or patch
  belongs to it. R16: placed +3.0 ps, tree -56.2 ps, first global route
  without overflow (977,779 um), global-route stage -56.5 ps and hold
  -115.9 ps (several corners in one session, not traced).
- R16 routed (122 router violations after ten rounds, 112 of them at the
  TSV field's south-west corner), `signoff run --only` before its ECO (not
  a sign-off): `rtl` passes (the routed netlist equals the RTL of 3295412
  with `scan_en` low) and `equiv` passes; slack passes 45 of 54 items,
  func setup at SS -113.4 ps at 117 endpoints (`m_verdict_tready` into
  `u_reorder.output_slot[0]`, not traced; R15 routed: -69.0 ps), hold
  -25.6 ps at FF in each mode and -10.2 ps at SS in func and capture (two
  endpoints), for the ECO. `structure` fails on the routed database on
  a port net that the final stage renames, and `crossings` finds 24
  unlisted crossings on the scan paths in func and in capture, as it does
  on R15's routed database and with the routed tile's views; D3 had
  passed it (listed in `signoff/pending`, not traced). Two of the six
  `u_reorder.output_slot` registers stand at the west edge, about 510 um
  from `m_verdict_tready`, beside the release registers that the placement
  stage holds there (`runs/thirteenth_pass.rst`, section 4).
- R16's ECO: hold repaired in its passes (func FF -25.6 to +10.2 ps), setup
  -129.7 to -119.4 ps by 296 flavour swaps; the route of its 306 nets
  stopped four times on scan pins without an access point (DRT-1231) and
  began again each time, reaching 5,871 violations at best, and was
  stopped in its fifth attempt for time. R16 has no ECO, DRC-stage or
  final database, and was read with `--only` checks alone.

IR, power, flat timing and the project's own checks were not run on the
trials. The next `make signoff` from a clean checkout is needed before any
of these figures counts as the cluster's.

The sign-off's cluster LVS counts the n-wells inside the eight tile layouts
but not their taps, which it does not trace. That item is listed with a
reason starting 'tool:', and the project's `make wells` checks each level's
own rows instead. The item was tried again on C10 and gave the same finding.

The cluster's own bench alone catches 24 of 30 mutants (80%), under the 85%
that binds at a release. Of the four survivors:
- Three (22, 26, 29) are reached by no cluster input, as `make copy-check`
  proves (`runs/mutant_survivors.rst`).
- One (90) changes `m_verdict_tdata` only while `m_verdict_tvalid` is low.

The RTL was frozen from commit 52a55a9; commit eb3f9fa changed the
dispatcher after it, 26d4c80 and f2e05c7 the cluster top's resets and
the free pulse (`runs/eighth_pass.rst`, section 2), acab31e and 9474941
the control block's staging register and ready outputs
(`runs/eleventh_pass.rst`, section 1), and 3295412 the staging register
and acknowledge under the control reset (`runs/thirteenth_pass.rst`,
section 1).

The table gives each target against its measured figure, with the run and
commit.
- Bench figures come from `make test` and `signoff run --only bench`.
- Slack is in func mode with 5% OCV and the 35 ps setup uncertainty.
- Cluster figures rest on the SRAMs' typical-only abstracts and are
  estimates.
- C10's figures come from the release run at 3296e07 (`make signoff`, clean
  checkout).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Cycles a packet x engines, sustained 64-byte workload | at most 80 | 2.357 x 24 = 56.6; 2.470 x 24 = 59.3 with the free pulse's register stage | bench `workload` in C10's sign-off, 3296e07; `make test` and `signoff run --only bench` at f2e05c7 | met |
| Load latency, uncontended | at most 9 cycles | 7 (8 spanning) | bench `latency` in C10's sign-off, 3296e07 | met |
| Eight-class traffic of the sized filter (20 instructions, four loads, 64-byte packets), steady state, cycles a packet | above a 100GbE port's rate (5.7); shorter filters and the first packets after a change of class mix not specified | 3.83; 3.70 at f2e05c7 | bench `classes` in C10's sign-off, 3296e07; `make test` at f2e05c7 | met |
| Coverage | 90% lines and branches | cluster 99.8% lines, 99.5% branches; tile 100%, 100% | C10 and T8 sign-off, 3296e07 | met |
| Mutants | 85% of 30, 70% of 20 | cluster 27 of 30 (90%, one proved equivalent) and 19 of 20 with the shift run's clock probes (24 and 19 by the cluster bench alone); tile 30 of 30 and 19 of 20 (29 and 16 by the tile bench alone, survivor 96 the load-response reset); cluster survivors 22, 26 and 29 are reached by no cluster input (`make copy-check` proves it) and 90 changes only `m_verdict_tdata` while `m_verdict_tvalid` is low (`runs/mutant_survivors.rst`); at f2e05c7 the cluster bench alone catches 80% and 95% with the same four kinds of survivor (the 0x84 decode case now numbered 28) | C10 and T8 sign-off, 3296e07; `signoff run --only mutants` in CI at f2e05c7 | met; cluster bench alone 80%, under the bar that binds at a release |
| Tile setup / hold, SS, routed | closed | func +11.1 / +33.4 ps; capture +4,840.5 / +33.4; shift +2,196.6 / +33.4 (no repair on the routed database needed) | T8, release run at 3296e07 | met |
| Tile setup / hold, FF, routed | closed | func +395.8 / +11.4 ps; capture +4,887.0 / +11.4; shift +2,348.6 / +11.4 | T8, release run at 3296e07 | met |
| Tile routing and DRC | none | router 0 violations, antennas 0; sign-off routing, drc and lvs pass; clock slew 36.3 ps, skew 88.9 ps, insertion 401.6 ps at SS | T8, release run at 3296e07 | met |
| Tile utilization | 58% at placement | 59.3% placed (T2); 68.3% routed with tree, hold cells and scan output buffers, 34,798 cells, 4,704.0 um2 in a core of 6,928.4 um2 | T2; T8 at 3296e07 | met at placement |
| Cluster size | about 225,000 cells with the eight tiles | die 533.52 x 192.78 um (core 101,288 um2); 58,145 logic cells, 8,943.6 um2, 72.0% of the core with taps and macros; 246,832 cells with the tiles; workload power 129.0 mW (estimate) | C10, release run at 3296e07 | reported |
| Cluster setup / hold, routed | closed | func setup -668.7 / -537.3 / -445.3 ps at SS / TT / FF (1,475 endpoints at SS), hold +11.6 / -0.6 / -25.6 ps; capture setup +192.1 / +230.2 / +254.3, hold as func; shift setup +83.6 / +294.6 / +420.6, hold -8.9 / -23.4 / -34.5 ps (no repair on global or detailed routes); trial E3 (Y3 routed with the hold ECO, `--only` checks, not a sign-off): func setup -195.0 / -43.7 / +25.6 ps (400 endpoints at SS), hold passing in every mode and corner (+9.2 ps at FF) ; trial R4 (routed, no ECO, `--only` checks): func setup -177.4 / +58.0 / +186.4 ps (359 endpoints at SS), hold -31.0 ps at FF in func and -36.6 in shift ; trial R7 with its hold ECO (`--only` checks): func setup -120.0 / +131.6 / +229.7 ps (298 endpoints at SS), every hold check passing in every mode and corner (worst +1.8 ps at FF), capture and shift setup passing ; trial R13 routed before its ECO (`--only` checks): func setup -68.3 / +122.3 / +196.4 ps (46 endpoints at SS), hold -38.6 ps at FF in func (55 endpoints, left to the ECO), capture and shift setup passing ; trial D3 (R14's final database, `--only` checks): func setup -44.9 / +86.3 / +141.4 ps (46 endpoints at SS, `ctrl_clk_en` into its gate -37.3 ps, `scan_out[2]` -13.4 ps), every hold check passing in every mode and corner (worst +3.6 ps at FF), capture and shift setup passing ; trial R15 routed before any ECO (tile's tree-stage views, `--only slack`, not a sign-off): func setup -69.0 ps at SS (110 endpoints), every output passing (worst `scan_out[4]` +69.2 ps), hold -28.2 ps at FF in each mode; `ctrl_clk_en` into its gate +226.7 ps at SS (own one-corner script with the sign-off's parasitics) ; trial R16 routed before any ECO (the control reset's mend, tile's tree-stage views, `--only slack`, not a sign-off): func setup -113.4 / +7.2 / +71.0 ps at SS / TT / FF (117 endpoints at SS, `m_verdict_tready` into `u_reorder.output_slot[0]`), hold -25.6 ps at FF in each mode and -10.2 ps at SS in func and capture | C10, release run at 3296e07; E3, runs/seventh_pass.rst, 47b763c; R4, runs/eighth_pass.rst, 14c094a; R7, runs/ninth_pass.rst, db9e4bf; R13, runs/tenth_pass.rst, 66f9255; D3, runs/eleventh_pass.rst, 8d89ec1; R15, runs/twelfth_pass.rst, 68bc43c; R16, runs/thirteenth_pass.rst, 3295412 | open (D3: setup at SS only) |
| Cluster clock slew and port skew | 60 ps at TT; port skew within the limits | slew 88.5 ps at TT on 97 of 9,023 pins (func), 156.0 ps on 104 pins in shift; port skew passes; skew 518 ps, insertion 1.220 ns (sign-off, worst clock and mode at SS); every clock net routed on M4 to M7 (stage check); trial E3: slew 80.1 ps at TT on 141 pins (func), 111.1 ps on 150 pins in shift (`scan_head_2`), port skew passes, skew 471 ps, insertion 972 ps ; trial R4: slew 62.0 ps at TT on 5 of 9,037 pins (func and shift), port skew 61.4 ps against 58.8 on one register (`g_unit_rst[1]`, the gate of `s_axis_tready`), skew 503 ps, insertion 969 ps ; trial R7: slew 90.6 ps at TT on 7 of about 9,040 pins in each mode, port skew passes ; trial R13 (routed, before its ECO): slew 60.2 ps at TT on 1 pin, port skew passes, skew 392 ps, insertion 952 ps ; trial D3 (R14 final): slew 77.4 ps at TT on 5 of 9,038 pins, port skew passes in every mode, skew 354 ps, insertion 946 ps | C10, release run at 3296e07; E3, 47b763c; R4, 14c094a; R7, db9e4bf; R13, 66f9255; D3, 8d89ec1 | slew open (D3: 5 pins), port skew met in R7, R13 and D3 |
| Cluster routing and DRC | routed, M1 to M7 | global route 590 overflow after 15 rounds; detailed route ended its 10 rounds with 1,877 violations in the overflowed windows (`runs/pfc_cluster_route_drc.png`, `runs/pfc_cluster_congestion.png`); sign-off drc 579 markers in 16 rules beyond stock blocks', lvs 114 shorts; supply pins and opens pass; trials after the release: first global route 590 to 70 (Y5), router violations 174 (E3: 63 shorts, 2 opens), mostly at the south channel's mouth (`runs/pfc_cluster_route_drc_e3.png`), drc and lvs not run ; trial R4: first global route without overflow, 103 router violations after ten rounds (83 at the TSV field's south-west corner, 20 at the program memories' foot), 40 shorts and no open in the sign-off's reading (`runs/pfc_cluster_route_drc_r4.png`) ; trial R7: 23 router violations after ten rounds, 20 after the ECO's route, 4 shorts and no open in the sign-off's reading (`runs/pfc_cluster_route_drc_r7.png`); sign-off drc passes its judged rules on the deck's windows, lvs 3 shorts, no VDD to VSS short ; trial R13: first global route without overflow, 54 router violations after ten rounds (40 at the program memories' foot), 27 shorts and no open in the sign-off's reading (`runs/pfc_cluster_route_drc_r13.png`, `runs/pfc_cluster_routed_r13.png`); its ECO's route ended at 809, and the DRC stage's first round took them to 50: 9 shorts, no open (`runs/pfc_cluster_drc_stage_r13.png`) ; trial R14: first global route without overflow, 89 router violations after ten rounds (58 at the program memories' foot), 571 after its ECO's route, 81 after the DRC stage's first round (D3): 22 shorts, none with a supply net, no open (`runs/pfc_cluster_route_drc_r14.png`, `runs/pfc_cluster_routed_r14.png`); lvs 13 shorts, none named with a supply net; drc not run ; C12 (make at 69c0ec6): 170 router violations after ten rounds (78 at the program memories' foot), 1,853 after its ECO's route and 219 after the DRC stage's round (89 at the foot); sign-off drc on its final GDS fails M4.S.1 (2 markers) and M4.S.2 (4), all at the foot, on violations that the router left (listed in `signoff/pending`) | C10, release run at 3296e07; Y5, E3, 47b763c; R4, 14c094a; R7, db9e4bf; R13, 66f9255; R14 and D3, 8d89ec1; C12, runs/fourteenth_pass.rst, 69c0ec6 | open |
| Chains | six, lengths within 5% | cluster 7,373 / 7,372 flops (7,372 / 7,371 shift cycles), 0.01%; tile segments 3 x 1,467 | C10 and T8 chain definitions, release run at 3296e07 | met |
| Quarter balance | within 10% of the mean | 2,266 / 2,259 / 2,084 / 2,410 (7.6%) | C3, 52a55a9 | met |
| Column 3 legs (request, return, edge) | within the 1,176 ps cycle | tile 3: 514.9 / 424.7 / 658.8 ps; tile 7: 529.4 / 441.9 / 675.9 ps (placement parasitics, propagated clocks) | `column3-timing` in the release run, 3296e07 | met |
| SLVT share | at most 32% | tile 1.06% of 34,798 cells, cluster 5.38% of 58,145 | `slvt-share` in the release run, 3296e07 | met |
| Scan shift and capture, series join | every chain, every bit | tile final netlist: pass, 3 x 1,467; cluster final netlist with the tile's: pass, 44,248 shift cycles, 0 phase errors; two cluster final netlists in series: pass, 29,504 shift cycles; four in series as on the chip: pass, 58,992 shift cycles, 0 phase errors, every bit at every cluster | `shift-tile`, `shift-cluster`, `shift-series` in the release run, 3296e07; `shift-chip` (scripts of 7dd7722) on the release run's netlists | met |
| Four-state reset | no control output unknown | pass on the cluster's final netlist with the tile's | `reset-x` in the release run, 3296e07 | met |
| Program store copies | no tile dispatched to while its store is written | proof passes on the RTL; its bad input fails | `copy-check` in the release run, 3296e07 | met |
| Static IR drop | 0.6% tile, 2.4% top at 1.25x shift power; 3% a rail at 1.25x workload (1.92% in the limits) | workload: cluster 1.31% VDD, 1.57% VSS at quarter 3's clock buffers in the bank row (C10, `runs/pfc_cluster_ir_vss.png`), tile 0.27% (T8); shift at 1.25x: cluster 0.37% VDD, 0.41% VSS, tile copies 0.11 to 0.13%; all estimates | sign-off `ir` on C10 and T8, `shift-ir` in the release run, 3296e07 | met |
| Flat timing across the hierarchy | closed, SS and FF, every mode | worst setup / hold: func SS -650.6 / +11.6 ps, FF -409.2 / -33.0; capture SS +192.1 / +11.6, FF +254.3 / -33.0; shift SS +83.6 / -8.9, FF +420.6 / -34.5 (90,255 endpoints) | `flat-timing` in the release run, 3296e07 | open |
| Whole sign-off of each level | SIGNOFF PASS | tile: T8 SIGNOFF PASS; T10 (the tile rebuilt on this machine): every check passes but record, which failed on bench figures recorded before f2e05c7 and since renewed; cluster C10: 21 checks pass, slack, clocks, electrical, routing, drc and lvs open, record and levels failed as above; a `make signoff` from a clean checkout of 9f2c768 failed beyond the pending list on the cluster's drc (M4.S.1, M4.S.2) and record (three figures); C12 repeats both, the figures are renewed, and the two rules are listed in `signoff/pending` | `signoff run` in the release run, 3296e07; T10, runs/thirteenth_pass.rst, 4b36cef; C12, runs/fourteenth_pass.rst, 69c0ec6 | tile met, cluster open |

The open items that the sign-off command judges are listed in
`signoff/pending` once a whole run has reported them.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, with `pfc_pkg.sv` |
| `macros/` | behavioural models of the two SRAM macros |
| `model/` | reference model of the filter machine and verdict order |
| `tb/` | the cluster testbench and its test plan |
| `constraints/` | SDC of each level and mode (func, capture, shift) |
| `flow/` | synthesis settings and the project's own Tcl stages, synthesis to GDS |
| `verify/` | scan shift and capture of the netlists, clusters in series, four-state reset |
| `scripts/` | flat timing, SLVT share, clock figures, shift-mode IR drop, column 3 legs, hand-off and its checks |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, unit boundaries, review, integration |
| `runs/` | the table of runs, their records and layout pictures |
| `tests/cases/` | bad inputs that each of the project's own checks must fail |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and the sign-off command `signoff`, which is the
project's sign-off. Only its `SIGNOFF PASS` verdict counts as signed off.

## Use

The test command runs the cluster testbench on the RTL:

    make test

Other targets:

| Target | Result |
|---|---|
| `make lint` | Verilator lint of the whole cluster |
| `make test-netlist` | the bench on a cluster netlist (`BENCH_NETLIST`, the final one unless set) with RTL tiles, runs `BENCH_RUNS` (the shift run unless set) |
| `make shift-cases` | the shift run on its RTL and netlist faults, each of which must fail (`tb/README.rst`, section 4) |
| `make reset-cases` | the runs `reset_staging` and `reset_ready` on the control block before its core-reset fixes, and `reset_ctrl_staging` and `reset_ctrl_cut` on the block whose control reset cleared the staging register, each of which must fail (`tb/README.rst`, section 4) |
| `make tile-synth` ... `tile-place`, `tile-cts`, `tile-groute`, `tile-route`, `tile-eco`, `tile-final`, `tile-gds` | tile stages, one database each under `build/pfc_tile/`; `tile-eco` repairs the last setup and hold misses on the routed database, and passes a database that has none unchanged |
| `make tile-views`, `tile-views-cts`, `tile-views-place` | tile LEF and Liberty (SS, TT, FF, one session each) of the routed tile, of its tree, of its placement |
| `make cluster-synth` ... `cluster-scan`, `cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`, `cluster-eco`, `cluster-drc`, `cluster-final`, `cluster-gds` | cluster stages under `build/pfc_cluster/`; `cluster-groute` repairs slew (to 80% of the limit) and setup on the global routes, twice, each time routing its changes again; `cluster-eco` repairs on the routed database one mode and corner a session (`CLUSTER_ECO_PASSES`: a pass in func at SS, which repairs slew and setup where `eco_repair` asks for them, setup by default, then hold in func FF, shift FF, shift SS), then legalises the new cells and routes their nets, and passes a database that needs nothing unchanged (`flow/pfc_cluster/settings_eco.tcl`); `cluster-drc` takes the wires off the nets that the router's last violations name and routes them again, in one round (`flow/pfc_cluster/eco_drc.tcl`, `drc_repair_rounds`) |
| `make tile-chains`, `cluster-chains` | chain definitions traced from the final netlists |
| `make tile-check`, `cluster-check` | floorplan and scan targets held on the placed levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make analysis` | flat timing, SLVT share, clock figures, shift IR drop, column 3 legs (`scripts/README.rst`) |
| `make shift-tile shift-cluster shift-series shift-chip reset-x` | scan and reset simulations of the final netlists, `shift-chip` with four clusters in series as on the chip (`verify/README.rst`) |
| `make copy-check` | proof on the RTL that no tile is dispatched to while its program store is written (`verify/README.rst`, section 4); `make copy-check-cases` runs its bad input |
| `make verify-cases analysis-cases` | each own check on its bad input, which must fail |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each corner or mode, chain definitions and IR maps of both levels in `build/handoff` (`scripts/handoff.sh`, Topsail-PFC Own Analyses, section 9) |
| `make handoff-check` | the hand-off's files, its views linked as the chip links them, its chains against the shift runs, without running a flow stage |
| `make handoff-cases` | each hand-off check on its faulty copy of the hand-off, which must fail |
| `make pictures` | layout pictures in `runs/` |
| `make congestion-picture` | the cluster's global-route overflow map, `runs/pfc_cluster_congestion.png` |
| `make routed-pictures` | the routed cluster and a map of the router's last rule markers, `runs/pfc_cluster_routed.png`, `runs/pfc_cluster_route_drc.png` |
| `make ir-pictures` | static drop maps of VDD and VSS from the cluster's last sign-off run, `runs/pfc_cluster_ir_vdd.png`, `runs/pfc_cluster_ir_vss.png` |

A stage is run again only when the content of its inputs changes. The
tile's flow runs at `TILE_THREADS` (6) and the cluster's at
`CLUSTER_THREADS` (8), pinned so that runs repeat; the cluster's detailed
route and ECO, which run alone, at `CLUSTER_ROUTE_THREADS` (12). `build/` may be a link to
a scratch folder.

Sign-off of the function and the constraints, as CI runs it:

    signoff run signoff/pfc_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function
    signoff run signoff/pfc_tile.toml --early build/pfc_tile/5_place.odb --out build/ci/tile-early
