..
   =============================================================================
   spine_floorplan.rst
   Record of the spine floorplan trials after the first full pass
   =============================================================================

######################
Spine Floorplan Trials
######################

1 Purpose
=========

The first full pass left the cluster unroutable: global routing with a flat
layer adjustment of 0.1 ended with 5,202 of overflow at the east end of the
bank row and at the TSV field (First Full Pass, section 3). Four floorplans
were placed and globally routed to find the cause and the fix. Each trial
ran the floorplan, grid, scan and placement stages of the working tree
into its own build folder, on the synthesised netlist of C3 and the tile
views of T3's tree, and then ``global_route -allow_congestion`` with an
adjustment of 0.1 on M2 to M7 on the placed database, at 8 threads. Figures
are from those runs. Like every cluster figure they rest on the SRAMs'
typical-only views and are estimates.

2 Diagnosis
===========

C3's overflow was read cell by cell from the router's congestion report:

* At the TSV field, the cells with overflow lay at x 397 to 403 um and y 126
  to 130 um, in the channel between tiles 2 and 3 of the north row. That
  channel ends on the field, which blocks M1 to M7, so its cells could reach
  the spine only round the tiles.
* At x 180 to 200 um the overflow was horizontal and lay over the first
  program memory and in the gap before it. The program memories stood 1 um
  below the north row, right under tile 1's pins (x 163.8 to 236.4 um), and
  42 of the spine's 60 um high.

A count of the nets whose pins span a line across the spine gave the flux
along the die, from the placed database of each trial. Between the banks and
column 3, 1,200 to 1,550 nets cross any line. Beside a program memory the
router has about 17 um of M2, M4 and M6 (about 47 tracks a micron at this
adjustment) and M6 over the macro (about 14 a micron), some 1,380 tracks;
beside a bank, with 13 um strips on both sides, some 1,700. Most of the
crossing nets start at the banks' read data registers (443 at x 150 um in
trial A), the ingest write data (257), the program memories' read data (128)
and the return selects (90).

3 Trials
========

====  ===============================================  ========  ========  ==========
Run   Floorplan                                        WNS (ps)  TNS (ps)  Overflow
====  ===============================================  ========  ========  ==========
C3    first full pass: banks x 40 to 172, program      +2.2      0         4,041
      memories x 183 to 273 against the north row
C4A   program memory pairs centred in the stretches    +2.2      0         3,116
      without tile pins between columns 0/1 and 1/2,
      banks in two runs; no cells in the channel above
      the TSV field
C4B   program memories at the west end, 6 um below     -33.7     -1,684.5  28
      the north row, banks after them
C4C   C4B, with rows only in the spine and in the      -1.7      -1.7      416
      south channel of the control pins
C4D   C4C with the ingest area 24 um wide, not 34      -142.3    -142.3    310
====  ===============================================  ========  ========  ==========

C4A removed the overflow at the TSV field but moved the rest to the pair
between columns 0 and 1 (x 140 to 160 um, about 2,900), where the crossing count
was highest (1,547).

C4B put the program memories where the fewest nets cross, at the west end
(730 to 1,150 at the memories). Overflow fell to 28, but its worst path
(-33.7 ps) ran from a register in the channel between tiles 0 and 1 up the
channel and along the 6 um margin north of the tiles, through 40 buffers,
before it came back down to the dispatcher. The placer had filled the
channels and the margins.

C4C keeps rows only in the spine and in the south channel that the control
pins come through. The worst path came back to -1.7 ps. Overflow rose to
416, all of it at the east end of the bank row (x 240 to 280 um), where the
buses leave the strips beside the banks; the crossing count peaks there
(2,328 in C4B).

C4D moved the banks 12 um west, away from the mouth of the control pins'
channel. Overflow stayed at the end of the bank row (310), and a reset path
to ``s_axis_tready`` missed by 142 ps, so C4C's floorplan was kept.

4 Result
========

The flow takes C4C's floorplan (Topsail-PFC Specification, section 7.3). The
floorplan check now fails a row outside the spine and the control pins'
channel; it passes on C4C and fails on C3's placed database (one line a
row). The cluster's global-route adjustments were lowered to 0.35 on M2,
0.25 on M3, 0.2 on M4 and 0.15 above, since average use is about a fifth.
The placer stopped on divergence (GPL-0307) in C4B's first run; the step
ceiling of the global placer was lowered from 1.05 to 1.02, as its message
advises, for C4B to C4D and the flow.
