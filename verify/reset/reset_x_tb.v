// =============================================================================
// reset_x_tb.v
// Four-state reset and shift phase check of the cluster
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Core reset length in core_clk cycles, 8 by the interface rules
  parameter integer RESET_CYCLES = 8;

  // Shift cycles before scan_out must be known, the longest chain for a
  // stitched netlist
  parameter integer FLUSH_CYCLES = 0;

  // On a stitched netlist scan_out shows the chains' last registers, which
  // hold data that no reset clears, so it is checked only after a flush
  parameter integer CHECK_SCAN_OUT = 1;

  // ===========================================================================
  // Cluster
  // ===========================================================================

  reg          core_clk    = 1'b0;
  reg          ctrl_clk_en = 1'b0;
  reg          core_rst_n  = 1'b0;
  reg          ctrl_rst_n  = 1'b0;
  reg          test_clk    = 1'b0;
  reg          test_mode   = 1'b0;
  reg          scan_en     = 1'b0;
  reg  [5:0]   scan_in     = 6'b0;
  wire [5:0]   scan_out;

  wire         s_axis_tready;
  wire         m_verdict_tvalid;
  wire [31:0]  m_verdict_tdata;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;

  pfc_cluster dut (
    .core_clk         (core_clk),
    .ctrl_clk_en      (ctrl_clk_en),
    .core_rst_n       (core_rst_n),
    .ctrl_rst_n       (ctrl_rst_n),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (256'b0),
    .s_axis_tkeep     (32'b0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     (3'b0),
    .m_verdict_tvalid (m_verdict_tvalid),
    .m_verdict_tready (1'b1),
    .m_verdict_tdata  (m_verdict_tdata),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (14'b0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (32'b0),
    .s_axil_wstrb     (4'b0),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (14'b0),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp)
  );

  wire [6:0] control = {s_axis_tready, m_verdict_tvalid, s_axil_awready, s_axil_wready,
                        s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  integer errors = 0;
  integer cycle;

  `include "phases.vh"

  // ===========================================================================
  // Func mode reset
  // ===========================================================================

  // core_clk at 1.176 ns, ctrl_clk_en high in every other core cycle
  task core_cycle;
    begin
      #(0.588) core_clk = 1'b1;
      #(0.1)   ctrl_clk_en = ~ctrl_clk_en;
      #(0.488) core_clk = 1'b0;
    end
  endtask

  task check_control;
    input [8*24-1:0] phase;
    begin
      if (^control === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0t: %0s, control outputs %b (tready tvalid awready wready bvalid arready rvalid)",
                 $time, phase, control);
      end
    end
  endtask

  // ===========================================================================
  // Shift phases
  // ===========================================================================

  // From an unknown counter, scan_en low for a shift cycle and a burst of
  // shift cycles. Each test_clk cycle must fire exactly one phase, in
  // the order 0, 1, 2, 3, and the burst must start with phase 0.
  reg  [3:0] phases;
  reg  [3:0] seen;
  integer    expected;
  integer    pulse;

  task test_cycle;
    begin
      #(1.25) test_clk = 1'b1;
      #(0.625) seen = phase_clocks;
      #(0.625) test_clk = 1'b0;
    end
  endtask

  initial begin
    // Both resets held for RESET_CYCLES core cycles from an unknown state
    for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) core_cycle;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    // Outputs must be known in the cycle after the reset rises and stay so
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      core_cycle;
      check_control("after reset");
    end
    $display("FIGURE reset_core_cycles %0d", RESET_CYCLES);
    $display("FIGURE control_outputs %b", control);

    // Shift mode
    test_mode = 1'b1;
    for (cycle = 0; cycle < 4; cycle = cycle + 1) test_cycle;
    #(0.5) scan_en = 1'b1;
    for (pulse = 0; pulse < 4 * FLUSH_CYCLES + 16; pulse = pulse + 1) begin
      test_cycle;
      expected = pulse % 4;
      if (seen !== (4'b1 << expected)) begin
        errors = errors + 1;
        $display("ERROR %0t: shift pulse %0d fired phases %b, phase %0d expected", $time, pulse, seen,
                 expected);
      end
      if (CHECK_SCAN_OUT && pulse >= 4 * FLUSH_CYCLES && ^scan_out === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0t: scan_out %b in shift", $time, scan_out);
      end
    end
    #(0.5) scan_en = 1'b0;
    $display("FIGURE shift_pulses_checked %0d", 4 * FLUSH_CYCLES + 16);
    if (!CHECK_SCAN_OUT) $display("NOTE scan_out not checked");

    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
