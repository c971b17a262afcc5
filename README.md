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
between columns 2 and 3.

## Status

The design is not signed off. The tile (T5) is routed to GDS, and its whole
`signoff run` is SIGNOFF OPEN with 24 checks passing; setup at SS (-12.4 ps
on 2 endpoints) and clock slew at TT on 20 pins are open and listed in
`signoff/pending`. The cluster (C6) is placed with the cells' 320 ps slew
limit held on every net but two constant outputs (349 ps, given a tie each
in the next stage) and a buffer at every switching port, and has its clock
trees (setup -89.2 ps, 4,329 hold buffers); its global route is
congested at the east end of the bank row (1,982 overflow after 15 rounds,
`runs/third_full_pass.rst`), and its detailed route was stopped. Global-route
trials put the cause on the bank row's place: centred on the die, it left
69% less overflow, and the floorplan now centres it (dbb8ae1). Run C7 on
that floorplan reached global route with 400 of overflow after 15 rounds
(setup -117.1 ps after the tree). No cluster pass has yet a detailed route,
ECO, GDS or whole sign-off. The RTL is frozen from commit 52a55a9; commit
eb3f9fa changed the dispatcher after it, for the worst path of C5's
tree-stage report.

The table gives each target against its measured figure, with the run and
commit. Bench figures come from `make test` and `signoff run --only bench`.
Slack is in func mode with 5% OCV and the 35 ps setup uncertainty. Cluster
figures rest on the SRAMs' typical-only abstracts and are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Cycles a packet x engines, sustained 64-byte workload | at most 80 | 2.357 x 24 = 56.6 | bench `workload`, 16b78d3 | met |
| Load latency, uncontended | at most 9 cycles | 7 (8 spanning) | bench `latency`, 16b78d3 | met |
| Eight-class traffic, cycles a packet | above a 100GbE port's rate (5.7) | 3.83 | bench `classes`, 16b78d3 | met |
| Coverage | 90% lines and branches | cluster 99.8% lines, 99.5% branches; tile 100%, 100% | `signoff --only coverage,mutants` on each level, 09e8394 | met |
| Mutants | 85% of 30, 70% of 20 | cluster 26 of 30, 19 of 20; tile 30 of 30, 19 of 20 with the tile bench (29 and 16 by the cluster bench alone; one survivor no test reaches, `runs/third_full_pass.rst`) | `signoff --only coverage,mutants` on each level, 09e8394 | met; cluster survivors open |
| Tile setup / hold, SS, routed | closed | -12.4 / +34.4 ps (2 endpoints, 24.3 ps in all) | T5, sign-off of d252ced | setup open |
| Tile setup / hold, FF, routed | closed | +384.7 / +10.6 ps | T5, sign-off of d252ced | met |
| Tile routing and DRC | none | router 0 violations, antennas 0; sign-off routing, drc and lvs pass | T5, sign-off of d252ced | met |
| Tile utilization | 58% at placement | 59.3% placed; 68.2% routed with tree, hold and ECO cells | T2; T5 | met at placement |
| Cluster setup, SS, with tree | closed | -117.1 ps (TNS -160.7 ps), quarter 0's reset register to `s_axis_tready`, next -14.7 ps; 4,026 hold buffers | C7, dbb8ae1 | open |
| Cluster routing | routed, M1 to M7 | global route: 400 overflow after 15 rounds (C6: 1,982), `runs/pfc_cluster_congestion.png`; setup on routed estimates -986.5 ps before repair | C7, dbb8ae1 | open: detailed route at 947 violations after 11 rounds, still running at this record |
| Chains | six, lengths within 5% | 7,372 / 7,373 flops, 0.01% | C3 scan stage | met |
| Quarter balance | within 10% of the mean | 2,266 / 2,259 / 2,084 / 2,410 (7.6%) | C3, 52a55a9 | met |
| SLVT share | at most 32% | tile 0.00% (routed), cluster 5.4% (with tree) | `slvt-share` on T5; C7 tree-stage summary | met |
| Scan shift and capture, series join | every chain, every bit | tile final netlist: pass (3 chains of 1,467); cluster and series: pass on the placed netlists | `shift-tile` on T5; `verify/`, edf962a | cluster final netlist open |
| Four-state reset | no control output unknown | pass on the synthesised netlist and RTL | `reset-x`, edf962a | final netlist open |
| Static IR drop in shift, 1.25x | 0.6% tile, 2.4% top | tile 0.134% (T5, routed); top VSS 2.43% on the first floorplan | `shift-ir` on T5; 8e9114a | top open: not rerun on the spine floorplan (its run on C5's tree stopped on the scan output buffers' supplies, which the final stage joins) |
| Whole sign-off of each level | SIGNOFF PASS | tile: SIGNOFF OPEN, 24 checks pass, slack and clocks open (signoff/pending); cluster: not run (early run on C6's tree: lock, placement, exceptions, constrained, sdc pass) | `signoff run` on T5 (d252ced); `--early` on C6 (632359e) | open |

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
| `scripts/` | flat timing, SLVT share, clock figures, shift-mode IR drop, column 3 legs |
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
| `make tile-synth` ... `tile-place`, `tile-cts`, `tile-groute`, `tile-route`, `tile-eco`, `tile-final`, `tile-gds` | tile stages, one database each under `build/pfc_tile/`; `tile-eco` buffers the scan outputs and repairs the last setup misses on the routed database |
| `make tile-views`, `tile-views-cts`, `tile-views-place` | tile LEF and Liberty (SS, TT, FF, one session each) of the routed tile, of its tree, of its placement |
| `make cluster-synth` ... `cluster-scan`, `cluster-place`, `cluster-cts`, `cluster-groute`, `cluster-route`, `cluster-eco`, `cluster-final`, `cluster-gds` | cluster stages under `build/pfc_cluster/`; `cluster-eco` repairs the last slew, setup and hold misses on the routed database |
| `make tile-chains`, `cluster-chains` | chain definitions traced from the final netlists |
| `make tile-check`, `cluster-check` | floorplan and scan targets held on the placed levels |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below |
| `make analysis` | flat timing, SLVT share, clock figures, shift IR drop, column 3 legs (`scripts/README.rst`) |
| `make shift-tile shift-cluster shift-series reset-x` | scan and reset simulations of the final netlists (`verify/README.rst`) |
| `make verify-cases analysis-cases` | each own check on its bad input, which must fail |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, chain definitions and IR maps of both levels |
| `make pictures` | layout pictures in `runs/` |
| `make congestion-picture` | the cluster's global-route overflow map, `runs/pfc_cluster_congestion.png` |

A stage is run again only when the content of its inputs changes. The
tile's flow runs at `TILE_THREADS` (6) and the cluster's at
`CLUSTER_THREADS` (8), pinned so that runs repeat; the cluster's detailed
route and ECO, which run alone, at `CLUSTER_ROUTE_THREADS` (12). `build/` may be a link to
a scratch folder.

Sign-off of the function and the constraints, as CI runs it:

    signoff run signoff/pfc_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function
    signoff run signoff/pfc_tile.toml --early build/pfc_tile/5_place.odb --out build/ci/tile-early
