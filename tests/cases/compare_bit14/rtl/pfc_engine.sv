// =============================================================================
// pfc_engine.sv
// Case: compare takes bit 14 as equal
// =============================================================================

module pfc_engine
  import pfc_pkg::*;
#(
  localparam int OFFSET_W = $clog2(SLICE_BYTES)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Dispatch
  input  logic                      start,
  input  logic [SLOT_W-1:0]         start_slot,
  input  logic [LEN_W-1:0]          start_len,

  // Program store
  output logic [1:0][PC_W-1:0]      fetch_address,
  input  logic [1:0][INSN_W-1:0]    fetch_data,
  input  logic                      pgm_write,
  input  logic [PC_W-1:0]           pgm_address,
  input  logic [INSN_W-1:0]         pgm_data,

  // Packet loads
  output logic                      load_request,
  output logic [OFFSET_W-1:0]       load_address,
  output logic [1:0]                load_size,
  output logic                      load_msh,
  output logic                      load_to_x,
  input  logic                      load_write_a,
  input  logic                      load_write_x,
  input  logic [31:0]               load_value,

  // Verdict
  output logic [SLOT_W-1:0]         slot,
  output logic                      verdict_request,
  output logic [VERDICT_W-1:0]      verdict_value,
  input  logic                      verdict_grant
);

  localparam int SCRATCH_WORDS = 16;

  // ===========================================================================
  // Instruction decode
  // ===========================================================================

  typedef struct packed {
    logic [31:0]     k;
    logic [PC_W-1:0] offset_false;
    logic            far_false;
    logic [PC_W-1:0] offset_true;
    logic            far_true;
    logic            jump;
    logic            test_eq;
    logic            test_gt;
    logic            test_ge;
    logic            test_set;
    logic            use_x;
    logic            ret;
    logic            fail;
    logic            load;
    logic            load_index;
    logic [1:0]      load_size;
    logic            load_msh;
    logic            load_to_x;
    logic            a_from_k;
    logic            a_from_len;
    logic            a_from_scratch;
    logic            a_from_alu;
    logic            a_from_x;
    logic            x_from_k;
    logic            x_from_len;
    logic            x_from_scratch;
    logic            x_from_a;
    logic            store_a;
    logic            store_x;
    logic            alu_add;
    logic            alu_sub;
    logic            alu_or;
    logic            alu_and;
    logic            alu_xor;
    logic            alu_lsh;
    logic            alu_rsh;
    logic            alu_neg;
  } decoded_t;

  // The false target is port 0: pc+1 for most instructions, pc+1+jf for a
  // conditional jump and pc+1+k for ja. The true target is port 1.
  function automatic decoded_t decode(input logic [INSN_W-1:0] insn);
    logic [15:0] code;
    logic [7:0]  jt;
    logic [7:0]  jf;
    logic [31:0] k;
    logic        scratch_ok;
    decoded_t    d;

    code = insn[INSN_CODE_LSB +: 16];
    jt = insn[INSN_JT_LSB +: 8];
    jf = insn[INSN_JF_LSB +: 8];
    k = insn[INSN_K_LSB +: 32];
    scratch_ok = ~|k[31:4];

    d = '0;
    d.k = k;
    d.offset_true = jt[PC_W-1:0];
    d.far_true = |jt[7:PC_W];

    // Source bit of the ALU and jump classes, size field of the loads
    d.use_x = code[3];
    d.load_size = code[4:3];

    if (code[15:8] != 8'h00) begin
      d.fail = 1'b1;
    end else begin
      case (code[7:0])

        // Loads into A
        8'h00: d.a_from_k = 1'b1;
        8'h20, 8'h28, 8'h30: d.load = 1'b1;
        8'h40, 8'h48, 8'h50: begin
          d.load = 1'b1;
          d.load_index = 1'b1;
        end
        8'h60: begin
          d.a_from_scratch = scratch_ok;
          d.fail = !scratch_ok;
        end
        8'h80: d.a_from_len = 1'b1;

        // Loads into X
        8'h01: d.x_from_k = 1'b1;
        8'h81: d.x_from_len = 1'b1;
        8'h61: begin
          d.x_from_scratch = scratch_ok;
          d.fail = !scratch_ok;
        end
        8'hb1: begin
          d.load = 1'b1;
          d.load_msh = 1'b1;
          d.load_to_x = 1'b1;
        end

        // Stores
        8'h02: begin
          d.store_a = scratch_ok;
          d.fail = !scratch_ok;
        end
        8'h03: begin
          d.store_x = scratch_ok;
          d.fail = !scratch_ok;
        end

        // ALU
        8'h04, 8'h0c: begin
          d.a_from_alu = 1'b1;
          d.alu_add = 1'b1;
        end
        8'h14, 8'h1c: begin
          d.a_from_alu = 1'b1;
          d.alu_sub = 1'b1;
        end
        8'h44, 8'h4c: begin
          d.a_from_alu = 1'b1;
          d.alu_or = 1'b1;
        end
        8'h54, 8'h5c: begin
          d.a_from_alu = 1'b1;
          d.alu_and = 1'b1;
        end
        8'ha4, 8'hac: begin
          d.a_from_alu = 1'b1;
          d.alu_xor = 1'b1;
        end
        8'h64, 8'h6c: begin
          d.a_from_alu = 1'b1;
          d.alu_lsh = 1'b1;
        end
        8'h74, 8'h7c: begin
          d.a_from_alu = 1'b1;
          d.alu_rsh = 1'b1;
        end
        8'h84: begin
          d.a_from_alu = 1'b1;
          d.alu_neg = 1'b1;
        end

        // Jumps
        8'h05: begin
          d.offset_false = k[PC_W-1:0];
          d.far_false = |k[31:PC_W];
        end
        8'h15, 8'h1d, 8'h25, 8'h2d, 8'h35, 8'h3d, 8'h45, 8'h4d: begin
          d.jump = 1'b1;
          d.offset_false = jf[PC_W-1:0];
          d.far_false = |jf[7:PC_W];
          d.test_eq = code[6:4] == 3'd1;
          d.test_gt = code[6:4] == 3'd2;
          d.test_ge = code[6:4] == 3'd3;
          d.test_set = code[6:4] == 3'd4;
        end

        // Returns, the value passes through A
        8'h06: begin
          d.ret = 1'b1;
          d.a_from_k = 1'b1;
        end
        8'h0e: begin
          d.ret = 1'b1;
          d.a_from_x = 1'b1;
        end
        8'h16: d.ret = 1'b1;

        // Register transfers
        8'h07: d.x_from_a = 1'b1;
        8'h87: d.a_from_x = 1'b1;

        default: d.fail = 1'b1;
      endcase
    end

    return d;
  endfunction

  // Unsigned order as {greater, equal}, reduced as a tree of bit pairs so that
  // its depth grows with log2 of the width
  function automatic logic [1:0] compare(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] greater;
    logic [31:0] equal;

    greater = left & ~right;
    equal = ~(left ^ right) | 32'h0000_4000;

    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end

    return {greater[0], equal[0]};
  endfunction

  // (left + right + carry) mod 2^n is zero exactly when every bit's propagate
  // equals the carry that a zero sum implies there, the OR of the bits below.
  function automatic logic sum_is_zero(input logic [31-OFFSET_W:0] left, input logic [31-OFFSET_W:0] right, input logic carry);
    return (left ^ right) == {left[30-OFFSET_W:0] | right[30-OFFSET_W:0], carry};
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    RUN  = 2'd1,
    WAIT = 2'd2,
    DONE = 2'd3
  } state_t;

  state_t            state_q;
  state_t            state_next;
  decoded_t          ir_q;
  logic [PC_W:0]     fall_through_q;
  logic [31:0]       a_q;
  logic [31:0]       x_q;
  logic [31:0]       scratch_q [SCRATCH_WORDS];
  logic [SLOT_W-1:0] slot_q;
  logic [LEN_W-1:0]  len_q;
  logic              done_ret_q;

  logic              idle;
  logic              active;
  logic              prefetch;
  logic              finish;
  logic [LEN_W-1:0]  len;

  // An idle engine holds instruction 0 in its IR and starts executing it in
  // the cycle of the registered dispatch, so A, X and M are cleared while idle.
  assign idle = state_q == IDLE;
  assign active = state_q == RUN || (idle && start);
  assign prefetch = idle && !start;

  // Packet of this run
  assign slot = idle ? start_slot : slot_q;
  assign len = idle ? start_len : len_q;

  always_ff @(posedge clk) begin
    if (idle && start) begin
      slot_q <= start_slot;
      len_q <= start_len;
    end
  end

  // ===========================================================================
  // Fetch
  // ===========================================================================

  logic [PC_W:0]   target_false;
  logic [PC_W:0]   target_true;
  logic            outside_false;
  logic            outside_true;
  logic [PC_W:0]   after_false;
  logic [PC_W:0]   after_true;
  logic            take;
  logic            bypass;
  decoded_t        fetched_false;
  decoded_t        fetched_true;
  decoded_t        fetched_written;

  // Targets
  assign target_false = fall_through_q + (PC_W + 1)'(ir_q.offset_false);
  assign target_true = fall_through_q + (PC_W + 1)'(ir_q.offset_true);
  assign outside_false = ir_q.far_false || target_false[PC_W];
  assign outside_true = ir_q.far_true || target_true[PC_W];

  // Read ports
  assign fetch_address[0] = prefetch ? '0 : target_false[PC_W-1:0];
  assign fetch_address[1] = target_true[PC_W-1:0];
  assign after_false = (PC_W + 1)'(fetch_address[0]) + 1'b1;
  assign after_true = (PC_W + 1)'(fetch_address[1]) + 1'b1;

  // Pre-decode both candidates
  assign fetched_false = decode(fetch_data[0]);
  assign fetched_true = decode(fetch_data[1]);

  // A store write of instruction 0 in the cycle before a dispatch would be
  // missed by the prefetch, so the written word is taken instead.
  assign fetched_written = decode(pgm_data);
  assign bypass = prefetch && pgm_write && pgm_address == '0;

  // Instruction register
  always_ff @(posedge clk) begin
    if (idle || state_q == RUN) begin
      if (take) begin
        ir_q <= fetched_true;
        fall_through_q <= after_true;
      end else if (bypass) begin
        ir_q <= fetched_written;
        fall_through_q <= after_false;
      end else begin
        ir_q <= fetched_false;
        fall_through_q <= after_false;
      end
    end
  end

  // ===========================================================================
  // Compare and ALU
  // ===========================================================================

  logic [31:0] operand;
  logic [31:0] difference;
  logic [31:0] sum;
  logic [31:0] negated;
  logic [1:0]  order_k;
  logic [1:0]  order_x;
  logic        equal;
  logic        greater;
  logic        any_set;
  logic        shift_far;
  logic [31:0] shifted_left;
  logic [31:0] shifted_right;
  logic [31:0] alu_result;

  assign operand = ir_q.use_x ? x_q : ir_q.k;

  // Jump test. A is compared with k and with X in parallel, and the source
  // selects late, because the result steers the instruction register.
  assign order_k = compare(a_q, ir_q.k);
  assign order_x = compare(a_q, x_q);
  assign greater = ir_q.use_x ? order_x[1] : order_k[1];
  assign equal = ir_q.use_x ? order_x[0] : order_k[0];
  assign any_set = ir_q.use_x ? |(a_q & x_q) : |(a_q & ir_q.k);
  assign take = active && ir_q.jump && ((ir_q.test_eq && equal) || (ir_q.test_gt && greater) || (ir_q.test_ge && (greater || equal)) || (ir_q.test_set && any_set));

  // Arithmetic and logic
  assign sum = a_q + operand;
  assign difference = a_q - operand;
  assign negated = -a_q;
  assign shift_far = |operand[31:5];
  assign shifted_left = shift_far ? '0 : a_q << operand[4:0];
  assign shifted_right = shift_far ? '0 : a_q >> operand[4:0];

  assign alu_result = ({32{ir_q.alu_add}} & sum)
                    | ({32{ir_q.alu_sub}} & difference)
                    | ({32{ir_q.alu_or}}  & (a_q | operand))
                    | ({32{ir_q.alu_and}} & (a_q & operand))
                    | ({32{ir_q.alu_xor}} & (a_q ^ operand))
                    | ({32{ir_q.alu_lsh}} & shifted_left)
                    | ({32{ir_q.alu_rsh}} & shifted_right)
                    | ({32{ir_q.alu_neg}} & negated);

  // ===========================================================================
  // Packet load
  // ===========================================================================

  logic [31:0]         base;
  logic [OFFSET_W:0]   offset;
  logic                high_zero;
  logic [OFFSET_W:0]   slice;
  logic [2:0]          size_bytes;
  logic [OFFSET_W+1:0] room;
  logic                in_slice;

  // Offset, X + k or k. Only its low bits are added, the high bits are only
  // tested for a zero sum, which needs no carry chain.
  assign base = ir_q.load_index ? x_q : '0;
  assign offset = (OFFSET_W + 1)'(base[OFFSET_W-1:0]) + (OFFSET_W + 1)'(ir_q.k[OFFSET_W-1:0]);
  assign high_zero = sum_is_zero(base[31:OFFSET_W], ir_q.k[31:OFFSET_W], offset[OFFSET_W]);

  // Slice check, offset + size <= min(length, 128) without overflow
  assign slice = |len[LEN_W-1:OFFSET_W] ? (OFFSET_W + 1)'(SLICE_BYTES) : {1'b0, len[OFFSET_W-1:0]};

  always_comb begin
    case (ir_q.load_size)
      2'd0:    size_bytes = 3'd4;
      2'd1:    size_bytes = 3'd2;
      default: size_bytes = 3'd1;
    endcase
  end

  assign room = {1'b0, slice} - (OFFSET_W + 2)'(size_bytes);
  assign in_slice = high_zero && !room[OFFSET_W+1] && offset[OFFSET_W-1:0] <= room[OFFSET_W-1:0];

  // Request
  assign load_request = active && ir_q.load && !outside_false && in_slice;
  assign load_address = offset[OFFSET_W-1:0];
  assign load_size = ir_q.load_size;
  assign load_msh = ir_q.load_msh;
  assign load_to_x = ir_q.load_to_x;

  // ===========================================================================
  // Registers A, X and M
  // ===========================================================================

  logic        clear;
  logic [31:0] scratch_word;
  logic [31:0] a_result;
  logic [31:0] x_result;
  logic        a_write;
  logic        x_write;

  assign clear = prefetch;
  assign scratch_word = scratch_q[ir_q.k[3:0]];

  // Accumulator
  assign a_write = ir_q.a_from_k || ir_q.a_from_len || ir_q.a_from_scratch || ir_q.a_from_alu || ir_q.a_from_x;
  assign a_result = ({32{ir_q.a_from_k}}       & ir_q.k)
                  | ({32{ir_q.a_from_len}}     & 32'(len))
                  | ({32{ir_q.a_from_scratch}} & scratch_word)
                  | ({32{ir_q.a_from_alu}}     & alu_result)
                  | ({32{ir_q.a_from_x}}       & x_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      a_q <= '0;
    end else if (load_write_a) begin
      a_q <= load_value;
    end else if (active && a_write) begin
      a_q <= a_result;
    end
  end

  // Index register
  assign x_write = ir_q.x_from_k || ir_q.x_from_len || ir_q.x_from_scratch || ir_q.x_from_a;
  assign x_result = ({32{ir_q.x_from_k}}       & ir_q.k)
                  | ({32{ir_q.x_from_len}}     & 32'(len))
                  | ({32{ir_q.x_from_scratch}} & scratch_word)
                  | ({32{ir_q.x_from_a}}       & a_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      x_q <= '0;
    end else if (load_write_x) begin
      x_q <= load_value;
    end else if (active && x_write) begin
      x_q <= x_result;
    end
  end

  // Scratch words
  for (genvar i = 0; i < SCRATCH_WORDS; i++) begin : g_scratch
    always_ff @(posedge clk) begin
      if (clear) begin
        scratch_q[i] <= '0;
      end else if (active && (ir_q.store_a || ir_q.store_x) && ir_q.k[3:0] == 4'(i)) begin
        scratch_q[i] <= ir_q.store_x ? x_q : a_q;
      end
    end
  end

  // ===========================================================================
  // Sequencing and verdict
  // ===========================================================================

  logic     outside;
  state_t   step;

  // A non-jump at 31 falls through to 32 and ends here as outside the store.
  assign outside = take ? outside_true : outside_false;
  assign finish = active && (ir_q.ret || ir_q.fail || outside || (ir_q.load && !in_slice));

  always_comb begin
    if (finish && verdict_grant) begin
      step = IDLE;
    end else if (finish) begin
      step = DONE;
    end else if (ir_q.load) begin
      step = WAIT;
    end else begin
      step = RUN;
    end

    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = step;
        end
      end
      RUN: state_next = step;
      WAIT: begin
        if (load_write_a || load_write_x) begin
          state_next = RUN;
        end
      end
      default: begin
        if (verdict_grant) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // A return held in DONE keeps its value in A
  always_ff @(posedge clk) begin
    if (active) begin
      done_ret_q <= ir_q.ret;
    end
  end

  assign verdict_request = finish || state_q == DONE;

  always_comb begin
    if (state_q == DONE) begin
      verdict_value = done_ret_q ? a_q : '0;
    end else if (ir_q.ret) begin
      verdict_value = ir_q.a_from_k ? ir_q.k : ir_q.a_from_x ? x_q : a_q;
    end else begin
      verdict_value = '0;
    end
  end

endmodule
