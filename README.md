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

The placed cluster (run C2): eight tiles in two rows around the spine, with
the TSV field above the spine between columns 2 and 3.

## Status

The design is at its trial placement on both levels. It is not signed off.
Clock trees, routing, GDS and the full sign-off run have not been done.

The table below gives each target against its measured figure. Bench figures
come from `make test` and `signoff run --only bench`, at the commit named.
Flow figures come from the runs in `runs/`. Slack is at SS in func mode with
scan flops, clock gates, 5% OCV and the 35 ps uncertainty, at placement with
ideal clocks. Cluster figures rest on the SRAMs' typical-only abstracts and
are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Cycles a packet x engines, sustained 64-byte workload | at most 80 | 2.357 x 24 = 56.6 | bench `workload`, 7a214ac | met |
| Load latency, uncontended | at most 9 cycles | 7 (8 spanning) | bench `latency`, 7a214ac | met |
| Eight-class traffic, cycles a packet | above a 100GbE port's rate (5.7) | 3.83 | bench `classes`, 7a214ac | met |
| Tile cells (plan) | about 26,000 | 28,357 synthesised | T2, dc67d36 | 3 engines chosen |
| Cluster cells (plan) | about 17,000; bar 51,000 | 49,183 synthesised | C2, 5d3a236 | within bar, over plan |
| Tile WNS / TNS, SS func, placed | no worse than -59 ps | +17.5 / 0 ps | T2, dc67d36 | met at placement |
| Cluster WNS / TNS, SS func, placed | no worse than -59 ps | -0.02 / -0.02 ps | C2, 5d3a236 | met at placement |
| Tile utilization and aspect | 58%, about 2:1 | 59.3%, 121.4 x 60.5 um | T2, dc67d36 | met |
| Cluster die, channels | channels at most 12 um | 533.5 x 192.8 um, 12 um | C2, 5d3a236 | met |
| SLVT share | at most 32% | tile 0%, cluster 6.8% | T2, C2 | met |
| Setup and hold at SS and FF, every mode | closed | not measured (no clock tree) | | open |
| Static IR drop | 0.48% tile, 1.92% top | not measured | | open |
| Mutants | 85% of 30, 70% of 20 | 23 of 30 (77%); control draw passed | `signoff --only mutants` on the bench of this commit | open |
| Coverage | 90% lines and branches | passed on a trial run | not in CI yet | open |

The open items are listed in `signoff/pending`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, with `pfc_pkg.sv` |
| `macros/` | behavioural models of the two SRAM macros |
| `model/` | reference model of the filter machine and verdict order |
| `tb/` | the cluster testbench and its test plan |
| `constraints/` | SDC of each level and mode (func, capture, shift) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, unit boundaries, review, integration |
| `runs/` | the table of runs, their records and layout pictures |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout and
the sign-off command `signoff`, which is the project's sign-off. Only its
`SIGNOFF PASS` verdict counts as signed off.

## Use

The test command runs the cluster testbench on the RTL:

    make test

Other targets:

| Target | Result |
|---|---|
| `make lint` | Verilator lint of the whole cluster |
| `make tile-synth` ... `tile-place`, `tile-views` | tile stages, one database each under `build/pfc_tile/` |
| `make tile-check` | floorplan and scan targets held on the placed tile |
| `make cluster-synth` ... `cluster-place` | cluster stages under `build/pfc_cluster/` |
| `make cluster-check` | floorplan targets held on the placed cluster |
| `make pictures` | layout pictures in `runs/` |

A stage is run again only when the content of its inputs changes.
`THREADS` (default 4) sets the thread count of every tool. `build/` may be a
link to a scratch folder.

Sign-off of the function and the constraints:

    signoff run signoff/pfc_cluster.toml --only lock,design,bench --out build/signoff/cluster-function
    signoff run signoff/pfc_tile.toml --early build/pfc_tile/5_place.odb --out build/signoff/tile-early
