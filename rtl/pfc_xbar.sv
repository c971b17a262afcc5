// =============================================================================
// pfc_xbar.sv
// Load crossbar between tile requests and packet banks
// =============================================================================

module pfc_xbar
  import pfc_pkg::*;
#(
  localparam int COLUMNS = 4
) (
  input  logic [COLUMNS-1:0]                 clk_col,
  // Reset of each column, on a register of the column's own
  input  logic [COLUMNS-1:0]                 rst_n,

  // Tile requests
  input  logic [NUM_TILES-1:0]               req_valid,
  input  logic [NUM_TILES*SLOT_W-1:0]        req_slot,
  input  logic [NUM_TILES*WORD_W-1:0]        req_word,
  input  logic [NUM_TILES*LD_TAG_W-1:0]      req_tag,

  // Bank read ports
  output logic [NUM_BANKS-1:0]               bank_ren,
  output logic [NUM_BANKS*BANK_ADDR_W-1:0]   bank_raddr,
  input  logic [NUM_BANKS*DATA_W-1:0]        bank_rdata,

  // Tile responses
  output logic [NUM_TILES-1:0]               rsp_valid,
  output logic [NUM_TILES*DATA_W-1:0]        rsp_data,
  output logic [NUM_TILES*LD_TAG_W-1:0]      rsp_tag
);

  localparam int DEPTH            = 2 * ENGINES_PER_TILE;
  localparam int ENTRY_W          = SLOT_W + WORD_W + LD_TAG_W;
  localparam int BANKS_PER_COLUMN = NUM_BANKS / COLUMNS;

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

  logic [NUM_TILES-1:0]   head_valid;
  logic [SLOT_W-1:0]      head_slot [NUM_TILES];
  logic [WORD_W-1:0]      head_word [NUM_TILES];
  logic [LD_TAG_W-1:0]    head_tag [NUM_TILES];
  logic [NUM_TILES-1:0]   bank_grant [NUM_BANKS];
  logic [DATA_W-1:0]      bank_data [NUM_BANKS];

  // ===========================================================================
  // Tile side: request FIFO, grant record, return mux
  // ===========================================================================

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile

    logic [DEPTH-1:0]     entry_valid;
    logic [DEPTH-1:0]     write_pointer;
    logic [DEPTH-1:0]     read_pointer;
    logic [ENTRY_W-1:0]   entry [DEPTH];
    logic [ENTRY_W-1:0]   head;
    logic                 granted;
    logic [NUM_BANKS-1:0] grant_select;
    logic [NUM_BANKS-1:0] read_select;
    logic [LD_TAG_W-1:0]  read_tag;
    logic [NUM_BANKS-1:0] return_select;
    logic [LD_TAG_W-1:0]  return_tag;
    logic [DATA_W-1:0]    return_data;
    logic                 response_valid;
    logic [DATA_W-1:0]    response_data;
    logic [LD_TAG_W-1:0]  response_tag;

    // FIFO pointers, one-hot
    always_ff @(posedge clk_col[t % COLUMNS]) begin
      if (!rst_n[t % COLUMNS]) begin
        entry_valid   <= '0;
        write_pointer <= DEPTH'(1);
        read_pointer  <= DEPTH'(1);
      end else begin
        if (req_valid[t]) begin
          write_pointer <= (write_pointer << 1) | (write_pointer >> (DEPTH - 1));
        end
        if (granted) begin
          read_pointer <= (read_pointer << 1) | (read_pointer >> (DEPTH - 1));
        end
        entry_valid <= (entry_valid & ~(granted ? read_pointer : '0))
                     | (req_valid[t] ? write_pointer : '0);
      end
    end

    // FIFO write, cycle 1
    always_ff @(posedge clk_col[t % COLUMNS]) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (req_valid[t] && write_pointer[i]) begin
          entry[i] <= {req_slot[t*SLOT_W +: SLOT_W],
                       req_word[t*WORD_W +: WORD_W],
                       req_tag[t*LD_TAG_W +: LD_TAG_W]};
        end
      end
    end

    // Head
    always_comb begin
      head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head = head | (read_pointer[i] ? entry[i] : '0);
      end
    end

    assign head_valid[t] = |(entry_valid & read_pointer);
    assign head_slot[t]  = head[WORD_W+LD_TAG_W +: SLOT_W];
    assign head_word[t]  = head[LD_TAG_W +: WORD_W];
    assign head_tag[t]   = head[0 +: LD_TAG_W];

    // Grant from the head's bank
    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_select[b] = bank_grant[b][t];
      end
    end

    assign granted = |grant_select;

    // Grant record, cycles 2 and 3
    always_ff @(posedge clk_col[t % COLUMNS]) begin
      if (!rst_n[t % COLUMNS]) begin
        read_select    <= '0;
        return_select  <= '0;
        response_valid <= 1'b0;
      end else begin
        read_select    <= grant_select;
        return_select  <= read_select;
        response_valid <= |return_select;
      end
    end

    always_ff @(posedge clk_col[t % COLUMNS]) begin
      read_tag   <= head_tag[t];
      return_tag <= read_tag;
    end

    // Return mux, cycle 4
    always_comb begin
      return_data = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        return_data = return_data | (return_select[b] ? bank_data[b] : '0);
      end
    end

    always_ff @(posedge clk_col[t % COLUMNS]) begin
      response_data <= return_data;
      response_tag  <= return_tag;
    end

    assign rsp_valid[t]                     = response_valid;
    assign rsp_data[t*DATA_W +: DATA_W]     = response_data;
    assign rsp_tag[t*LD_TAG_W +: LD_TAG_W]  = response_tag;

  end

  // ===========================================================================
  // Bank side: round-robin arbiter, read address, data register
  // ===========================================================================

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank

    logic [NUM_TILES-1:0]   request;
    logic [NUM_TILES-1:0]   priority_mask;
    logic [NUM_TILES-1:0]   masked_request;
    logic [NUM_TILES-1:0]   grant;
    logic [BANK_ADDR_W-1:0] read_address;
    logic [DATA_W-1:0]      read_data;

    // Requests, cycle 2
    always_comb begin
      for (int t = 0; t < NUM_TILES; t++) begin
        request[t] = head_valid[t] && head_word[t][BANK_W-1:0] == BANK_W'(b);
      end
    end

    // Round robin over tiles
    assign masked_request = request & priority_mask;
    assign grant          = (|masked_request) ? first_set(masked_request) : first_set(request);

    always_ff @(posedge clk_col[b / BANKS_PER_COLUMN]) begin
      if (!rst_n[b / BANKS_PER_COLUMN]) begin
        priority_mask <= '0;
      end else if (|request) begin
        priority_mask <= above(grant);
      end
    end

    // Read address, 2 x slot + word div 8
    always_comb begin
      read_address = '0;
      for (int t = 0; t < NUM_TILES; t++) begin
        read_address = read_address | (grant[t] ? {head_slot[t], head_word[t][WORD_W-1]} : '0);
      end
    end

    assign bank_grant[b]                             = grant;
    assign bank_ren[b]                               = |request;
    assign bank_raddr[b*BANK_ADDR_W +: BANK_ADDR_W]  = read_address;

    // Data register beside the bank, cycle 3. It loads every cycle because the
    // macro holds its output between reads.
    always_ff @(posedge clk_col[b / BANKS_PER_COLUMN]) begin
      read_data <= bank_rdata[b*DATA_W +: DATA_W];
    end

    assign bank_data[b] = read_data;

  end

endmodule
