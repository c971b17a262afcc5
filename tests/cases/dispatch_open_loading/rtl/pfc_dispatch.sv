// =============================================================================
// pfc_dispatch.sv
// Case: loading tiles open to dispatch
// =============================================================================

module pfc_dispatch
  import pfc_pkg::*;
#(
  localparam int TABLE_GROUPS = NUM_SLOTS / 16,
  localparam int AGE_W        = 6
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [TABLE_GROUPS-1:0]                 clk_table,

  input  logic                                    arrival_valid,
  input  logic [SLOT_W-1:0]                       arrival_slot,
  input  logic [LEN_W-1:0]                        arrival_len,
  input  logic [PROG_W-1:0]                       arrival_prog,

  input  logic                                    engine_free_valid,
  input  logic [TILE_W-1:0]                       engine_free_tile,
  input  logic [ENGINE_W-1:0]                     engine_free_engine,

  output logic [NUM_TILES-1:0]                    disp_valid,
  output logic [ENGINE_W-1:0]                     disp_engine,
  output logic [SLOT_W-1:0]                       disp_slot,
  output logic [LEN_W-1:0]                        disp_len,

  output logic                                    copy_start,
  output logic [PROG_W-1:0]                       copy_prog,
  output logic [NUM_TILES-1:0]                    copy_tiles,
  input  logic                                    copy_done,

  input  logic                                    commit_valid,
  input  logic [PROG_W-1:0]                       commit_prog,

  output logic [NUM_PROGRAMS*USE_W-1:0]           use_count,
  output logic [SLOT_W:0]                         queued,
  output logic                                    copy_busy,
  output logic [NUM_TILES*PROG_W-1:0]             tile_prog,
  output logic [NUM_TILES-1:0]                    tile_valid,
  output logic [NUM_TILES-1:0]                    tile_loading,
  output logic [NUM_TILES*ENGINES_PER_TILE-1:0]   tile_busy
);

  // ===========================================================================
  // Priority helpers
  // ===========================================================================

  // Each grant looks at all lower requests at once, to keep the chain flat
  function automatic logic [DISPATCH_WINDOW-1:0] oldest(input logic [DISPATCH_WINDOW-1:0] request);
    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      oldest[i] = request[i] & ~|(request & ((DISPATCH_WINDOW'(1) << i) - 1'b1));
    end
  endfunction

  function automatic logic [NUM_TILES-1:0] lowest(input logic [NUM_TILES-1:0] request);
    for (int t = 0; t < NUM_TILES; t++) begin
      lowest[t] = request[t] & ~|(request & ((NUM_TILES'(1) << t) - 1'b1));
    end
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================

  // Tiles and engines
  logic [PROG_W-1:0]           tile_prog_q [NUM_TILES];
  logic [NUM_TILES-1:0]        tile_valid_q;
  logic [NUM_TILES-1:0]        tile_loading_q;
  logic [NUM_TILES-1:0]        reserved_q;
  logic [AGE_W-1:0]            spare_age_q [NUM_TILES];
  logic [ENGINES_PER_TILE-1:0] engine_busy_q [NUM_TILES];
  logic [PROG_W-1:0]           engine_prog_q [NUM_TILES][ENGINES_PER_TILE];

  // Copy decision, checked again before it acts
  logic                        plan_valid_q;
  logic                        plan_reserve_q;
  logic [PROG_W-1:0]           plan_prog_q;
  logic [NUM_TILES-1:0]        plan_tiles_q;

  // Copy in progress
  logic                        copy_start_q;
  logic                        copy_active_q;
  logic                        copy_poison_q;
  logic [PROG_W-1:0]           copy_prog_q;
  logic [NUM_TILES-1:0]        copy_tiles_q;

  // Dispatch pipeline
  logic                        choice_valid_q;
  logic [NUM_TILES-1:0]        choice_tiles_q;
  logic [ENGINE_W-1:0]         choice_engine_q;
  logic [SLOT_W-1:0]           choice_slot_q;
  logic [LEN_W-1:0]            choice_len;
  logic [NUM_TILES-1:0]        disp_valid_q;
  logic [ENGINE_W-1:0]         disp_engine_q;
  logic [SLOT_W-1:0]           disp_slot_q;
  logic [LEN_W-1:0]            disp_len_q;

  logic [USE_W-1:0]            use_count_q [NUM_PROGRAMS];

  // ===========================================================================
  // Arrival queue and length table
  // ===========================================================================

  logic [DISPATCH_WINDOW-1:0]        entry_valid;
  logic [DISPATCH_WINDOW*SLOT_W-1:0] entry_slot_packed;
  logic [DISPATCH_WINDOW*PROG_W-1:0] entry_prog_packed;
  logic [SLOT_W-1:0]                 entry_slot [DISPATCH_WINDOW];
  logic [PROG_W-1:0]                 entry_prog [DISPATCH_WINDOW];
  logic [DISPATCH_WINDOW-1:0]        entry_ready;

  pfc_dispatch_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrival_valid (arrival_valid),
    .arrival_slot  (arrival_slot),
    .arrival_prog  (arrival_prog),
    .ready         (entry_ready),
    .entry_valid   (entry_valid),
    .entry_slot    (entry_slot_packed),
    .entry_prog    (entry_prog_packed),
    .queued        (queued)
  );

  pfc_dispatch_length u_length (
    .clk_table   (clk_table),
    .write_valid (arrival_valid),
    .write_slot  (arrival_slot),
    .write_len   (arrival_len),
    .read_slot   (choice_slot_q),
    .read_len    (choice_len)
  );

  always_comb begin
    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      entry_slot[i] = entry_slot_packed[i*SLOT_W +: SLOT_W];
      entry_prog[i] = entry_prog_packed[i*PROG_W +: PROG_W];
    end
  end

  // ===========================================================================
  // Tile conditions
  // ===========================================================================

  logic [NUM_TILES-1:0]        some_free;
  logic [NUM_TILES-1:0]        idle;
  logic [NUM_TILES-1:0]        commit_hit;
  logic [NUM_TILES-1:0]        open_tile;
  logic [ENGINES_PER_TILE-1:0] free_engine [NUM_TILES];
  logic [ENGINE_W-1:0]         free_engine_index [NUM_TILES];
  logic [NUM_TILES-1:0]        window_match [DISPATCH_WINDOW];
  logic [NUM_TILES-1:0]        needed;
  logic [NUM_TILES-1:0]        spare;
  logic [NUM_TILES-1:0]        duplicate;
  logic [NUM_TILES-1:0]        busy_duplicate;
  logic                        engine_seen;
  logic                        same_copy;
  logic                        copy_seen;
  logic                        busy_copy_seen;

  // Engines and commits. A program is written only while no class maps to
  // it and its use count is zero, so in a commit cycle no window entry asks
  // for the committed program and no dispatch can choose a tile whose copy
  // the commit invalidates. The commit therefore only clears the copy's
  // valid bit (registered below) and stays off the dispatch choice, whose
  // path from the control block's request register set the cluster's worst
  // setup slack. The bench's rewrite run checks that a write to a program in
  // use is refused.
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      some_free[t]  = ~&engine_busy_q[t];
      idle[t]       = ~|engine_busy_q[t] & ~tile_loading_q[t];
      commit_hit[t] = commit_valid & (commit_prog == tile_prog_q[t]);
      open_tile[t]  = (tile_valid_q[t] | tile_loading_q[t]) & some_free[t];
    end
  end

  // Lowest free engine
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      engine_seen          = 1'b0;
      free_engine_index[t] = '0;
      for (int e = 0; e < ENGINES_PER_TILE; e++) begin
        free_engine[t][e] = ~engine_busy_q[t][e] & ~engine_seen;
        engine_seen       = engine_seen | ~engine_busy_q[t][e];
        if (free_engine[t][e]) begin
          free_engine_index[t] = ENGINE_W'(e);
        end
      end
    end
  end

  // Window programs against tile programs
  always_comb begin
    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        window_match[i][t] = entry_valid[i] & (entry_prog[i] == tile_prog_q[t]);
      end
    end
  end

  // Copies that the window needs, and copies held twice
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      needed[t] = 1'b0;
      for (int i = 0; i < DISPATCH_WINDOW; i++) begin
        needed[t] = needed[t] | window_match[i][t];
      end
      needed[t] = needed[t] & tile_valid_q[t];
      spare[t]  = ~needed[t];
    end

    for (int t = 0; t < NUM_TILES; t++) begin
      copy_seen      = 1'b0;
      busy_copy_seen = 1'b0;
      for (int u = 0; u < NUM_TILES; u++) begin
        if (u != t) begin
          same_copy      = tile_valid_q[u] & (tile_prog_q[u] == tile_prog_q[t]);
          copy_seen      = copy_seen | same_copy;
          busy_copy_seen = busy_copy_seen | (same_copy & ~idle[u]);
        end
      end
      duplicate[t]      = tile_valid_q[t] & copy_seen;
      busy_duplicate[t] = busy_copy_seen;
    end
  end

  // ===========================================================================
  // Dispatch choice
  // ===========================================================================

  logic [NUM_TILES-1:0]       dispatch_match [DISPATCH_WINDOW];
  logic [NUM_TILES-1:0]       first_tile [DISPATCH_WINDOW];
  logic [DISPATCH_WINDOW-1:0] pick;
  logic                       dispatch_now;
  logic [NUM_TILES-1:0]       pick_tile;
  logic [ENGINE_W-1:0]        pick_engine;
  logic [SLOT_W-1:0]          pick_slot;
  logic [PROG_W-1:0]          pick_prog;

  // Needs no reservation or launch mask. The reserved tile holds no valid
  // copy until the head's program lands in it, and the head wins every tie.
  // A tile that a copy launches into holds no needed copy in that cycle.
  always_comb begin
    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      dispatch_match[i] = window_match[i] & open_tile;
      entry_ready[i]    = |dispatch_match[i];
      first_tile[i]     = lowest(dispatch_match[i]);
    end
  end

  // Oldest ready packet
  always_comb begin
    pick         = oldest(entry_ready);
    dispatch_now = |entry_ready;

    pick_tile = '0;
    pick_slot = '0;
    pick_prog = '0;
    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      pick_tile = pick_tile | (first_tile[i] & {NUM_TILES{pick[i]}});
      pick_slot = pick_slot | (entry_slot[i] & {SLOT_W{pick[i]}});
      pick_prog = pick_prog | (entry_prog[i] & {PROG_W{pick[i]}});
    end

    pick_engine = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      pick_engine = pick_engine | (free_engine_index[t] & {ENGINE_W{pick_tile[t]}});
    end
  end

  // Choice, then length read into the output registers
  always_ff @(posedge clk) begin
    if (dispatch_now) begin
      choice_tiles_q  <= pick_tile;
      choice_engine_q <= pick_engine;
      choice_slot_q   <= pick_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid_q <= 1'b0;
      disp_valid_q   <= '0;
      disp_engine_q  <= '0;
      disp_slot_q    <= '0;
      disp_len_q     <= '0;
    end else begin
      choice_valid_q <= dispatch_now;
      disp_valid_q   <= choice_tiles_q & {NUM_TILES{choice_valid_q}};
      if (choice_valid_q) begin
        disp_engine_q <= choice_engine_q;
        disp_slot_q   <= choice_slot_q;
        disp_len_q    <= choice_len;
      end
    end
  end

  // ===========================================================================
  // Engines and use counts
  // ===========================================================================

  logic [ENGINES_PER_TILE-1:0] engine_set [NUM_TILES];
  logic [ENGINES_PER_TILE-1:0] engine_release [NUM_TILES];
  logic                        release_any;
  logic [PROG_W-1:0]           release_prog;

  // Busy set and free pulse
  always_comb begin
    release_any  = 1'b0;
    release_prog = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      for (int e = 0; e < ENGINES_PER_TILE; e++) begin
        engine_set[t][e]     = pick_tile[t] & free_engine[t][e];
        engine_release[t][e] = engine_free_valid
                             & (engine_free_tile == TILE_W'(t))
                             & (engine_free_engine == ENGINE_W'(e));
        release_any  = release_any | engine_release[t][e];
        release_prog = release_prog | (engine_prog_q[t][e] & {PROG_W{engine_release[t][e]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      for (int e = 0; e < ENGINES_PER_TILE; e++) begin
        if (engine_set[t][e]) begin
          engine_prog_q[t][e] <= pick_prog;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        engine_busy_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        engine_busy_q[t] <= (engine_busy_q[t] & ~engine_release[t]) | engine_set[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PROGRAMS; p++) begin
        use_count_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PROGRAMS; p++) begin
        case ({arrival_valid && arrival_prog == PROG_W'(p), release_any && release_prog == PROG_W'(p)})
          2'b10:   use_count_q[p] <= use_count_q[p] + 1'b1;
          2'b01:   use_count_q[p] <= use_count_q[p] - 1'b1;
          default: use_count_q[p] <= use_count_q[p];
        endcase
      end
    end
  end

  // ===========================================================================
  // Copy decision
  // ===========================================================================

  logic [DISPATCH_WINDOW-1:0] holder_open;
  logic [DISPATCH_WINDOW-1:0] want;
  logic [DISPATCH_WINDOW-1:0] want_first;
  logic [PROG_W-1:0]          want_prog;
  logic [NUM_TILES-1:0]       stale;
  logic [NUM_TILES-1:0]       target;
  logic [NUM_TILES-1:0]       candidate;
  logic [NUM_TILES-1:0]       reserve_from;
  logic [NUM_TILES-1:0]       reserve_pick;
  logic                       head_held;
  logic                       head_copying;
  logic                       reserve_needed;
  logic                       reserve_copy;

  // Replication targets and wanted programs. The reserved tile is kept out
  // of the targets so that only the head's program is copied into it. A
  // valid copy that no busy tile shares is replaced only after 64 cycles idle
  // and unneeded, because under mixed classes a program leaves the window
  // briefly and would otherwise be copied straight back.
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      stale[t] = &spare_age_q[t];
    end
    target = idle & spare & ~reserved_q & (stale | busy_duplicate | ~tile_valid_q);

    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      holder_open[i] = |(window_match[i] & tile_valid_q & some_free);
      want[i]        = entry_valid[i] & ~holder_open[i];
    end

    want_first = oldest(want);
    want_prog  = '0;
    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      want_prog = want_prog | (entry_prog[i] & {PROG_W{want_first[i]}});
    end
  end

  // Reservation for a missing head program
  always_comb begin
    head_held      = |(window_match[0] & tile_valid_q);
    head_copying   = copy_active_q & ~copy_poison_q & (copy_prog_q == entry_prog[0]);
    reserve_needed = entry_valid[0] & ~head_held & ~head_copying & ~|reserved_q;
    reserve_copy   = |(reserved_q & idle & ~tile_valid_q);

    candidate = ~tile_loading_q & (spare | duplicate);
    if (|(candidate & idle & spare)) begin
      reserve_from = candidate & idle & spare;
    end else if (|(candidate & idle)) begin
      reserve_from = candidate & idle;
    end else if (|(candidate & spare)) begin
      reserve_from = candidate & spare;
    end else begin
      reserve_from = candidate;
    end

    reserve_pick = lowest(reserve_from);
  end

  // One decision at a time, reservation first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid_q   <= 1'b0;
      plan_reserve_q <= 1'b0;
      plan_prog_q    <= '0;
      plan_tiles_q   <= '0;
    end else if (plan_valid_q) begin
      plan_valid_q <= 1'b0;
    end else if (reserve_needed && |candidate) begin
      plan_valid_q   <= 1'b1;
      plan_reserve_q <= 1'b1;
      plan_tiles_q   <= reserve_pick;
    end else if (!copy_active_q && reserve_copy) begin
      plan_valid_q   <= 1'b1;
      plan_reserve_q <= 1'b0;
      plan_prog_q    <= entry_prog[0];
      plan_tiles_q   <= reserved_q | (target & {NUM_TILES{want[0]}});
    end else if (!copy_active_q && |want && |target) begin
      plan_valid_q   <= 1'b1;
      plan_reserve_q <= 1'b0;
      plan_prog_q    <= want_prog;
      plan_tiles_q   <= target;
    end
  end

  // ===========================================================================
  // Copy launch and completion
  // ===========================================================================

  logic [NUM_TILES-1:0] launch_tiles;
  logic                 plan_prog_needed;
  logic                 copy_launch;
  logic                 reserve_apply;
  logic                 copy_finish;
  logic                 copy_commit;

  // The decision is a cycle old, so drop tiles whose copy a new window packet
  // needs. A target took no packet in the decision cycle, being spare then.
  always_comb begin
    plan_prog_needed = 1'b0;
    for (int i = 0; i < DISPATCH_WINDOW; i++) begin
      plan_prog_needed = plan_prog_needed | (entry_valid[i] & (entry_prog[i] == plan_prog_q));
    end

    launch_tiles  = plan_tiles_q & spare;
    copy_launch   = plan_valid_q & ~plan_reserve_q & plan_prog_needed & |launch_tiles;
    reserve_apply = plan_valid_q & plan_reserve_q & reserve_needed & |(plan_tiles_q & candidate);
    copy_finish   = copy_done & copy_active_q;
    copy_commit   = commit_valid & (commit_prog == copy_prog_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_start_q  <= 1'b0;
      copy_active_q <= 1'b0;
      copy_poison_q <= 1'b0;
      copy_prog_q   <= '0;
      copy_tiles_q  <= '0;
    end else begin
      copy_start_q <= copy_launch;
      if (copy_launch) begin
        copy_active_q <= 1'b1;
        copy_poison_q <= 1'b0;
        copy_prog_q   <= plan_prog_q;
        copy_tiles_q  <= launch_tiles;
      end else if (copy_finish) begin
        copy_active_q <= 1'b0;
        copy_poison_q <= 1'b0;
      end else if (copy_active_q && copy_commit) begin
        copy_poison_q <= 1'b1;
      end
    end
  end

  // Cycles idle and unneeded. The count stops at 63 and the decision cycle
  // makes the 64th. It has no reset, being read only for a valid copy, and
  // every copy first makes its tile busy loading.
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (needed[t] || !idle[t]) begin
        spare_age_q[t] <= '0;
      end else if (!stale[t]) begin
        spare_age_q[t] <= spare_age_q[t] + 1'b1;
      end
    end
  end

  // A reserved tile drops its copy at once, so it takes no new packet and
  // its later overwrite cannot remove a needed last copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else if (reserve_apply) begin
      reserved_q <= plan_tiles_q;
    end else if (pick[0]) begin
      reserved_q <= '0;
    end
  end

  // Tile residency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        tile_prog_q[t] <= '0;
      end
      tile_valid_q   <= '0;
      tile_loading_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TILES; t++) begin
        if (copy_launch && launch_tiles[t]) begin
          tile_prog_q[t]    <= plan_prog_q;
          tile_valid_q[t]   <= 1'b0;
          tile_loading_q[t] <= 1'b1;
        end else if (copy_finish && copy_tiles_q[t]) begin
          tile_valid_q[t]   <= ~copy_poison_q & ~commit_hit[t];
          tile_loading_q[t] <= 1'b0;
        end else if (commit_hit[t] || (reserve_apply && plan_tiles_q[t])) begin
          tile_valid_q[t] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign disp_valid  = disp_valid_q;
  assign disp_engine = disp_engine_q;
  assign disp_slot   = disp_slot_q;
  assign disp_len    = disp_len_q;

  assign copy_start  = copy_start_q;
  assign copy_prog   = copy_prog_q;
  assign copy_tiles  = copy_tiles_q;
  assign copy_busy   = copy_active_q;

  assign tile_valid   = tile_valid_q;
  assign tile_loading = tile_loading_q;

  always_comb begin
    for (int p = 0; p < NUM_PROGRAMS; p++) begin
      use_count[p*USE_W +: USE_W] = use_count_q[p];
    end
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_prog[t*PROG_W +: PROG_W] = tile_prog_q[t];
      for (int e = 0; e < ENGINES_PER_TILE; e++) begin
        tile_busy[t*ENGINES_PER_TILE + e] = engine_busy_q[t][e];
      end
    end
  end

endmodule
