..
   =============================================================================
   design_review.rst
   Faults found in the architecture, their fixes and runs
   =============================================================================

#########################
Topsail-PFC Design Review
#########################

The architecture of Topsail-PFC was reviewed before design work by working
concrete cases through it step by step and recomputing its budgets. Findings
R1 to R11 come from that review and R12 to R14 from a second review of the
architecture. Each fault was shown with a failing case and fixed in the
Topsail-PFC Specification or the Topsail-PFC Interface Specification, and no
requirement was eased.

1 Findings
==========

The findings are listed below with the run that covers each. Names in code
type, such as ``workload``, are runs of the testbench.

===  ========  ==================================================  ==============================================  ==========================
ID   Severity  Failing case                                        Fix                                             Covered by
===  ========  ==================================================  ==============================================  ==========================
R1   serious   With one class of 20-instruction filters with four  A program is copied into every idle tile while  ``workload`` and
               loads, the first packet copied the program into     all tiles holding it are busy, and one copy     ``classes`` runs
               one tile and no later packet caused a copy. Two     fills several tiles. The last copy that a
               engines served the stream at about 27 cycles a      waiting packet needs is kept (narrowed by
               packet, a product of 432 against 80.                R12).
R2   serious   Tiles 0 and 1 load word 3 (bank 3) together, and    Each tile has a FIFO of 2 x                     ``contention`` run,
               the spanning load of tile 0 sent its second word a  ``ENGINES_PER_TILE`` requests beside the        checked against the
               cycle later. The single request register beside     banks. Only its head bids, a tile gets one      reference model under a
               the column still held the losing request,           grant a cycle, and its words return in issue    watchdog
               ``ld_req_*`` had no ready, and one request was      order.
               dropped. Its engine waited for ever, the reorder
               head blocked and ingest stopped.
R3   serious   A program rewrite takes 64 AXI4-Lite writes. After  A program is written only while no class maps   ``rewrite`` run, with
               the first, the tile copies were invalid and the     to it and its use count is zero, and the class  remaps and rewrites under
               next packet got a copy of mixed old and new words,  is then remapped. Use counts are readable,      traffic and a write during
               down to one instruction with a new low half and an  each instruction is stored whole, and a write   a copy
               old high half. A copy in flight could also end      invalidates every copy of the program in the
               valid with a stale word.                            same cycle, including one in flight.
R4   serious   With ``core_rst_n`` low and ``ctrl_rst_n`` high,    The AXI4-Lite ready outputs stay low while      ``reset_core`` and
               the control block accepted a class map write whose  either reset is active, and fall before the     ``reset_ctrl`` runs, with
               target was held in reset. The write was lost or     core side enters reset. A write                 an access in each cycle of
               ``bvalid`` never rose.                              accepted before the core reset is held until    the hand-off and in the
                                                                   the core side takes it, and the staging         first cycle after the
                                                                   register that it stores from is kept.           reset; ``reset_ready`` and
                                                                                                                   ``reset_staging`` runs
R5   moderate  With eight classes in random order, a full tile     The oldest packet of an 8-entry dispatch        ``classes`` run, which
               for the head packet stalled every other packet.     window that has a free engine is dispatched,    reports its cycles a
               The cluster took 7.5 cycles a packet, below the     and the reorder stage restores the order.       packet
               64-byte rate of a 100GbE port.
R6   moderate  One length capped at 128 served two uses. A         ``disp_*`` carries the 16-bit wire length.      ``isa`` run with long and
               1500-byte packet returned 128 to ``ld #len``, and   Loads are bounded by the wire length capped at  jumbo packets
               an uncapped length let ``ldh [200]`` read the next  128, and ``ld #len`` returns the full length.
               slot.
R7   moderate  The engine count in the throughput limit was not    ``FIGURE engines`` is the total of the          ``workload`` run (``FIGURE
               defined. Printing ``ENGINES_PER_TILE`` would let    cluster, 8 x ``ENGINES_PER_TILE``.              engines``)
               27 cycles a packet pass as 54.
R8   moderate  A spare latency cycle was claimed for the long      The claim is withdrawn. Both legs close in one  placed timing report of
               wires of column 3. A route that needs a register    cycle with repeaters (Topsail-PFC               the column 3 request and
               on the request leg needs one on the return leg      Specification, section 4).                      return paths, and the
               too, and a spanning load would then take 10                                                         ``latency`` run
               cycles.
R9   moderate  ``scan_en`` was registered at the tile boundary.    ``clk``, ``scan_en``, ``scan_in`` and           capture and shift
               The tile clock mux switched at once while the scan  ``scan_out`` cross the boundary unregistered,   simulation of the final
               enables followed two cycles later. The first phase  and ``scan_en`` is one net for the mux select   netlists, planned with
               pulses loaded functional data over the captured     and the tile. ``rst_n`` has one register on     scan insertion
               response, and the capture pulse shifted instead of  each side.
               capturing.
R10  moderate  The phase counter had no start state. Starting at   The counter is held at phase 0 while            four-state shift
               phase 1 it fired phases 1, 2, 3 and 0 and lost a    ``scan_en`` is low, and ``scan_en`` gates the   simulation of the final
               bit at the crossing from phase 1 to phase 0. In a   phase enables. The tester shifts in groups of   netlist, planned with scan
               four-state simulation the counter stayed unknown.   four ``test_clk`` cycles and changes            insertion
                                                                   ``scan_en`` only with the clocks low.
R11  moderate  In clusters joined in series, the last flip-flop    Each chain starts with a head flip-flop on      shift simulation of two
               of one (phase 0) fed the first of the next (phase   ``shift_ph0`` and ends in a lock-up latch on    final netlists joined in
               3), which took the bit 7.5 ns after it had moved.   ``shift_ph0``.                                  series, planned with scan
               Sixteen stages shifted in 15 cycles while timing                                                    insertion
               analysis passed.
R12  serious   Tiles 0 to 7 held programs P0 to P7 with long       A program is protected in its last tile only    ``window_deadlock`` run
               filters. Class 0 was remapped to P8, and eight P8   while a packet inside the dispatch window
               packets arrived, followed by one packet of each of  needs it.
               P0 to P7. Each tile then held the last copy of a
               program that a packet behind the window needed, P8
               could never be copied, and dispatch stopped.
R13  moderate  A packet of a rare class whose program no tile      A tile is reserved for the missing program of   ``rare_class`` run
               held waited while packets of common classes kept    the oldest window packet. It takes no new
               every tile busy. Its verdict held back every slot   packet and receives the copy as soon as its
               behind it, and its program was copied only after    engines are idle.
               all 64 slots were full and a tile had drained.
               Ingest stopped for at least 86 cycles, a filter
               run of 54 and a copy of 32.
R14  serious   A core reset in the middle of a packet left the     The ingest source is reset with the core        ``reset_core`` run
               ingest source to continue the cut packet. The       domain, abandons the cut packet and starts
               cluster took its remaining beats as a new packet,   again with a first beat. The cut packet gets
               and every later verdict was shifted by one.         no verdict (Topsail-PFC Interface
                                                                   Specification, section 4.1).
===  ========  ==================================================  ==============================================  ==========================

The shift and capture simulations of R9 to R11 (``verify/``) run on a single
cluster and on two clusters joined in series, and pass on the placed,
scan-inserted netlists. They have not yet run on the final netlists, since
the cluster is not routed. The column 3 legs of R8 close at placement with
more than 400 ps of slack (``scripts/``); the routed figure is open.

After the first full pass, the order of the spine of the Topsail-PFC
Specification, section 7.3, was changed: the program memories moved to the
west end and standard-cell rows now lie only in the spine and the control
pins' channel, since the plan's order left the cluster unroutable (the run record
Spine Floorplan Trials). This change has not had a second review.

2 Checked and Found Sound
=========================

The review worked through the following parts of the architecture and found no
fault:

* the slot to bank mapping, the beat writes and the two banks of a spanning
  load
* the load latency of 7 and 8 cycles and the dual-read jump
* slot release after the verdict is taken
* the cell totals of the tile, the top and the cluster
* the tile, die and TSV field geometry, with the tile pins clear of the field
* the macro heights against the spine and the pin counts against the edges
* the port budgets left inside the cluster
* the setup and hold margins of the shift phase crossings
* the equal chain lengths
* the split of the IR drop limit between the levels

Whether the IR limits can be met is known only from the grid analysis of the
first full pass.
