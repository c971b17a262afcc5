..
   =============================================================================
   interface.rst
   Ports, registers and behaviour at the cluster boundary
   =============================================================================

###################################
Topsail-PFC Interface Specification
###################################

This document gives what is seen at the ports and registers of ``pfc_cluster``
and ``pfc_tile``, fully enough to verify the design from. The architecture,
floorplan and clocking are in the Topsail-PFC Specification.

1 Cluster Ports
===============

1.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports are listed below. Both resets are active low
and asynchronous at the port.

=================  =====  =====  ===========================================================
Port               Dir    Width  Function
=================  =====  =====  ===========================================================
``core_clk``       in     1      core clock, 850 MHz (1.176 ns) in func, 100 MHz in capture
``ctrl_clk_en``    in     1      enable of the control clock gate, high in the core cycle
                                 before each control clock edge
``core_rst_n``     in     1      core domain reset
``ctrl_rst_n``     in     1      control domain reset
``test_clk``       in     1      scan shift clock, 400 MHz, asynchronous to ``core_clk``
``test_mode``      in     1      high in capture and shift
``scan_en``        in     1      high in shift; selects the shift phase clocks
``scan_in``        in     6      scan chain inputs
``scan_out``       out    6      scan chain outputs, low in the RTL until scan insertion
=================  =====  =====  ===========================================================

The control clock ``ctrl_clk`` is made inside the cluster by a clock gate on
``core_clk``. Its rising edges are the ``core_clk`` rising edges that follow a
core cycle in which ``ctrl_clk_en`` was high. In func mode the source drives
``ctrl_clk_en`` high in every other core cycle, so ``ctrl_clk`` runs at 425 MHz
with a fixed phase. ``ctrl_clk_en`` must come from a ``core_clk`` register with
no logic after it, so that it settles early in the cycle before the edge that
it enables. In capture and shift ``test_mode`` holds the gate open.

1.2 Ingest Stream
-----------------

The ingest stream is an AXI4-Stream slave on ``core_clk``.

==================  =====  =====  =================================================
Port                Dir    Width  Function
==================  =====  =====  =================================================
``s_axis_tvalid``   in     1      beat valid
``s_axis_tready``   out    1      beat accepted when high with ``tvalid``
``s_axis_tdata``    in     256    packet bytes, byte 0 of the beat in bits 7:0
``s_axis_tkeep``    in     32     byte enables of the beat
``s_axis_tlast``    in     1      last beat of the packet
``s_axis_tuser``    in     3      filter class, taken from the first beat
==================  =====  =====  =================================================

Beat k of a packet (k from 0) carries packet bytes 32k to 32k+31, with byte
32k+j in ``tdata[8j+7:8j]``. Only the first four beats (128 bytes) are stored.
Later beats are accepted and counted but not stored. The wire length of a
packet is the sum of the set ``tkeep`` bits over all its beats, saturated at
65,535. ``tkeep`` must be all ones on every beat but the last, and contiguous
from bit 0 on the last, which may also be all zero. An empty last beat ends
the packet and adds no byte, and a packet of one empty beat has wire length 0,
so every load of its filter fails. Bytes with ``tkeep`` low are stored as
they arrive, and no load reaches them, because loads are bounded by the wire
length.

A packet takes a free slot at its first beat. ``s_axis_tready`` is low before a
first beat while no slot is free, and high within a packet. Slots are freed as
verdicts leave, so ``tready`` stays low at most until a verdict is taken. A
first beat can be accepted from the third ``core_clk`` edge after the verdict
that frees a slot is taken.
The program of a packet is read from the class map in the cycle its last beat
is accepted, so a remap takes effect at a packet boundary.

1.3 Verdict Stream
------------------

The verdict stream is an AXI4-Stream master on ``core_clk``.

=====================  =====  =====  ===============================================
Port                   Dir    Width  Function
=====================  =====  =====  ===============================================
``m_verdict_tvalid``   out    1      verdict valid
``m_verdict_tready``   in     1      verdict taken when high with ``tvalid``
``m_verdict_tdata``    out    32     verdict value
=====================  =====  =====  ===============================================

Exactly one verdict leaves for every packet whose last beat was accepted, in
the order of the last beats, unless a core reset intervenes (section 4). A
verdict carries no packet identifier. ``tvalid`` and ``tdata`` hold until the
verdict is taken.

1.4 AXI4-Lite Control
---------------------

The control port is an AXI4-Lite slave on ``ctrl_clk``, with a 14-bit byte
address and 32-bit data. Protection signals are not used.

=====================  =====  =====  ======================================
Port                   Dir    Width  Function
=====================  =====  =====  ======================================
``s_axil_awvalid``     in     1      write address valid
``s_axil_awready``     out    1      write address ready
``s_axil_awaddr``      in     14     write byte address
``s_axil_wvalid``      in     1      write data valid
``s_axil_wready``      out    1      write data ready
``s_axil_wdata``       in     32     write data
``s_axil_wstrb``       in     4      write byte strobes
``s_axil_bvalid``      out    1      write response valid
``s_axil_bready``      in     1      write response ready
``s_axil_bresp``       out    2      write response
``s_axil_arvalid``     in     1      read address valid
``s_axil_arready``     out    1      read address ready
``s_axil_araddr``      in     14     read byte address
``s_axil_rvalid``      out    1      read data valid
``s_axil_rready``      in     1      read data ready
``s_axil_rdata``       out    32     read data
``s_axil_rresp``       out    2      read response
=====================  =====  =====  ======================================

The slave handles one transaction at a time. ``awready`` and ``wready`` may
rise independently, and a write is carried out once both its address and its
data are taken. When a write and a read are both waiting, the write goes
first. The two low address bits are ignored. A write whose ``wstrb`` is not
all ones changes nothing and is answered with SLVERR. Every access is carried
out in the core domain, and its response follows once it is complete. The
response is OKAY unless the register table below says otherwise.

2 Registers
===========

2.1 Register Map
----------------

The registers are listed below. Addresses are byte offsets. An address not in
the table reads as zero with SLVERR, and a write to it changes nothing and is
answered with SLVERR. A write to a read-only register changes nothing and is
answered with SLVERR. The reset values apply after a core reset.

=================  =========================  ======  ==================  ===================================================
Offset             Name                       Access  Reset               Fields
=================  =========================  ======  ==================  ===================================================
0x0000             ``ID``                     RO      0x50464331          identifier
0x0004             ``CONFIG``                 RO      see fields          7:0 tiles (8), 15:8 engines per tile, 23:16 slots
                                                                          (64), 31:24 programs (32)
0x0008             ``STATUS``                 RO      0x00000040          6:0 free slots, 14:8 packets waiting for dispatch,
                                                                          16 program copy in progress
0x0010 + 4c        ``CLASS_MAP[c]``, c 0..7   RW      c                   4:0 program number of class c
0x0040             ``PACKET_COUNT``           RO      0                   packets whose last beat was accepted, modulo 2^32
0x0044             ``VERDICT_COUNT``          RO      0                   verdicts taken, modulo 2^32
0x0080 + 4p        ``USE_COUNT[p]``, p 0..31  RO      0                   6:0 packets of program p queued or running
0x0100 + 4t        ``TILE_STATE[t]``, t 0..7  RO      0                   4:0 program held, 8 copy valid, 9 copy in
                                                                          progress, 16+e engine e busy
0x2000 + 256p +    ``PROGRAM[p][i]``          RW      not reset           instruction i of program p, low (h 0) or high
8i + 4h                                                                   (h 1) half
=================  =========================  ======  ==================  ===================================================

Bits not named in a field read as zero and are ignored on a write.

2.2 Program Window
------------------

A 64-bit instruction is written in two accesses: the low half (h 0) first,
then the high half (h 1). The low half is held in a staging register, and the
high-half write stores both halves into the program memory in one cycle. The
staging register keeps its value until the next low-half write, across
high-half writes and both resets. A read returns the stored half. Programs
are not cleared by either reset.

A program may be written only while no class maps to it and its use count is
zero. A high-half write to any other program changes nothing and is answered
with SLVERR. A low-half write is always taken into the staging register.
To change the program of a class, software writes the new program into an
unmapped program with a zero use count and then remaps the class.

A high-half write that stores an instruction also invalidates every tile
copy of that program in the same cycle, and a copy of that program that is in
progress ends invalid. The next packet of that program therefore gets a fresh
copy.

3 Packet Processing
===================

3.1 Slots and Ordering
----------------------

Up to 64 packets are held, one a slot. A packet is queued for dispatch when
its last beat is accepted, and its use count rises then. Each packet is
filtered once by one engine of a tile that holds a valid copy of its
program. Which tile and engine take a packet, and the order in which packets
are dispatched, are free, except for the guarantees of section 3.3. The
verdicts leave in the order in which the packets' last beats were accepted. A
packet's use count falls when its filter ends, and its slot is freed when its
verdict is taken.

3.2 Filter Machine
------------------

Each engine is a classic BPF machine with a 32-bit accumulator A, a 32-bit
index register X and sixteen 32-bit scratch words M[0] to M[15]. At the start
of every packet A, X and M are zero and the program counter is 0. Programs are
32 instructions long. An instruction is 64 bits: bits 63:48 hold the opcode,
47:40 the jump offset jt, 39:32 the jump offset jf and 31:0 the constant k.

Packet bytes are numbered from 0 in the order they arrive. A load of n bytes
(n is 4, 2 or 1) at offset o reads bytes o to o+n-1 in network order, with
byte o the most significant. The slice length is the wire length capped at
128. A load succeeds only when o + n is at most the slice length. A load
that fails ends the filter with verdict zero. For the indexed modes,
o = (X + k) mod 2^32, and o + n is compared without overflow.

The opcodes below are executed. Every other opcode ends the filter with
verdict zero.

=======================  ==========================  =========================================
Opcodes                  Instruction                 Action
=======================  ==========================  =========================================
0x20, 0x28, 0x30         ``ld``, ``ldh``, ``ldb``    A = packet bytes at k, 4, 2 or 1 bytes
                         ``[k]``
0x40, 0x48, 0x50         ``ld``, ``ldh``, ``ldb``    A = packet bytes at X + k
                         ``[x+k]``
0x00                     ``ld #k``                   A = k
0x80                     ``ld #len``                 A = wire length (not capped)
0x60                     ``ld M[k]``                 A = M[k]
0x01, 0x81, 0x61         ``ldx #k``, ``#len``,       X = k, wire length, M[k]
                         ``M[k]``
0xb1                     ``ldxb 4*([k]&0xf)``        X = 4 x (packet byte at k AND 0xf)
0x02, 0x03               ``st M[k]``, ``stx M[k]``   M[k] = A, M[k] = X
0x04, 0x0c               ``add``                     A = A + k, A + X, modulo 2^32
0x14, 0x1c               ``sub``                     A = A - k, A - X, modulo 2^32
0x44, 0x4c               ``or``                      A = A OR k, A OR X
0x54, 0x5c               ``and``                     A = A AND k, A AND X
0xa4, 0xac               ``xor``                     A = A XOR k, A XOR X
0x64, 0x6c               ``lsh``                     A = A shifted left by k, X; 0 when the
                                                     amount is 32 or more
0x74, 0x7c               ``rsh``                     A = A shifted right (logical) by k, X; 0
                                                     when the amount is 32 or more
0x84                     ``neg``                     A = -A modulo 2^32
0x05                     ``ja``                      pc = pc + 1 + k
0x15, 0x1d               ``jeq``                     pc = pc + 1 + (A == k or X ? jt : jf)
0x25, 0x2d               ``jgt``                     as jeq, with A > k or X (unsigned)
0x35, 0x3d               ``jge``                     as jeq, with A >= k or X (unsigned)
0x45, 0x4d               ``jset``                    as jeq, with (A AND k or X) != 0
0x06, 0x0e, 0x16         ``ret``                     verdict k, X or A; the filter ends
0x07, 0x87               ``tax``, ``txa``            X = A, A = X
=======================  ==========================  =========================================

The filter ends with verdict zero in these cases:

* a load that fails the slice check;
* ``ld M[k]``, ``ldx M[k]``, ``st`` or ``stx`` with k of 16 or more;
* multiply (0x24, 0x2c), divide (0x34, 0x3c) and modulo (0x94, 0x9c), and
  every opcode not in the table;
* a jump whose chosen target, computed without overflow, is 32 or more. The
  chosen target is pc + 1 + k for ``ja``, and otherwise pc + 1 + jt or
  pc + 1 + jf as the comparison selects. A target that is not chosen is not
  checked;
* falling off the end, that is, any instruction at 31 other than a jump or a
  return.

Jumps only go forward, because their offsets are unsigned.

3.3 Dispatch and Program Copies
-------------------------------

The eight oldest packets that are waiting for dispatch form the dispatch
window. In each cycle the oldest packet of the window whose program has a free
engine in a tile holding a valid copy is dispatched, at most one a cycle.

A program is copied from the program memory into tiles whose engines are all
idle. A copy takes 32 instructions in 32 cycles over a bus shared by all tiles,
and fills every tile that it targets at once. Copies follow these rules:

1. When every tile that holds the program of a window packet is busy, the
   program is copied into each idle tile whose program no window packet
   needs, provided that the tile holds no valid program, or another tile
   holds its program with an engine running, or it has been idle for the
   last 64 cycles while no window packet needed its program. With one class,
   every tile therefore comes to hold that class's program. The 64-cycle age
   keeps a tile whose program leaves the window only briefly, as it does
   under mixed classes, from being overwritten and copied back.
2. When the program of the oldest window packet is held by no tile, one tile
   is reserved for it. The reserved tile is an idle one if possible, and is
   chosen among tiles whose program no window packet needs or that hold a
   program another tile also holds. Such a tile always exists, because the
   seven other window packets need at most seven programs. The reserved tile
   takes no new packet, its program is copied once its engines are idle, and
   the oldest packet is dispatched there first.
3. A program that a window packet needs is never overwritten in its last
   tile. Packets behind the window protect nothing, so a window that needs a
   missing program can always obtain it.

These rules guarantee progress: every queued packet is dispatched within a
bounded time, whatever the mix of classes, as long as verdicts are taken.

3.4 Load Timing
---------------

An engine runs one instruction a cycle, including taken jumps. A packet load
stalls its engine. Counted from the cycle in which the load is issued
(cycle 0), the data is written into A or X in cycle 6 and the next instruction
runs in cycle 7, so an uncontended load takes 7 cycles where ``ld #k`` takes
1. A load that spans two 64-bit words issues its second word one cycle later
and takes 8. Loads from several tiles to one bank are served one a cycle in
round-robin order, and each tile's loads return in issue order.

The load latency is measured at the ports as 1 plus the rise in verdict
latency when one ``ld #k`` of a filter is replaced by an uncontended one-word
packet load. The specification's limit is 9 cycles.

4 Resets
========

4.1 Behaviour
-------------

Each reset port passes through a two-stage synchroniser in its own domain.
The control synchroniser feeds the control block directly. The core
synchroniser feeds one register stage in the top, two into the tiles and
two into the core side of the control block. The
table below gives, on the domain's own clock, the edge at which the reset
takes effect after the port falls and the edge from which the registers run
again after it rises.

==========================  =============  =====================  =====================
Registers                   Clock          Reset from edge        Running from edge
==========================  =============  =====================  =====================
control block               ``ctrl_clk``   3 after the fall       3 after the rise
core domain, top            ``core_clk``   4 after the fall       4 after the rise
control block, core side    ``core_clk``   5 after the fall       5 after the rise
core domain, tiles          ``core_clk``   5 after the fall       5 after the rise
==========================  =============  =====================  =====================

The table below gives what each reset clears.

======================  ===========================================================
Reset                   Clears
======================  ===========================================================
``core_rst_n`` alone    ingest, slots, dispatch queue and window, tile copies and
                        engines, loads in flight, verdict order, class map, use
                        counts and counters. Programs in the program memory and the
                        staging register are kept. Every packet that has not had
                        its verdict taken is dropped and gets no verdict.
``ctrl_rst_n`` alone    the AXI4-Lite slave and no other register. A transaction
                        that has not completed gets no response. Whether an access
                        taken by the core side before the reset takes effect is not
                        defined. Packet processing is not affected.
both                    both of the above
======================  ===========================================================

From the fourth ``core_clk`` edge after ``core_rst_n`` falls,
``s_axis_tready`` and ``m_verdict_tvalid`` are low, so no beat is accepted and
a verdict that waits is withdrawn. A first beat can be accepted again from the
fifth edge after the port rises. A verdict taken, or a first beat accepted, at
the first three edges after the fall belongs to a packet from before the
reset, and such a first beat starts a packet that the reset cuts. The
AXI4-Lite ready outputs fall at the first ``ctrl_clk`` edge from the third
``core_clk`` edge after ``core_rst_n`` falls, so no request is accepted from
the fifth edge on. While either domain is in reset, ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are low, and while the control domain
is in reset ``s_axil_bvalid`` and ``s_axil_rvalid`` are low too. An AXI4-Lite
access taken before a core reset is held in the control block and carried out
once the core domain leaves reset, and its response follows then.

The ingest source must be reset together with the core domain. During the
reset it abandons any packet that it has started, and afterwards it begins
with the first beat of a packet. A cut packet gets no verdict, and the first
verdict after the reset belongs to the first packet whose first beat is
accepted after it. Equally, the verdict sink discards nothing, since no
verdict is offered during the reset.

4.2 Minimum Length
------------------

``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles, and
``ctrl_rst_n`` for at least 8 ``core_clk`` cycles in which ``ctrl_clk_en``
toggles, that is, 4 ``ctrl_clk`` edges. The synchroniser can lose one cycle
of a pulse to metastability, so every register then sees the reset for at
least 7 cycles, which covers the deepest pipeline it clears (the 6-cycle load
path from a tile request to its return register). The control-to-core
hand-off completes within two ``ctrl_clk`` cycles, which the four edges of the
control reset cover.

Ports accept transfers again at most 8 ``core_clk`` cycles after the reset
port rises.

5 Tile Ports
============

``pfc_tile`` is hardened once and placed eight times. Its ports lie on one long
edge. All are on ``clk``. The data ports of each group are registered on both
sides of the boundary, so each group adds one cycle in each direction.

======================  =====  ============  =============================================
Port                    Dir    Width         Function
======================  =====  ============  =============================================
``clk``                 in     1             tile clock, after the tile's clock mux
``rst_n``               in     1             synchronous reset, from one register in the top
``scan_en``             in     1             scan enable, the net that selects the clock mux
``scan_in``             in     3             scan segment inputs
``scan_out``            out    3             scan segment outputs
``disp_valid``          in     1             a packet is dispatched to an engine
``disp_engine``         in     ENGINE_W      engine number
``disp_slot``           in     6             slot of the packet
``disp_len``            in     16            wire length of the packet
``pgm_we``              in     1             program store write
``pgm_addr``            in     5             instruction number
``pgm_data``            in     64            instruction
``ld_req_valid``        out    1             load request
``ld_req_slot``         out    6             slot
``ld_req_word``         out    4             64-bit word of the slot, 0 to 15
``ld_req_tag``          out    ENGINE_W + 1  engine number, and bit 0 high for the second
                                             word of a spanning load
``ld_rsp_valid``        in     1             load data
``ld_rsp_data``         in     64            the word, packet byte 8w+j in bits 8j+7:8j
``ld_rsp_tag``          in     ENGINE_W + 1  the request's tag
``verdict_valid``       out    1             an engine has finished
``verdict_engine``      out    ENGINE_W      engine number
``verdict_slot``        out    6             slot of the packet
``verdict_value``       out    32            verdict
======================  =====  ============  =============================================

ENGINE_W is 1 for one or two engines per tile and 2 for three.

The top dispatches only to an idle engine of a tile that holds a valid copy,
and writes the program store only while every engine of the tile is idle. A
tile sends at most one load request and one verdict a cycle. An engine whose
verdict cannot leave in the cycle it finishes holds it until it does. The top
returns the words of a tile's requests in issue order, at most one a cycle,
and needs no ready because each engine has at most two words outstanding.
