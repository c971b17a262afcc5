..
   =============================================================================
   specification.rst
   Architecture, floorplan and clocking of the cluster
   =============================================================================

#########################
Topsail-PFC Specification
#########################

Topsail-PFC is the packet filter cluster of a 400G tap capture ASIC, built in
ASAP7 for 850 MHz. It takes packets on a 256-bit AXI4-Stream and keeps the
first 128 bytes of each in one of 64 slots. Eight hardened tiles of classic
BPF engines run the filter program of the packet's class, and one 32-bit
verdict a packet leaves in arrival order on a valid/ready stream. The chip
carries four clusters.

What is seen at the ports and registers is defined in the Topsail-PFC
Interface Specification, and the signals between units in Topsail-PFC Unit
Interfaces.

1 Design Overview
=================

1.1 Structure
-------------

The design has two levels. ``pfc_tile`` is hardened once and placed eight
times. It holds ``ENGINES_PER_TILE`` engines and a 32-instruction program
store. ``pfc_cluster`` is the top level and holds the ingest writer, eight
packet banks, the load crossbar, the dispatcher, four program memories, the
reorder stage, the AXI4-Lite control block and the test clock generator.

``ENGINES_PER_TILE`` is planned at 2 and may be 1 to 3. It is set once in the
package, from the first synthesis, to bring the tile nearest 26,000 cells. It
is never overridden at an instance, because the hardened tile must match its
RTL. The first synthesis of the tile gave the counts below, so the package
sets 3 engines a tile and the cluster has 24 engines.

================  ===============
Engines a tile    Tile cells
================  ===============
1                 11,620
2                 19,049
3                 28,357
================  ===============

1.2 Throughput
--------------

The throughput target is one packet per 80 cycles divided by the number of
engines. Each engine may thus spend up to 80 cycles on a packet. With 16
engines the cluster takes a packet every 5 cycles, which is 170 Mpps at
850 MHz. A 100GbE port carries at most 148.8 Mpps of 64-byte packets, and one
cluster therefore keeps up with one port. With eight classes of the sized
filter below on 64-byte packets, the cluster must take a packet at least
every 5.7 cycles in steady state. The rate of shorter filters, and of the
first packets after a change of class mix, is not specified.

A filter of 20 instructions with four packet loads is the size for which the
target is set. Its 16 other instructions take one cycle each, each load takes
up to 8 cycles when uncontended (section 4), and dispatch into the tile and
the return of the verdict add about 6 cycles. The engine needs
16 + 4 x 8 + 6 = 54 cycles a packet, which leaves 26 of the 80 cycles for bank
contention.

2 Units and Packet Flow
=======================

2.1 Units
---------

The units of both levels are listed below with their planned cell counts. The
counts are estimates for two engines a tile and are replaced by the measured
figures of the first synthesis.

======  ====================================  ================================================================  ==========
Level   Unit                                  Function                                                          Cells
======  ====================================  ================================================================  ==========
top     ``pfc_ingest``                        AXI4-Stream receiver, free slot map, wire length count, bank      2,500
                                              writes
top     ``pfc_bank_ram`` x 8                  wrapper of one two-port ``fakeregfile_128x64``                    100 in all
top     ``pfc_xbar``                          request FIFO of each tile, arbiter of each bank, bank read        6,800
                                              pipeline, 8:1 return mux of each tile
top     ``pfc_dispatch``                      arrival queue with the 8-entry dispatch window, tile residency,   2,800
                                              engine busy bits, use counts, copy requests
top     ``pfc_prog_loader``,                  program copies into the tiles, program memory accesses, wrapper   900
        ``pfc_prog_ram`` x 4                  of one ``fakeram_256x64`` each
top     ``pfc_reorder``                       verdict FIFO of each tile, 64-entry verdict table, arrival-order  3,500
                                              slot FIFO, slot release
top     ``pfc_ctrl``                          AXI4-Lite slave on ``ctrl_clk``, registers, class map, program    1,200
                                              window
top     ``pfc_test_clkgen`` and wrappers      shift phase generator, clock muxes, clock gates, reset            300
                                              synchronisers
tile    ``pfc_engine`` x 2                    cBPF engine with A, X, M[0] to M[15], PC and instruction          6,500 each
                                              register
tile    ``pfc_tile_pgm``                      32 x 64 program store in flip-flops, one write port, two read     10,500
                                              ports for each engine
tile    ``pfc_tile_ld``                       load arbiter between the engines, split of spanning loads, byte   1,500
                                              alignment
tile    ``pfc_tile`` glue                     port registers, reset register, verdict arbiter                   1,000
======  ====================================  ================================================================  ==========

The tile sums to 26,000 cells and the top to 18,100, which gives about 226,000
cells for the cluster.

2.2 Packet Storage
------------------

A packet takes a free slot at its first beat. Before a first beat,
``s_axis_tready`` stays low while no slot is free. A slot holds sixteen 64-bit
words. Word w of slot s is stored in bank w mod 8 at address 2s + w div 8.
Beat k carries words 4k to 4k+3, so each beat writes four banks at one address
and the write port of every bank belongs to ingest alone. Beats after the
fourth count towards the wire length and are not stored. A load that spans two
words reads two neighbouring banks, and words 7 and 8 lie in banks 7 and 0.

When the last beat is accepted, the slot, the 16-bit wire length and the
program number of its class enter the arrival queue of the dispatcher. The
class map is read once a packet, and a remap therefore takes effect at a
packet boundary.

2.3 Dispatch and Program Copies
-------------------------------

The dispatcher follows the rules of the Topsail-PFC Interface Specification,
section 3.3. The eight oldest waiting packets form the dispatch window. In
each cycle the oldest of them whose program has a free engine in a tile with a
valid copy is dispatched. Packets of different classes can thus pass each
other, and the reorder stage restores their order.

A program is copied only into tiles whose engines are all idle. A copy reads
32 instructions from one program memory in 32 cycles onto a 64-bit bus shared
by all tiles, and it fills every tile that it targets at once. When every tile
that holds the program of a window packet is busy, that program is copied into
each idle tile whose program no window packet needs. With one class, every
tile comes to hold that program.

Two further rules keep dispatch moving for any mix of classes:

* The last tile copy of a program is protected only while a packet inside the
  window needs that program. Packets behind the window protect nothing, so a
  window that needs a missing program can always obtain a tile for it (finding
  R12 of the Topsail-PFC Design Review).

* When no tile holds the program of the oldest window packet, one tile is
  reserved for that program. The reserved tile takes no new packet, receives
  the copy as soon as its engines are idle, and runs the oldest packet first.
  A packet of a rare class then waits about one filter run and one copy
  (finding R13).

2.4 Engines
-----------

An engine executes one instruction a cycle. While it compares A with k or X,
it reads both possible next instructions from the program store, and the
comparison only selects between them. A taken jump therefore costs no cycle,
and the store has two read ports for each engine.

A packet load stalls the engine until the data is written into A or X
(section 4). Every load is checked before issue against the slice length,
which is the wire length capped at 128 bytes, and a load that fails ends the
filter with verdict zero. ``ld #len`` returns the full wire length, which the
dispatcher sends to the tile with the slot number. The instruction set and the
other cases that end with verdict zero are given in the Topsail-PFC Interface
Specification, section 3.2.

2.5 Verdicts
------------

A finished engine sends its verdict and slot number out through the verdict
port of its tile. The reorder stage writes the verdict into a 64-entry table
and sends verdicts in the order of the packets' last beats. A slot returns to
the free map when its verdict is taken. An engine counts as busy until its
verdict has entered the table. The verdict FIFO of each tile therefore needs
only ``ENGINES_PER_TILE`` entries and cannot overflow.

2.6 Program Changes
-------------------

Programs are changed under traffic. Software writes the new program into a
program number that no class maps to and whose use count is zero, and then
remaps the class. A program write in any other state is refused, and a program
in use never changes. Each instruction is stored whole, from a staged low half
and the write of its high half. The store also invalidates every tile copy of
that program in the same cycle, including a copy in progress. The register
sequence is given in the Topsail-PFC Interface Specification, section 2.2.

3 Memories
==========

The twelve SRAM macros are listed below.

================  ======================  =============  ==============================  ======================================
Instance          Macro                   Size (um)      Ports                           Contents
================  ======================  =============  ==============================  ======================================
``u_bank[0..7]``  ``fakeregfile_128x64``  8.36 x 33.6    one write (ingest), one read    packet slots, two addresses a slot
                                                         (crossbar)
``u_pgm[0..3]``   ``fakeram_256x64``      16.72 x 42.0   one read/write                  8 programs of 32 instructions
================  ======================  =============  ==============================  ======================================

Instruction i of program p lies in ``u_pgm[p div 8]`` at address 32 (p mod 8)
+ i. The kit has only abstract views with typical timing for both macros.
Every figure that depends on their timing or power is therefore an estimate,
and their timing carries a 10% derate. The kit's simulation model of
``fakeregfile_128x64`` has the wrong ports, and the project writes behavioural
models of both macros. Each macro sits behind a wrapper that holds its chip
enables low while ``scan_en`` is high.

4 Load Pipeline
===============

A packet load passes through the stages below. Cycle 0 is the issue cycle, in
which the engine presents its address.

=====  =====  ================================================================================
Cycle  Place  Action
=====  =====  ================================================================================
0      tile   bounds check, arbitration between the engines, request register at the tile edge
1      top    request written into the tile's FIFO beside the banks, or passed on when the
              FIFO is empty
2      top    round-robin arbitration at each bank over the eight FIFO heads, read address to
              the macro
3      top    macro read, data register beside the bank
4      top    8:1 return mux of the tile, register beside the tile's column
5      tile   data register at the tile edge
6      tile   byte alignment, write into A or X
=====  =====  ================================================================================

The next instruction runs in cycle 7, and an uncontended one-word load thus
takes 7 cycles. A load that spans two words issues its second word one cycle
later and takes 8. The specification's limit is 9 cycles, measured at the
ports as defined in the Topsail-PFC Interface Specification, section 3.4.

Each tile has a FIFO of 2 x ``ENGINES_PER_TILE`` requests beside the banks.
Only its head bids. A tile therefore receives at most one grant a cycle, and
its words return in issue order. An engine has at most one load of two words
outstanding, so the FIFO cannot overflow and ``ld_req_*`` needs no ready.

Cycles 1 and 4 carry the longest wires, up to about 470 um between column 3
and the westernmost banks. Neither leg may take an extra register. A route
long enough to need one on the request leg would need one on the return leg
too, and a spanning load would then take 10 cycles. A repeated route on the
middle layers is estimated at 0.34 to 0.49 ps/um at SS, which gives 160 to
230 ps for 470 um. Of the 1,141 ps that a core cycle leaves after uncertainty,
about 900 ps then remain for the launching register, the FIFO write or return
mux and setup. Both legs close in one cycle with repeaters.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The clocks are listed below and carry these names in RTL, SDC and limits.

==============================  ================================================  ====================  =============
Clock                           Source                                            Period                Modes
==============================  ================================================  ====================  =============
``core_clk``                    input port                                        1.176 ns (850 MHz),   func, capture
                                                                                  10 ns in capture
``ctrl_clk``                    control clock gate on ``core_clk``, enabled by    2.352 ns (425 MHz)    func
                                ``ctrl_clk_en``
``test_clk``                    input port, asynchronous to ``core_clk``          2.5 ns (400 MHz)      shift
``shift_ph0`` to ``shift_ph3``  four phase clock gates on ``test_clk``, edges     10 ns, 2.5 ns apart   shift
                                {1 2 9}, {3 4 11}, {5 6 13} and {7 8 15}
==============================  ================================================  ====================  =============

Uncertainty is 35 ps for setup and 8 ps for hold on every clock in every mode.

The chip's clock generator drives ``ctrl_clk_en`` high in the core cycle
before each rising edge of its own 425 MHz control clock. The control clock
gate passes the next ``core_clk`` pulse, and ``ctrl_clk`` thus has its phase
given at the boundary. The control and core sides of ``pfc_ctrl`` exchange
data without a synchroniser for the same reason. In capture and shift
``test_mode`` holds the gate open, and the control block runs on the clock of
its quarter of the top.

``shift_ph<k>`` is high for half a ``test_clk`` period, starting 2.5k ns into
each 10 ns shift cycle.

5.2 Modes
---------

The three modes are set by two inputs as below.

========  =============  ===========  ========================================================
Mode      ``test_mode``  ``scan_en``  Register clock
========  =============  ===========  ========================================================
func      0              0            ``core_clk``, and ``ctrl_clk`` in the control block
capture   1              0            ``core_clk`` from the tester at 100 MHz
shift     1              1            ``shift_ph0`` to ``shift_ph3``, one for each region
========  =============  ===========  ========================================================

Every register sits behind exactly one clock mux, which ``scan_en`` switches
between its functional clock and the shift phase of its region. There are
thirteen muxes, one for each tile, one for each quarter of the top and one for
the control block after its clock gate. The tiles of column k (north and
south) and quarter k of the top take ``shift_ph<k>``. The register count of
each quarter is within 10% of the mean of the four. Each phase then clocks
about a quarter of the flip-flops, which cuts the peak current that the
tester must supply. The quarters hold the units below, and the reset
register at each tile's edge is in the quarter of the tile's column.

=======  =============================================================
Quarter  Registers of the top
=======  =============================================================
0        ingest, dispatcher control, crossbar column 0
1        dispatch and reorder table groups 0 and 1, program loader,
         crossbar column 1
2        dispatch and reorder table groups 2 and 3, crossbar column 2
3        reorder control, control block, core reset synchroniser,
         crossbar column 3
=======  =============================================================

5.3 Shift Phases
----------------

The four phase gates are enabled by a one-hot counter on ``test_clk``. The
counter is held at phase 0 while ``scan_en`` is low, and ``scan_en`` is ANDed
into each gate enable. Every shift burst therefore starts with phase 0, and no
partial pulse reaches a clock mux, as long as the tester shifts in whole
groups of four ``test_clk`` cycles and changes ``scan_en`` only while
``test_clk`` and ``core_clk`` are low. The tester rules are listed in the
Topsail-PFC Integration Notes, section 6.1.

5.4 Scan Chains
---------------

There are six scan chains, one for each ``scan_in`` and ``scan_out`` pair.
Each tile has three segments of equal length (``scan_in[2:0]``,
``scan_out[2:0]``), and each quarter of the top has six. A tile segment ends
in a lock-up latch on the tile clock, which covers the skew between the clock
tree of the tile and that of the top in the same phase. Chain c passes its
elements in the order below.

=====  ========================================================  =============
Order  Element of chain c                                        Clock
=====  ========================================================  =============
1      head flip-flop at ``scan_in[c]``                          ``shift_ph0``
2      segment c mod 3 of tile 3 (c below 3) or tile 7           ``shift_ph3``
3      segment c of quarter 3                                    ``shift_ph3``
4      segment c mod 3 of tile 2 or tile 6                       ``shift_ph2``
5      segment c of quarter 2                                    ``shift_ph2``
6      segment c mod 3 of tile 1 or tile 5                       ``shift_ph1``
7      segment c of quarter 1                                    ``shift_ph1``
8      segment c mod 3 of tile 0 or tile 4                       ``shift_ph0``
9      segment c of quarter 0                                    ``shift_ph0``
10     lock-up latch at ``scan_out[c]``                          ``shift_ph0``
=====  ========================================================  =============

Chains 0 to 2 pass the north tiles and chains 3 to 5 the south tiles. Every
chain holds four tile segments and four quarter segments, and the six chains
have the same length.

Phase 0 fires first in each shift cycle and phase 3 last. The chain runs from
each phase into the one that fires 2.5 ns before it, and from the head
flip-flop into phase 3, which fires 7.5 ns after it. Every crossing between
phases therefore has 7.5 ns for setup and a hold margin of about 2.5 ns. The
head flip-flop takes ``scan_in[c]`` on phase 0, and the first phase 3
flip-flop takes the same bit from it in the same shift cycle. The head thus
adds no shift cycle. The tail latch is transparent while ``shift_ph0`` is low.
Together they let clusters be joined in series, with ``scan_out[c]`` of one
cluster driving ``scan_in[c]`` of the next, without losing a bit. At both
levels a buffer between each tail latch and its ``scan_out`` port drives the
port. Both are added with the scan chains, before placement.

5.5 Clock Trees
---------------

Each level builds its clock trees in its own flow stage. The tile has one
clock, ``clk``, and 92 clock gates inferred by synthesis. Its tree is built
without the tree builder's delay insertion, which delayed the free registers
past the gated ones. Each branch, a clock gate with all the registers below it
or a leaf of free registers, is then measured at SS by the mean arrival of its
registers. Every branch that is early gets delay buffers until it meets the
latest: a gate ahead of its clock pin, so that its enable keeps its timing
against the gated registers, and a leaf behind a buffer that takes only its
registers. The tile's mean register arrival at SS is written beside its timing
views, where the top's balance reads it.

The top has one tree for each clock net, as listed below. A tile's mux is
placed beside the tile's clock pin, so the tile clock is one short wire.
Each quarter's mux is placed at the centre of its registers, and the control
mux at the centre of the control block. The control clock gate is placed at
the ``ctrl_clk_en`` pin, so that its enable is one short net, and its output
crosses to the control mux through a row of repeaters. The muxes and gates are held
in place while the trees are built: the tree builder otherwise copies a gate
for each group of its sinks that lies a long wire from the rest and gives the
copy no tree. The clock stage fails if any register, latch or SRAM clock pin
is left without a clock.

=====================  ==========================================================
Tree                   Sinks
=====================  ==========================================================
``core_clk`` trunk     functional inputs of the twelve tile and quarter muxes,
                       and the control clock gate
quarter k              registers of quarter k, and the clock pins of the SRAMs
                       of quarter k
control                registers of the control block
``test_clk``           phase counter and the four phase gates
``shift_ph<k>``        shift inputs of the muxes of quarter k and tiles k and k+4
=====================  ==========================================================

The SRAM clock pins are taken off the quarter nets before the trees are
built, and each is then joined to the register leaf of its quarter nearest to
it, so the SRAMs are clocked with the registers that they talk to. The
quarters, the control tree and the eight tiles (pin arrival plus the tile's
own latency) are balanced at SS by delay buffers at the functional input of
their muxes, up to the latest of the thirteen. The shift paths through the
muxes keep their own timing, since the tile segments end in lock-up latches
and the phases are 2.5 ns apart.

5.6 Resets
----------

``core_rst_n`` is synchronised on ``core_clk`` and ``ctrl_rst_n`` on
``ctrl_clk``, each by a two-stage synchroniser behind a wrapper. ASAP7 scan
flip-flops have no asynchronous reset, so every register uses a synchronous
reset. The synchronisers sample the reset ports like any other input, and a
reset takes effect only while its clock runs. What each reset clears, the port
behaviour during reset and the minimum lengths are given in the Topsail-PFC
Interface Specification, section 4.

The core reset reaches each tile through one register in the top at the tile
edge and one register inside the tile. The path across the boundary is then
timed from register to register like the data ports, and the tiles leave reset
two cycles after the top. No transfer reaches a tile in those two cycles,
because the first input of a tile is a program copy, which needs a packet to
arrive first.

The ingest source must be reset with the core domain and must start again with
a first beat. A packet cut by the reset gets no verdict, and later verdicts
stay matched to their packets (finding R14).

6 Ports
=======

6.1 Cluster Ports
-----------------

The ports of the cluster are summarised by interface below, and their signals
are listed in the Topsail-PFC Interface Specification, section 1. Each budget
is the specification's input and output delay, counted from the mean clock
arrival at the port registers, with a minimum of 0 ps.

==================  ================================================  ================  ======  ========  ===========
Interface           Ports                                             Clock             Edge    Budget    Left inside
==================  ================================================  ================  ======  ========  ===========
ingest              ``s_axis_*``                                      ``core_clk``      west    590 ps    551 ps
verdicts            ``m_verdict_*``                                   ``core_clk``      east    530 ps    611 ps
control             ``s_axil_*``                                      ``ctrl_clk``      south   940 ps    1,377 ps
control clock gate  ``ctrl_clk_en``                                   ``core_clk``      south   300 ps    841 ps
clocks and resets   ``core_clk``, ``core_rst_n``, ``ctrl_rst_n``                        south
test                ``test_clk``, ``test_mode``, ``scan_en``,         shift phases      south
                    ``scan_in``, ``scan_out``
==================  ================================================  ================  ======  ========  ===========

The time left inside the cluster is the clock period less 35 ps of setup
uncertainty and the budget, for example 1,176 - 35 - 590 = 551 ps for ingest.

6.2 Tile Ports
--------------

The tile ports lie on one long edge and are listed in the Topsail-PFC
Interface Specification, section 5. There are 223 signals with two engines a
tile and 227 with three. The data ports of the ``disp_``, ``pgm_``,
``ld_req_``, ``ld_rsp_`` and ``verdict_`` groups are registered on both sides
of the boundary, so each group adds one cycle in each direction.

``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered.
``scan_en`` at the tile is the same net that selects the clock mux of the
tile, and the mux and the scan enables switch together. ``rst_n`` is driven by
one register in the top and taken into one register in the tile.

7 Floorplan
===========

7.1 Tile
--------

The tile outline is set by its cell area, a utilization of 58% and an aspect
of 2 to 1. For N cells of mean area a at utilization u, the width is
W = sqrt(2 N a / u) and the height is W / 2. With the planned 26,000 cells and
a mean cell area of about 0.13 um\ :sup:`2`, the tile is about 108 x 54 um.
The flow sizes the outline from the synthesised cell area instead. With three
engines the tile is 121.4 x 60.5 um.

The tile routes signals on M1 to M6. Its pins lie on the south edge within the
middle 60% of its length. That is about 65 um, or about 290 nm of edge a pin.

7.2 Die
-------

The die is about 480 x 180 um. Four tiles and three 12 um channels take
4 x 108 + 3 x 12 = 468 um across. Two rows of 54 um and a 60 um spine take
168 um up, and a margin of about 6 um at each edge completes the outline.
The floorplan script derives the die from the tile's abstract in the same way.
With three engines a tile it is 533.5 x 192.8 um, and the TSV field moves
with the channel between columns 2 and 3 to x 380.2 to 420.2 um and y 86.3 to
126.3 um, against the north row.

Tiles 0 to 3 form the north row, placed R0, and tiles 4 to 7 the south row,
placed MX, so that the pins of both rows face the spine. Column k holds tiles
k and k+4, counted from the west. The top routes signals on M1 to M7.

7.3 Spine
---------

The spine runs the length of the die between the two rows. From west to east
it contains:

* the ingest writer, beside the ingest pins
* the four program memories, upright in mirrored pairs, 6 um below the north
  row
* the eight banks, upright (R0 and MY) with all pins on M4 at one side edge,
  in mirrored pairs whose pin edges face a shared gap of crossbar logic,
  centred in the spine and on the die, so that their read data leave the row
  at both ends
* the dispatch and control logic, with the control block near the south
  middle
* the TSV field, and the reorder stage beside the verdict pins

The tallest macro, a program memory at 42.0 um, leaves 18 um of the spine for
the buses that pass it, besides M6 over it. Between the banks and column 3,
the bank read data, the ingest write data and the verdicts make 1,200 to
1,550 nets cross any line across the spine, more than those 18 um and M6
carry; at the west end, where only the ingest write data and the traffic of
column 0 cross, about 1,100. The program memories therefore stand at the west
end. Tile 0's pins above them leave along the 6 um strip below the north row.

Standard-cell rows lie only in the spine and in the south channel of the
control pins, between tiles 5 and 6. Cells in the other channels or in the
margins round the rows would reach the spine only through a channel's mouth;
the channel between columns 2 and 3 of the north row ends on the TSV field.

7.4 TSV Field
-------------

The stacked capture-memory die connects through a 40 x 40 um TSV field at x
340 to 380 um and y 80 to 120 um. The field lies in the spine against the
north row, in line with the channel between columns 2 and 3. It holds no
cells, no metal below M8 and no bump. With the planned tile size, the pin
ranges of tiles 2 and 3 end about 7.6 um either side of it.

The buses of the spine pass the field in a strip of about 20 um along its
south side. About 540 signals cross there, on about 730 horizontal tracks of
M4 and M6. The return muxes of column 3 sit west of the field. Only the
selected 128 bits of read data for tiles 3 and 7 cross the strip, instead of
the 512 bits from the eight banks.

7.5 Pins
--------

The pins of the cluster are placed by side as below.

======  ====================================  ======  ========================================================
Side    Interfaces                            Pins    Place
======  ====================================  ======  ========================================================
west    ingest                                294     across the spine
east    verdicts                              34      across the spine
south   control, clocks, resets, test         129     at the middle channel, between columns 1 and 2
north   none                                  0
======  ====================================  ======  ========================================================

The south pins are the densest, 129 in about 12 um, and are spread over more
than one layer.

Each switching port has a buffer of its own placed at its pin, and the
constant response bits have their tie cell there, so that the wire across the
die is driven and repaired on the core side. Every net, into the tiles and
the memories too, is held to the cells' slew limit of 320 ps.

8 Power
=======

8.1 Grid
--------

VDD and VSS bumps alternate on a 50 um pitch over the die, in 11 columns
and 4 rows, except where a 16 um pad would reach the TSV field, which leaves
43 bumps (21 VDD, 22 VSS). Each bump has a supply pin on every M9 strap of
its net under the pad, and the sign-off's feed points are taken from those
pins. The grid is built on the layers below.

========  ======  ===============================  ===============================================
Level     Layer   Straps (width, pitch of a pair)  Role
========  ======  ===============================  ===============================================
cluster   M9      2 um, 6 um                       bump pins, mesh with M8
cluster   M8      2 um, 6 um                       mesh with M9 (2 um is M8's widest)
cluster   M7      0.544 um, 5.4 um                 joins M8 to the tile pins on M6 and to M6
cluster   M6      0.288 um, 5.4 um                 spine, channels and edges
cluster   M5      0.12 um, 2.7 um                  over the rails, and 0.216 um over the memories
cluster   M1, M2  rails                            standard-cell rows
tile      M6      0.288 um, 5.4 um                 power pins
tile      M5      0.12 um, 5.4 um                  over the rails
========  ======  ===============================  ===============================================

M8 and M9 carry no signals, so they are nearly solid. The current of a bump
(about 9 mA at the workload) then spreads with little loss, and most of the
drop that is left lies between M7 and the rails of the bank row, where the
power density is highest. M5 and M7 are therefore twice as dense as M6,
which carries the spine's east-west buses.

8.2 Static IR Drop
------------------

The specification limits static drop to 3% per rail at 1.25 times the power.
Because the drops of the two levels add, the limit is shared as 2.4% for the
top and 0.6% for the tile. The ``signoff`` command measures drop at the
sustained workload's own power, and drop scales with power, so its limits are
2.4 / 1.25 = 1.92% and 0.48%. A project script measures shift-mode drop
directly at 1.25 times shift power. The limits of each condition are listed
below.

==========================================  ======  ======  ================================
Condition                                   Top     Tile    Measured by
==========================================  ======  ======  ================================
sustained workload power                    1.92%   0.48%   ``signoff``
1.25 x shift power, half the flip-flops     2.4%    0.6%    project script
toggling
==========================================  ======  ======  ================================

The sustained workload is the testbench run of 64-byte packets with every
engine busy, and it supplies the switching activity. The macros count 1.5 mW
for each bank and 0.5 mW for each program memory. The drop figures rest on
these assumed macro powers and are estimates.

9 Targets
=========

The sign-off targets are listed below.

==================  ======================================================================  ==================================
Target              Limit                                                                   Measured by
==================  ======================================================================  ==================================
setup and hold      closed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in func, capture and  ``signoff``, flat timing by
                    shift, with 5% OCV, on both levels and flat across the hierarchy        project script
port budgets        section 6.1                                                             ``signoff``
SLVT cells          at most 32% of the cells of each level                                  project script
load latency        ``FIGURE load_latency_cycles`` at most 9                                testbench, latency run
throughput          ``FIGURE cycles_per_packet`` x ``FIGURE engines`` at most 80            testbench, workload run
static IR drop      section 8.2                                                             ``signoff``, shift mode by project
                                                                                            script
scan chains         lengths within 5%, and the final netlist shifts through every chain     project scripts
                    with the phases as built
reset               no control output unknown after reset in a four-state simulation        project script
==================  ======================================================================  ==================================

``FIGURE engines`` is the total engine count of the cluster, 8 x
``ENGINES_PER_TILE``. The measured figures are kept in the README and in the
run records under ``runs/``. Figures that depend on the SRAM abstracts, such
as the bank read in load cycle 3 and the macro power in the IR analysis, are
marked there as estimates.
