// =============================================================================
// tile_scan_tb.sv
// Shift and capture of the tile netlist
// =============================================================================

`timescale 1ns/1ps

module tile_scan_tb;

  `include "chain_tables.svh"

  // ===========================================================================
  // Tile
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic [2:0]  scan_in;
  wire  [2:0]  scan_out;

  logic        disp_valid;
  logic [1:0]  disp_engine;
  logic [5:0]  disp_slot;
  logic [15:0] disp_len;
  logic        pgm_we;
  logic [4:0]  pgm_addr;
  logic [63:0] pgm_data;
  logic        ld_rsp_valid;
  logic [63:0] ld_rsp_data;
  logic [2:0]  ld_rsp_tag;

  /* verilator lint_off PINCONNECTEMPTY */
  pfc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .disp_valid     (disp_valid),
    .disp_engine    (disp_engine),
    .disp_slot      (disp_slot),
    .disp_len       (disp_len),
    .pgm_we         (pgm_we),
    .pgm_addr       (pgm_addr),
    .pgm_data       (pgm_data),
    .ld_req_valid   (),
    .ld_req_slot    (),
    .ld_req_word    (),
    .ld_req_tag     (),
    .ld_rsp_valid   (ld_rsp_valid),
    .ld_rsp_data    (ld_rsp_data),
    .ld_rsp_tag     (ld_rsp_tag),
    .verdict_valid  (),
    .verdict_engine (),
    .verdict_slot   (),
    .verdict_value  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Shift cycle
  // ===========================================================================

  // The tile sees shift_ph<k> from the top: a 1.25 ns pulse every 10 ns.
  // scan_in and scan_en move only while clk is low, and scan_out is sampled
  // just before the rising edge.
  localparam realtime CYCLE = 10.0;
  localparam realtime PULSE = 1.25;

  int errors = 0;
  int seed   = 1;

  bit load_bits    [CHAINS][];
  bit capture_bits [CHAINS][LONGEST];

  // One shift cycle: drive, sample before the edge, pulse
  task automatic shift(input bit in [CHAINS], output bit out [CHAINS]);
    for (int c = 0; c < CHAINS; c++) scan_in[CHAIN_ID[c]] = in[c];
    #(CYCLE - PULSE - 2.5);
    for (int c = 0; c < CHAINS; c++) out[c] = scan_out[CHAIN_ID[c]];
    #(0.5);
    clk = 1'b1;
    #(PULSE);
    clk = 1'b0;
    #(2.0);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic randomize_inputs();
    disp_valid   = 1'($urandom);
    disp_engine  = 2'($urandom % 3);
    disp_slot    = 6'($urandom);
    disp_len     = 16'($urandom);
    pgm_we       = 1'($urandom);
    pgm_addr     = 5'($urandom);
    pgm_data     = {$urandom, $urandom};
    ld_rsp_valid = 1'($urandom);
    ld_rsp_data  = {$urandom, $urandom};
    ld_rsp_tag   = 3'($urandom);
  endtask

  // ===========================================================================
  // Flush
  // ===========================================================================

  // A pattern of twice the longest chain goes in. Every bit must leave
  // exactly LENGTH cycles later, inverted when the chain inverts an odd
  // number of times.
  task automatic flush();
    int total = 2 * LONGEST + 16;
    bit in [CHAINS][];
    bit driven [CHAINS];
    bit seen [CHAINS];
    int checked [CHAINS];

    for (int c = 0; c < CHAINS; c++) begin
      in[c] = new[total];
      foreach (in[c][k]) in[c][k] = 1'($urandom);
      checked[c] = 0;
    end
    for (int k = 0; k < total; k++) begin
      for (int c = 0; c < CHAINS; c++) driven[c] = in[c][k];
      shift(driven, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c]) begin
          checked[c]++;
          if (seen[c] !== (in[c][k - LENGTH[c]] ^ PARITY[c]))
            fail($sformatf("flush chain %0d: bit %0d left as %0b in cycle %0d", CHAIN_ID[c],
                           k - LENGTH[c], seen[c], k));
        end
      end
    end
    for (int c = 0; c < CHAINS; c++)
      $display("FIGURE flush_chain_%0d_length %0d bits_checked %0d", CHAIN_ID[c], LENGTH[c], checked[c]);
  endtask

  // ===========================================================================
  // Capture
  // ===========================================================================

  // Load a pattern, give one clock pulse with scan_en low and unload. A flop
  // whose clock pin pulsed must hold its D pin's value from just before the
  // edge, and a flop behind a closed clock gate its loaded bit. Only clocked
  // flops whose D differs from their SI tell a capture from a shift, and
  // their count is printed.
  task automatic capture();
    bit in [CHAINS];
    bit out [CHAINS];
    bit data [CHAINS][LONGEST];
    bit shifted [CHAINS][LONGEST];
    bit held [CHAINS][LONGEST];
    bit clocked [CHAINS][LONGEST];
    int telling = 0;
    int pulsed = 0;
    int wrong [CHAINS];

    for (int k = 0; k < LONGEST; k++) begin
      for (int c = 0; c < CHAINS; c++) in[c] = 1'($urandom);
      shift(in, out);
    end
    randomize_inputs();

    // Capture edge
    #(1.0);
    scan_en = 1'b0;
    #(CYCLE - PULSE - 3.5);
    sample_d(data);
    sample_si(shifted);
    sample_qn(held);
    #(0.5);
    clk = 1'b1;
    #(PULSE / 2);
    sample_clk(clocked);
    #(PULSE / 2);
    clk = 1'b0;
    #(1.0);
    scan_en = 1'b1;
    #(1.0);

    // Unload
    for (int c = 0; c < CHAINS; c++) wrong[c] = 0;
    for (int k = 0; k < LONGEST; k++) begin
      for (int c = 0; c < CHAINS; c++) in[c] = 1'($urandom);
      shift(in, out);
      for (int c = 0; c < CHAINS; c++) begin
        if (k < LENGTH[c]) begin
          bit stored = clocked[c][k] ? data[c][k] ^ OWN_INVERSION[c][k] : held[c][k];
          if (out[c] !== (stored ^ BEHIND_INVERSION[c][k])) begin
            wrong[c]++;
            fail($sformatf("capture chain %0d: flop %0d from the end unloaded %0b, D %0b, SI %0b, clocked %0b",
                           CHAIN_ID[c], k, out[c], data[c][k], shifted[c][k], clocked[c][k]));
          end
          if (clocked[c][k]) pulsed++;
          if (clocked[c][k] && data[c][k] != shifted[c][k]) telling++;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++)
      $display("FIGURE capture_chain_%0d_flops %0d wrong %0d", CHAIN_ID[c], LENGTH[c], wrong[c]);
    $display("FIGURE capture_clocked_flops %0d d_unlike_si %0d", pulsed, telling);
    if (telling == 0) fail("capture: no clocked flop had D unlike SI, so capture and shift look alike");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    randomize_inputs();
    #(5.0);

    flush();
    repeat (4) capture();

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
