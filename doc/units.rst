..
   =============================================================================
   units.rst
   Unit boundaries inside pfc_cluster and pfc_tile
   =============================================================================

###########################
Topsail-PFC Unit Interfaces
###########################

The cluster is built from the units below. Each unit is one module in one file
under ``rtl/``. Signal names are given as in the RTL. Per-tile and per-bank
signals are packed vectors, element t in bits ``[W*t +: W]``. In the tables
EPT stands for ``ENGINES_PER_TILE`` and EW for ``ENGINE_W``. All registers
use synchronous, active-low resets named ``rst_n``. Widths come from
``pfc_pkg``.

1 Cluster Units
===============

1.1 Clocks
----------

Every register of the top is clocked by one of four quarter clocks
``clk_q[3:0]`` or by the control clock. Each is the output of a clock mux that
selects ``core_clk`` (or the gated control clock) in func and capture, and
``shift_ph<k>`` in shift. A unit with one ``clk`` port sits in one quarter.
The large arrays have a clock port for each group of 16 slots, so that the
quarters can be balanced by register count. Which quarter feeds which port is
chosen in ``pfc_cluster``.

The core reset leaves its synchroniser through one register for each unit
(each crossbar column has its own) and one for each output that it gates
(``s_axis_tready``, ``m_verdict_tvalid``), each on the quarter clock of what it
resets. All of them take the synchroniser's output on the same edge, so every
unit and gate enters and leaves reset in the same cycle; each reset net stays
within its unit, and a gated port's path starts beside the port. The core
side of ``pfc_ctrl`` takes its reset through a second register, one edge
later.

The free pulse ``engine_free_*`` crosses the die from ``pfc_reorder`` at the
east end to ``pfc_dispatch`` at the west end through one register stage in
``pfc_cluster``, so the dispatcher sees it one cycle after the reorder stage
sends it. An engine stays busy one cycle longer, and every bound that rests on
an engine being busy until its pulse still holds.

1.2 pfc_ingest
--------------

=====================  =====  ==========  ==============================================
Signal                 Dir    Width       Function
=====================  =====  ==========  ==============================================
``clk``, ``rst_n``     in     1           quarter clock, core reset
``port_rst_n``         in     1           core reset of the ``s_axis_tready`` gate
``s_axis_*``           --     --          the cluster's ingest ports
``class_map``          in     8 x 5       program number of each class
``release_valid``      in     1           a slot is freed (verdict taken)
``release_slot``       in     6           the slot
``bank_wen``           out    8           bank write enables
``bank_waddr``         out    7           write address, shared by the written banks
``bank_wdata``         out    8 x 64      write data by bank
``arrival_valid``      out    1           a packet's last beat was accepted (one pulse)
``arrival_slot``       out    6           its slot
``arrival_len``        out    16          its wire length, saturated
``arrival_prog``       out    5           its program, from the class map at the last beat
``free_count``         out    7           free slots, for ``STATUS``
=====================  =====  ==========  ==============================================

The free slots are a 64-bit map, all set by reset. Beat k of the packet in
slot s writes words 4k to 4k+3, word w to bank (w mod 8) at address 2s + (w
div 8). ``bank_*`` outputs are registered. ``arrival_*`` may follow the last
beat by a fixed number of cycles.

1.3 pfc_bank_ram
----------------

Wrapper of one ``fakeregfile_128x64`` (write port for ingest, read port for the
crossbar; both port clocks are ``clk``). Chip enables (``wen_in``, ``ren_in``)
are held low while ``scan_en`` is high. ``wmask_in`` is all ones.

=============  =====  =====  ==========================================
Signal         Dir    Width  Function
=============  =====  =====  ==========================================
``clk``        in     1      clock of both ports
``scan_en``    in     1      holds the enables low
``wen``        in     1      write
``waddr``      in     7      write address
``wdata``      in     64     write data
``ren``        in     1      read
``raddr``      in     7      read address
``rdata``      out    64     read data, the cycle after ``ren``
=============  =====  =====  ==========================================

1.4 pfc_xbar
------------

=====================  =====  ===============  ===================================================
Signal                 Dir    Width            Function
=====================  =====  ===============  ===================================================
``clk_col``            in     4                quarter clock of each column k: tiles k and k+4,
                                               banks 2k and 2k+1
``rst_n``              in     4                core reset of each column
``req_valid``          in     8                tile load requests, straight from the tiles'
                                               output registers
``req_slot``           in     8 x 6
``req_word``           in     8 x 4
``req_tag``            in     8 x LD_TAG_W
``bank_ren``           out    8                bank read enables
``bank_raddr``         out    8 x 7            read address 2 x slot + word div 8
``bank_rdata``         in     8 x 64           bank read data
``rsp_valid``          out    8                load data to the tiles, registered
``rsp_data``           out    8 x 64
``rsp_tag``            out    8 x LD_TAG_W
=====================  =====  ===============  ===================================================

Each tile has a FIFO of 2 x ``ENGINES_PER_TILE`` requests, written in the
cycle after the tile's request register (cycle 1). Only the head bids, to
bank (word mod 8), in cycle 2. Each bank grants one head a cycle, round robin
over the tiles, and its read address goes to the macro in that cycle. The
macro's data is registered beside the bank in cycle 3, and each tile's 8:1
return mux feeds a register beside the tile's column in cycle 4.

1.5 pfc_dispatch
----------------

=========================  =====  ==========  ===================================================
Signal                     Dir    Width       Function
=========================  =====  ==========  ===================================================
``clk``, ``rst_n``         in     1           quarter clock, core reset
``clk_table``              in     4           clocks of the length table, group g holds slots
                                              16g to 16g+15
``arrival_valid``          in     1           from ``pfc_ingest``
``arrival_slot``           in     6
``arrival_len``            in     16
``arrival_prog``           in     5
``engine_free_valid``      in     1           an engine's verdict has entered the reorder table
``engine_free_tile``       in     3
``engine_free_engine``     in     ENGINE_W
``disp_valid``             out    8           dispatch, one tile at most, registered
``disp_engine``            out    ENGINE_W    shared by the tiles, registered
``disp_slot``              out    6
``disp_len``               out    16
``copy_start``             out    1           start a copy (one pulse)
``copy_prog``              out    5           program to copy
``copy_tiles``             out    8           target tiles
``copy_done``              in     1           the last word has been written into the tiles
``commit_valid``           in     1           a program memory write in this cycle
``commit_prog``            in     5           its program
``use_count``              out    32 x 7      per program, queued and running packets
``queued``                 out    7           packets waiting for dispatch
``copy_busy``              out    1           a copy is in progress
``tile_prog``              out    8 x 5       program held by each tile
``tile_valid``             out    8           copy valid
``tile_loading``           out    8           copy in progress into the tile
``tile_busy``              out    8 x EPT     engines busy
=========================  =====  ==========  ===================================================

The dispatcher implements section 3.3 of the Topsail-PFC Interface
Specification. An engine is busy from its dispatch until its
``engine_free_*`` pulse. A ``commit_valid`` clears ``tile_valid`` of every
tile that holds ``commit_prog`` in the same cycle, and a copy of that program
in progress ends with its tiles invalid. The commit does not enter the
dispatch choice of its own cycle. A program is written only while no class
maps to it and its use count is zero, so no entry of the dispatch window can
match the tile that the commit clears.

1.6 pfc_prog_loader and pfc_prog_ram
------------------------------------

=====================  =====  ==========  ===================================================
Signal                 Dir    Width       Function
=====================  =====  ==========  ===================================================
``clk``, ``rst_n``     in     1           quarter clock, core reset
``scan_en``            in     1           to the memory wrappers
``copy_start``         in     1           from ``pfc_dispatch``
``copy_prog``          in     5
``copy_tiles``         in     8
``copy_done``          out    1           one pulse, after the last tile write
``acc_valid``          in     1           program memory access from ``pfc_ctrl``, one pulse
``acc_write``          in     1           write (1) or read (0)
``acc_prog``           in     5
``acc_index``          in     5           instruction number
``acc_wdata``          in     64          instruction to write
``acc_done``           out    1           one pulse when the access is complete
``acc_rdata``          out    64          instruction read, with ``acc_done``
``commit_valid``       out    1           a write to the memory in this cycle
``commit_prog``        out    5
``pgm_we``             out    8           tile program store writes, registered
``pgm_addr``           out    5           shared by the tiles, registered
``pgm_data``           out    64          shared by the tiles, registered
=====================  =====  ==========  ===================================================

Program p, instruction i, lies in ``u_pgm[p div 8]`` at address 32 (p mod 8)
+ i. An access from ``pfc_ctrl`` takes its memory in the cycle it arrives. A
copy's read of that memory in the same cycle is dropped and repeated in the
next cycle, so the copy takes one cycle longer. ``pfc_prog_ram`` wraps one
``fakeram_256x64`` (``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``) and
holds ``ce`` low while ``scan_en`` is high.

1.7 pfc_reorder
---------------

=========================  =====  ==========  ===================================================
Signal                     Dir    Width       Function
=========================  =====  ==========  ===================================================
``clk``, ``rst_n``         in     1           quarter clock, core reset
``port_rst_n``             in     1           core reset of the ``m_verdict_tvalid`` gate
``clk_table``              in     4           clocks of the verdict table, group g holds slots
                                              16g to 16g+15
``arrival_valid``          in     1           from ``pfc_ingest``: slot in arrival order
``arrival_slot``           in     6
``verdict_valid``          in     8           tile verdicts, straight from the tiles' output
                                              registers
``verdict_engine``         in     8 x EW
``verdict_slot``           in     8 x 6
``verdict_value``          in     8 x 32
``engine_free_valid``      out    1           to ``pfc_dispatch``
``engine_free_tile``       out    3
``engine_free_engine``     out    ENGINE_W
``m_verdict_*``            --     --          the cluster's verdict ports, registered
``release_valid``          out    1           the head slot's verdict was taken
``release_slot``           out    6
=========================  =====  ==========  ===================================================

Each tile's verdicts enter a FIFO of ``ENGINES_PER_TILE`` entries. One FIFO
head a cycle, round robin, is written into the 64-entry verdict table, and
``engine_free_*`` reports that engine. Because an engine is busy until then,
a tile never has more verdicts outstanding than it has engines, and the FIFOs
cannot overflow.

1.8 pfc_ctrl
------------

``pfc_ctrl`` holds the AXI4-Lite slave on ``ctrl_clk`` and the registers on
``core_clk``.

=========================  =====  ==========  ===================================================
Signal                     Dir    Width       Function
=========================  =====  ==========  ===================================================
``ctrl_clk``               in     1           control clock, after its mux
``ctrl_rst_n``             in     1           control reset, synchronised on ``ctrl_clk``
``clk``, ``rst_n``         in     1           quarter clock, core reset one edge after the other units
``sync_rst_n``             in     1           core reset at the synchroniser's output
``s_axil_*``               --     --          the cluster's control ports
``class_map``              out    8 x 5       to ``pfc_ingest``
``acc_*``                  --     --          program memory access, to ``pfc_prog_loader``
``use_count``              in     32 x 7      status inputs
``queued``, ``copy_busy``  in     --
``tile_prog`` and others   in     --          ``TILE_STATE`` fields
``free_count``             in     7
``arrival_valid``          in     1           counted in ``PACKET_COUNT``
``release_valid``          in     1           counted in ``VERDICT_COUNT``
=========================  =====  ==========  ===================================================

The control side holds an accepted access in a request register until the
core side takes it, and the core side returns read data and response in a
register that the control side samples. ``ctrl_clk`` is the gated
``core_clk``, so the hand-off needs no synchroniser. The AXI4-Lite ready
outputs are low while ``ctrl_rst_n`` or the core reset is active. They are
control registers whose next state is held low by ``sync_rst_n``, which falls
two core edges before ``rst_n``, so that no request is accepted once the core
side is in reset, whichever core edges the control clock takes. The staging
register of the program window and the core side's acknowledge are taken by
neither reset. The acknowledge falls only once the control side has withdrawn
the request, so an access that the core side takes is carried out once. A
program write is checked on the core side against the class map and the use
count in the cycle it would be committed.

1.9 Clock, Reset and Test Wrappers
----------------------------------

=======================  =====================================================================
Module                   Function
=======================  =====================================================================
``pfc_clock_gate``       integrated clock gate (``clk``, ``enable``, ``test_enable``, ``gclk``)
``pfc_clock_mux``        clock mux (``clk0``, ``clk1``, ``select``, ``clk_out``)
``pfc_sync2``            two-stage synchroniser (``clk``, ``d``, ``q``)
``pfc_test_clkgen``      shift phase generator: one-hot counter on ``test_clk`` held at phase 0
                         while ``scan_en`` is low, and four clock gates whose enables are the
                         counter bits ANDed with ``scan_en``, giving ``shift_ph[3:0]``
=======================  =====================================================================

2 Tile Units
============

=================  ==============================================================================
Module             Function
=================  ==============================================================================
``pfc_tile``       input and output registers of every port group, reset register, verdict
                   arbiter, engines, program store, load unit
``pfc_tile_pgm``   32 x 64 program store in flip-flops, one write port, two read ports for each
                   engine
``pfc_engine``     cBPF engine: A, X, M[0..15], PC, instruction register
``pfc_tile_ld``    load arbiter between engines, split of spanning loads, return routing by tag,
                   byte alignment
=================  ==============================================================================

An engine holds the instruction at its PC in the instruction register. In
each cycle it reads the two candidate next instructions from the store
(pc+1+jt and pc+1+jf for a conditional jump, pc+1+k for ``ja``, pc+1 for the
rest), and the comparison only selects between them, so a taken jump costs no
cycle.
