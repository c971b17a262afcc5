// =============================================================================
// free_units.sv
// Free outputs for the program memories, length table and queue
// =============================================================================

module pfc_prog_ram
  import pfc_pkg::*;
#(
  localparam int ADDR_W = $clog2(NUM_PROGRAMS / NUM_PGM_RAMS * PGM_DEPTH)
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [INSN_W-1:0] wdata,
  output logic [INSN_W-1:0] rdata
);

  (* anyseq *) logic [INSN_W-1:0] free_rdata;

  assign rdata = free_rdata;

endmodule

module pfc_dispatch_length
  import pfc_pkg::*;
#(
  localparam int TABLE_GROUPS = NUM_SLOTS / 16
) (
  input  logic [TABLE_GROUPS-1:0] clk_table,
  input  logic                    write_valid,
  input  logic [SLOT_W-1:0]       write_slot,
  input  logic [LEN_W-1:0]        write_len,
  input  logic [SLOT_W-1:0]       read_slot,
  output logic [LEN_W-1:0]        read_len
);

  (* anyseq *) logic [LEN_W-1:0] free_len;

  assign read_len = free_len;

endmodule

module pfc_dispatch_queue
  import pfc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              arrival_valid,
  input  logic [SLOT_W-1:0]                 arrival_slot,
  input  logic [PROG_W-1:0]                 arrival_prog,
  input  logic [DISPATCH_WINDOW-1:0]        ready,
  output logic [DISPATCH_WINDOW-1:0]        entry_valid,
  output logic [DISPATCH_WINDOW*SLOT_W-1:0] entry_slot,
  output logic [DISPATCH_WINDOW*PROG_W-1:0] entry_prog,
  output logic [SLOT_W:0]                   queued
);

  (* anyseq *) logic [DISPATCH_WINDOW-1:0]        free_valid;
  (* anyseq *) logic [DISPATCH_WINDOW*SLOT_W-1:0] free_slot;
  (* anyseq *) logic [DISPATCH_WINDOW*PROG_W-1:0] free_prog;
  (* anyseq *) logic [SLOT_W:0]                   free_queued;

  assign entry_valid = free_valid;
  assign entry_slot  = free_slot;
  assign entry_prog  = free_prog;
  assign queued      = free_queued;

endmodule
