// =============================================================================
// pfc_model_pkg.sv
// Reference model of the packet filter cluster
// =============================================================================

package pfc_model_pkg;

  // ===========================================================================
  // Types
  // ===========================================================================

  localparam int PROGRAMS    = 32;
  localparam int CLASSES     = 8;
  localparam int DEPTH       = 32;
  localparam int SLICE_LIMIT = 128;
  localparam int SCRATCH     = 16;

  typedef logic [63:0] insn_t;
  typedef insn_t       program_t [DEPTH];
  typedef logic [7:0]  slice_t   [SLICE_LIMIT];

  typedef struct {
    logic [31:0] verdict;
    int          instructions;
    int          loads;
    int          spans;
    int          end_pc;
    bit          aborted;
  } filter_result_t;

  typedef struct {
    logic [31:0] verdict;
    logic [31:0] alternate;
    bit          ambiguous;
    int          class_id;
    int          program_id;
    int          alternate_program;
    longint      packet_number;
    longint      arrival_cycle;
  } expected_t;

  // ===========================================================================
  // Opcodes
  // ===========================================================================

  localparam logic [15:0] OP_LD_W_ABS  = 16'h0020;
  localparam logic [15:0] OP_LD_H_ABS  = 16'h0028;
  localparam logic [15:0] OP_LD_B_ABS  = 16'h0030;
  localparam logic [15:0] OP_LD_W_IND  = 16'h0040;
  localparam logic [15:0] OP_LD_H_IND  = 16'h0048;
  localparam logic [15:0] OP_LD_B_IND  = 16'h0050;
  localparam logic [15:0] OP_LD_IMM    = 16'h0000;
  localparam logic [15:0] OP_LD_LEN    = 16'h0080;
  localparam logic [15:0] OP_LD_MEM    = 16'h0060;
  localparam logic [15:0] OP_LDX_IMM   = 16'h0001;
  localparam logic [15:0] OP_LDX_LEN   = 16'h0081;
  localparam logic [15:0] OP_LDX_MEM   = 16'h0061;
  localparam logic [15:0] OP_LDX_MSH   = 16'h00b1;
  localparam logic [15:0] OP_ST        = 16'h0002;
  localparam logic [15:0] OP_STX       = 16'h0003;
  localparam logic [15:0] OP_ADD_K     = 16'h0004;
  localparam logic [15:0] OP_ADD_X     = 16'h000c;
  localparam logic [15:0] OP_SUB_K     = 16'h0014;
  localparam logic [15:0] OP_SUB_X     = 16'h001c;
  localparam logic [15:0] OP_MUL_K     = 16'h0024;
  localparam logic [15:0] OP_MUL_X     = 16'h002c;
  localparam logic [15:0] OP_DIV_K     = 16'h0034;
  localparam logic [15:0] OP_DIV_X     = 16'h003c;
  localparam logic [15:0] OP_OR_K      = 16'h0044;
  localparam logic [15:0] OP_OR_X      = 16'h004c;
  localparam logic [15:0] OP_AND_K     = 16'h0054;
  localparam logic [15:0] OP_AND_X     = 16'h005c;
  localparam logic [15:0] OP_LSH_K     = 16'h0064;
  localparam logic [15:0] OP_LSH_X     = 16'h006c;
  localparam logic [15:0] OP_RSH_K     = 16'h0074;
  localparam logic [15:0] OP_RSH_X     = 16'h007c;
  localparam logic [15:0] OP_NEG       = 16'h0084;
  localparam logic [15:0] OP_MOD_K     = 16'h0094;
  localparam logic [15:0] OP_MOD_X     = 16'h009c;
  localparam logic [15:0] OP_XOR_K     = 16'h00a4;
  localparam logic [15:0] OP_XOR_X     = 16'h00ac;
  localparam logic [15:0] OP_JA        = 16'h0005;
  localparam logic [15:0] OP_JEQ_K     = 16'h0015;
  localparam logic [15:0] OP_JEQ_X     = 16'h001d;
  localparam logic [15:0] OP_JGT_K     = 16'h0025;
  localparam logic [15:0] OP_JGT_X     = 16'h002d;
  localparam logic [15:0] OP_JGE_K     = 16'h0035;
  localparam logic [15:0] OP_JGE_X     = 16'h003d;
  localparam logic [15:0] OP_JSET_K    = 16'h0045;
  localparam logic [15:0] OP_JSET_X    = 16'h004d;
  localparam logic [15:0] OP_RET_K     = 16'h0006;
  localparam logic [15:0] OP_RET_X     = 16'h000e;
  localparam logic [15:0] OP_RET_A     = 16'h0016;
  localparam logic [15:0] OP_TAX       = 16'h0007;
  localparam logic [15:0] OP_TXA       = 16'h0087;

  // ===========================================================================
  // Instruction encoder
  // ===========================================================================

  function automatic insn_t bpf_stmt(logic [15:0] code, logic [31:0] k);
    return {code, 8'h00, 8'h00, k};
  endfunction

  function automatic insn_t bpf_jump(logic [15:0] code, logic [31:0] k, logic [7:0] jt, logic [7:0] jf);
    return {code, jt, jf, k};
  endfunction

  function automatic insn_t ld_w(logic [31:0] k);
    return bpf_stmt(OP_LD_W_ABS, k);
  endfunction

  function automatic insn_t ld_h(logic [31:0] k);
    return bpf_stmt(OP_LD_H_ABS, k);
  endfunction

  function automatic insn_t ld_b(logic [31:0] k);
    return bpf_stmt(OP_LD_B_ABS, k);
  endfunction

  function automatic insn_t ld_imm(logic [31:0] k);
    return bpf_stmt(OP_LD_IMM, k);
  endfunction

  function automatic insn_t ret_k(logic [31:0] k);
    return bpf_stmt(OP_RET_K, k);
  endfunction

  function automatic insn_t ret_a();
    return bpf_stmt(OP_RET_A, 32'h0);
  endfunction

  function automatic insn_t ja(logic [31:0] k);
    return bpf_stmt(OP_JA, k);
  endfunction

  // Whole store of one instruction
  function automatic void program_fill(ref program_t code, input insn_t value);
    for (int i = 0; i < DEPTH; i++) begin
      code[i] = value;
    end
  endfunction

  // ===========================================================================
  // Filter machine
  // ===========================================================================

  function automatic int slice_length(int unsigned wire_length);
    return (wire_length > SLICE_LIMIT) ? SLICE_LIMIT : int'(wire_length);
  endfunction

  function automatic bit load_fits(logic [31:0] offset, int size, int unsigned wire_length);
    longint unsigned last;
    last = longint'(offset) + longint'(size);
    return last <= longint'(slice_length(wire_length));
  endfunction

  function automatic bit load_spans(logic [31:0] offset, int size);
    return (offset[31:3] != ((offset + size - 1) >> 3));
  endfunction

  function automatic logic [31:0] load_bytes(const ref slice_t slice, input logic [31:0] offset, input int size);
    logic [31:0] value;
    value = 32'h0;
    for (int i = 0; i < size; i++) begin
      value = {value[23:0], slice[offset + i]};
    end
    return value;
  endfunction

  function automatic logic [31:0] shift_left(logic [31:0] value, logic [31:0] amount);
    return (amount >= 32) ? 32'h0 : (value << amount[4:0]);
  endfunction

  function automatic logic [31:0] shift_right(logic [31:0] value, logic [31:0] amount);
    return (amount >= 32) ? 32'h0 : (value >> amount[4:0]);
  endfunction

  function automatic filter_result_t run_filter(const ref program_t store, const ref slice_t slice,
                                                input int unsigned wire_length);
    filter_result_t  result;
    logic [31:0]     a;
    logic [31:0]     x;
    logic [31:0]     scratch [SCRATCH];
    logic [31:0]     offset;
    logic [31:0]     byte_value;
    logic [15:0]     code;
    logic [7:0]      jt;
    logic [7:0]      jf;
    logic [31:0]     k;
    logic [15:0]     length;
    longint unsigned target;
    int              pc;
    int              size;
    bit              taken;

    a = 32'h0;
    x = 32'h0;
    for (int i = 0; i < SCRATCH; i++) begin
      scratch[i] = 32'h0;
    end
    length = (wire_length > 65535) ? 16'hffff : wire_length[15:0];
    result.verdict = 32'h0;
    result.instructions = 0;
    result.loads = 0;
    result.spans = 0;
    result.aborted = 1'b0;
    pc = 0;

    // Forward jumps only, so at most one pass over the store
    forever begin
      code = store[pc][63:48];
      jt = store[pc][47:40];
      jf = store[pc][39:32];
      k = store[pc][31:0];
      result.instructions++;
      result.end_pc = pc;

      // Jumps and returns
      if (code == OP_RET_K) begin
        result.verdict = k;
        return result;
      end
      if (code == OP_RET_X) begin
        result.verdict = x;
        return result;
      end
      if (code == OP_RET_A) begin
        result.verdict = a;
        return result;
      end
      if (code inside {OP_JA, OP_JEQ_K, OP_JEQ_X, OP_JGT_K, OP_JGT_X, OP_JGE_K, OP_JGE_X, OP_JSET_K, OP_JSET_X}) begin
        case (code)
          OP_JEQ_K:  taken = (a == k);
          OP_JEQ_X:  taken = (a == x);
          OP_JGT_K:  taken = (a > k);
          OP_JGT_X:  taken = (a > x);
          OP_JGE_K:  taken = (a >= k);
          OP_JGE_X:  taken = (a >= x);
          OP_JSET_K: taken = ((a & k) != 0);
          OP_JSET_X: taken = ((a & x) != 0);
          default:   taken = 1'b1;
        endcase
        if (code == OP_JA) begin
          target = longint'(pc) + 1 + longint'(k);
        end else begin
          target = longint'(pc) + 1 + longint'(taken ? jt : jf);
        end
        if (target >= DEPTH) begin
          result.aborted = 1'b1;
          return result;
        end
        pc = int'(target);
        continue;
      end

      // Falling off the end
      if (pc == DEPTH - 1) begin
        result.aborted = 1'b1;
        return result;
      end

      // Packet loads
      size = 0;
      if (code inside {OP_LD_W_ABS, OP_LD_W_IND}) size = 4;
      if (code inside {OP_LD_H_ABS, OP_LD_H_IND}) size = 2;
      if (code inside {OP_LD_B_ABS, OP_LD_B_IND, OP_LDX_MSH}) size = 1;
      if (size != 0) begin
        offset = (code inside {OP_LD_W_IND, OP_LD_H_IND, OP_LD_B_IND}) ? (x + k) : k;
        if (!load_fits(offset, size, wire_length)) begin
          result.aborted = 1'b1;
          return result;
        end
        result.loads++;
        if (load_spans(offset, size)) begin
          result.spans++;
        end
        if (code == OP_LDX_MSH) begin
          byte_value = load_bytes(slice, offset, 1);
          x = {26'h0, byte_value[3:0], 2'b00};
        end else begin
          a = load_bytes(slice, offset, size);
        end
        pc++;
        continue;
      end

      // Scratch index check
      if (code inside {OP_LD_MEM, OP_LDX_MEM, OP_ST, OP_STX} && k >= SCRATCH) begin
        result.aborted = 1'b1;
        return result;
      end

      case (code)
        OP_LD_IMM:  a = k;
        OP_LD_LEN:  a = {16'h0, length};
        OP_LD_MEM:  a = scratch[k[3:0]];
        OP_LDX_IMM: x = k;
        OP_LDX_LEN: x = {16'h0, length};
        OP_LDX_MEM: x = scratch[k[3:0]];
        OP_ST:      scratch[k[3:0]] = a;
        OP_STX:     scratch[k[3:0]] = x;
        OP_ADD_K:   a = a + k;
        OP_ADD_X:   a = a + x;
        OP_SUB_K:   a = a - k;
        OP_SUB_X:   a = a - x;
        OP_OR_K:    a = a | k;
        OP_OR_X:    a = a | x;
        OP_AND_K:   a = a & k;
        OP_AND_X:   a = a & x;
        OP_XOR_K:   a = a ^ k;
        OP_XOR_X:   a = a ^ x;
        OP_LSH_K:   a = shift_left(a, k);
        OP_LSH_X:   a = shift_left(a, x);
        OP_RSH_K:   a = shift_right(a, k);
        OP_RSH_X:   a = shift_right(a, x);
        OP_NEG:     a = -a;
        OP_TAX:     x = a;
        OP_TXA:     a = x;
        default: begin
          result.aborted = 1'b1;
          return result;
        end
      endcase
      pc++;
    end
  endfunction

  // Engine cycles of a filter: one per instruction, six more per load, one
  // more per spanning load
  function automatic int filter_cycles(filter_result_t result);
    return result.instructions + 6 * result.loads + result.spans;
  endfunction

  // ===========================================================================
  // Cluster state
  // ===========================================================================

  class pfc_cluster_model;

    program_t    programs [PROGRAMS];
    logic [4:0]  class_map [CLASSES];
    logic [4:0]  class_pending [CLASSES];
    bit          class_changing [CLASSES];
    logic [31:0] staging;
    expected_t   expected [$];
    longint      packets;
    longint      verdicts;

    function new();
      for (int p = 0; p < PROGRAMS; p++) begin
        program_fill(programs[p], ret_k(32'h0));
      end
      reset_core();
    endfunction

    // Core reset keeps the programs and the staging register, and the control
    // reset changes nothing that the model holds
    function void reset_core();
      for (int c = 0; c < CLASSES; c++) begin
        class_map[c] = c[4:0];
        class_pending[c] = c[4:0];
        class_changing[c] = 1'b0;
      end
      expected.delete();
      packets = 0;
      verdicts = 0;
    endfunction

    function bit mapped(int program_id);
      for (int c = 0; c < CLASSES; c++) begin
        if (class_map[c] == program_id[4:0] || (class_changing[c] && class_pending[c] == program_id[4:0])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Remap between a write's issue and its response
    function void remap_begin(int class_id, logic [4:0] program_id);
      class_pending[class_id] = program_id;
      class_changing[class_id] = 1'b1;
    endfunction

    function void remap_end(int class_id, bit done);
      if (done) begin
        class_map[class_id] = class_pending[class_id];
      end
      class_pending[class_id] = class_map[class_id];
      class_changing[class_id] = 1'b0;
    endfunction

    function void write_low(logic [31:0] data);
      staging = data;
    endfunction

    function void write_high(int program_id, int index, logic [31:0] data);
      programs[program_id][index] = {data, staging};
    endfunction

    function filter_result_t filter(int program_id, const ref slice_t slice, input int unsigned wire_length);
      return run_filter(programs[program_id], slice, wire_length);
    endfunction

    // Verdict of a packet whose last beat was accepted
    function expected_t arrive(int class_id, const ref slice_t slice, input int unsigned wire_length,
                               input longint packet_number, input longint cycle);
      expected_t      entry;
      filter_result_t result;
      result = filter(class_map[class_id], slice, wire_length);
      entry.verdict = result.verdict;
      entry.program_id = class_map[class_id];
      entry.class_id = class_id;
      entry.packet_number = packet_number;
      entry.arrival_cycle = cycle;
      entry.ambiguous = class_changing[class_id] && (class_pending[class_id] != class_map[class_id]);
      entry.alternate_program = class_pending[class_id];
      result = filter(class_pending[class_id], slice, wire_length);
      entry.alternate = result.verdict;
      expected.push_back(entry);
      packets++;
      return entry;
    endfunction

  endclass

endpackage
