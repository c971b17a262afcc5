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

![Placed cluster](runs/pfc_cluster_place.png)

The placed cluster (run C7, commit dbb8ae1): eight tiles in two rows around
the spine, logic only in the spine and in the control pins' channel between
tiles 5 and 6, and the TSV field (cross-hatched) against the north row
between columns 2 and 3. The routed cluster is `runs/pfc_cluster_routed.png`
(`make routed-pictures`).

## Status

The design is not signed off. The latest runs are T6 (tile) and C8
(cluster); `runs/fourth_full_pass.rst` records them.

The tile's two open items of T5 had one cause, the leaf balance's last delay
buffer driving 18 registers, which now has the leaf driver's strength. T6 is
routed with 0 violations and misses setup by 1.1 ps at SS on one endpoint
(sign-off of the route stage's database). Its ECO stage, which repairs that
path and buffers the scan outputs, stopped in every attempt on a pin
without an access point (DRT-1231, a scan input in engine 2) and falls back
to a full detailed route, which did not finish this pass. T5 remains the
tile's last complete run (SIGNOFF OPEN, -12.4 ps).

C8 is the cluster on a frozen copy of T5's views, with a new power grid
(solid M8/M9 meshes, M5 and M7 twice as dense), supply pins at every bump
and the clock nets routed again on their own on M4 to M7. Against C7 its
whole sign-off gives hold -57.5 ps at SS (C7: -572.8), clock slew 94.5 ps on
117 pins (C7: 817 ps on 687), IR drop 1.29% / 1.54% (C7: 8.20% / 8.54%,
limit 1.92%), and LVS ports and opens pass. Setup (-859.9 ps at SS), slew,
routing (1,539 router violations), DRC, LVS shorts and shift-mode hold stay
open: the global route still overflows (552) at the crossbar FIFO region's
east wall and at the south pin channel's mouth, and nets detour round them.
The ECO's repair on C8 (1,218 hold buffers) left 78,184 router violations
after its first round and was stopped. C8's sign-off ran on T5's views, so
its `levels` item reads T5's verdict.

The sign-off's cluster LVS counts the n-wells inside the eight tile layouts
but not their taps, which it does not trace; that item is listed with a
reason starting 'tool:', and the project's `make wells` checks each level's
own rows instead. The bench's shift run now checks what each phase clocks,
through clock probes in an extra bench, and passes on the RTL and on C7's
netlists; the cluster's own bench alone then catches 24 of 30 mutants, under
the 85% that binds at a release. The RTL is frozen from commit 52a55a9;
commit eb3f9fa changed the dispatcher after it.

The table gives each target against its measured figure, with the run and
commit. Bench figures come from `make test` and `signoff run --only bench`.
Slack is in func mode with 5% OCV and the 35 ps setup uncertainty. Cluster
figures rest on the SRAMs' typical-only abstracts and are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Cycles a packet x engines, sustained 64-byte workload | at most 80 | 2.357 x 24 = 56.6 | bench `workload`, 16b78d3 | met |
| Load latency, uncontended | at most 9 cycles | 7 (8 spanning) | bench `latency`, 16b78d3 | met |
| Eight-class traffic, cycles a packet | above a 100GbE port's rate (5.7) | 3.83 | bench `classes`, 16b78d3 | met |
| Coverage | 90% lines and branches | cluster 99.8% lines, 99.5% branches; tile 100%, 100% | `signoff --only coverage,mutants` on each level, 4600782 | met |
| Mutants | 85% of 30, 70% of 20 | cluster 27 of 30, 19 of 20 with the shift run's clock probes (24 and 19 by the cluster bench alone); tile 30 of 30, 19 of 20 with the tile bench (29 and 16 by the cluster bench alone); survivors 22, 26 and 29 are reached by no cluster input (`make copy-check` proves it) and 90 changes only `m_verdict_tdata` while `m_verdict_tvalid` is low (`runs/mutant_survivors.rst`) | `signoff --only coverage,mutants` on each level, 4600782 | met; cluster bench alone 80%, under the bar that binds at a release |
| Tile setup / hold, SS, routed | closed | -1.1 ps on 1 endpoint (route stage, no ECO); T5 with its ECO: -12.4 / +34.4 ps | T6, whole sign-off of the route stage at d14f3a0; T5 at 40fc0b3 | setup open |
| Tile setup / hold, FF, routed | closed | +387.5 / +8.2 ps (T5 with its ECO: +384.7 / +10.6) | T6, whole sign-off of the route stage at d14f3a0 | met |
| Tile routing and DRC | none | router 0 violations, antennas 0; sign-off routing, drc and lvs pass; clock slew at TT passes (T5: 62.0 ps on 20 pins) | T6, whole sign-off of the route stage at d14f3a0 | met |
| Tile utilization | 58% at placement | 59.3% placed; 68.2% routed with tree, hold and ECO cells | T2; T5 | met at placement |
| Cluster size | about 225,000 cells with the eight tiles | die 533.52 x 192.78 um (core 101,288 um2); 57,748 logic cells, 8,914.7 um2, 71.9% of the core with taps and macros; 246,832 cells with the tiles; workload power 128.8 mW (estimate) | C8, whole sign-off at d14f3a0 | reported |
| Cluster setup / hold, routed | closed | func setup -859.9 / -572.9 / -447.6 ps at SS / TT / FF (1,478 endpoints at SS), hold -57.5 ps at SS, -42.0 at FF; capture setup +160.5, hold -57.5 ps; shift setup +163.7, hold -253.1 ps (no ECO repair; C7: setup -869.3, hold -572.8) | C8, whole sign-off at d14f3a0 | open |
| Cluster clock slew and port skew | 60 ps at TT; port skew within the limits | slew 94.5 ps at TT on 117 of 9,023 pins (func), 159.6 ps on 124 pins in shift; port skew passes (C7: 817 ps on 687 pins, port skew 68.7 ps); every clock net routed on M4 to M7 (stage check) | C8, whole sign-off at d14f3a0 | slew open |
| Cluster routing and DRC | routed, M1 to M7 | global route 552 overflow after 15 rounds; detailed route stopped after 10 rounds with 1,539 violations in the overflowed windows (`runs/pfc_cluster_route_drc.png`, `runs/pfc_cluster_congestion.png`); sign-off drc 522 markers beyond stock blocks' on 216 of 1,080 windows, lvs 108 shorts; supply pins and opens pass | C8, whole sign-off at d14f3a0 | open |
| Chains | six, lengths within 5% | 7,372 / 7,373 flops, 0.01% (final netlist) | C7 `cluster-chains` | met |
| Quarter balance | within 10% of the mean | 2,266 / 2,259 / 2,084 / 2,410 (7.6%) | C3, 52a55a9 | met |
| Column 3 legs (request, return, edge) | within the 1,176 ps cycle | tile 3: 527.7 / 424.7 / 658.0 ps; tile 7: 542.2 / 443.1 / 677.0 ps (placement parasitics, propagated clocks) | `column3-timing` on C7's final database | met |
| SLVT share | at most 32% | tile 0.00% (routed), cluster 5.35% (routed) | `slvt-share` on T5 and C7 | met |
| Scan shift and capture, series join | every chain, every bit | tile and cluster final netlists: pass; two cluster final netlists in series: pass | `shift-tile`, `shift-cluster`, `shift-series` on T5 and C7 | met |
| Four-state reset | no control output unknown | pass on the cluster's final netlist with the tile's | `reset-x` on C7 | met |
| Static IR drop | 0.6% tile, 2.4% top at 1.25x shift power; 3% a rail at 1.25x workload (1.92% in the limits) | workload: cluster 1.29% VDD, 1.54% VSS at the bank row (`runs/pfc_cluster_ir_vss.png`), tile 0.26% (T5); shift at 1.25x: cluster 0.37% VDD, 0.41% VSS, tile copies 0.10 to 0.12% (estimates) | sign-off `ir` on C8 at d14f3a0 and T5; `shift-ir` on C8 | met at workload |
| Flat timing across the hierarchy | closed, SS and FF, every mode | worst setup / hold: func SS -869.3 / -572.8 ps, FF -539.5 / -559.4; capture SS +302.8 / -572.8, FF +410.8 / -559.4; shift SS -128.7 / -572.8, FF +219.2 / -527.7 (the top's own paths; 90,255 endpoints) | `flat-timing` on the sign-off netlists and SPEF of T5 and C7 | open |
| Whole sign-off of each level | SIGNOFF PASS | tile: T6 route stage SIGNOFF OPEN (slack, scan output buffers); T5 SIGNOFF OPEN; cluster C8: 20 checks pass, routing, drc, lvs, slack, clocks, electrical and levels open, record renewed | `signoff run` on T6's route stage and C8 at d14f3a0 | open |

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
| `make tile-synth` ... `tile-place`, `tile-cts`, `tile-groute`, `tile-route`, `tile-eco`, `tile-final`, `tile-gds` | tile stages, one database each under `build/pfc_tile/`; `tile-eco` repairs the last setup and hold misses on the routed database, and passes a database that has none unchanged |
| `make tile-views`, `tile-views-cts`, `tile-views-place` | tile LEF and Liberty (SS, TT, FF, one session each) of the routed tile, of its tree, of its placement |
| `make cluster-synth` ... `cluster-scan`, `cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`, `cluster-eco`, `cluster-final`, `cluster-gds` | cluster stages under `build/pfc_cluster/`; `cluster-eco` repairs the last slew, setup and hold misses on the routed database |
| `make tile-chains`, `cluster-chains` | chain definitions traced from the final netlists |
| `make tile-check`, `cluster-check` | floorplan and scan targets held on the placed levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make analysis` | flat timing, SLVT share, clock figures, shift IR drop, column 3 legs (`scripts/README.rst`) |
| `make shift-tile shift-cluster shift-series reset-x` | scan and reset simulations of the final netlists (`verify/README.rst`) |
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
