// =============================================================================
// pfc_tile_tb.sv
// Self-checking testbench of one filter tile
// =============================================================================

module pfc_tile_tb;

  import pfc_pkg::*;
  import pfc_model_pkg::*;
  import pfc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES         = ENGINES_PER_TILE;
  localparam int RETURN_CYCLES   = 3;
  localparam int RESET_CYCLES    = 8;
  localparam int VERDICT_TIMEOUT = 1000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                  clk;
  logic                  rst_n;
  logic [2:0]            scan_out;
  logic                  disp_valid;
  logic [ENGINE_W-1:0]   disp_engine;
  logic [SLOT_W-1:0]     disp_slot;
  logic [LEN_W-1:0]      disp_len;
  logic                  pgm_we;
  logic [PC_W-1:0]       pgm_addr;
  logic [INSN_W-1:0]     pgm_data;
  logic                  ld_req_valid;
  logic [SLOT_W-1:0]     ld_req_slot;
  logic [WORD_W-1:0]     ld_req_word;
  logic [LD_TAG_W-1:0]   ld_req_tag;
  logic                  ld_rsp_valid;
  logic [DATA_W-1:0]     ld_rsp_data;
  logic [LD_TAG_W-1:0]   ld_rsp_tag;
  logic                  verdict_valid;
  logic [ENGINE_W-1:0]   verdict_engine;
  logic [SLOT_W-1:0]     verdict_slot;
  logic [VERDICT_W-1:0]  verdict_value;

  pfc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (3'b000),
    .scan_out       (scan_out),
    .disp_valid     (disp_valid),
    .disp_engine    (disp_engine),
    .disp_slot      (disp_slot),
    .disp_len       (disp_len),
    .pgm_we         (pgm_we),
    .pgm_addr       (pgm_addr),
    .pgm_data       (pgm_data),
    .ld_req_valid   (ld_req_valid),
    .ld_req_slot    (ld_req_slot),
    .ld_req_word    (ld_req_word),
    .ld_req_tag     (ld_req_tag),
    .ld_rsp_valid   (ld_rsp_valid),
    .ld_rsp_data    (ld_rsp_data),
    .ld_rsp_tag     (ld_rsp_tag),
    .verdict_valid  (verdict_valid),
    .verdict_engine (verdict_engine),
    .verdict_slot   (verdict_slot),
    .verdict_value  (verdict_value)
  );

  // ===========================================================================
  // Clock, failure and watchdog
  // ===========================================================================

  real    period_ns;
  longint cycle;
  longint cycle_limit;
  string  test_name;
  int     seed;

  initial begin
    clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    $display("tb: %s: error at cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    cycle_limit = 60000;
    forever begin
      @(negedge clk);
      if (cycle > cycle_limit) fail($sformatf("watchdog, run longer than %0d cycles", cycle_limit));
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ===========================================================================
  // Packet slots and load returns
  // ===========================================================================

  // The bench plays the top. Words return in issue order, a fixed number of
  // cycles after the request, and requests in flight are dropped by a reset.
  typedef struct {
    logic [SLOT_W-1:0]   slot;
    logic [WORD_W-1:0]   word;
    logic [LD_TAG_W-1:0] tag;
    longint              due;
  } load_t;

  slice_t      slots [NUM_SLOTS];
  load_t       loads [$];

  function automatic logic [DATA_W-1:0] slot_word(int slot, int word);
    logic [DATA_W-1:0] value;
    for (int j = 0; j < 8; j++) value[8 * j +: 8] = slots[slot][8 * word + j];
    return value;
  endfunction

  initial begin
    load_t request;
    ld_rsp_valid = 1'b0;
    ld_rsp_data = '0;
    ld_rsp_tag = '0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        loads.delete();
      end else if (ld_req_valid) begin
        request.slot = ld_req_slot;
        request.word = ld_req_word;
        request.tag = ld_req_tag;
        request.due = cycle + RETURN_CYCLES;
        loads.push_back(request);
      end
      ld_rsp_valid = 1'b0;
      ld_rsp_data = DATA_W'({$urandom(), $urandom()});
      if (rst_n && loads.size() > 0 && loads[0].due <= cycle) begin
        request = loads.pop_front();
        ld_rsp_valid = 1'b1;
        ld_rsp_data = slot_word(request.slot, request.word);
        ld_rsp_tag = request.tag;
      end
    end
  end

  // ===========================================================================
  // Verdicts and reset quiet
  // ===========================================================================

  bit                running [ENGINES];
  logic [SLOT_W-1:0] running_slot [ENGINES];
  logic [31:0]       expected_value [ENGINES];
  longint            dispatch_cycle [ENGINES];
  bit                checking;
  bit                reset_seen;
  bit                registers_in_reset;
  int                verdicts_checked;

  // The tile takes rst_n into one register, so its other registers are in
  // reset from the second edge after rst_n falls to the first after it rises
  always @(posedge clk) begin
    registers_in_reset <= !reset_seen;
    reset_seen <= rst_n;
  end

  initial begin
    reset_seen = 1'b1;
    registers_in_reset = 1'b0;
    verdicts_checked = 0;
    forever begin
      @(negedge clk);
      if (!checking) continue;
      if (registers_in_reset) begin
        if (ld_req_valid) fail("load request from a tile in reset");
        if (verdict_valid) fail("verdict from a tile in reset");
      end else if (verdict_valid) begin
        if (!running[verdict_engine]) fail($sformatf("verdict from idle engine %0d", verdict_engine));
        if (verdict_slot != running_slot[verdict_engine]) begin
          fail($sformatf("engine %0d verdict for slot %0d, expected slot %0d", verdict_engine, verdict_slot,
                         running_slot[verdict_engine]));
        end
        if (verdict_value != expected_value[verdict_engine]) begin
          fail($sformatf("engine %0d slot %0d verdict %08h, expected %08h", verdict_engine, verdict_slot,
                         verdict_value, expected_value[verdict_engine]));
        end
        running[verdict_engine] = 1'b0;
        verdicts_checked++;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (running[e] && rst_n && cycle - dispatch_cycle[e] > VERDICT_TIMEOUT) begin
          fail($sformatf("engine %0d gave no verdict for %0d cycles", e, VERDICT_TIMEOUT));
        end
      end
    end
  end

  // ===========================================================================
  // Program store and dispatch
  // ===========================================================================

  program_t store;

  task automatic idle_inputs();
    disp_valid = 1'b0;
    disp_engine = ENGINE_W'($urandom());
    disp_slot = SLOT_W'($urandom());
    disp_len = LEN_W'($urandom());
    pgm_we = 1'b0;
    pgm_addr = PC_W'($urandom());
    pgm_data = {$urandom(), $urandom()};
  endtask

  task automatic write_word(int index, insn_t value);
    pgm_we = 1'b1;
    pgm_addr = PC_W'(index);
    pgm_data = value;
    store[index] = value;
    @(negedge clk);
    idle_inputs();
  endtask

  // Instruction 0 goes last, so that a dispatch can follow its write at once
  task automatic write_store(program_t code);
    for (int i = 1; i < PGM_DEPTH; i++) write_word(i, code[i]);
    write_word(0, code[0]);
  endtask

  task automatic fill_slot(int slot);
    for (int i = 0; i < SLICE_LIMIT; i++) slots[slot][i] = 8'($urandom);
  endtask

  // Drives the dispatch for the coming edge and returns at once
  task automatic start_packet(int engine, int slot, int unsigned length);
    filter_result_t result;
    if (running[engine]) fail($sformatf("bench dispatches to busy engine %0d", engine));
    result = run_filter(store, slots[slot], length);
    expected_value[engine] = result.verdict;
    running_slot[engine] = SLOT_W'(slot);
    dispatch_cycle[engine] = cycle;
    running[engine] = 1'b1;
    disp_valid = 1'b1;
    disp_engine = ENGINE_W'(engine);
    disp_slot = SLOT_W'(slot);
    disp_len = LEN_W'(length);
  endtask

  task automatic dispatch(int engine, int slot, int unsigned length);
    start_packet(engine, slot, length);
    @(negedge clk);
    idle_inputs();
  endtask

  function automatic bit all_idle();
    for (int e = 0; e < ENGINES; e++) begin
      if (running[e]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle();
    while (!all_idle()) @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic tile_reset();
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    for (int e = 0; e < ENGINES; e++) running[e] = 1'b0;
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // ===========================================================================
  // Run: first_word
  // ===========================================================================

  // Instruction 0 written in the cycle before a dispatch, for each engine.
  // The instructions behind it tell a first instruction that ran from one
  // that ended the filter with verdict zero.
  task automatic test_first_word();
    insn_t    firsts [$];
    program_t code;

    firsts = '{ld_imm(32'h0000_0510), bpf_stmt(OP_LDX_IMM, 32'h0000_0033), bpf_stmt(OP_LD_LEN, 0),
               bpf_stmt(OP_LDX_LEN, 0), bpf_stmt(OP_LD_MEM, 3), bpf_stmt(OP_ST, 3), bpf_stmt(OP_STX, 4),
               bpf_stmt(OP_ADD_K, 32'h0000_0022), bpf_stmt(OP_SUB_K, 32'h0000_0100),
               bpf_stmt(OP_OR_K, 32'h0001_0040), bpf_stmt(OP_OR_X, 0), bpf_stmt(OP_AND_K, 32'hffff_ffff),
               bpf_stmt(OP_XOR_K, 32'h0000_0f0f), bpf_stmt(OP_LSH_K, 4), bpf_stmt(OP_RSH_K, 4),
               bpf_stmt(OP_NEG, 0), bpf_stmt(OP_TAX, 0), bpf_stmt(OP_TXA, 0), ja(0),
               bpf_jump(OP_JEQ_K, 0, 0, 1), bpf_jump(OP_JSET_X, 0, 1, 0), ld_w(4), ld_h(7),
               bpf_stmt(OP_LDX_MSH, 2), ret_k(32'h0000_0999), bpf_stmt(OP_RET_X, 0),
               bpf_stmt(16'h0046, 32'h0001_0040), bpf_stmt(16'h004e, 0), bpf_stmt(16'h0024, 3),
               bpf_stmt(16'h0146, 0)};

    for (int s = 0; s < NUM_SLOTS; s++) fill_slot(s);
    foreach (firsts[i]) begin
      program_fill(code, ret_k(32'hdead_0001));
      code[0] = firsts[i];
      code[1] = bpf_stmt(OP_ADD_K, 32'h0000_0100);
      code[2] = ret_a();
      for (int e = 0; e < ENGINES; e++) begin
        write_store(code);
        dispatch(e, (ENGINES * i + e) % NUM_SLOTS, 64);
        wait_idle();
      end

      // The same store again, with a dispatch well after the write
      wait_cycles(3);
      for (int e = 0; e < ENGINES; e++) dispatch(e, (ENGINES * i + e + 7) % NUM_SLOTS, 40);
      wait_idle();
    end
  endtask

  // ===========================================================================
  // Run: reset
  // ===========================================================================

  // Every engine runs a filter of paired loads, and a reset starts at each
  // of 24 offsets after the dispatches. The tile must send nothing while in
  // reset and must run the next packets normally.
  task automatic test_reset();
    for (int s = 0; s < NUM_SLOTS; s++) fill_slot(s);
    for (int offset = 0; offset < 24; offset++) begin
      write_store(long_program(32'(offset)));
      for (int e = 0; e < ENGINES; e++) dispatch(e, $urandom_range(0, NUM_SLOTS - 1), 128);
      wait_cycles(offset);
      tile_reset();
    end

    write_store(long_program(32'h0000_0005));
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < ENGINES; e++) dispatch(e, $urandom_range(0, NUM_SLOTS - 1), $urandom_range(60, 1500));
      wait_idle();
    end
  endtask

  // ===========================================================================
  // Run: back_to_back
  // ===========================================================================

  // A, X and eight scratch words ORed with a marker, so that every verdict
  // and the A that it leaves behind are nonzero
  function automatic program_t zero_start_program(int first);
    program_t code;
    int       position;
    program_fill(code, ret_k(32'hdead_0002));
    code[0] = bpf_stmt(OP_OR_X, 0);
    position = 1;
    for (int i = 0; i < 8; i++) begin
      code[position++] = bpf_stmt(OP_LDX_MEM, first + i);
      code[position++] = bpf_stmt(OP_OR_X, 0);
    end
    code[position++] = bpf_stmt(OP_ADD_K, 32'h5c00_0000);
    code[position] = ret_a();
    return code;
  endfunction

  // Each engine gets its next packet in the cycle its verdict leaves the
  // tile, the earliest that the top can know it idle. A, X and the scratch
  // words must still be zero at the start of that packet.
  task automatic test_back_to_back();
    int left [ENGINES];

    for (int s = 0; s < NUM_SLOTS; s++) fill_slot(s);
    for (int first = 0; first < 16; first += 8) begin
      write_store(zero_start_program(first));
      for (int e = 0; e < ENGINES; e++) left[e] = 8;
      for (int e = 0; e < ENGINES; e++) dispatch(e, $urandom_range(0, NUM_SLOTS - 1), 64);

      // The verdict monitor has taken this cycle's verdict a moment after
      // the falling edge, so the dispatch is driven behind it
      while (!all_idle()) begin
        @(negedge clk);
        #(period_ns / 8.0);
        idle_inputs();
        if (verdict_valid && left[verdict_engine] > 0) begin
          left[verdict_engine]--;
          start_packet(verdict_engine, $urandom_range(0, NUM_SLOTS - 1), 64);
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (left[e] != 0) fail($sformatf("engine %0d ran %0d packets short", e, left[e]));
      end
      wait_cycles(4);
    end
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    idle_inputs();
    rst_n = 1'b0;
    checking = 1'b0;
    for (int e = 0; e < ENGINES; e++) running[e] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "first_word";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(4);
    checking = 1'b1;

    case (test_name)
      "first_word":   test_first_word();
      "reset":        test_reset();
      "back_to_back": test_back_to_back();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_cycles(20);
    if (loads.size() != 0) fail("load words outstanding at the end");
    $display("tb: %s: %0d verdicts checked", test_name, verdicts_checked);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
