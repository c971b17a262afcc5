// =============================================================================
// pfc_tile.sv
// Filter tile: engines, program store, load unit
// =============================================================================

module pfc_tile
  import pfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Scan segments, connected at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [2:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]            scan_out,

  // Dispatch
  input  logic                  disp_valid,
  input  logic [ENGINE_W-1:0]   disp_engine,
  input  logic [SLOT_W-1:0]     disp_slot,
  input  logic [LEN_W-1:0]      disp_len,

  // Program store write
  input  logic                  pgm_we,
  input  logic [PC_W-1:0]       pgm_addr,
  input  logic [INSN_W-1:0]     pgm_data,

  // Load requests
  output logic                  ld_req_valid,
  output logic [SLOT_W-1:0]     ld_req_slot,
  output logic [WORD_W-1:0]     ld_req_word,
  output logic [LD_TAG_W-1:0]   ld_req_tag,

  // Load data
  input  logic                  ld_rsp_valid,
  input  logic [DATA_W-1:0]     ld_rsp_data,
  input  logic [LD_TAG_W-1:0]   ld_rsp_tag,

  // Verdicts
  output logic                  verdict_valid,
  output logic [ENGINE_W-1:0]   verdict_engine,
  output logic [SLOT_W-1:0]     verdict_slot,
  output logic [VERDICT_W-1:0]  verdict_value
);

  localparam int ENGINES  = ENGINES_PER_TILE;
  localparam int OFFSET_W = $clog2(SLICE_BYTES);

  assign scan_out = '0;

  // ===========================================================================
  // Reset and input registers
  // ===========================================================================

  logic                 rst_n_q;

  logic                 disp_valid_q;
  logic [ENGINE_W-1:0]  disp_engine_q;
  logic [SLOT_W-1:0]    disp_slot_q;
  logic [LEN_W-1:0]     disp_len_q;

  logic                 pgm_we_q;
  logic [PC_W-1:0]      pgm_addr_q;
  logic [INSN_W-1:0]    pgm_data_q;

  logic                 ld_rsp_valid_q;
  logic [DATA_W-1:0]    ld_rsp_data_q;
  logic [LD_TAG_W-1:0]  ld_rsp_tag_q;

  // Reset register, the only one on rst_n
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Valids
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      disp_valid_q <= 1'b0;
      pgm_we_q <= 1'b0;
      ld_rsp_valid_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      pgm_we_q <= pgm_we;
      ld_rsp_valid_q <= ld_rsp_valid;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    disp_engine_q <= disp_engine;
    disp_slot_q <= disp_slot;
    disp_len_q <= disp_len;
    pgm_addr_q <= pgm_addr;
    pgm_data_q <= pgm_data;
    ld_rsp_data_q <= ld_rsp_data;
    ld_rsp_tag_q <= ld_rsp_tag;
  end

  // ===========================================================================
  // Program store
  // ===========================================================================

  logic [2*ENGINES-1:0][PC_W-1:0]    fetch_address;
  logic [2*ENGINES-1:0][INSN_W-1:0]  fetch_data;

  pfc_tile_pgm u_pgm (
    .clk           (clk),
    .write_enable  (pgm_we_q),
    .write_address (pgm_addr_q),
    .write_data    (pgm_data_q),
    .read_address  (fetch_address),
    .read_data     (fetch_data)
  );

  // ===========================================================================
  // Engines
  // ===========================================================================

  logic [ENGINES-1:0]                 start;
  logic [ENGINES-1:0]                 load_request;
  logic [ENGINES-1:0][OFFSET_W-1:0]   load_address;
  logic [ENGINES-1:0][1:0]            load_size;
  logic [ENGINES-1:0]                 load_msh;
  logic [ENGINES-1:0]                 load_to_x;
  logic [ENGINES-1:0]                 load_write_a;
  logic [ENGINES-1:0]                 load_write_x;
  logic [31:0]                        load_value;
  logic [ENGINES-1:0][SLOT_W-1:0]     slot;
  logic [ENGINES-1:0]                 verdict_request;
  logic [ENGINES-1:0][VERDICT_W-1:0]  engine_verdict;
  logic [ENGINES-1:0]                 verdict_grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign start[e] = disp_valid_q && disp_engine_q == ENGINE_W'(e);

    pfc_engine u_engine (
      .clk             (clk),
      .rst_n           (rst_n_q),
      .start           (start[e]),
      .start_slot      (disp_slot_q),
      .start_len       (disp_len_q),
      .fetch_address   (fetch_address[2*e +: 2]),
      .fetch_data      (fetch_data[2*e +: 2]),
      .pgm_write       (pgm_we_q),
      .pgm_address     (pgm_addr_q),
      .pgm_data        (pgm_data_q),
      .load_request    (load_request[e]),
      .load_address    (load_address[e]),
      .load_size       (load_size[e]),
      .load_msh        (load_msh[e]),
      .load_to_x       (load_to_x[e]),
      .load_write_a    (load_write_a[e]),
      .load_write_x    (load_write_x[e]),
      .load_value      (load_value),
      .slot            (slot[e]),
      .verdict_request (verdict_request[e]),
      .verdict_value   (engine_verdict[e]),
      .verdict_grant   (verdict_grant[e])
    );
  end

  // ===========================================================================
  // Load unit and request register
  // ===========================================================================

  logic                 request_valid;
  logic [SLOT_W-1:0]    request_slot;
  logic [WORD_W-1:0]    request_word;
  logic [LD_TAG_W-1:0]  request_tag;

  pfc_tile_ld u_ld (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .load_request   (load_request),
    .load_address   (load_address),
    .load_size      (load_size),
    .load_msh       (load_msh),
    .load_to_x      (load_to_x),
    .load_slot      (slot),
    .request_valid  (request_valid),
    .request_slot   (request_slot),
    .request_word   (request_word),
    .request_tag    (request_tag),
    .response_valid (ld_rsp_valid_q),
    .response_data  (ld_rsp_data_q),
    .response_tag   (ld_rsp_tag_q),
    .load_write_a   (load_write_a),
    .load_write_x   (load_write_x),
    .load_value     (load_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ld_req_valid <= 1'b0;
    end else begin
      ld_req_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      ld_req_slot <= request_slot;
      ld_req_word <= request_word;
      ld_req_tag <= request_tag;
    end
  end

  // ===========================================================================
  // Verdict arbiter and output register
  // ===========================================================================

  logic [ENGINE_W-1:0]  verdict_chosen;

  // Fixed priority cannot starve an engine, because an engine finishes once
  // a packet and waits for a new dispatch after its verdict has left.
  always_comb begin
    verdict_chosen = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (verdict_request[e]) begin
        verdict_chosen = ENGINE_W'(e);
      end
    end

    verdict_grant = '0;
    if (verdict_request != '0) begin
      verdict_grant[verdict_chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= verdict_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_request != '0) begin
      verdict_engine <= verdict_chosen;
      verdict_slot <= slot[verdict_chosen];
      verdict_value <= engine_verdict[verdict_chosen];
    end
  end

endmodule
