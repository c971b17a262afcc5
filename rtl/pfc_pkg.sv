// =============================================================================
// pfc_pkg.sv
// Topsail-PFC sizes, widths and cBPF encodings
// =============================================================================

package pfc_pkg;

  // Size
  parameter int ENGINES_PER_TILE = 3;
  parameter int NUM_TILES        = 8;
  parameter int NUM_ENGINES      = NUM_TILES * ENGINES_PER_TILE;
  parameter int NUM_SLOTS        = 64;
  parameter int NUM_BANKS        = 8;
  parameter int NUM_CLASSES      = 8;
  parameter int NUM_PROGRAMS     = 32;
  parameter int NUM_PGM_RAMS     = 4;
  parameter int PGM_DEPTH        = 32;
  parameter int DISPATCH_WINDOW  = 8;

  // Widths
  parameter int ENGINE_W    = (ENGINES_PER_TILE > 1) ? $clog2(ENGINES_PER_TILE) : 1;
  parameter int TILE_W      = $clog2(NUM_TILES);
  parameter int SLOT_W      = $clog2(NUM_SLOTS);
  parameter int BANK_W      = $clog2(NUM_BANKS);
  parameter int WORD_W      = 4;
  parameter int BANK_ADDR_W = 7;
  parameter int CLASS_W     = $clog2(NUM_CLASSES);
  parameter int PROG_W      = $clog2(NUM_PROGRAMS);
  parameter int PC_W        = $clog2(PGM_DEPTH);
  parameter int INSN_W      = 64;
  parameter int LEN_W       = 16;
  parameter int DATA_W      = 64;
  parameter int VERDICT_W   = 32;
  parameter int LD_TAG_W    = ENGINE_W + 1;
  parameter int USE_W       = 7;
  parameter int AXIL_ADDR_W = 14;
  parameter int SLICE_BYTES = 128;

  // Instruction fields, sock_filter order from the top bit
  parameter int INSN_CODE_LSB = 48;
  parameter int INSN_JT_LSB   = 40;
  parameter int INSN_JF_LSB   = 32;
  parameter int INSN_K_LSB    = 0;

  // Classes
  parameter logic [2:0] BPF_LD   = 3'h0;
  parameter logic [2:0] BPF_LDX  = 3'h1;
  parameter logic [2:0] BPF_ST   = 3'h2;
  parameter logic [2:0] BPF_STX  = 3'h3;
  parameter logic [2:0] BPF_ALU  = 3'h4;
  parameter logic [2:0] BPF_JMP  = 3'h5;
  parameter logic [2:0] BPF_RET  = 3'h6;
  parameter logic [2:0] BPF_MISC = 3'h7;

  // Load sizes and modes
  parameter logic [7:0] BPF_W   = 8'h00;
  parameter logic [7:0] BPF_H   = 8'h08;
  parameter logic [7:0] BPF_B   = 8'h10;
  parameter logic [7:0] BPF_IMM = 8'h00;
  parameter logic [7:0] BPF_ABS = 8'h20;
  parameter logic [7:0] BPF_IND = 8'h40;
  parameter logic [7:0] BPF_MEM = 8'h60;
  parameter logic [7:0] BPF_LEN = 8'h80;
  parameter logic [7:0] BPF_MSH = 8'ha0;

  // ALU and jump operations, sources
  parameter logic [7:0] BPF_ADD  = 8'h00;
  parameter logic [7:0] BPF_SUB  = 8'h10;
  parameter logic [7:0] BPF_MUL  = 8'h20;
  parameter logic [7:0] BPF_DIV  = 8'h30;
  parameter logic [7:0] BPF_OR   = 8'h40;
  parameter logic [7:0] BPF_AND  = 8'h50;
  parameter logic [7:0] BPF_LSH  = 8'h60;
  parameter logic [7:0] BPF_RSH  = 8'h70;
  parameter logic [7:0] BPF_NEG  = 8'h80;
  parameter logic [7:0] BPF_MOD  = 8'h90;
  parameter logic [7:0] BPF_XOR  = 8'ha0;
  parameter logic [7:0] BPF_JA   = 8'h00;
  parameter logic [7:0] BPF_JEQ  = 8'h10;
  parameter logic [7:0] BPF_JGT  = 8'h20;
  parameter logic [7:0] BPF_JGE  = 8'h30;
  parameter logic [7:0] BPF_JSET = 8'h40;
  parameter logic [7:0] BPF_K    = 8'h00;
  parameter logic [7:0] BPF_X    = 8'h08;
  parameter logic [7:0] BPF_A    = 8'h10;
  parameter logic [7:0] BPF_TAX  = 8'h00;
  parameter logic [7:0] BPF_TXA  = 8'h80;

  // AXI4-Lite responses
  parameter logic [1:0] AXI_OKAY   = 2'b00;
  parameter logic [1:0] AXI_SLVERR = 2'b10;

endpackage
