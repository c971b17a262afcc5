// =============================================================================
// pfc_tb_pkg.sv
// Testbench filter programs and packet builders
// =============================================================================

package pfc_tb_pkg;

  import pfc_model_pkg::*;

  // ===========================================================================
  // Packets
  // ===========================================================================

  typedef struct {
    int          class_id;
    int unsigned length;
    slice_t      slice;
    longint      number;
  } packet_t;

  // Sequence number at bytes 0..3 and 38..41, IPv4 and UDP markers for the
  // workload filter, random bytes elsewhere
  function automatic packet_t make_packet(longint number, int class_id, int unsigned length);
    packet_t packet;
    packet.class_id = class_id;
    packet.length = length;
    packet.number = number;
    for (int i = 0; i < SLICE_LIMIT; i++) begin
      packet.slice[i] = 8'($urandom);
    end
    for (int i = 0; i < 4; i++) begin
      packet.slice[i] = 8'(number >> (24 - 8 * i));
      packet.slice[38 + i] = 8'(number >> (24 - 8 * i));
    end
    packet.slice[12] = 8'h08;
    packet.slice[13] = 8'h00;
    packet.slice[23] = 8'd17;
    return packet;
  endfunction

  function automatic packet_t random_packet(longint number, int class_id, int unsigned length);
    packet_t packet;
    packet = make_packet(number, class_id, length);
    for (int i = 4; i < SLICE_LIMIT; i++) begin
      packet.slice[i] = 8'($urandom);
    end
    return packet;
  endfunction

  // Lengths around the slice edges, long and jumbo frames
  function automatic int unsigned random_length();
    int unsigned pick;
    pick = $urandom_range(0, 99);
    if (pick < 10) return 14;
    if (pick < 20) return 60;
    if (pick < 30) return 64;
    if (pick < 40) return $urandom_range(1, 40);
    if (pick < 55) return $urandom_range(41, 127);
    if (pick < 62) return 128;
    if (pick < 68) return 129;
    if (pick < 80) return $urandom_range(130, 400);
    if (pick < 95) return 1500;
    return 9000;
  endfunction

  // ===========================================================================
  // Fixed filters
  // ===========================================================================

  // IPv4 and UDP check, four loads (two spanning), twenty instructions run
  function automatic program_t workload_program(logic [31:0] salt);
    program_t code;
    program_fill(code, ret_k(32'h0));
    code[0]  = ld_h(12);
    code[1]  = bpf_jump(OP_JEQ_K, 32'h0800, 0, 18);
    code[2]  = ld_b(23);
    code[3]  = bpf_jump(OP_JEQ_K, 32'd17, 0, 16);
    code[4]  = ld_w(30);
    code[5]  = bpf_stmt(OP_ST, 0);
    code[6]  = ld_w(38);
    code[7]  = bpf_stmt(OP_ST, 1);
    code[8]  = bpf_stmt(OP_LDX_MEM, 0);
    code[9]  = bpf_stmt(OP_XOR_X, 0);
    code[10] = bpf_stmt(OP_ADD_K, salt);
    code[11] = bpf_stmt(OP_ST, 2);
    code[12] = bpf_stmt(OP_LD_MEM, 1);
    code[13] = bpf_stmt(OP_LSH_K, 8);
    code[14] = bpf_stmt(OP_OR_K, 1);
    code[15] = bpf_stmt(OP_TAX, 0);
    code[16] = bpf_stmt(OP_LD_MEM, 2);
    code[17] = bpf_stmt(OP_RSH_K, 24);
    code[18] = bpf_stmt(OP_ADD_X, 0);
    code[19] = ret_a();
    code[20] = ret_k(32'h0);
    return code;
  endfunction

  localparam int WORKLOAD_WORDS = 21;

  // First instruction an immediate, a one-word load or a spanning load
  function automatic program_t latency_program(int variant);
    program_t code;
    program_fill(code, ret_k(32'h0));
    case (variant)
      0:       code[0] = ld_imm(32'h0000_1234);
      1:       code[0] = ld_w(8);
      default: code[0] = ld_w(6);
    endcase
    code[1] = bpf_stmt(OP_ADD_K, 32'h0100_0000);
    code[2] = ret_a();
    return code;
  endfunction

  // Spanning loads on the lowest words of every slot
  function automatic program_t contention_program();
    program_t code;
    program_fill(code, ret_k(32'h0));
    code[0]  = ld_w(6);
    code[1]  = bpf_stmt(OP_TAX, 0);
    code[2]  = ld_w(14);
    code[3]  = bpf_stmt(OP_ADD_X, 0);
    code[4]  = bpf_stmt(OP_TAX, 0);
    code[5]  = ld_w(22);
    code[6]  = bpf_stmt(OP_XOR_X, 0);
    code[7]  = bpf_stmt(OP_TAX, 0);
    code[8]  = ld_h(7);
    code[9]  = bpf_stmt(OP_ADD_X, 0);
    code[10] = bpf_stmt(OP_TAX, 0);
    code[11] = ld_w(30);
    code[12] = bpf_stmt(OP_SUB_X, 0);
    code[13] = bpf_stmt(OP_TAX, 0);
    code[14] = ld_h(15);
    code[15] = bpf_stmt(OP_ADD_X, 0);
    code[16] = bpf_stmt(OP_ST, 3);
    code[17] = bpf_stmt(OP_LDX_MSH, 3);
    code[18] = bpf_stmt(OP_LD_H_IND, 2);
    code[19] = bpf_stmt(OP_LDX_MEM, 3);
    code[20] = bpf_stmt(OP_ADD_X, 0);
    code[21] = ret_a();
    return code;
  endfunction

  localparam int CONTENTION_WORDS = 22;

  // Twenty-six loads in pairs, about 200 cycles on a 128-byte packet
  function automatic program_t long_program(logic [31:0] salt);
    program_t code;
    program_fill(code, ret_k(32'h0));
    code[0] = ld_w(0);
    code[1] = bpf_stmt(OP_ST, 0);
    for (int i = 0; i < 13; i++) begin
      code[2 + 2 * i] = bpf_stmt(OP_LDX_MSH, 4 + 9 * i);
      code[3 + 2 * i] = bpf_stmt(OP_LD_W_IND, (salt + 5 * i) % 61);
    end
    code[28] = bpf_stmt(OP_LDX_MEM, 0);
    code[29] = bpf_stmt(OP_XOR_X, 0);
    code[30] = ret_a();
    return code;
  endfunction

  localparam int LONG_WORDS = 31;

  // Sequence number plus a constant
  function automatic program_t short_program(logic [31:0] salt);
    program_t code;
    program_fill(code, ret_k(32'h0));
    code[0] = ld_w(0);
    code[1] = bpf_stmt(OP_ADD_K, salt);
    code[2] = ret_a();
    return code;
  endfunction

  localparam int SHORT_WORDS = 3;

  // Twenty-nine aligned one-word loads at fixed offsets. The run time on a
  // 128-byte packet does not depend on the packet bytes, so that directed
  // tests can place a filter's end to the cycle.
  function automatic program_t timed_program(logic [31:0] salt);
    program_t code;
    program_fill(code, ret_k(32'h0));
    for (int i = 0; i < 29; i++) begin
      code[i] = ld_w(32'(8 * (i % 16)));
    end
    code[29] = bpf_stmt(OP_ADD_K, salt);
    code[30] = ret_a();
    return code;
  endfunction

  localparam int TIMED_WORDS = 31;

  // ===========================================================================
  // Instruction-set filters
  // ===========================================================================

  // ALU operations with constants, scratch store and register moves
  function automatic program_t alu_constant_program();
    program_t code;
    program_fill(code, ret_k(32'hdead_0001));
    code[0]  = ld_w(0);
    code[1]  = bpf_stmt(OP_ADD_K, 32'h7fff_fff3);
    code[2]  = bpf_stmt(OP_ST, 15);
    code[3]  = bpf_stmt(OP_SUB_K, 32'h1234_5678);
    code[4]  = bpf_stmt(OP_OR_K, 32'h0001_0010);
    code[5]  = bpf_stmt(OP_AND_K, 32'hf0ff_ff0f);
    code[6]  = bpf_stmt(OP_XOR_K, 32'h5a5a_a5a5);
    code[7]  = bpf_stmt(OP_LSH_K, 3);
    code[8]  = bpf_stmt(OP_RSH_K, 1);
    code[9]  = bpf_stmt(OP_NEG, 0);
    code[10] = bpf_stmt(OP_TAX, 0);
    code[11] = bpf_stmt(OP_STX, 7);
    code[12] = ld_imm(32'h8000_0001);
    code[13] = bpf_stmt(OP_LSH_K, 31);
    code[14] = bpf_stmt(OP_ADD_X, 0);
    code[15] = bpf_stmt(OP_ST, 0);
    code[16] = bpf_stmt(OP_LDX_IMM, 32'h0000_0013);
    code[17] = bpf_stmt(OP_LD_MEM, 7);
    code[18] = bpf_stmt(OP_RSH_X, 0);
    code[19] = bpf_stmt(OP_LDX_MEM, 15);
    code[20] = bpf_stmt(OP_XOR_X, 0);
    code[21] = bpf_stmt(OP_LDX_MEM, 0);
    code[22] = bpf_stmt(OP_SUB_X, 0);
    code[23] = bpf_stmt(OP_TAX, 0);
    code[24] = bpf_stmt(OP_LD_MEM, 5);
    code[25] = bpf_stmt(OP_ADD_K, 32'h0000_0100);
    code[26] = bpf_stmt(OP_TXA, 0);
    code[27] = bpf_stmt(OP_LSH_K, 32);
    code[28] = bpf_stmt(OP_ADD_X, 0);
    code[29] = bpf_stmt(OP_RSH_K, 40);
    code[30] = bpf_stmt(OP_OR_X, 0);
    code[31] = bpf_stmt(OP_RET_X, 0);
    return code;
  endfunction

  // ALU operations with X from the packet, shift amounts from the packet
  function automatic program_t alu_index_program();
    program_t code;
    program_fill(code, ret_k(32'hdead_0002));
    code[0]  = bpf_stmt(OP_LDX_LEN, 0);
    code[1]  = ld_w(4);
    code[2]  = bpf_stmt(OP_ADD_X, 0);
    code[3]  = bpf_stmt(OP_TAX, 0);
    code[4]  = ld_w(8);
    code[5]  = bpf_stmt(OP_SUB_X, 0);
    code[6]  = bpf_stmt(OP_AND_X, 0);
    code[7]  = bpf_stmt(OP_OR_X, 0);
    code[8]  = bpf_stmt(OP_ST, 1);
    code[9]  = ld_b(1);
    code[10] = bpf_stmt(OP_AND_K, 32'h3f);
    code[11] = bpf_stmt(OP_TAX, 0);
    code[12] = bpf_stmt(OP_LD_MEM, 1);
    code[13] = bpf_stmt(OP_LSH_X, 0);
    code[14] = bpf_stmt(OP_ST, 2);
    code[15] = bpf_stmt(OP_LD_MEM, 1);
    code[16] = bpf_stmt(OP_RSH_X, 0);
    code[17] = bpf_stmt(OP_LDX_MEM, 2);
    code[18] = bpf_stmt(OP_XOR_X, 0);
    code[19] = bpf_stmt(OP_LDX_IMM, 32'hffff_fff0);
    code[20] = bpf_stmt(OP_AND_X, 0);
    code[21] = bpf_stmt(OP_TAX, 0);
    code[22] = bpf_stmt(OP_LD_LEN, 0);
    code[23] = bpf_stmt(OP_ADD_X, 0);
    code[24] = ret_a();
    return code;
  endfunction

  // Every load mode, index wrap and the slice edge
  function automatic program_t load_program();
    program_t code;
    program_fill(code, ret_k(32'hdead_0003));
    code[0]  = ld_b(13);
    code[1]  = bpf_stmt(OP_ST, 0);
    code[2]  = ld_h(9);
    code[3]  = bpf_stmt(OP_LDX_MEM, 0);
    code[4]  = bpf_stmt(OP_ADD_X, 0);
    code[5]  = bpf_stmt(OP_ST, 0);
    code[6]  = bpf_stmt(OP_LDX_MSH, 2);
    code[7]  = bpf_stmt(OP_LD_W_IND, 1);
    code[8]  = bpf_stmt(OP_LDX_MEM, 0);
    code[9]  = bpf_stmt(OP_XOR_X, 0);
    code[10] = bpf_stmt(OP_ST, 0);
    code[11] = bpf_stmt(OP_LDX_IMM, 32'hffff_fffe);
    code[12] = bpf_stmt(OP_LD_B_IND, 5);
    code[13] = bpf_stmt(OP_LDX_MEM, 0);
    code[14] = bpf_stmt(OP_ADD_X, 0);
    code[15] = bpf_stmt(OP_ST, 0);
    code[16] = bpf_stmt(OP_LDX_IMM, 32'd10);
    code[17] = bpf_stmt(OP_LD_H_IND, 45);
    code[18] = bpf_stmt(OP_LDX_MEM, 0);
    code[19] = bpf_stmt(OP_SUB_X, 0);
    code[20] = bpf_stmt(OP_ST, 0);
    code[21] = bpf_stmt(OP_LD_LEN, 0);
    code[22] = bpf_stmt(OP_SUB_K, 32'd4);
    code[23] = bpf_jump(OP_JGE_K, 32'd124, 1, 0);
    code[24] = bpf_stmt(OP_TAX, 0);
    code[25] = bpf_jump(OP_JGE_K, 32'd124, 0, 1);
    code[26] = bpf_stmt(OP_LDX_IMM, 32'd124);
    code[27] = bpf_stmt(OP_LD_W_IND, 0);
    code[28] = bpf_stmt(OP_LDX_MEM, 0);
    code[29] = bpf_stmt(OP_ADD_X, 0);
    code[30] = bpf_stmt(OP_TAX, 0);
    code[31] = bpf_stmt(OP_RET_X, 0);
    return code;
  endfunction

  // Every jump with constant and index operands, taken and not
  function automatic program_t jump_program();
    program_t code;
    program_fill(code, ret_k(32'hdead_0004));
    code[0]  = ld_b(4);
    code[1]  = bpf_stmt(OP_LDX_IMM, 32'h80);
    code[2]  = bpf_jump(OP_JGT_X, 0, 0, 1);
    code[3]  = bpf_stmt(OP_ADD_K, 32'h1000);
    code[4]  = bpf_jump(OP_JGE_K, 32'h80, 0, 1);
    code[5]  = bpf_stmt(OP_ADD_K, 32'h2000);
    code[6]  = bpf_jump(OP_JSET_K, 32'h3, 1, 0);
    code[7]  = bpf_stmt(OP_ADD_K, 32'h4000);
    code[8]  = bpf_jump(OP_JEQ_K, 32'h7f, 2, 0);
    code[9]  = bpf_stmt(OP_ADD_K, 32'h8000);
    code[10] = bpf_jump(OP_JGT_K, 32'h10, 0, 1);
    code[11] = bpf_stmt(OP_ADD_K, 32'h10000);
    code[12] = bpf_stmt(OP_TAX, 0);
    code[13] = bpf_jump(OP_JEQ_X, 0, 1, 0);
    code[14] = ret_k(32'hbad0_0001);
    code[15] = ld_b(5);
    code[16] = bpf_jump(OP_JGE_X, 0, 0, 1);
    code[17] = bpf_stmt(OP_OR_K, 32'h100000);
    code[18] = bpf_jump(OP_JSET_X, 0, 0, 1);
    code[19] = bpf_stmt(OP_OR_K, 32'h200000);
    code[20] = ja(1);
    code[21] = ret_k(32'hbad0_0002);
    code[22] = bpf_jump(OP_JEQ_X, 0, 3, 0);
    code[23] = bpf_stmt(OP_ADD_X, 0);
    code[24] = bpf_jump(OP_JGT_K, 32'hffff_ffff, 0, 1);
    code[25] = ret_k(32'hbad0_0003);
    code[26] = bpf_jump(OP_JGE_K, 32'h0, 0, 4);
    code[27] = ja(2);
    code[28] = ret_k(32'hbad0_0004);
    code[29] = ret_k(32'hbad0_0005);
    code[30] = ret_a();
    code[31] = ret_k(32'hbad0_0006);
    return code;
  endfunction

  // Byte 0 of the packet selects one case that must end with verdict zero;
  // a case that runs on returns its marker instead
  function automatic program_t zero_program(int table_id);
    insn_t  cases [$];
    program_t code;
    int     position;
    int     body;
    case (table_id)
      0: cases = '{bpf_stmt(OP_MUL_K, 3), bpf_stmt(OP_MUL_X, 0), bpf_stmt(OP_DIV_K, 3), bpf_stmt(OP_DIV_X, 0),
                   bpf_stmt(OP_MOD_K, 3), bpf_stmt(OP_MOD_X, 0), bpf_stmt(16'h008c, 0)};
      1: cases = '{bpf_stmt(16'h000d, 1), bpf_stmt(16'h0106, 5), bpf_stmt(16'h0010, 0), bpf_stmt(OP_LD_MEM, 16),
                   bpf_stmt(OP_LDX_MEM, 255), bpf_stmt(OP_ST, 16), bpf_stmt(OP_STX, 32'h8000_0003)};
      2: cases = '{ld_w(125), ld_h(32'hffff_ffff), bpf_stmt(OP_LD_W_IND, 32'hffff_fffe), ja(32'hffff_fff0),
                   bpf_jump(OP_JSET_K, 4, 192, 0), bpf_stmt(OP_LDX_MSH, 32'h1_0000), bpf_jump(OP_JEQ_K, 99, 0, 128)};
      default: cases = '{bpf_stmt(16'hffff, 5), bpf_stmt(16'h0041, 0), bpf_stmt(16'h008e, 0), bpf_stmt(16'h0017, 0),
                         bpf_stmt(16'h00b0, 0), bpf_stmt(16'h0070, 0), bpf_stmt(16'h8006, 0)};
    endcase

    // Two spanning loads keep a burst long enough to fill every engine,
    // then the selector chain and one body of two words per case
    program_fill(code, ret_k(32'hdead_0005));
    code[0] = ld_w(6);
    code[1] = ld_w(13);
    code[2] = ld_b(0);
    code[3] = bpf_stmt(OP_AND_K, 32'h7);
    body = 4 + cases.size() + 1;
    for (int i = 0; i < cases.size(); i++) begin
      position = 4 + i;
      code[position] = bpf_jump(OP_JEQ_K, i, 8'(body + 2 * i - position - 1), 0);
      code[body + 2 * i] = cases[i];
      code[body + 2 * i + 1] = ret_k(32'hbad0_0100 + i);
    end
    code[4 + cases.size()] = ja(32'(29 - (4 + cases.size()) - 1));
    code[29] = ld_imm(32'h0000_0077);
    code[30] = bpf_stmt(OP_LDX_IMM, 32'hffff_ffff);
    code[31] = bpf_stmt(OP_ADD_X, 0);
    return code;
  endfunction


  // Unsigned compares of six words (bytes 4..27) against a constant; each
  // true compare sets one bit of X. With a gap, a store sits between load
  // and jump. The two constants are complements, so every bit position is
  // once zero.
  localparam logic [31:0] COMPARE_CONSTANT [2] = '{32'h3c5a_0f96, 32'hc3a5_f069};

  function automatic program_t compare_constant_program(logic [31:0] constant, bit gap);
    program_t code;
    int       position;
    program_fill(code, ret_k(32'hdead_0006));
    position = 0;
    for (int i = 0; i < (gap ? 5 : 6); i++) begin
      code[position++] = ld_w(4 + 4 * i);
      if (gap) code[position++] = bpf_stmt(OP_ST, 5);
      code[position++] = bpf_jump(i % 2 ? OP_JGE_K : OP_JGT_K, constant, 0, 3);
      code[position++] = bpf_stmt(OP_TXA, 0);
      code[position++] = bpf_stmt(OP_OR_K, 32'h1 << i);
      code[position++] = bpf_stmt(OP_TAX, 0);
    end
    code[position] = bpf_stmt(OP_RET_X, 0);
    return code;
  endfunction

  // Compares of four pairs of words, A at 8i+4 against X at 8i+8
  function automatic program_t compare_index_program(bit gap);
    program_t    code;
    logic [15:0] tests [4];
    int          position;
    tests = '{OP_JGT_X, OP_JGE_X, OP_JEQ_X, OP_JGT_X};
    program_fill(code, ret_k(32'hdead_0009));
    position = 0;
    for (int i = 0; i < (gap ? 3 : 4); i++) begin
      code[position++] = ld_w(8 + 8 * i);
      code[position++] = bpf_stmt(OP_TAX, 0);
      code[position++] = ld_w(4 + 8 * i);
      if (gap) code[position++] = bpf_stmt(OP_ST, 5);
      code[position++] = bpf_jump(tests[i], 0, 0, 3);
      code[position++] = bpf_stmt(OP_LD_MEM, 1);
      code[position++] = bpf_stmt(OP_OR_K, 32'h1 << i);
      code[position++] = bpf_stmt(OP_ST, 1);
    end
    code[position++] = bpf_stmt(OP_LD_MEM, 1);
    code[position] = ret_a();
    return code;
  endfunction

  // Operands whose first difference lies at one bit, or that differ by one
  function automatic logic [31:0] near(logic [31:0] value);
    int unsigned pick;
    pick = $urandom_range(0, 19);
    if (pick < 15) return value ^ (32'h1 << $urandom_range(0, 31));
    if (pick < 17) return value + 1;
    if (pick < 19) return value - 1;
    return value;
  endfunction

  function automatic void put_word(ref packet_t packet, input int offset, input logic [31:0] value);
    for (int i = 0; i < 4; i++) begin
      packet.slice[offset + i] = 8'(value >> (24 - 8 * i));
    end
  endfunction

  function automatic packet_t compare_constant_packet(longint number, int class_id, logic [31:0] constant);
    packet_t packet;
    packet = make_packet(number, class_id, 32);
    for (int i = 0; i < 6; i++) put_word(packet, 4 + 4 * i, near(constant));
    return packet;
  endfunction

  function automatic packet_t compare_index_packet(longint number, int class_id);
    packet_t     packet;
    logic [31:0] a;
    packet = make_packet(number, class_id, 40);
    for (int i = 0; i < 4; i++) begin
      a = $urandom();
      put_word(packet, 4 + 8 * i, a);
      put_word(packet, 8 + 8 * i, near(a));
    end
    return packet;
  endfunction

  // A against X where the two differ in one bit only, eight bits a filter
  // from bit 8 x group. X is the word at byte 4 and A is X with the bit
  // flipped. The packet sets the eight bits low, so that jgt is taken
  // (above), or high, so that jge is not. The first wrong outcome returns A,
  // which names the bit.
  function automatic program_t single_bit_program(int group, bit above);
    program_t code;
    int       position;
    program_fill(code, ret_k(32'h0));
    code[0] = ld_w(4);
    code[1] = bpf_stmt(OP_TAX, 0);
    position = 2;
    for (int j = 0; j < 8; j++) begin
      code[position++] = bpf_stmt(OP_TXA, 0);
      code[position++] = bpf_stmt(OP_XOR_K, 32'h1 << (8 * group + j));
      if (above) begin
        code[position] = bpf_jump(OP_JGT_X, 0, 0, 8'(26 - position));
      end else begin
        code[position] = bpf_jump(OP_JGE_X, 0, 8'(26 - position), 0);
      end
      position++;
    end
    code[26] = ret_k(32'h600d_0000 | 32'(16 * group) | 32'(above));
    code[27] = ret_a();
    return code;
  endfunction

  localparam int SINGLE_BIT_WORDS = 28;

  function automatic packet_t single_bit_packet(longint number, int class_id, int group, bit above);
    packet_t     packet;
    logic [31:0] x;
    packet = random_packet(number, class_id, 32);
    x = $urandom();
    x = above ? (x & ~(32'hff << (8 * group))) : (x | (32'hff << (8 * group)));
    put_word(packet, 4, x);
    return packet;
  endfunction

  // Each writer of A or X right before a jump whose outcome tells the new
  // value from the old; a stale value jumps to the return of 0xbad at 31.
  // Packet bytes 4..31 are nonzero.
  function automatic program_t forward_program(int variant);
    program_t code;
    insn_t    steps [$];
    program_fill(code, ret_k(32'hdead_000a));
    case (variant)
      0: steps = '{ld_imm(0), ld_w(4), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), ld_h(8), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), ld_b(10), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_LD_W_IND, 12), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_LD_LEN, 0), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_ADD_K, 5), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(1), bpf_stmt(OP_NEG, 0), bpf_jump(OP_JEQ_K, 1, 0, 0),
                   ld_imm(1), bpf_stmt(OP_LSH_K, 1), bpf_jump(OP_JEQ_K, 1, 0, 0),
                   ld_imm(1), bpf_stmt(OP_AND_K, 2), bpf_jump(OP_JEQ_K, 1, 0, 0),
                   ld_imm(0), bpf_stmt(OP_OR_K, 4), bpf_jump(OP_JEQ_K, 0, 0, 0)};
      1: steps = '{bpf_stmt(OP_LDX_IMM, 9), ld_imm(7), bpf_stmt(OP_ST, 2),
                   ld_imm(0), bpf_stmt(OP_LD_MEM, 2), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_LD_H_IND, 8), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_LD_B_IND, 1), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_SUB_K, 1), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_XOR_K, 3), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(2), bpf_stmt(OP_RSH_K, 1), bpf_jump(OP_JEQ_K, 2, 0, 0),
                   ld_imm(0), bpf_stmt(OP_TXA, 0), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_ADD_X, 0), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_OR_X, 0), bpf_jump(OP_JEQ_K, 0, 0, 0)};
      2: steps = '{ld_imm(7), bpf_stmt(OP_ST, 2), ld_imm(0),
                   bpf_stmt(OP_LDX_IMM, 0), bpf_stmt(OP_LDX_IMM, 6), bpf_jump(OP_JEQ_X, 0, 0, 0),
                   bpf_stmt(OP_LDX_IMM, 0), bpf_stmt(OP_LDX_LEN, 0), bpf_jump(OP_JEQ_X, 0, 0, 0),
                   bpf_stmt(OP_LDX_IMM, 0), bpf_stmt(OP_LDX_MEM, 2), bpf_jump(OP_JEQ_X, 0, 0, 0),
                   bpf_stmt(OP_LDX_IMM, 0), bpf_stmt(OP_LDX_MSH, 20), bpf_jump(OP_JEQ_X, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_SUB_X, 0), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(0), bpf_stmt(OP_XOR_X, 0), bpf_jump(OP_JEQ_K, 0, 0, 0),
                   ld_imm(1), bpf_stmt(OP_LSH_X, 0), bpf_jump(OP_JEQ_K, 1, 0, 0),
                   ld_imm(32'hffff_ffff), bpf_stmt(OP_RSH_X, 0), bpf_jump(OP_JEQ_K, 32'hffff_ffff, 0, 0),
                   ld_imm(3), bpf_stmt(OP_AND_X, 0), bpf_jump(OP_JEQ_K, 3, 0, 0)};
      default: steps = '{ld_imm(5), bpf_stmt(OP_LDX_IMM, 0), bpf_stmt(OP_TAX, 0), bpf_jump(OP_JEQ_X, 0, 1, 0),
                         ret_k(32'hbad), ld_imm(0), bpf_stmt(OP_LDX_IMM, 6), bpf_stmt(OP_SUB_X, 0),
                         bpf_jump(OP_JEQ_K, 0, 0, 0), ld_imm(32'h100), bpf_stmt(OP_LDX_IMM, 32'h1000),
                         bpf_stmt(OP_LDX_MSH, 21), bpf_jump(OP_JGT_X, 0, 0, 0),
                         ld_imm(0), ld_b(11), bpf_jump(OP_JSET_K, 32'hff, 0, 0)};
    endcase

    // Every test jumps to 31 on the stale value; variant 3 also on the true
    // branch of its JGT and JSET tests
    foreach (steps[i]) begin
      code[i] = steps[i];
      if (steps[i][63:48] inside {OP_JEQ_K, OP_JEQ_X} && steps[i][47:40] == 0 && steps[i][39:32] == 0) begin
        code[i] = {steps[i][63:48], 8'(31 - i - 1), 8'h00, steps[i][31:0]};
      end
      if (steps[i][63:48] inside {OP_JGT_X, OP_JSET_K}) begin
        code[i] = {steps[i][63:48], 8'h00, 8'(31 - i - 1), steps[i][31:0]};
      end
    end
    code[steps.size()] = ret_a();
    code[31] = ret_k(32'h0000_0bad);
    return code;
  endfunction

  function automatic packet_t forward_packet(longint number, int class_id);
    packet_t packet;
    packet = random_packet(number, class_id, 32);
    for (int i = 4; i < 32; i++) packet.slice[i] = packet.slice[i] | 8'h01;
    return packet;
  endfunction

  // Every reader of X right behind the instruction that wrote it
  function automatic program_t index_hazard_program();
    program_t code;
    program_fill(code, ret_k(32'hdead_0007));
    code[0]  = ld_w(0);
    code[1]  = bpf_stmt(OP_LDX_MSH, 5);
    code[2]  = bpf_stmt(OP_ADD_X, 0);
    code[3]  = bpf_stmt(OP_LDX_MSH, 6);
    code[4]  = bpf_jump(OP_JGT_X, 0, 0, 1);
    code[5]  = bpf_stmt(OP_XOR_K, 32'h0001_0000);
    code[6]  = bpf_stmt(OP_LDX_MSH, 7);
    code[7]  = bpf_stmt(OP_STX, 1);
    code[8]  = bpf_stmt(OP_LDX_MSH, 9);
    code[9]  = bpf_stmt(OP_SUB_X, 0);
    code[10] = bpf_stmt(OP_ST, 0);
    code[11] = bpf_stmt(OP_LDX_MSH, 10);
    code[12] = bpf_stmt(OP_LD_W_IND, 20);
    code[13] = bpf_stmt(OP_LDX_MEM, 0);
    code[14] = bpf_stmt(OP_ADD_X, 0);
    code[15] = bpf_stmt(OP_LDX_MEM, 1);
    code[16] = bpf_stmt(OP_XOR_X, 0);
    code[17] = bpf_stmt(OP_LDX_IMM, 32'h3);
    code[18] = bpf_stmt(OP_LSH_X, 0);
    code[19] = bpf_stmt(OP_LDX_LEN, 0);
    code[20] = bpf_jump(OP_JGE_X, 0, 1, 0);
    code[21] = bpf_stmt(OP_ADD_K, 32'h0100_0000);
    code[22] = bpf_stmt(OP_TAX, 0);
    code[23] = bpf_jump(OP_JEQ_X, 0, 1, 0);
    code[24] = ret_k(32'hbad0_0007);
    code[25] = bpf_stmt(OP_LDX_MSH, 11);
    code[26] = bpf_jump(OP_JSET_X, 0, 0, 1);
    code[27] = bpf_stmt(OP_ADD_X, 0);
    code[28] = bpf_stmt(OP_LDX_MSH, 12);
    code[29] = bpf_stmt(OP_ADD_X, 0);
    code[30] = ret_a();
    return code;
  endfunction

  // Byte 1 takes jumps out of the store on either branch, to targets 69
  // and 134 that fall inside the store modulo 32 and 64. Byte 0
  // selects a path of six to nine instructions, so that engines dispatched
  // on consecutive cycles finish together.
  function automatic program_t finish_tie_program();
    program_t code;
    program_fill(code, ret_k(32'hdead_0008));
    code[0]  = ld_w(5);
    code[1]  = ld_w(14);
    code[2]  = ld_w(22);
    code[3]  = ld_b(1);
    code[4]  = bpf_jump(OP_JSET_K, 32'h80, 64, 0);
    code[5]  = bpf_jump(OP_JGE_K, 32'h08, 0, 128);
    code[6]  = ld_b(0);
    code[7]  = bpf_jump(OP_JEQ_K, 0, 3, 0);
    code[8]  = bpf_jump(OP_JEQ_K, 1, 2, 0);
    code[9]  = bpf_jump(OP_JEQ_K, 2, 1, 0);
    code[10] = bpf_stmt(OP_ADD_K, 32'h10);
    code[11] = ret_a();
    return code;
  endfunction

  localparam int TIE_WORDS = 12;

  // Scratch words first, first + 4, first + 8 and first + 12 must read zero
  // at the start of the packet. Their OR is added to the odd word at byte 6,
  // the sum is stored into the four words shifted left by 0 to 3, half of
  // them through X, and the words are read back and added. A word that is
  // not zero, or a store that is lost or lands in another word, changes the
  // verdict, because the sum is odd.
  function automatic program_t scratch_program(int first);
    program_t code;
    int       position;
    program_fill(code, ret_k(32'hdead_000b));
    code[0] = bpf_stmt(OP_LD_MEM, first);
    position = 1;
    for (int i = 1; i < 4; i++) begin
      code[position++] = bpf_stmt(OP_LDX_MEM, first + 4 * i);
      code[position++] = bpf_stmt(OP_OR_X, 0);
    end
    code[position++] = bpf_stmt(OP_TAX, 0);
    code[position++] = ld_w(6);
    code[position++] = bpf_stmt(OP_OR_K, 1);
    code[position++] = bpf_stmt(OP_ADD_X, 0);

    // Stores
    for (int i = 0; i < 4; i++) begin
      if (i > 0) code[position++] = bpf_stmt(OP_LSH_K, 1);
      if (i % 2 == 0) begin
        code[position++] = bpf_stmt(OP_ST, first + 4 * i);
      end else begin
        code[position++] = bpf_stmt(OP_TAX, 0);
        code[position++] = bpf_stmt(OP_STX, first + 4 * i);
      end
    end

    // Read back
    code[position++] = bpf_stmt(OP_LD_MEM, first);
    for (int i = 1; i < 4; i++) begin
      code[position++] = bpf_stmt(OP_LDX_MEM, first + 4 * i);
      code[position++] = bpf_stmt(OP_ADD_X, 0);
    end
    code[position++] = bpf_stmt(OP_TAX, 0);
    code[position++] = ld_w(13);
    code[position++] = bpf_stmt(OP_XOR_X, 0);
    code[position] = ret_a();
    return code;
  endfunction

  localparam int SCRATCH_PROGRAM_WORDS = 31;

  // ===========================================================================
  // Random filters
  // ===========================================================================

  function automatic insn_t random_instruction(int position, int length);
    int unsigned pick;
    int unsigned room;
    logic [31:0] offset;
    logic [31:0] constant;
    logic [15:0] code;
    logic [7:0]  jt;
    logic [7:0]  jf;

    room = length - position - 1;
    pick = $urandom_range(0, 99);
    offset = ($urandom_range(0, 9) == 0) ? $urandom() : 32'($urandom_range(0, 140));
    constant = ($urandom_range(0, 3) == 0) ? 32'($urandom_range(0, 40)) : $urandom();

    // Loads
    if (pick < 22) begin
      code = (pick < 8) ? OP_LD_W_ABS : (pick < 14) ? OP_LD_H_ABS : OP_LD_B_ABS;
      return bpf_stmt(code, offset);
    end
    if (pick < 30) begin
      code = (pick < 25) ? OP_LD_W_IND : (pick < 28) ? OP_LD_H_IND : OP_LD_B_IND;
      return bpf_stmt(code, ($urandom_range(0, 7) == 0) ? $urandom() : 32'($urandom_range(0, 80)));
    end
    if (pick < 34) return bpf_stmt(OP_LDX_MSH, offset);
    if (pick < 37) return bpf_stmt(OP_LDX_IMM, ($urandom_range(0, 2) == 0) ? $urandom() : 32'($urandom_range(0, 70)));
    if (pick < 39) return bpf_stmt($urandom_range(0, 1) ? OP_LD_LEN : OP_LDX_LEN, constant);
    if (pick < 41) return ld_imm(constant);

    // Scratch
    if (pick < 48) begin
      code = (pick < 42) ? OP_LD_MEM : (pick < 44) ? OP_LDX_MEM : (pick < 46) ? OP_ST : OP_STX;
      return bpf_stmt(code, ($urandom_range(0, 19) == 0) ? 32'($urandom_range(16, 300)) : 32'($urandom_range(0, 15)));
    end

    // Arithmetic and moves
    if (pick < 70) begin
      case ($urandom_range(0, 17))
        0:  code = OP_ADD_K;
        1:  code = OP_ADD_X;
        2:  code = OP_SUB_K;
        3:  code = OP_SUB_X;
        4:  code = OP_OR_K;
        5:  code = OP_OR_X;
        6:  code = OP_AND_K;
        7:  code = OP_AND_X;
        8:  code = OP_XOR_K;
        9:  code = OP_XOR_X;
        10: code = OP_LSH_K;
        11: code = OP_LSH_X;
        12: code = OP_RSH_K;
        13: code = OP_RSH_X;
        14: code = OP_NEG;
        15: code = OP_TAX;
        16: code = OP_TXA;
        default: code = OP_ADD_K;
      endcase
      return bpf_stmt(code, constant);
    end

    // Forward jumps, mostly inside the program
    if (pick < 90) begin
      case ($urandom_range(0, 8))
        0: code = OP_JA;
        1: code = OP_JEQ_K;
        2: code = OP_JEQ_X;
        3: code = OP_JGT_K;
        4: code = OP_JGT_X;
        5: code = OP_JGE_K;
        6: code = OP_JGE_X;
        7: code = OP_JSET_K;
        default: code = OP_JSET_X;
      endcase
      jt = 8'($urandom_range(0, (room > 6) ? 6 : room));
      jf = 8'($urandom_range(0, (room > 6) ? 6 : room));
      if ($urandom_range(0, 24) == 0) jt = 8'($urandom());
      if (code == OP_JA) begin
        return ja(($urandom_range(0, 24) == 0) ? $urandom() : 32'($urandom_range(0, (room > 4) ? 4 : room)));
      end
      return bpf_jump(code, ($urandom_range(0, 1) == 0) ? 32'($urandom_range(0, 255)) : constant, jt, jf);
    end

    // Returns and illegal codes
    if (pick < 95) begin
      code = (pick < 92) ? OP_RET_A : (pick < 94) ? OP_RET_X : OP_RET_K;
      return bpf_stmt(code, $urandom());
    end
    case ($urandom_range(0, 5))
      0: code = OP_MUL_K;
      1: code = OP_DIV_X;
      2: code = OP_MOD_K;
      3: code = 16'($urandom_range(0, 255));
      4: code = 16'($urandom());
      default: code = 16'h0094;
    endcase
    return bpf_stmt(code, constant);
  endfunction

  // Every word is written, so a stray jump never reaches an unwritten one
  function automatic program_t random_program();
    program_t code;
    for (int i = 0; i < DEPTH - 1; i++) begin
      code[i] = random_instruction(i, DEPTH);
    end
    code[DEPTH - 1] = ($urandom_range(0, 7) == 0) ? random_instruction(DEPTH - 1, DEPTH) : ret_a();
    return code;
  endfunction

  // ===========================================================================
  // Shift clock probes
  // ===========================================================================

  // A probe sits on the clock pin of each tile and packet and program memory,
  // in the RTL and in the netlists alike, and knows its place by its
  // instance name. Tiles k and k+4 shift on shift_ph<k>, bank b in quarter
  // b div 2, and the program memories in the loader's quarter 1.
  typedef struct {
    string name;
    bit    tile;
    int    phase;
    int    edges;
  } clock_probe_t;

  clock_probe_t clock_probes [$];
  string        probe_errors [$];

  // test_clk edges of the burst, counted from 1 after scan_en rises
  int           shift_edges;
  realtime      shift_rise_time;
  realtime      shift_fall_time;
  bit           shift_watch;
  bit           quiet_watch;

  // Number in brackets behind key, or -1
  function automatic int name_index(string name, string key);
    int value;
    int position;
    for (int i = 0; i + key.len() < name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        position = i + key.len();
        if (name[position] < "0" || name[position] > "9") return -1;
        value = 0;
        while (position < name.len() && name[position] >= "0" && name[position] <= "9") begin
          value = 10 * value + int'(name[position] - "0");
          position++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic int clock_probe_add(string name);
    clock_probe_t probe;
    int           tile;
    int           bank;
    int           memory;
    tile = name_index(name, "g_tile[");
    bank = name_index(name, "u_bank[");
    memory = name_index(name, "u_pgm[");
    probe.name = name;
    probe.tile = tile >= 0;
    probe.edges = 0;
    if (tile >= 0 && tile < 8) begin
      probe.phase = tile % 4;
    end else if (bank >= 0 && bank < 8) begin
      probe.phase = bank / 2;
    end else if (memory >= 0 && memory < 4) begin
      probe.phase = 1;
    end else begin
      probe.phase = -1;
      probe_errors.push_back($sformatf("clock probe %s is in no known tile or memory", name));
    end
    clock_probes.push_back(probe);
    return clock_probes.size() - 1;
  endfunction

  function automatic void clock_probe_edge(int index, realtime now);
    if (quiet_watch) begin
      probe_errors.push_back($sformatf("clock of %s rose at %0.3f ns with scan_en low and core_clk stopped",
                                       clock_probes[index].name, now));
    end else if (shift_watch) begin
      if (now != shift_rise_time || (shift_edges - 1) % 4 != clock_probes[index].phase) begin
        probe_errors.push_back($sformatf("clock of %s rose at %0.3f ns, not on a shift_ph%0d edge (test_clk edge %0d of the burst at %0.3f ns)",
                                         clock_probes[index].name, now, clock_probes[index].phase, shift_edges,
                                         shift_rise_time));
      end
      clock_probes[index].edges++;
    end
  endfunction

endpackage
