// =============================================================================
// pfc_bank_ram.sv
// Packet bank wrapper around one register file macro
// =============================================================================

module pfc_bank_ram
  import pfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // Write port, ingest
  input  logic                   wen,
  input  logic [BANK_ADDR_W-1:0] waddr,
  input  logic [DATA_W-1:0]      wdata,

  // Read port, crossbar
  input  logic                   ren,
  input  logic [BANK_ADDR_W-1:0] raddr,
  output logic [DATA_W-1:0]      rdata
);

  logic write_enable;
  logic read_enable;

  // Enables off in shift
  assign write_enable = wen & ~scan_en;
  assign read_enable  = ren & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({DATA_W{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
