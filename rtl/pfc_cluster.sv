// =============================================================================
// pfc_cluster.sv
// Packet filter cluster top level
// =============================================================================

module pfc_cluster
  import pfc_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   ctrl_clk_en,
  input  logic                   core_rst_n,
  input  logic                   ctrl_rst_n,

  // Test
  input  logic                   test_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]             scan_out,

  // Ingest stream
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [255:0]           s_axis_tdata,
  input  logic [31:0]            s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [CLASS_W-1:0]     s_axis_tuser,

  // Verdict stream
  output logic                   m_verdict_tvalid,
  input  logic                   m_verdict_tready,
  output logic [VERDICT_W-1:0]   m_verdict_tdata,

  // AXI4-Lite control
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [AXIL_ADDR_W-1:0] s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [AXIL_ADDR_W-1:0] s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp
);

  localparam int QUARTERS     = 4;
  localparam int TABLE_GROUPS = NUM_SLOTS / 16;
  localparam int EPT          = ENGINES_PER_TILE;

  // Quarter of each top unit and table group, balanced by register count.
  // Crossbar column k is always on quarter k.
  localparam int INGEST_QUARTER   = 0;
  localparam int DISPATCH_QUARTER = 0;
  localparam int LOADER_QUARTER   = 1;
  localparam int CTRL_QUARTER     = 3;
  localparam int REORDER_QUARTER  = 3;
  localparam int RESET_QUARTER    = 3;

  localparam int DISPATCH_TABLE_QUARTER [TABLE_GROUPS] = '{1, 1, 2, 2};
  localparam int REORDER_TABLE_QUARTER  [TABLE_GROUPS] = '{1, 1, 2, 2};

  // Scan chains are stitched at scan insertion
  assign scan_out = '0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic [QUARTERS-1:0]  shift_ph;
  logic [QUARTERS-1:0]  clk_q;
  logic [NUM_TILES-1:0] tile_clk;
  logic                 ctrl_gclk;
  logic                 ctrl_clk;

  pfc_test_clkgen u_test_clkgen (
    .test_clk (test_clk),
    .scan_en  (scan_en),
    .shift_ph (shift_ph)
  );

  // test_mode holds the control gate open in capture and shift
  pfc_clock_gate u_ctrl_clock_gate (
    .clk         (core_clk),
    .enable      (ctrl_clk_en),
    .test_enable (test_mode),
    .gclk        (ctrl_gclk)
  );

  // Tiles k and k+4 shift on phase k
  pfc_clock_mux u_tile_clock_mux [NUM_TILES-1:0] (
    .clk0    (core_clk),
    .clk1    ({shift_ph, shift_ph}),
    .select  (scan_en),
    .clk_out (tile_clk)
  );

  pfc_clock_mux u_quarter_clock_mux [QUARTERS-1:0] (
    .clk0    (core_clk),
    .clk1    (shift_ph),
    .select  (scan_en),
    .clk_out (clk_q)
  );

  pfc_clock_mux u_ctrl_clock_mux (
    .clk0    (ctrl_gclk),
    .clk1    (shift_ph[CTRL_QUARTER]),
    .select  (scan_en),
    .clk_out (ctrl_clk)
  );

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic                 core_rst_sync_n;
  logic                 ctrl_rst_sync_n;
  logic [NUM_TILES-1:0] tile_rst_n;

  pfc_sync2 u_core_rst_sync (
    .clk (clk_q[RESET_QUARTER]),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  pfc_sync2 u_ctrl_rst_sync (
    .clk (ctrl_clk),
    .d   (ctrl_rst_n),
    .q   (ctrl_rst_sync_n)
  );

  // One reset register for each top unit, on the unit's quarter clock, so
  // that each reset net stays inside its unit, and one for each output port
  // that a reset gates (s_axis_tready, m_verdict_tvalid), so that the port's
  // path starts beside the port and not at the end of a unit's reset net.
  // All sample core_rst_sync_n on the same edge, so every unit and port leaves
  // and enters reset in the same cycle. keep stops synthesis from merging the
  // registers that share a clock and an input.
  localparam int UNIT_RESETS      = 11;
  localparam int RST_INGEST       = 0;
  localparam int RST_STREAM_PORT  = 1;
  localparam int RST_DISPATCH     = 2;
  localparam int RST_LOADER       = 3;
  localparam int RST_REORDER      = 4;
  localparam int RST_VERDICT_PORT = 5;
  localparam int RST_CTRL         = 6;
  localparam int RST_XBAR         = 7;   // one for each crossbar column, 7 to 10
  localparam int UNIT_RESET_QUARTER [UNIT_RESETS] = '{
    INGEST_QUARTER, INGEST_QUARTER, DISPATCH_QUARTER, LOADER_QUARTER,
    REORDER_QUARTER, REORDER_QUARTER, CTRL_QUARTER, 0, 1, 2, 3
  };

  logic [UNIT_RESETS-1:0] unit_rst_n;

  for (genvar u = 0; u < UNIT_RESETS; u++) begin : g_unit_rst
    logic rst_q;
    (* keep *)
    always_ff @(posedge clk_q[UNIT_RESET_QUARTER[u]]) begin
      rst_q <= core_rst_sync_n;
    end
    assign unit_rst_n[u] = rst_q;
  end

  // The control block's core side takes the reset one edge after the other
  // units. Its ready outputs are control registers, which see the
  // synchroniser's output at a control edge no later than this edge, so no
  // request is accepted once the core side is in reset.
  logic ctrl_core_rst_n;

  (* keep *)
  always_ff @(posedge clk_q[CTRL_QUARTER]) begin
    ctrl_core_rst_n <= unit_rst_n[RST_CTRL];
  end

  // One reset register at each tile edge
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile_rst
    (* keep *)
    always_ff @(posedge clk_q[t % QUARTERS]) begin
      tile_rst_n[t] <= core_rst_sync_n;
    end
  end

  // ===========================================================================
  // Unit clocks
  // ===========================================================================

  logic [TABLE_GROUPS-1:0] dispatch_table_clk;
  logic [TABLE_GROUPS-1:0] reorder_table_clk;
  logic [NUM_BANKS-1:0]    bank_clk;

  for (genvar g = 0; g < TABLE_GROUPS; g++) begin : g_table_clk
    assign dispatch_table_clk[g] = clk_q[DISPATCH_TABLE_QUARTER[g]];
    assign reorder_table_clk[g]  = clk_q[REORDER_TABLE_QUARTER[g]];
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_clk
    assign bank_clk[b] = clk_q[b / (NUM_BANKS / QUARTERS)];
  end

  // ===========================================================================
  // Nets between units
  // ===========================================================================

  // Class map
  logic [NUM_CLASSES*PROG_W-1:0]    class_map;

  // Arrivals and releases
  logic                             arrival_valid;
  logic [SLOT_W-1:0]                arrival_slot;
  logic [LEN_W-1:0]                 arrival_len;
  logic [PROG_W-1:0]                arrival_prog;
  logic                             release_valid;
  logic [SLOT_W-1:0]                release_slot;
  logic [SLOT_W:0]                  free_count;

  // Packet banks
  logic [NUM_BANKS-1:0]             bank_wen;
  logic [BANK_ADDR_W-1:0]           bank_waddr;
  logic [NUM_BANKS*DATA_W-1:0]      bank_wdata;
  logic [NUM_BANKS-1:0]             bank_ren;
  logic [NUM_BANKS*BANK_ADDR_W-1:0] bank_raddr;
  logic [NUM_BANKS*DATA_W-1:0]      bank_rdata;

  // Engine release
  logic                             engine_free_valid;
  logic [TILE_W-1:0]                engine_free_tile;
  logic [ENGINE_W-1:0]              engine_free_engine;
  logic                             engine_free_valid_q;
  logic [TILE_W-1:0]                engine_free_tile_q;
  logic [ENGINE_W-1:0]              engine_free_engine_q;

  // Dispatch
  logic [NUM_TILES-1:0]             disp_valid;
  logic [ENGINE_W-1:0]              disp_engine;
  logic [SLOT_W-1:0]                disp_slot;
  logic [LEN_W-1:0]                 disp_len;

  // Program copies and writes
  logic                             copy_start;
  logic [PROG_W-1:0]                copy_prog;
  logic [NUM_TILES-1:0]             copy_tiles;
  logic                             copy_done;
  logic                             commit_valid;
  logic [PROG_W-1:0]                commit_prog;
  logic [NUM_TILES-1:0]             pgm_we;
  logic [PC_W-1:0]                  pgm_addr;
  logic [INSN_W-1:0]                pgm_data;

  // Control accesses
  logic                             acc_valid;
  logic                             acc_write;
  logic [PROG_W-1:0]                acc_prog;
  logic [PC_W-1:0]                  acc_index;
  logic [INSN_W-1:0]                acc_wdata;
  logic                             acc_done;
  logic [INSN_W-1:0]                acc_rdata;

  // Status
  logic [NUM_PROGRAMS*USE_W-1:0]    use_count;
  logic [SLOT_W:0]                  queued;
  logic                             copy_busy;
  logic [NUM_TILES*PROG_W-1:0]      tile_prog;
  logic [NUM_TILES-1:0]             tile_valid;
  logic [NUM_TILES-1:0]             tile_loading;
  logic [NUM_TILES*EPT-1:0]         tile_busy;

  // Loads
  logic [NUM_TILES-1:0]             ld_req_valid;
  logic [NUM_TILES*SLOT_W-1:0]      ld_req_slot;
  logic [NUM_TILES*WORD_W-1:0]      ld_req_word;
  logic [NUM_TILES*LD_TAG_W-1:0]    ld_req_tag;
  logic [NUM_TILES-1:0]             ld_rsp_valid;
  logic [NUM_TILES*DATA_W-1:0]      ld_rsp_data;
  logic [NUM_TILES*LD_TAG_W-1:0]    ld_rsp_tag;

  // Verdicts
  logic [NUM_TILES-1:0]             verdict_valid;
  logic [NUM_TILES*ENGINE_W-1:0]    verdict_engine;
  logic [NUM_TILES*SLOT_W-1:0]      verdict_slot;
  logic [NUM_TILES*VERDICT_W-1:0]   verdict_value;

  // ===========================================================================
  // Ingest and packet banks
  // ===========================================================================

  pfc_ingest u_ingest (
    .clk           (clk_q[INGEST_QUARTER]),
    .rst_n         (unit_rst_n[RST_INGEST]),
    .port_rst_n    (unit_rst_n[RST_STREAM_PORT]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .class_map     (class_map),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .bank_wen      (bank_wen),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .arrival_valid (arrival_valid),
    .arrival_slot  (arrival_slot),
    .arrival_len   (arrival_len),
    .arrival_prog  (arrival_prog),
    .free_count    (free_count)
  );

  pfc_bank_ram u_bank [NUM_BANKS-1:0] (
    .clk     (bank_clk),
    .scan_en (scan_en),
    .wen     (bank_wen),
    .waddr   (bank_waddr),
    .wdata   (bank_wdata),
    .ren     (bank_ren),
    .raddr   (bank_raddr),
    .rdata   (bank_rdata)
  );

  // ===========================================================================
  // Crossbar
  // ===========================================================================

  pfc_xbar u_xbar (
    .clk_col    (clk_q),
    .rst_n      (unit_rst_n[RST_XBAR +: QUARTERS]),
    .req_valid  (ld_req_valid),
    .req_slot   (ld_req_slot),
    .req_word   (ld_req_word),
    .req_tag    (ld_req_tag),
    .bank_ren   (bank_ren),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata),
    .rsp_valid  (ld_rsp_valid),
    .rsp_data   (ld_rsp_data),
    .rsp_tag    (ld_rsp_tag)
  );

  // ===========================================================================
  // Dispatch and program copies
  // ===========================================================================

  pfc_dispatch u_dispatch (
    .clk                (clk_q[DISPATCH_QUARTER]),
    .rst_n              (unit_rst_n[RST_DISPATCH]),
    .clk_table          (dispatch_table_clk),
    .arrival_valid      (arrival_valid),
    .arrival_slot       (arrival_slot),
    .arrival_len        (arrival_len),
    .arrival_prog       (arrival_prog),
    .engine_free_valid  (engine_free_valid_q),
    .engine_free_tile   (engine_free_tile_q),
    .engine_free_engine (engine_free_engine_q),
    .disp_valid         (disp_valid),
    .disp_engine        (disp_engine),
    .disp_slot          (disp_slot),
    .disp_len           (disp_len),
    .copy_start         (copy_start),
    .copy_prog          (copy_prog),
    .copy_tiles         (copy_tiles),
    .copy_done          (copy_done),
    .commit_valid       (commit_valid),
    .commit_prog        (commit_prog),
    .use_count          (use_count),
    .queued             (queued),
    .copy_busy          (copy_busy),
    .tile_prog          (tile_prog),
    .tile_valid         (tile_valid),
    .tile_loading       (tile_loading),
    .tile_busy          (tile_busy)
  );

  // The free pulse crosses the die, from the reorder stage at the east end
  // to the dispatcher at the west end, through a register stage of its own.
  // The engine stays busy one cycle longer, which keeps every bound that
  // rests on an engine being busy until its pulse.
  always_ff @(posedge clk_q[DISPATCH_QUARTER]) begin
    if (!unit_rst_n[RST_DISPATCH]) begin
      engine_free_valid_q <= 1'b0;
    end else begin
      engine_free_valid_q <= engine_free_valid;
    end
    engine_free_tile_q   <= engine_free_tile;
    engine_free_engine_q <= engine_free_engine;
  end

  pfc_prog_loader u_prog_loader (
    .clk          (clk_q[LOADER_QUARTER]),
    .rst_n        (unit_rst_n[RST_LOADER]),
    .scan_en      (scan_en),
    .copy_start   (copy_start),
    .copy_prog    (copy_prog),
    .copy_tiles   (copy_tiles),
    .copy_done    (copy_done),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_prog     (acc_prog),
    .acc_index    (acc_index),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata),
    .commit_valid (commit_valid),
    .commit_prog  (commit_prog),
    .pgm_we       (pgm_we),
    .pgm_addr     (pgm_addr),
    .pgm_data     (pgm_data)
  );

  // ===========================================================================
  // Verdict order
  // ===========================================================================

  pfc_reorder u_reorder (
    .clk                (clk_q[REORDER_QUARTER]),
    .rst_n              (unit_rst_n[RST_REORDER]),
    .port_rst_n         (unit_rst_n[RST_VERDICT_PORT]),
    .clk_table          (reorder_table_clk),
    .arrival_valid      (arrival_valid),
    .arrival_slot       (arrival_slot),
    .verdict_valid      (verdict_valid),
    .verdict_engine     (verdict_engine),
    .verdict_slot       (verdict_slot),
    .verdict_value      (verdict_value),
    .engine_free_valid  (engine_free_valid),
    .engine_free_tile   (engine_free_tile),
    .engine_free_engine (engine_free_engine),
    .m_verdict_tvalid   (m_verdict_tvalid),
    .m_verdict_tready   (m_verdict_tready),
    .m_verdict_tdata    (m_verdict_tdata),
    .release_valid      (release_valid),
    .release_slot       (release_slot)
  );

  // ===========================================================================
  // Control
  // ===========================================================================

  pfc_ctrl u_ctrl (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_sync_n),
    .clk            (clk_q[CTRL_QUARTER]),
    .rst_n          (ctrl_core_rst_n),
    .sync_rst_n     (core_rst_sync_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .class_map      (class_map),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_prog       (acc_prog),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .use_count      (use_count),
    .queued         (queued),
    .copy_busy      (copy_busy),
    .tile_prog      (tile_prog),
    .tile_valid     (tile_valid),
    .tile_loading   (tile_loading),
    .tile_busy      (tile_busy),
    .free_count     (free_count),
    .arrival_valid  (arrival_valid),
    .release_valid  (release_valid)
  );

  // ===========================================================================
  // Tiles
  // ===========================================================================

  // Tile t sits in floorplan column t mod 4, in the north row for t below 4
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] tile_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    pfc_tile u_tile (
      .clk            (tile_clk[t]),
      .rst_n          (tile_rst_n[t]),
      .scan_en        (scan_en),
      .scan_in        (3'b000),
      .scan_out       (tile_scan_out),
      .disp_valid     (disp_valid[t]),
      .disp_engine    (disp_engine),
      .disp_slot      (disp_slot),
      .disp_len       (disp_len),
      .pgm_we         (pgm_we[t]),
      .pgm_addr       (pgm_addr),
      .pgm_data       (pgm_data),
      .ld_req_valid   (ld_req_valid[t]),
      .ld_req_slot    (ld_req_slot[t*SLOT_W +: SLOT_W]),
      .ld_req_word    (ld_req_word[t*WORD_W +: WORD_W]),
      .ld_req_tag     (ld_req_tag[t*LD_TAG_W +: LD_TAG_W]),
      .ld_rsp_valid   (ld_rsp_valid[t]),
      .ld_rsp_data    (ld_rsp_data[t*DATA_W +: DATA_W]),
      .ld_rsp_tag     (ld_rsp_tag[t*LD_TAG_W +: LD_TAG_W]),
      .verdict_valid  (verdict_valid[t]),
      .verdict_engine (verdict_engine[t*ENGINE_W +: ENGINE_W]),
      .verdict_slot   (verdict_slot[t*SLOT_W +: SLOT_W]),
      .verdict_value  (verdict_value[t*VERDICT_W +: VERDICT_W])
    );
  end

endmodule
