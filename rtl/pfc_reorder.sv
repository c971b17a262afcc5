// =============================================================================
// pfc_reorder.sv
// Verdict table and in-order verdict stream
// =============================================================================

module pfc_reorder
  import pfc_pkg::*;
#(
  localparam int GROUP_SLOTS  = 16,
  localparam int TABLE_GROUPS = NUM_SLOTS / GROUP_SLOTS
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic [TABLE_GROUPS-1:0]         clk_table,

  // Arrivals from ingest
  input  logic                            arrival_valid,
  input  logic [SLOT_W-1:0]               arrival_slot,

  // Tile verdicts
  input  logic [NUM_TILES-1:0]            verdict_valid,
  input  logic [NUM_TILES*ENGINE_W-1:0]   verdict_engine,
  input  logic [NUM_TILES*SLOT_W-1:0]     verdict_slot,
  input  logic [NUM_TILES*VERDICT_W-1:0]  verdict_value,

  // Engine release to dispatch
  output logic                            engine_free_valid,
  output logic [TILE_W-1:0]               engine_free_tile,
  output logic [ENGINE_W-1:0]             engine_free_engine,

  // Verdict stream
  output logic                            m_verdict_tvalid,
  input  logic                            m_verdict_tready,
  output logic [VERDICT_W-1:0]            m_verdict_tdata,

  // Slot release to ingest
  output logic                            release_valid,
  output logic [SLOT_W-1:0]               release_slot
);

  localparam int DEPTH   = ENGINES_PER_TILE;
  localparam int ENTRY_W = ENGINE_W + SLOT_W + VERDICT_W;

  // Lowest set bit
  function automatic logic [NUM_TILES-1:0] first_set(input logic [NUM_TILES-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_TILES; i++) begin
      first_set[i] = vector[i] & ~seen;
      seen = seen | vector[i];
    end
  endfunction

  // Bits above the one-hot grant
  function automatic logic [NUM_TILES-1:0] above(input logic [NUM_TILES-1:0] grant);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_TILES; i++) begin
      above[i] = seen;
      seen = seen | grant[i];
    end
  endfunction

  logic [NUM_TILES-1:0]   fifo_valid;
  logic [ENTRY_W-1:0]     fifo_head [NUM_TILES];
  logic [NUM_TILES-1:0]   priority_mask;
  logic [NUM_TILES-1:0]   masked_valid;
  logic [NUM_TILES-1:0]   grant;
  logic [ENTRY_W-1:0]     granted_entry;
  logic [TILE_W-1:0]      granted_tile;

  logic                   write_valid;
  logic [SLOT_W-1:0]      write_slot;
  logic [VERDICT_W-1:0]   write_value;
  logic [ENGINE_W-1:0]    write_engine;
  logic [TILE_W-1:0]      write_tile;

  logic [NUM_SLOTS-1:0]   table_valid;
  logic [VERDICT_W-1:0]   table_value [NUM_SLOTS];

  logic [SLOT_W-1:0]      order_slot [NUM_SLOTS];
  logic [SLOT_W-1:0]      order_write_pointer;
  logic [SLOT_W-1:0]      order_read_pointer;
  logic [SLOT_W:0]        order_count;
  logic                   order_pop;

  logic                   head_valid;
  logic [SLOT_W-1:0]      head_slot;
  logic                   head_done;
  logic [VERDICT_W-1:0]   head_value;
  logic                   head_forward;
  logic                   head_load;

  logic                   output_valid;
  logic [VERDICT_W-1:0]   output_value;
  logic [SLOT_W-1:0]      output_slot;
  logic                   output_open;
  logic                   skid_valid;
  logic [VERDICT_W-1:0]   skid_value;
  logic [SLOT_W-1:0]      skid_slot;

  // ===========================================================================
  // Tile verdict FIFOs
  // ===========================================================================

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile

    logic [DEPTH-1:0]   entry_valid;
    logic [DEPTH-1:0]   write_pointer;
    logic [DEPTH-1:0]   read_pointer;
    logic [ENTRY_W-1:0] entry [DEPTH];
    logic [ENTRY_W-1:0] head;

    // One-hot pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid   <= '0;
        write_pointer <= DEPTH'(1);
        read_pointer  <= DEPTH'(1);
      end else begin
        if (verdict_valid[t]) begin
          write_pointer <= (write_pointer << 1) | (write_pointer >> (DEPTH - 1));
        end
        if (grant[t]) begin
          read_pointer <= (read_pointer << 1) | (read_pointer >> (DEPTH - 1));
        end
        entry_valid <= (entry_valid & ~(grant[t] ? read_pointer : '0))
                     | (verdict_valid[t] ? write_pointer : '0);
      end
    end

    // Boundary register
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (verdict_valid[t] && write_pointer[i]) begin
          entry[i] <= {verdict_engine[t*ENGINE_W +: ENGINE_W],
                       verdict_slot[t*SLOT_W +: SLOT_W],
                       verdict_value[t*VERDICT_W +: VERDICT_W]};
        end
      end
    end

    always_comb begin
      head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head = head | (read_pointer[i] ? entry[i] : '0);
      end
    end

    assign fifo_valid[t] = |(entry_valid & read_pointer);
    assign fifo_head[t]  = head;

  end

  // ===========================================================================
  // Round robin into the table write register
  // ===========================================================================

  assign masked_valid = fifo_valid & priority_mask;
  assign grant        = (|masked_valid) ? first_set(masked_valid) : first_set(fifo_valid);

  always_comb begin
    granted_entry = '0;
    granted_tile  = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      granted_entry = granted_entry | (grant[t] ? fifo_head[t] : '0);
      granted_tile  = granted_tile | (grant[t] ? TILE_W'(t) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      write_valid   <= 1'b0;
    end else begin
      if (|fifo_valid) begin
        priority_mask <= above(grant);
      end
      write_valid <= |fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_tile   <= granted_tile;
    write_engine <= granted_entry[SLOT_W+VERDICT_W +: ENGINE_W];
    write_slot   <= granted_entry[VERDICT_W +: SLOT_W];
    write_value  <= granted_entry[0 +: VERDICT_W];
  end

  // The engine is reported free in the cycle its verdict enters the table
  assign engine_free_valid  = write_valid;
  assign engine_free_tile   = write_tile;
  assign engine_free_engine = write_engine;

  // ===========================================================================
  // Verdict table, one clock per group of 16 slots
  // ===========================================================================

  for (genvar g = 0; g < TABLE_GROUPS; g++) begin : g_group

    logic [GROUP_SLOTS-1:0] group_valid;
    logic [VERDICT_W-1:0]   group_value [GROUP_SLOTS];

    always_ff @(posedge clk_table[g]) begin
      for (int i = 0; i < GROUP_SLOTS; i++) begin
        if (!rst_n) begin
          group_valid[i] <= 1'b0;
        end else if (write_valid && write_slot == SLOT_W'(g * GROUP_SLOTS + i)) begin
          group_valid[i] <= 1'b1;
        end else if (release_valid && release_slot == SLOT_W'(g * GROUP_SLOTS + i)) begin
          group_valid[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk_table[g]) begin
      for (int i = 0; i < GROUP_SLOTS; i++) begin
        if (write_valid && write_slot == SLOT_W'(g * GROUP_SLOTS + i)) begin
          group_value[i] <= write_value;
        end
      end
    end

    assign table_valid[g*GROUP_SLOTS +: GROUP_SLOTS] = group_valid;

    for (genvar i = 0; i < GROUP_SLOTS; i++) begin : g_slot
      assign table_value[g*GROUP_SLOTS + i] = group_value[i];
    end

  end

  // ===========================================================================
  // Arrival order FIFO and prefetched head
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      order_slot[order_write_pointer] <= arrival_slot;
    end
  end

  assign head_done    = head_valid & table_valid[head_slot];
  assign head_value   = table_value[head_slot];
  assign head_forward = head_done & ~skid_valid;
  assign head_load    = ~head_valid | head_forward;
  assign order_pop    = head_load & (order_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer  <= '0;
      order_count         <= '0;
      head_valid          <= 1'b0;
    end else begin
      if (arrival_valid) begin
        order_write_pointer <= order_write_pointer + 1'b1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      order_count <= order_count + (SLOT_W+1)'(arrival_valid) - (SLOT_W+1)'(order_pop);
      if (head_load) begin
        head_valid <= order_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      head_slot <= order_slot[order_read_pointer];
    end
  end

  // ===========================================================================
  // Output register with skid
  // ===========================================================================

  // The skid register takes the head whenever it is empty, so the head path
  // sees only registered ready and m_verdict_tready reaches few flops.
  assign output_open = ~output_valid | m_verdict_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid  <= 1'b0;
      skid_valid    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (output_open) begin
        output_valid <= skid_valid | head_forward;
        skid_valid   <= 1'b0;
      end else if (head_forward) begin
        skid_valid <= 1'b1;
      end
      release_valid <= output_valid & m_verdict_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      output_value <= skid_valid ? skid_value : head_value;
      output_slot  <= skid_valid ? skid_slot : head_slot;
    end
    if (!skid_valid) begin
      skid_value <= head_value;
      skid_slot  <= head_slot;
    end
    release_slot <= output_slot;
  end

  // Gated with the reset so that no verdict is offered in the first cycle of
  // it. port_rst_n is a copy of rst_n on a register of its own beside the port.
  assign m_verdict_tvalid = output_valid & port_rst_n;
  assign m_verdict_tdata  = output_value;

endmodule
