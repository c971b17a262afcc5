// =============================================================================
// pfc_tile_ld.sv
// Tile load arbiter, word split and alignment
// =============================================================================

module pfc_tile_ld
  import pfc_pkg::*;
#(
  localparam int OFFSET_W = $clog2(SLICE_BYTES)
) (
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Engine loads
  input  logic [ENGINES_PER_TILE-1:0]                  load_request,
  input  logic [ENGINES_PER_TILE-1:0][OFFSET_W-1:0]    load_address,
  input  logic [ENGINES_PER_TILE-1:0][1:0]             load_size,
  input  logic [ENGINES_PER_TILE-1:0]                  load_msh,
  input  logic [ENGINES_PER_TILE-1:0]                  load_to_x,
  input  logic [ENGINES_PER_TILE-1:0][SLOT_W-1:0]      load_slot,

  // Word requests, to the edge register
  output logic                                         request_valid,
  output logic [SLOT_W-1:0]                            request_slot,
  output logic [WORD_W-1:0]                            request_word,
  output logic [LD_TAG_W-1:0]                          request_tag,

  // Words, from the edge register
  input  logic                                         response_valid,
  input  logic [DATA_W-1:0]                            response_data,
  input  logic [LD_TAG_W-1:0]                          response_tag,

  // Load results
  output logic [ENGINES_PER_TILE-1:0]                  load_write_a,
  output logic [ENGINES_PER_TILE-1:0]                  load_write_x,
  output logic [31:0]                                  load_value
);

  // A spanning load reads bytes 5 to 7 at most from its first word
  localparam int HOLD_W = 24;

  function automatic logic spans(input logic [2:0] byte_offset, input logic [1:0] size);
    return (size == 2'd0 && byte_offset > 3'd4) || (size == 2'd1 && byte_offset == 3'd7);
  endfunction

  // ===========================================================================
  // Load records
  // ===========================================================================

  // Written when an engine presents a load, whether or not it is granted, and
  // kept until its data returns.
  logic [ENGINES_PER_TILE-1:0]                pending_q;
  logic [ENGINES_PER_TILE-1:0][WORD_W-1:0]    word_q;
  logic [ENGINES_PER_TILE-1:0][2:0]           offset_q;
  logic [ENGINES_PER_TILE-1:0][1:0]           size_q;
  logic [ENGINES_PER_TILE-1:0]                msh_q;
  logic [ENGINES_PER_TILE-1:0]                to_x_q;

  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_record
    always_ff @(posedge clk) begin
      if (load_request[e]) begin
        word_q[e] <= load_address[e][OFFSET_W-1:3];
        offset_q[e] <= load_address[e][2:0];
        size_q[e] <= load_size[e];
        msh_q[e] <= load_msh[e];
        to_x_q[e] <= load_to_x[e];
      end
    end
  end

  // ===========================================================================
  // Arbitration and split
  // ===========================================================================

  logic [ENGINES_PER_TILE-1:0]                want;
  logic [ENGINES_PER_TILE-1:0]                grant;
  logic [ENGINE_W-1:0]                        chosen;
  logic [ENGINES_PER_TILE-1:0][OFFSET_W-1:0]  address;
  logic [ENGINES_PER_TILE-1:0][1:0]           size;
  logic [OFFSET_W-1:0]                        chosen_address;
  logic                                       chosen_span;

  logic                                       second_valid_q;
  logic [SLOT_W-1:0]                          second_slot_q;
  logic [WORD_W-1:0]                          second_word_q;
  logic [ENGINE_W-1:0]                        second_engine_q;

  // A new load bids in its issue cycle, a refused one from its record
  assign want = load_request | pending_q;

  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_bid
    assign address[e] = load_request[e] ? load_address[e] : {word_q[e], offset_q[e]};
    assign size[e] = load_request[e] ? load_size[e] : size_q[e];
  end

  // Fixed priority cannot starve an engine, because a granted engine makes no
  // new request until its data has returned, at least six cycles later.
  always_comb begin
    chosen = '0;
    for (int e = ENGINES_PER_TILE - 1; e >= 0; e--) begin
      if (want[e]) begin
        chosen = ENGINE_W'(e);
      end
    end

    grant = '0;
    if (!second_valid_q && want != '0) begin
      grant[chosen] = 1'b1;
    end
  end

  assign chosen_address = address[chosen];
  assign chosen_span = spans(chosen_address[2:0], size[chosen]);

  // Request to the edge, the second word of a spanning load first
  always_comb begin
    if (second_valid_q) begin
      request_valid = 1'b1;
      request_slot = second_slot_q;
      request_word = second_word_q;
      request_tag = {second_engine_q, 1'b1};
    end else begin
      request_valid = want != '0;
      request_slot = load_slot[chosen];
      request_word = chosen_address[OFFSET_W-1:3];
      request_tag = {chosen, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      second_valid_q <= 1'b0;
    end else begin
      pending_q <= want & ~grant;
      second_valid_q <= grant != '0 && chosen_span;
    end
  end

  always_ff @(posedge clk) begin
    if (!second_valid_q) begin
      second_slot_q <= load_slot[chosen];
      second_word_q <= chosen_address[OFFSET_W-1:3] + 1'b1;
      second_engine_q <= chosen;
    end
  end

  // ===========================================================================
  // Return and alignment
  // ===========================================================================

  logic [ENGINE_W-1:0]       response_engine;
  logic                      response_part;
  logic [2:0]                byte_offset;
  logic [1:0]                byte_size;
  logic                      byte_msh;
  logic                      byte_to_x;
  logic                      deliver;
  logic [HOLD_W-1:0]         hold_q;
  logic [DATA_W+HOLD_W-1:0]  window;
  logic [31:0]               shifted;
  logic [7:0]                byte0;
  logic [7:0]                byte1;
  logic [7:0]                byte2;
  logic [7:0]                byte3;

  assign response_engine = response_tag[LD_TAG_W-1:1];
  assign response_part = response_tag[0];

  // Record of the returning load
  always_comb begin
    byte_offset = '0;
    byte_size = '0;
    byte_msh = 1'b0;
    byte_to_x = 1'b0;
    for (int e = 0; e < ENGINES_PER_TILE; e++) begin
      if (response_engine == ENGINE_W'(e)) begin
        byte_offset = offset_q[e];
        byte_size = size_q[e];
        byte_msh = msh_q[e];
        byte_to_x = to_x_q[e];
      end
    end
  end

  // The second word of a tile's spanning load is the next word to return,
  // because words return in issue order, so one hold register serves all.
  always_ff @(posedge clk) begin
    if (response_valid && !response_part) begin
      hold_q <= response_data[DATA_W-1:DATA_W-HOLD_W];
    end
  end

  assign deliver = response_valid && (response_part || !spans(byte_offset, byte_size));

  // Bytes 0 to 10 of the load's view, taken from one or two words
  assign window = response_part ? {response_data[HOLD_W-1:0], hold_q, (DATA_W - HOLD_W)'(0)} : {HOLD_W'(0), response_data};
  assign shifted = 32'(window >> {byte_offset, 3'b000});
  assign byte0 = shifted[7:0];
  assign byte1 = shifted[15:8];
  assign byte2 = shifted[23:16];
  assign byte3 = shifted[31:24];

  // Network byte order
  always_comb begin
    if (byte_msh) begin
      load_value = {26'b0, byte0[3:0], 2'b00};
    end else begin
      case (byte_size)
        2'd0:    load_value = {byte0, byte1, byte2, byte3};
        2'd1:    load_value = {16'b0, byte0, byte1};
        default: load_value = {24'b0, byte0};
      endcase
    end
  end

  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_deliver
    assign load_write_a[e] = deliver && response_engine == ENGINE_W'(e) && !byte_to_x;
    assign load_write_x[e] = deliver && response_engine == ENGINE_W'(e) && byte_to_x;
  end

endmodule
