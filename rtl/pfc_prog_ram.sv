// =============================================================================
// pfc_prog_ram.sv
// Program memory wrapper around one RAM macro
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

  logic chip_enable;

  // Enable off in shift
  assign chip_enable = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
