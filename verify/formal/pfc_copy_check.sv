// =============================================================================
// pfc_copy_check.sv
// No dispatch into a tile while its store is written
// =============================================================================

module pfc_copy_check
  import pfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   arrival_valid,
  input  logic [SLOT_W-1:0]      arrival_slot,
  input  logic [LEN_W-1:0]       arrival_len,
  input  logic [PROG_W-1:0]      arrival_prog,

  input  logic                   engine_free_valid,
  input  logic [TILE_W-1:0]      engine_free_tile,
  input  logic [ENGINE_W-1:0]    engine_free_engine,

  input  logic                   acc_valid,
  input  logic                   acc_write,
  input  logic [PROG_W-1:0]      acc_prog,
  input  logic [PC_W-1:0]        acc_index,
  input  logic [INSN_W-1:0]      acc_wdata
);

  localparam logic [PC_W-1:0] LAST = PC_W'(PGM_DEPTH - 1);

  // ===========================================================================
  // Dispatcher and loader as the top joins them
  // ===========================================================================

  logic [NUM_TILES-1:0]                  disp_valid;
  logic [ENGINE_W-1:0]                   disp_engine;
  logic [SLOT_W-1:0]                     disp_slot;
  logic [LEN_W-1:0]                      disp_len;
  logic                                  copy_start;
  logic [PROG_W-1:0]                     copy_prog;
  logic [NUM_TILES-1:0]                  copy_tiles;
  logic                                  copy_done;
  logic                                  commit_valid;
  logic [PROG_W-1:0]                     commit_prog;
  logic                                  acc_done;
  logic [INSN_W-1:0]                     acc_rdata;
  logic [NUM_TILES-1:0]                  pgm_we;
  logic [PC_W-1:0]                       pgm_addr;
  logic [INSN_W-1:0]                     pgm_data;
  logic [NUM_PROGRAMS*USE_W-1:0]         use_count;
  logic [SLOT_W:0]                       queued;
  logic                                  copy_busy;
  logic [NUM_TILES*PROG_W-1:0]           tile_prog;
  logic [NUM_TILES-1:0]                  tile_valid;
  logic [NUM_TILES-1:0]                  tile_loading;
  logic [NUM_TILES*ENGINES_PER_TILE-1:0] tile_busy;

  pfc_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (rst_n),
    .clk_table          ({(NUM_SLOTS / 16){clk}}),
    .arrival_valid      (arrival_valid),
    .arrival_slot       (arrival_slot),
    .arrival_len        (arrival_len),
    .arrival_prog       (arrival_prog),
    .engine_free_valid  (engine_free_valid),
    .engine_free_tile   (engine_free_tile),
    .engine_free_engine (engine_free_engine),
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

  pfc_prog_loader u_prog_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
  // Reset and store writes
  // ===========================================================================

  logic                 started = 1'b0;
  logic [NUM_TILES-1:0] writing_q;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
  end

  // From the write of instruction 0 to that of the last one
  always @(posedge clk) begin
    if (!rst_n) begin
      writing_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        if (pgm_we[t] && pgm_addr == '0) begin
          writing_q[t] <= 1'b1;
        end else if (pgm_we[t] && pgm_addr == LAST) begin
          writing_q[t] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Property
  // ===========================================================================

  always @(posedge clk) begin
    if (started && rst_n) begin
      assert ((disp_valid & (writing_q | pgm_we)) == '0);
    end
  end

  // ===========================================================================
  // Invariants for the induction
  // ===========================================================================

  logic loader_busy;

  assign loader_busy = u_prog_loader.copy_active_q | u_prog_loader.read_valid_q
                     | u_prog_loader.write_last_q | copy_done;

  always @(*) begin
    if (started) begin
      // Copy state of the two units
      assert (!loader_busy || u_dispatch.copy_active_q);
      assert (!u_dispatch.copy_start_q || (u_dispatch.copy_active_q && !loader_busy));
      assert (!(u_dispatch.plan_valid_q && !u_dispatch.plan_reserve_q) || !u_dispatch.copy_active_q);
      assert (!loader_busy || u_prog_loader.copy_tiles_q == u_dispatch.copy_tiles_q);
      assert (!u_dispatch.copy_active_q || (u_dispatch.copy_tiles_q & u_dispatch.tile_valid_q) == '0);

      // Loader read pipeline
      assert (!u_prog_loader.read_last_q
              || (u_prog_loader.read_valid_q && u_prog_loader.read_index_q == LAST && !u_prog_loader.copy_active_q));
      assert (!(u_prog_loader.read_valid_q && !u_prog_loader.read_last_q) || u_prog_loader.copy_active_q);

      // Writes in progress
      assert ((writing_q & ~u_prog_loader.copy_tiles_q) == '0);
      assert (writing_q == '0 || u_prog_loader.copy_active_q || u_prog_loader.read_valid_q
              || (pgm_we != '0 && pgm_addr == LAST));
      assert (pgm_we == '0 || (loader_busy && pgm_we == u_prog_loader.copy_tiles_q));
    end
  end

endmodule
