// =============================================================================
// cluster_scan_tb.sv
// Shift and capture of cluster netlists, alone or in series
// =============================================================================

`timescale 1ns/1ps

module cluster_scan_tb;

`ifndef SERIES
  `include "probes.svh"
`endif

  // ===========================================================================
  // Clusters
  // ===========================================================================

  logic       core_clk  = 1'b0;
  logic       test_clk  = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b0;
  logic       core_rst_n;
  logic [5:0] scan_in;
  wire  [5:0] scan_link;
  wire  [5:0] scan_out;

  logic         s_axis_tvalid;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [2:0]   s_axis_tuser;
  logic         m_verdict_tready;
  logic         axil_valid;
  logic [13:0]  axil_addr;
  logic [31:0]  axil_wdata;

  /* verilator lint_off PINCONNECTEMPTY */
  pfc_cluster dut (
    .core_clk (core_clk), .ctrl_clk_en (1'b0), .core_rst_n (core_rst_n), .ctrl_rst_n (core_rst_n),
    .test_clk (test_clk), .test_mode (test_mode), .scan_en (scan_en),
    .scan_in (scan_in), .scan_out (scan_link),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (), .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep), .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser),
    .m_verdict_tvalid (), .m_verdict_tready (m_verdict_tready), .m_verdict_tdata (),
    .s_axil_awvalid (axil_valid), .s_axil_awready (), .s_axil_awaddr (axil_addr),
    .s_axil_wvalid (axil_valid), .s_axil_wready (), .s_axil_wdata (axil_wdata), .s_axil_wstrb (4'hf),
    .s_axil_bvalid (), .s_axil_bready (1'b1), .s_axil_bresp (),
    .s_axil_arvalid (axil_valid), .s_axil_arready (), .s_axil_araddr (axil_addr),
    .s_axil_rvalid (), .s_axil_rready (1'b1), .s_axil_rdata (), .s_axil_rresp ()
  );

  wire [3:0] phase_clocks = {dut.\u_test_clkgen.u_phase_gate[3].u_icg .GCLK,
                             dut.\u_test_clkgen.u_phase_gate[2].u_icg .GCLK,
                             dut.\u_test_clkgen.u_phase_gate[1].u_icg .GCLK,
                             dut.\u_test_clkgen.u_phase_gate[0].u_icg .GCLK};

`ifdef SERIES
  // Both clusters share every input but scan_in, which the first drives
  localparam bit SERIES = 1'b1;

  pfc_cluster next (
    .core_clk (core_clk), .ctrl_clk_en (1'b0), .core_rst_n (core_rst_n), .ctrl_rst_n (core_rst_n),
    .test_clk (test_clk), .test_mode (test_mode), .scan_en (scan_en),
    .scan_in (scan_link), .scan_out (scan_out),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (), .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep), .s_axis_tlast (s_axis_tlast), .s_axis_tuser (s_axis_tuser),
    .m_verdict_tvalid (), .m_verdict_tready (m_verdict_tready), .m_verdict_tdata (),
    .s_axil_awvalid (axil_valid), .s_axil_awready (), .s_axil_awaddr (axil_addr),
    .s_axil_wvalid (axil_valid), .s_axil_wready (), .s_axil_wdata (axil_wdata), .s_axil_wstrb (4'hf),
    .s_axil_bvalid (), .s_axil_bready (1'b1), .s_axil_bresp (),
    .s_axil_arvalid (axil_valid), .s_axil_arready (), .s_axil_araddr (axil_addr),
    .s_axil_rvalid (), .s_axil_rready (1'b1), .s_axil_rdata (), .s_axil_rresp ()
  );

  wire [3:0] next_phase_clocks = {next.\u_test_clkgen.u_phase_gate[3].u_icg .GCLK,
                                  next.\u_test_clkgen.u_phase_gate[2].u_icg .GCLK,
                                  next.\u_test_clkgen.u_phase_gate[1].u_icg .GCLK,
                                  next.\u_test_clkgen.u_phase_gate[0].u_icg .GCLK};
`else
  localparam bit SERIES = 1'b0;

  assign scan_out = scan_link;
  wire [3:0] next_phase_clocks = phase_clocks;
`endif
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Shift cycle
  // ===========================================================================

  // test_clk runs at 2.5 ns in groups of four, one shift cycle. scan_in is
  // set and scan_out sampled at the start of a cycle, with the clocks low,
  // so scan_out shows the bit the tail latch took in the cycle before.
  localparam realtime TEST_PERIOD = 2.5;

  int errors = 0;
  int seed   = 1;
  int phase_errors = 0;
  int shift_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // Each test_clk cycle of a group must fire the next phase, phase 0 first
  task automatic shift(input logic [5:0] in, output logic [5:0] first, output logic [5:0] last);
    scan_in = in;
    #(0.5);
    first = scan_link;
    last  = scan_out;
    #(0.5);
    for (int phase = 0; phase < 4; phase++) begin
      test_clk = 1'b1;
      #(TEST_PERIOD / 2);
      if (phase_clocks !== 4'(1 << phase) || next_phase_clocks !== 4'(1 << phase)) begin
        phase_errors++;
        fail($sformatf("test_clk cycle %0d of a shift cycle fired phases %b and %b", phase,
                       phase_clocks, next_phase_clocks));
      end
      test_clk = 1'b0;
      #(TEST_PERIOD / 2);
    end
    shift_cycles++;
  endtask

  task automatic idle_test_clk(input int cycles);
    repeat (cycles) begin
      #(TEST_PERIOD / 2) test_clk = 1'b1;
      #(TEST_PERIOD / 2) test_clk = 1'b0;
    end
  endtask

  task automatic randomize_inputs();
    s_axis_tvalid    = 1'($urandom);
    s_axis_tdata     = {8{$urandom}};
    s_axis_tkeep     = $urandom;
    s_axis_tlast     = 1'($urandom);
    s_axis_tuser     = 3'($urandom);
    m_verdict_tready = 1'($urandom);
    axil_valid       = 1'($urandom);
    axil_addr        = 14'($urandom);
    axil_wdata       = $urandom;
  endtask

  // ===========================================================================
  // Chain tables
  // ===========================================================================

  // The chain file is read at run time, so one build checks every chain file
  // of its netlists. By unload cycle (last flop first) a chain lists each
  // flop's probe, its own inversion and that of the elements behind it.
  int chains;
  int longest;
  int chain_id [];
  int length [];
  bit parity [];
  int probe_of [][];
  bit own_inversion [][];
  bit behind_inversion [][];

  task automatic read_tables(input string path, output bit done);
    int file;
    string line;
    int probes;
    int key;
    int fields [3];

    done = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("tables: %s cannot be read", path));
      return;
    end
    void'($fgets(line, file));
    if ($sscanf(line, "probes %d %d", probes, key) != 2) begin
      fail($sformatf("tables: %s does not start with its probes", path));
      return;
    end
`ifndef SERIES
    if (probes != FLOPS || key != PROBE_KEY) begin
      fail($sformatf("tables: %s was written for other netlists", path));
      return;
    end
`endif
    void'($fgets(line, file));
    if ($sscanf(line, "chains %d %d", chains, longest) != 2 || chains < 1 || chains > 6) begin
      fail($sformatf("tables: %s has no chain count", path));
      return;
    end
    chain_id = new[chains];
    length = new[chains];
    parity = new[chains];
    probe_of = new[chains];
    own_inversion = new[chains];
    behind_inversion = new[chains];
    for (int c = 0; c < chains; c++) begin
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %d %d", fields[0], fields[1], fields[2]) != 3
          || fields[0] < 0 || fields[0] > 5 || fields[1] < 1 || fields[1] > longest) begin
        fail($sformatf("tables: chain %0d of %s has no valid header", c, path));
        return;
      end
      chain_id[c] = fields[0];
      length[c] = fields[1];
      parity[c] = 1'(fields[2]);
      probe_of[c] = new[length[c]];
      own_inversion[c] = new[length[c]];
      behind_inversion[c] = new[length[c]];
      for (int k = 0; k < length[c]; k++) begin
        void'($fgets(line, file));
        if ($sscanf(line, "%d %d %d", fields[0], fields[1], fields[2]) != 3 || fields[0] < 0
            || fields[0] >= probes) begin
          fail($sformatf("tables: flop %0d of chain %0d of %s is unreadable", k, chain_id[c], path));
          return;
        end
        probe_of[c][k] = fields[0];
        own_inversion[c][k] = 1'(fields[1]);
        behind_inversion[c][k] = 1'(fields[2]);
      end
    end
    $fclose(file);
    done = 1'b1;
  endtask

  // ===========================================================================
  // Flush
  // ===========================================================================

  // The pattern is twice the longest path long, so a full path of checked
  // bits comes out. Every bit must leave the first cluster exactly the
  // chain's shift cycles after it went in, inverted by the chain's parity. In
  // series it must also leave the second exactly twice the shift cycles
  // after, where the two parities cancel. The pattern leaves every chain full
  // of random bits.
  task automatic flush();
    int total = (SERIES ? 4 : 2) * longest + 16;
    bit in [][];
    logic [5:0] driven;
    logic [5:0] first;
    logic [5:0] last;
    int checked [];
    int checked_series [];
    int wrong [];
    int wrong_series [];

    in = new[chains];
    checked = new[chains];
    checked_series = new[chains];
    wrong = new[chains];
    wrong_series = new[chains];
    for (int c = 0; c < chains; c++) begin
      in[c] = new[total];
      foreach (in[c][k]) in[c][k] = 1'($urandom);
    end
    driven = '0;
    for (int k = 0; k < total; k++) begin
      for (int c = 0; c < chains; c++) driven[chain_id[c]] = in[c][k];
      shift(driven, first, last);
      for (int c = 0; c < chains; c++) begin
        int latency = length[c];
        logic seen = first[chain_id[c]];
        if (k >= latency) begin
          checked[c]++;
          if (seen !== (in[c][k - latency] ^ parity[c])) begin
            wrong[c]++;
            fail($sformatf("flush chain %0d: bit %0d left as %b in shift cycle %0d",
                           chain_id[c], k - latency, seen, k));
          end
        end
        latency = 2 * length[c];
        seen = last[chain_id[c]];
        if (SERIES && k >= latency) begin
          checked_series[c]++;
          if (seen !== in[c][k - latency]) begin
            wrong_series[c]++;
            fail($sformatf("series chain %0d: bit %0d left as %b in shift cycle %0d",
                           chain_id[c], k - latency, seen, k));
          end
        end
      end
    end
    for (int c = 0; c < chains; c++) begin
      $display("FIGURE flush_chain_%0d_length %0d bits_checked %0d wrong %0d", chain_id[c], length[c],
               checked[c], wrong[c]);
      if (SERIES)
        $display("FIGURE series_chain_%0d_length %0d bits_checked %0d wrong %0d", chain_id[c],
                 2 * length[c], checked_series[c], wrong_series[c]);
    end
  endtask

  // ===========================================================================
  // Capture
  // ===========================================================================

  // One core_clk pulse of 10 ns with scan_en low, then an unload, as on the
  // tile. A flop whose clock pin pulsed must hold its D pin's value from
  // before the edge, and any other flop its loaded bit. The head flops are
  // not clocked in capture and are overwritten in the first unload cycle.
  // The random bits shifted in during the unload are the next load.
`ifndef SERIES
  task automatic capture();
    logic [5:0] in;
    logic [5:0] first;
    logic [5:0] last;
    int telling = 0;
    int pulsed = 0;
    int wrong [];

    randomize_inputs();

    // Capture edge at 100 MHz
    scan_en = 1'b0;
    #(4.0);
    -> sample_pins;
    #(1.0);
    core_clk = 1'b1;
    #(2.5);
    -> sample_clocks;
    #(2.5);
    core_clk = 1'b0;
    #(2.0);
    scan_en = 1'b1;
    #(1.0);

    // Unload
    wrong = new[chains];
    for (int k = 0; k < longest; k++) begin
      in = 6'($urandom);
      shift(in, first, last);
      for (int c = 0; c < chains; c++) begin
        if (k < length[c]) begin
          int flop = probe_of[c][k];
          bit stored = probe_clk[flop] ? probe_d[flop] ^ own_inversion[c][k] : probe_qn[flop];
          if (first[chain_id[c]] !== (stored ^ behind_inversion[c][k])) begin
            wrong[c]++;
            fail($sformatf("capture chain %0d: flop %0d from the end unloaded %b, D %0b, SI %0b, clocked %0b",
                           chain_id[c], k, first[chain_id[c]], probe_d[flop], probe_si[flop],
                           probe_clk[flop]));
          end
          if (probe_clk[flop]) pulsed++;
          if (probe_clk[flop] && probe_d[flop] != probe_si[flop]) telling++;
        end
      end
    end
    for (int c = 0; c < chains; c++)
      $display("FIGURE capture_chain_%0d_flops %0d wrong %0d", chain_id[c], length[c], wrong[c]);
    $display("FIGURE capture_clocked_flops %0d d_unlike_si %0d", pulsed, telling);
    if (telling == 0) fail("capture: no clocked flop had D unlike SI, so capture and shift look alike");
  endtask
`endif

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string test = SERIES ? "series" : "cluster";
    string tables = "chain_tables.txt";
    int captures = 4;
    bit ready = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tables=%s", tables));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("captures=%d", captures));
    void'($urandom(seed));
    core_rst_n = 1'b1;
    scan_in    = '0;
    randomize_inputs();
    s_axis_tvalid = 1'b0;
    axil_valid    = 1'b0;

    // The phase counters start in a random state. One test_clk cycle with
    // scan_en low must bring them to phase 0, and the first shift cycle then
    // fires phase 0 first.
    #(1.0);
    idle_test_clk(1);
    #(0.5);
    scan_en = 1'b1;
    #(0.5);

    if (test != (SERIES ? "series" : "cluster")) begin
      fail($sformatf("test %s does not match this build", test));
    end else begin
      read_tables(tables, ready);
    end
    if (ready) begin
      flush();
`ifndef SERIES
      repeat (captures) capture();
      $display("FIGURE captures %0d", captures);
`endif
    end
    $display("FIGURE shift_cycles %0d phase_errors %0d", shift_cycles, phase_errors);

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
