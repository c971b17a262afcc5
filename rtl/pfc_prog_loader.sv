// =============================================================================
// pfc_prog_loader.sv
// Program memories, tile copies and control accesses
// =============================================================================

module pfc_prog_loader
  import pfc_pkg::*;
#(
  localparam int RAM_SEL_W = $clog2(NUM_PGM_RAMS),
  localparam int RAM_ADDR_W = $clog2(NUM_PROGRAMS / NUM_PGM_RAMS * PGM_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Copy requests
  input  logic                 copy_start,
  input  logic [PROG_W-1:0]    copy_prog,
  input  logic [NUM_TILES-1:0] copy_tiles,
  output logic                 copy_done,

  // Control accesses
  input  logic                 acc_valid,
  input  logic                 acc_write,
  input  logic [PROG_W-1:0]    acc_prog,
  input  logic [PC_W-1:0]      acc_index,
  input  logic [INSN_W-1:0]    acc_wdata,
  output logic                 acc_done,
  output logic [INSN_W-1:0]    acc_rdata,

  // Program memory writes
  output logic                 commit_valid,
  output logic [PROG_W-1:0]    commit_prog,

  // Tile program stores
  output logic [NUM_TILES-1:0] pgm_we,
  output logic [PC_W-1:0]      pgm_addr,
  output logic [INSN_W-1:0]    pgm_data
);

  localparam int RAMS = NUM_PGM_RAMS;

  // ===========================================================================
  // Copy state
  // ===========================================================================

  logic                 copy_active_q;
  logic [PROG_W-1:0]    copy_prog_q;
  logic [NUM_TILES-1:0] copy_tiles_q;
  logic [PC_W-1:0]      copy_index_q;

  logic [RAM_SEL_W-1:0] copy_ram;
  logic [RAM_SEL_W-1:0] acc_ram;
  logic                 copy_read;
  logic                 copy_read_last;

  assign copy_ram = copy_prog_q[PROG_W-1 -: RAM_SEL_W];
  assign acc_ram  = acc_prog[PROG_W-1 -: RAM_SEL_W];

  // A control access owns its memory for the cycle, so the copy read of that
  // memory waits one cycle and is issued again
  assign copy_read      = copy_active_q & ~(acc_valid & (acc_ram == copy_ram));
  assign copy_read_last = copy_read & (copy_index_q == PC_W'(PGM_DEPTH - 1));

  // copy_start comes only after copy_done of the previous copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active_q <= 1'b0;
      copy_index_q  <= '0;
    end else if (copy_start) begin
      copy_active_q <= 1'b1;
      copy_index_q  <= '0;
    end else if (copy_read) begin
      copy_active_q <= ~copy_read_last;
      copy_index_q  <= copy_index_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_prog_q  <= copy_prog;
      copy_tiles_q <= copy_tiles;
    end
  end

  // ===========================================================================
  // Memories
  // ===========================================================================

  logic [RAMS-1:0]            ram_ce;
  logic [RAMS-1:0]            ram_we;
  logic [RAMS*RAM_ADDR_W-1:0] ram_addr;
  logic [RAMS*INSN_W-1:0]     ram_rdata;

  logic [RAM_ADDR_W-1:0]      acc_addr;
  logic [RAM_ADDR_W-1:0]      copy_addr;

  assign acc_addr  = {acc_prog[PROG_W-RAM_SEL_W-1:0], acc_index};
  assign copy_addr = {copy_prog_q[PROG_W-RAM_SEL_W-1:0], copy_index_q};

  // Port select
  always_comb begin
    for (int r = 0; r < RAMS; r++) begin
      logic acc_hit;
      acc_hit = acc_valid & (acc_ram == RAM_SEL_W'(r));
      ram_ce[r] = acc_hit | (copy_active_q & (copy_ram == RAM_SEL_W'(r)));
      ram_we[r] = acc_hit & acc_write;
      ram_addr[r*RAM_ADDR_W +: RAM_ADDR_W] = acc_hit ? acc_addr : copy_addr;
    end
  end

  pfc_prog_ram u_pgm [RAMS-1:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (acc_wdata),
    .rdata   (ram_rdata)
  );

  assign commit_valid = acc_valid & acc_write;
  assign commit_prog  = acc_prog;

  // ===========================================================================
  // Copy data to the tiles
  // ===========================================================================

  logic                 read_valid_q;
  logic                 read_last_q;
  logic [PC_W-1:0]      read_index_q;
  logic                 write_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_last_q  <= 1'b0;
    end else begin
      read_valid_q <= copy_read;
      read_last_q  <= copy_read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_read) begin
      read_index_q <= copy_index_q;
    end
  end

  // Bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pgm_we       <= '0;
      pgm_addr     <= '0;
      write_last_q <= 1'b0;
      copy_done    <= 1'b0;
    end else begin
      pgm_we       <= read_valid_q ? copy_tiles_q : '0;
      write_last_q <= read_last_q;
      copy_done    <= write_last_q;
      if (read_valid_q) begin
        pgm_addr <= read_index_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      pgm_data <= ram_rdata[copy_ram*INSN_W +: INSN_W];
    end
  end

  // ===========================================================================
  // Control access completion
  // ===========================================================================

  logic                 acc_pending_q;
  logic                 acc_read_q;
  logic [RAM_SEL_W-1:0] acc_ram_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_pending_q <= 1'b0;
      acc_read_q    <= 1'b0;
      acc_done      <= 1'b0;
    end else begin
      acc_pending_q <= acc_valid;
      acc_read_q    <= acc_valid & ~acc_write;
      acc_done      <= acc_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_ram_q <= acc_ram;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_read_q) begin
      acc_rdata <= ram_rdata[acc_ram_q*INSN_W +: INSN_W];
    end
  end

endmodule
