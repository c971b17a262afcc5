// =============================================================================
// pfc_cluster_tb.sv
// Self-checking testbench of the packet filter cluster
// =============================================================================

module pfc_cluster_tb;

  import pfc_model_pkg::*;
  import pfc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         core_clk;
  logic         ctrl_clk_en;
  logic         core_rst_n;
  logic         ctrl_rst_n;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [2:0]   s_axis_tuser;

  logic         m_verdict_tvalid;
  logic         m_verdict_tready;
  logic [31:0]  m_verdict_tdata;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [13:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [13:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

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
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .m_verdict_tvalid (m_verdict_tvalid),
    .m_verdict_tready (m_verdict_tready),
    .m_verdict_tdata  (m_verdict_tdata),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp)
  );

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [13:0] ADDR_ID            = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG        = 14'h0004;
  localparam logic [13:0] ADDR_STATUS        = 14'h0008;
  localparam logic [13:0] ADDR_CLASS_MAP     = 14'h0010;
  localparam logic [13:0] ADDR_PACKET_COUNT  = 14'h0040;
  localparam logic [13:0] ADDR_VERDICT_COUNT = 14'h0044;
  localparam logic [13:0] ADDR_USE_COUNT     = 14'h0080;
  localparam logic [13:0] ADDR_TILE_STATE    = 14'h0100;
  localparam logic [13:0] ADDR_PROGRAM       = 14'h2000;

  localparam logic [31:0] ID_VALUE   = 32'h5046_4331;
  localparam logic [1:0]  RESP_OKAY  = 2'b00;
  localparam logic [1:0]  RESP_ERROR = 2'b10;

  localparam int RESET_CYCLES    = 8;
  localparam int ACCEPT_CYCLES   = 8;
  localparam int AXIL_TIMEOUT    = 4000;
  localparam int VERDICT_TIMEOUT = 6000;
  localparam longint NEVER       = 64'h7fff_ffff_ffff_ffff;

  function automatic logic [13:0] class_address(int class_id);
    return ADDR_CLASS_MAP + 14'(4 * class_id);
  endfunction

  function automatic logic [13:0] program_address(int program_id, int index, int half);
    return ADDR_PROGRAM + 14'(256 * program_id + 8 * index + 4 * half);
  endfunction

  // ===========================================================================
  // Run state
  // ===========================================================================

  real               period_ns;
  real               quarter_ns;
  real               eighth_ns;
  longint            cycle;
  longint            cycle_limit;
  string             test_name;
  int                seed;
  bit                checking;
  int                engines_per_tile;
  int                engines;
  pfc_cluster_model  model;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The control clock enable changes with the falling core edge, so it is
  // stable through the low phase in which the clock gate samples it.
  // core_clk_stop holds the clock low from the next period on, for the test
  // modes, and keeps the enable pattern for the restart.
  bit core_clk_stop;

  initial begin
    bit running;
    core_clk = 1'b0;
    ctrl_clk_en = 1'b0;
    cycle = 0;
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    quarter_ns = period_ns / 4.0;
    eighth_ns = period_ns / 8.0;
    forever begin
      running = !core_clk_stop;
      #(period_ns / 2.0);
      if (running) begin
        core_clk = 1'b1;
        cycle = cycle + 1;
      end
      #(period_ns / 2.0);
      if (running) ctrl_clk_en = ~ctrl_clk_en;
      core_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Failure and watchdog
  // ===========================================================================

  function automatic void fail(string message);
    $display("tb: %s: error at cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("tb: %s: %s", test_name, message);
  endfunction

  longint progress_cycle;

  initial begin
    progress_cycle = 0;
    cycle_limit = 200000;
    forever begin
      @(negedge core_clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog, run longer than %0d cycles", cycle_limit));
      end
      if (model != null && model.expected.size() == 0) begin
        progress_cycle = cycle;
      end
      if (checking && cycle - progress_cycle > VERDICT_TIMEOUT) begin
        fail($sformatf("watchdog, %0d packets outstanding and no verdict for %0d cycles",
                       model.expected.size(), VERDICT_TIMEOUT));
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  longint core_fall_cycle;
  longint first_beat_after_reset;
  longint core_rise_cycle;
  longint ctrl_fall_cycle;
  longint ctrl_rise_cycle;

  // Reset edges are placed an eighth of a period after the falling edge, so
  // every driver sees them in a known order
  task automatic core_reset_begin();
    @(negedge core_clk);
    #(eighth_ns);
    core_rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_rise_cycle = NEVER;
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    #(eighth_ns);
    core_rst_n = 1'b1;
    core_rise_cycle = cycle;
    first_beat_after_reset = NEVER;
  endtask

  task automatic ctrl_reset_begin();
    @(negedge core_clk);
    #(eighth_ns);
    ctrl_rst_n = 1'b0;
    ctrl_fall_cycle = cycle;
    ctrl_rise_cycle = NEVER;
  endtask

  task automatic ctrl_reset_end();
    @(negedge core_clk);
    #(eighth_ns);
    ctrl_rst_n = 1'b1;
    ctrl_rise_cycle = cycle;
  endtask

  // Packets without a taken verdict are dropped once the reset has acted
  task automatic core_reset(int length, bit with_ctrl);
    fork
      core_reset_begin();
      if (with_ctrl) ctrl_reset_begin();
    join
    wait_cycles(4);
    model.reset_core();
    clear_switched();
    wait_cycles(length - 5);
    fork
      core_reset_end();
      if (with_ctrl) ctrl_reset_end();
    join
  endtask

  task automatic ctrl_reset(int length);
    ctrl_reset_begin();
    wait_cycles(length - 1);
    ctrl_reset_end();
  endtask

  // Each window compares its end as cycle - n <= rise, since a rise of NEVER
  // plus n wraps negative and would close the window while the port is low
  function automatic bit core_reset_window();
    return cycle >= core_fall_cycle + 3 && cycle - 1 <= core_rise_cycle;
  endfunction

  function automatic bit core_reset_window_control();
    return cycle >= core_fall_cycle + 4 && cycle - 2 <= core_rise_cycle;
  endfunction

  function automatic bit ctrl_reset_window();
    return cycle >= ctrl_fall_cycle + 8 && cycle - 3 <= ctrl_rise_cycle;
  endfunction

  // The reset_ready run holds the AXI4-Lite ready outputs low from core edge 5
  // after the fall to core edge 4 after the rise, the edges at which the
  // control block's core side is in reset
  bit ready_watch;

  function automatic bit core_reset_window_ready();
    return ready_watch && cycle >= core_fall_cycle + 4 && cycle - 3 <= core_rise_cycle;
  endfunction

  // Ports held quiet while a domain is in reset
  initial begin
    forever begin
      @(negedge core_clk);
      #(quarter_ns);
      if (checking) begin
        if (core_reset_window() && s_axis_tready) begin
          fail("s_axis_tready high during core reset");
        end
        if (core_reset_window() && m_verdict_tvalid) begin
          fail("m_verdict_tvalid high during core reset");
        end
        if ((core_reset_window_control() || ctrl_reset_window()) &&
            (s_axil_awready || s_axil_wready || s_axil_arready)) begin
          fail("AXI4-Lite ready high during reset");
        end
        if (core_reset_window_ready() && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
          fail($sformatf("AXI4-Lite ready high at core edge %0d of a core reset (awready %b, wready %b, arready %b)",
                         cycle + 1 - core_fall_cycle, s_axil_awready, s_axil_wready, s_axil_arready));
        end
        if (ctrl_reset_window() && (s_axil_bvalid || s_axil_rvalid)) begin
          fail("AXI4-Lite response valid during control reset");
        end
      end
    end
  end

  // ===========================================================================
  // Ingest source
  // ===========================================================================

  packet_t  source_queue [$];
  packet_t  source_packet;
  bit       source_busy;
  bit       source_hold;
  int       source_beat;
  int       source_beats;
  int       source_gap_percent;
  longint   packet_counter;
  longint   arrival_cycle [longint];
  longint   verdict_cycle [longint];
  longint   rare_number;
  int       stall_streak;
  int       stall_worst;

  function automatic longint next_number();
    packet_counter++;
    return packet_counter;
  endfunction

  function automatic void send(packet_t packet);
    source_queue.push_back(packet);
  endfunction

  function automatic longint send_new(int class_id, int unsigned length);
    packet_t packet;
    packet = make_packet(next_number(), class_id, length);
    send(packet);
    return packet.number;
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_busy;
  endfunction

  function automatic int beat_count(int unsigned length);
    return (length + 31) / 32;
  endfunction

  task automatic drive_beat();
    int          base;
    int unsigned remaining;
    base = 32 * source_beat;
    remaining = source_packet.length - base;
    for (int j = 0; j < 32; j++) begin
      s_axis_tdata[8 * j +: 8] = (base + j < SLICE_LIMIT) ? source_packet.slice[base + j] : 8'($urandom);
    end
    s_axis_tkeep = (remaining >= 32) ? 32'hffff_ffff : ((32'h1 << remaining) - 1);
    s_axis_tlast = (source_beat == source_beats - 1);
    s_axis_tuser = (source_beat == 0) ? 3'(source_packet.class_id) : 3'($urandom);
    s_axis_tvalid = 1'b1;
  endtask

  initial begin
    source_busy = 1'b0;
    source_hold = 1'b0;
    source_beat = 0;
    source_beats = 0;
    source_gap_percent = 0;
    packet_counter = 0;
    stall_streak = 0;
    stall_worst = 0;
    rare_number = 0;
    first_beat_after_reset = NEVER;
    forever begin
      @(negedge core_clk);

      // Abandon the cut packet while the core is in reset
      if (!core_rst_n) begin
        source_busy = 1'b0;
        source_hold = 1'b0;
        s_axis_tvalid = 1'b0;
      end else if (!source_hold) begin
        if (!source_busy && source_queue.size() > 0) begin
          source_packet = source_queue.pop_front();
          source_busy = 1'b1;
          source_beat = 0;
          source_beats = beat_count(source_packet.length);
        end
        if (source_busy && $urandom_range(0, 99) >= source_gap_percent) begin
          drive_beat();
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata = {8{$urandom()}};
          s_axis_tlast = 1'($urandom());
        end
      end

      // Beat taken at the coming edge
      #(quarter_ns);
      if (s_axis_tvalid && s_axis_tready && core_rst_n) begin
        if (source_beat == 0 && first_beat_after_reset == NEVER) first_beat_after_reset = cycle;
        if (s_axis_tlast) begin
          void'(model.arrive(source_packet.class_id, source_packet.slice, source_packet.length,
                             source_packet.number, cycle));
          arrival_cycle[source_packet.number] = cycle;
          source_busy = 1'b0;
        end
        source_beat++;
        source_hold = 1'b0;
      end else begin
        source_hold = s_axis_tvalid && core_rst_n;
      end

      // Ingest stalls before a first beat
      if (s_axis_tvalid && !s_axis_tready && source_beat == 0 && core_rst_n && checking &&
          !core_reset_window()) begin
        stall_streak++;
        if (stall_streak > stall_worst) stall_worst = stall_streak;
        if (rare_number != 0 && arrival_cycle.exists(rare_number) && !verdict_cycle.exists(rare_number)) begin
          fail("ingest blocked, every slot full while the class 1 packet waits");
        end
      end else begin
        stall_streak = 0;
      end
    end
  end

  task automatic wait_source_idle();
    while (!source_idle()) @(negedge core_clk);
  endtask

  // ===========================================================================
  // Verdict sink
  // ===========================================================================

  int          sink_ready_percent;
  bit          sink_hold;
  logic [31:0] sink_hold_data;
  longint      verdicts_taken;
  bit          class_switched [CLASSES];

  function automatic void clear_switched();
    for (int c = 0; c < CLASSES; c++) class_switched[c] = 1'b0;
  endfunction

  function automatic void take_verdict(logic [31:0] value);
    expected_t entry;
    if (model.expected.size() == 0) begin
      fail($sformatf("verdict %08h with no packet outstanding", value));
    end
    entry = model.expected.pop_front();
    if (entry.ambiguous) begin
      if (value == entry.alternate && value != entry.verdict) begin
        class_switched[entry.class_id] = 1'b1;
      end else if (value == entry.verdict && value != entry.alternate) begin
        if (class_switched[entry.class_id]) begin
          fail($sformatf("packet %0d used program %0d after a later packet used program %0d",
                         entry.packet_number, entry.program_id, entry.alternate_program));
        end
      end else if (value != entry.verdict) begin
        fail($sformatf("packet %0d class %0d verdict %08h, expected %08h (program %0d) or %08h (program %0d)",
                       entry.packet_number, entry.class_id, value, entry.verdict, entry.program_id,
                       entry.alternate, entry.alternate_program));
      end
    end else if (value != entry.verdict) begin
      fail($sformatf("packet %0d class %0d program %0d verdict %08h, expected %08h",
                     entry.packet_number, entry.class_id, entry.program_id, value, entry.verdict));
    end
    verdict_cycle[entry.packet_number] = cycle;
    verdicts_taken++;
    model.verdicts++;
    progress_cycle = cycle;
  endfunction

  initial begin
    sink_ready_percent = 100;
    sink_hold = 1'b0;
    sink_hold_data = 32'h0;
    verdicts_taken = 0;
    forever begin
      @(negedge core_clk);
      m_verdict_tready = ($urandom_range(0, 99) < sink_ready_percent);
      #(quarter_ns);
      if (checking && core_rst_n && !core_reset_window()) begin
        if (sink_hold && (!m_verdict_tvalid || m_verdict_tdata != sink_hold_data)) begin
          fail("verdict changed or withdrawn before it was taken");
        end
        if (m_verdict_tvalid && m_verdict_tready) begin
          take_verdict(m_verdict_tdata);
        end
        sink_hold = m_verdict_tvalid && !m_verdict_tready;
        sink_hold_data = m_verdict_tdata;
      end else begin
        sink_hold = 1'b0;
      end
    end
  end

  task automatic wait_verdicts();
    wait_source_idle();
    while (model.expected.size() != 0) @(negedge core_clk);
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  int     axil_ready_percent;
  bit     axil_aborted;
  longint axil_accept_cycle;
  longint axil_response_cycle;

  // Drive point of the core cycle that ends with a control clock edge
  task automatic ctrl_drive();
    do begin
      @(negedge core_clk);
    end while (!ctrl_clk_en);
  endtask

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = 14'($urandom());
    s_axil_araddr = 14'($urandom());
    s_axil_wdata = $urandom();
    s_axil_wstrb = 4'hf;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  endtask

  function automatic bit response_ready();
    return $urandom_range(0, 99) < axil_ready_percent;
  endfunction

  // Write and read may start together; the write then goes first
  task automatic axil_access(input bit do_write, input logic [13:0] write_address, input logic [31:0] write_data,
                             input logic [3:0] strobe, output logic [1:0] write_response,
                             input bit do_read, input logic [13:0] read_address, output logic [31:0] read_data,
                             output logic [1:0] read_response, input int address_delay, input int data_delay);
    bit          address_done;
    bit          data_done;
    bit          write_done;
    bit          read_address_done;
    bit          read_done;
    bit          b_hold;
    bit          r_hold;
    logic [1:0]  b_value;
    logic [31:0] r_value;
    logic [1:0]  r_resp;
    int          step;

    while (!ctrl_rst_n) @(negedge core_clk);
    ctrl_drive();
    axil_aborted = 1'b0;
    axil_accept_cycle = NEVER;
    address_done = !do_write;
    data_done = !do_write;
    write_done = !do_write;
    read_address_done = !do_read;
    read_done = !do_read;
    b_hold = 1'b0;
    r_hold = 1'b0;
    write_response = 2'bxx;
    read_data = 32'hx;
    read_response = 2'bxx;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_wstrb = strobe;
    s_axil_araddr = read_address;
    step = 0;
    forever begin
      s_axil_awvalid = !address_done && step >= address_delay;
      s_axil_wvalid = !data_done && step >= data_delay;
      s_axil_arvalid = !read_address_done;
      s_axil_bready = response_ready();
      s_axil_rready = response_ready();
      #(quarter_ns);

      // Response rules
      if (s_axil_bvalid && (!address_done || !data_done)) begin
        fail("write response before the write was taken");
      end
      if (s_axil_rvalid && !read_address_done) begin
        fail("read response before the read was taken");
      end
      if (s_axil_bvalid && write_done) fail("write response without a write");
      if (s_axil_rvalid && read_done) fail("read response without a read");
      if (b_hold && (!s_axil_bvalid || s_axil_bresp != b_value)) fail("write response withdrawn");
      if (r_hold && (!s_axil_rvalid || s_axil_rdata != r_value || s_axil_rresp != r_resp)) begin
        fail("read response withdrawn or changed");
      end

      // Handshakes at the coming control edge
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        if (axil_accept_cycle == NEVER) axil_accept_cycle = cycle;
      end
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_done = 1'b1;
        if (axil_accept_cycle == NEVER) axil_accept_cycle = cycle;
      end
      if (s_axil_bvalid && s_axil_bready && !write_done) begin
        write_done = 1'b1;
        write_response = s_axil_bresp;
        axil_response_cycle = cycle;
      end
      if (s_axil_rvalid && s_axil_rready && !read_done) begin
        read_done = 1'b1;
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
        axil_response_cycle = cycle;
        if (!write_done) fail("read answered before the write that was waiting with it");
      end
      b_hold = s_axil_bvalid && !s_axil_bready;
      b_value = s_axil_bresp;
      r_hold = s_axil_rvalid && !s_axil_rready;
      r_value = s_axil_rdata;
      r_resp = s_axil_rresp;
      if (write_done && read_done) break;

      step++;
      if (step > AXIL_TIMEOUT) fail("AXI4-Lite access hung");
      ctrl_drive();

      // Master reset together with the control domain
      if (!ctrl_rst_n) begin
        axil_aborted = 1'b1;
        break;
      end
    end
    if (!axil_aborted) ctrl_drive();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  endtask

  task automatic axil_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    axil_access(1'b1, address, data, strobe, response, 1'b0, 14'h0, unused_data, unused_response, 0, 0);
  endtask

  task automatic axil_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axil_access(1'b0, 14'h0, 32'h0, 4'hf, unused_response, 1'b1, address, data, response, 0, 0);
  endtask

  task automatic write_expect(logic [13:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, 4'hf, response);
    if (response !== expected) begin
      fail($sformatf("write %04h = %08h answered %0d, expected %0d", address, data, response, expected));
    end
  endtask

  task automatic read_expect(logic [13:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (response !== expected_response || data !== expected) begin
      fail($sformatf("read %04h = %08h (response %0d), expected %08h (response %0d)",
                     address, data, response, expected, expected_response));
    end
  endtask

  task automatic read_value(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read %04h answered %0d", address, response));
  endtask

  // ===========================================================================
  // Configuration helpers
  // ===========================================================================

  task automatic set_class(int class_id, int program_id);
    logic [1:0] response;
    model.remap_begin(class_id, 5'(program_id));
    class_switched[class_id] = 1'b0;
    axil_write(class_address(class_id), 32'(program_id), 4'hf, response);
    if (response !== RESP_OKAY) fail($sformatf("class map write answered %0d", response));
    model.remap_end(class_id, 1'b1);
  endtask

  task automatic write_instruction(int program_id, int index, insn_t value, logic [1:0] expected);
    logic [1:0] response;
    axil_write(program_address(program_id, index, 0), value[31:0], 4'hf, response);
    if (response !== RESP_OKAY) fail($sformatf("program low-half write answered %0d", response));
    model.write_low(value[31:0]);
    axil_write(program_address(program_id, index, 1), value[63:32], 4'hf, response);
    if (response !== expected) begin
      fail($sformatf("program %0d word %0d high-half write answered %0d, expected %0d",
                     program_id, index, response, expected));
    end
    if (response == RESP_OKAY) model.write_high(program_id, index, value[63:32]);
  endtask

  task automatic write_program(int program_id, program_t code, int count);
    if (model.mapped(program_id)) fail($sformatf("bench writes mapped program %0d", program_id));
    for (int i = 0; i < count; i++) begin
      write_instruction(program_id, i, code[i], RESP_OKAY);
    end
    for (int i = count; i < DEPTH; i++) begin
      model.programs[program_id][i] = code[i];
    end
  endtask

  task automatic read_config();
    logic [31:0] data;
    read_value(ADDR_CONFIG, data);
    engines_per_tile = int'(data[15:8]);
    engines = 8 * engines_per_tile;
    if (data[7:0] != 8'd8 || data[23:16] != 8'd64 || data[31:24] != 8'd32 ||
        engines_per_tile < 1 || engines_per_tile > 3) begin
      fail($sformatf("CONFIG reads %08h", data));
    end
  endtask

  // Busy bits of TILE_STATE, one an engine from bit 16
  function automatic logic [31:0] engines_busy(logic [31:0] state);
    return (state >> 16) & ((32'h1 << engines_per_tile) - 1);
  endfunction

  task automatic read_tile_states(output logic [31:0] states [8]);
    for (int t = 0; t < 8; t++) begin
      read_value(ADDR_TILE_STATE + 14'(4 * t), states[t]);
    end
  endtask

  // Unmapped address for program writes while classes still hold reset values
  task automatic park_classes(int program_id);
    for (int c = 0; c < CLASSES; c++) begin
      set_class(c, program_id);
    end
  endtask

  function automatic real cycles_per_packet(longint numbers [$], int first, int last);
    return real'(verdict_cycle[numbers[last]] - verdict_cycle[numbers[first]]) / real'(last - first);
  endfunction

  // ===========================================================================
  // Run start and end
  // ===========================================================================

  task automatic start_run();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    ctrl_fall_cycle = 0;
    ctrl_rise_cycle = 0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 6'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_verdict_tready = 1'b1;
    axil_ready_percent = 100;
    axil_aborted = 1'b0;
    axil_idle();
    ready_watch = 1'b0;
    checking = 1'b0;
    clear_switched();
    wait_cycles(16);
    fork
      core_reset_end();
      ctrl_reset_end();
    join
    core_fall_cycle = -100;
    ctrl_fall_cycle = -100;
    wait_cycles(12);
    checking = 1'b1;
    read_config();
  endtask

  // Idle state after the last verdict
  task automatic end_run();
    logic [31:0] data;
    wait_verdicts();
    wait_cycles(40);
    if (model.expected.size() != 0) fail("verdicts outstanding at the end");
    read_expect(ADDR_STATUS, 32'h0000_0040, RESP_OKAY);
    read_expect(ADDR_PACKET_COUNT, 32'(model.packets), RESP_OKAY);
    read_expect(ADDR_VERDICT_COUNT, 32'(model.verdicts), RESP_OKAY);
    for (int p = 0; p < PROGRAMS; p++) read_expect(ADDR_USE_COUNT + 14'(4 * p), 32'h0, RESP_OKAY);
    for (int t = 0; t < 8; t++) begin
      read_value(ADDR_TILE_STATE + 14'(4 * t), data);
      if (engines_busy(data) != 0 || data[9]) fail($sformatf("TILE_STATE[%0d] reads %08h at the end", t, data));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic test_workload();
    longint numbers [$];
    logic [31:0] states [8];
    logic [7:0]  used;
    packet_t sample;
    filter_result_t result;
    real cpp;

    write_program(9, workload_program(32'h0001_2345), WORKLOAD_WORDS);
    set_class(0, 9);
    sample = make_packet(0, 0, 64);
    result = run_filter(model.programs[9], sample.slice, 64);
    note($sformatf("filter runs %0d instructions, %0d loads, %0d spanning, about %0d engine cycles",
                   result.instructions, result.loads, result.spans, filter_cycles(result)));

    for (int i = 0; i < 420; i++) begin
      numbers.push_back(send_new(0, 64));
    end

    // With one class every tile holds the program and takes packets
    while (verdicts_taken < 100) @(negedge core_clk);
    used = '0;
    for (int round = 0; round < 6 && used != 8'hff; round++) begin
      read_tile_states(states);
      for (int t = 0; t < 8; t++) begin
        if (states[t][4:0] == 5'd9 && states[t][8] && engines_busy(states[t]) != 0) used[t] = 1'b1;
      end
    end
    if (used != 8'hff) fail($sformatf("tiles %08b never seen busy with the only program", used));
    wait_verdicts();

    cpp = cycles_per_packet(numbers, 100, 400);
    $display("FIGURE cycles_per_packet %0.3f", cpp);
    $display("FIGURE engines %0d", engines);
    if (cpp * engines > 80.0) begin
      fail($sformatf("%0.2f cycles a packet on %0d engines, above the limit of 80", cpp, engines));
    end
  endtask

  // ===========================================================================
  // Run: latency
  // ===========================================================================

  task automatic test_latency();
    int     latency [3];
    int     worst [3];
    int     value;
    longint number;
    int     load_latency;
    int     span_latency;

    for (int v = 0; v < 3; v++) begin
      write_program(10 + v, latency_program(v), 3);
      set_class(v, 10 + v);
    end

    // Each program stays resident while its own packets run alone
    for (int v = 0; v < 3; v++) begin
      number = send_new(v, 64);
      wait_verdicts();
      wait_cycles(30);
      latency[v] = 1000000;
      worst[v] = 0;
      for (int r = 0; r < 4; r++) begin
        number = send_new(v, 64);
        wait_verdicts();
        value = int'(verdict_cycle[number] - arrival_cycle[number]);
        if (value < latency[v]) latency[v] = value;
        if (value > worst[v]) worst[v] = value;
        wait_cycles(30);
      end
      note($sformatf("filter %0d verdict latency %0d to %0d cycles", v, latency[v], worst[v]));
    end

    load_latency = 1 + latency[1] - latency[0];
    span_latency = 1 + latency[2] - latency[0];
    $display("FIGURE load_latency_cycles %0d", load_latency);
    $display("FIGURE spanning_load_latency_cycles %0d", span_latency);
    if (load_latency > 9) fail($sformatf("load latency %0d above the limit of 9", load_latency));
    if (load_latency != 7) fail($sformatf("one-word load takes %0d cycles, specified 7", load_latency));
    if (span_latency != 8) fail($sformatf("spanning load takes %0d cycles, specified 8", span_latency));
  endtask

  // ===========================================================================
  // Run: isa
  // ===========================================================================

  // Packets of one filter kind, long and jumbo frames among them
  localparam int KIND_DIRECTED  = 0;
  localparam int KIND_COMPARE_0 = 1;
  localparam int KIND_HAZARD    = 2;
  localparam int KIND_ZERO      = 3;
  localparam int KIND_TIE       = 4;
  localparam int KIND_COMPARE_1 = 5;
  localparam int KIND_RANDOM    = 6;
  localparam int KIND_SHORT     = 7;
  localparam int KIND_FORWARD   = 8;
  localparam int KIND_INDEX     = 9;

  function automatic packet_t isa_packet(int class_id, int kind, int index);
    packet_t packet;
    case (kind)
      KIND_COMPARE_0: packet = compare_constant_packet(next_number(), class_id, COMPARE_CONSTANT[0]);
      KIND_COMPARE_1: packet = compare_constant_packet(next_number(), class_id, COMPARE_CONSTANT[1]);
      KIND_INDEX:     packet = compare_index_packet(next_number(), class_id);
      KIND_FORWARD:   packet = forward_packet(next_number(), class_id);
      KIND_HAZARD, KIND_RANDOM: begin
        packet = random_packet(next_number(), class_id, ($urandom_range(0, 3) == 0) ? random_length() : 128);
      end
      KIND_ZERO:      packet = random_packet(next_number(), class_id, ($urandom_range(0, 3) == 0) ? random_length() : 32);
      KIND_SHORT:     packet = random_packet(next_number(), class_id, ($urandom_range(0, 2) == 0) ? random_length() : 32);
      KIND_TIE:       packet = random_packet(next_number(), class_id, 32);
      default:        packet = random_packet(next_number(), class_id, random_length());
    endcase
    if (kind == KIND_ZERO) packet.slice[0] = 8'($urandom_range(0, 7));
    if (kind == KIND_TIE) begin
      packet.slice[0] = 8'(3 - index % 4);
      packet.slice[1] = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(128, 255)) :
                        ($urandom_range(0, 7) == 0) ? 8'($urandom_range(0, 7)) : 8'($urandom_range(8, 127));
    end
    if (kind == KIND_DIRECTED && index % 16 == 0) packet.length = 14;
    if (kind == KIND_DIRECTED && index % 16 == 1) packet.length = 1500;
    if (kind == KIND_DIRECTED && index % 16 == 2) packet.length = 60;
    if (kind == KIND_DIRECTED && index == 3) packet.length = 9000;
    if (packet.length > 2000 && !(kind == KIND_DIRECTED && index == 3)) packet.length = 100 + index;
    return packet;
  endfunction

  // One burst a class, so that each filter spreads over every engine
  task automatic send_bursts(int kinds [CLASSES], int counts [CLASSES]);
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < counts[c]; i++) send(isa_packet(c, kinds[c], i));
    end
  endtask

  task automatic map_classes(int base);
    for (int c = 0; c < CLASSES; c++) set_class(c, base + c);
  endtask

  task automatic test_isa();
    int kinds [CLASSES];
    int counts [CLASSES];

    // Directed filters and the verdict-zero tables
    write_program(8, alu_constant_program(), DEPTH);
    write_program(9, alu_index_program(), 25);
    write_program(10, load_program(), DEPTH);
    write_program(11, jump_program(), DEPTH);
    for (int t = 0; t < 4; t++) write_program(12 + t, zero_program(t), DEPTH);
    map_classes(8);
    kinds = '{KIND_SHORT, KIND_SHORT, KIND_DIRECTED, KIND_SHORT, KIND_ZERO, KIND_ZERO, KIND_ZERO, KIND_ZERO};
    counts = '{160, 120, 64, 120, 200, 200, 200, 200};
    send_bursts(kinds, counts);
    send(random_packet(next_number(), 1, 66000));

    // Compares, with and without a store between load and jump, and
    // writers of A right before a jump
    write_program(16, compare_constant_program(COMPARE_CONSTANT[0], 1'b0), DEPTH);
    write_program(17, compare_constant_program(COMPARE_CONSTANT[1], 1'b0), DEPTH);
    write_program(18, compare_constant_program(COMPARE_CONSTANT[0], 1'b1), DEPTH);
    write_program(19, compare_constant_program(COMPARE_CONSTANT[1], 1'b1), DEPTH);
    write_program(20, compare_index_program(1'b0), DEPTH);
    write_program(21, compare_index_program(1'b1), DEPTH);
    write_program(22, forward_program(0), DEPTH);
    write_program(23, forward_program(1), DEPTH);
    wait_verdicts();
    map_classes(16);
    kinds = '{KIND_COMPARE_0, KIND_COMPARE_1, KIND_COMPARE_0, KIND_COMPARE_1, KIND_INDEX, KIND_INDEX,
              KIND_FORWARD, KIND_FORWARD};
    counts = '{160, 160, 160, 160, 200, 200, 100, 100};
    send_bursts(kinds, counts);

    // Writers of X, index hazards, far jumps and finish ties, random filters
    write_program(24, forward_program(2), DEPTH);
    write_program(25, forward_program(3), DEPTH);
    write_program(26, index_hazard_program(), 31);
    write_program(27, finish_tie_program(), TIE_WORDS);
    for (int c = 4; c < CLASSES; c++) write_program(24 + c, random_program(), DEPTH);
    wait_verdicts();
    map_classes(24);
    kinds = '{KIND_FORWARD, KIND_FORWARD, KIND_HAZARD, KIND_TIE, KIND_RANDOM, KIND_RANDOM, KIND_RANDOM, KIND_RANDOM};
    counts = '{100, 100, 160, 240, 60, 60, 60, 60};
    send_bursts(kinds, counts);

    // Random filters only
    for (int c = 0; c < CLASSES; c++) write_program(c, random_program(), DEPTH);
    wait_verdicts();
    map_classes(0);
    kinds = '{KIND_RANDOM, KIND_RANDOM, KIND_RANDOM, KIND_RANDOM, KIND_DIRECTED, KIND_DIRECTED, KIND_DIRECTED,
              KIND_DIRECTED};
    counts = '{40, 40, 40, 40, 24, 24, 24, 24};
    send_bursts(kinds, counts);
  endtask

  // ===========================================================================
  // Run: contention
  // ===========================================================================

  task automatic test_contention();
    longint numbers [$];
    real    cpp;
    write_program(30, contention_program(), CONTENTION_WORDS);
    set_class(5, 30);
    for (int i = 0; i < 240; i++) begin
      numbers.push_back(send_new(5, 64));
    end
    wait_verdicts();
    cpp = cycles_per_packet(numbers, 60, 220);
    $display("FIGURE contention_cycles_per_packet %0.3f", cpp);
  endtask

  // ===========================================================================
  // Run: classes
  // ===========================================================================

  function automatic int eight_class_program(int class_id);
    return 8 + class_id / 2 + 16 * (class_id % 2);
  endfunction

  task automatic test_classes();
    longint numbers [$];
    real    cpp;

    // Two classes of unlike filters
    write_program(16, workload_program(32'h0000_0011), WORKLOAD_WORDS);
    write_program(17, contention_program(), CONTENTION_WORDS);
    set_class(0, 16);
    set_class(1, 17);
    for (int i = 0; i < 150; i++) begin
      void'(send_new($urandom_range(0, 1), 64));
    end

    // Eight classes, written while the two-class traffic runs. Pairs of
    // programs differ only in bit 4 of their number.
    for (int c = 0; c < CLASSES; c++) begin
      write_program(eight_class_program(c), workload_program(32'h0100_0000 * c + 32'h77), WORKLOAD_WORDS);
    end
    wait_verdicts();
    for (int c = 0; c < CLASSES; c++) begin
      set_class(c, eight_class_program(c));
    end
    for (int i = 0; i < 320; i++) begin
      numbers.push_back(send_new($urandom_range(0, CLASSES - 1), 64));
    end
    wait_verdicts();
    cpp = cycles_per_packet(numbers, 100, 300);
    $display("FIGURE eight_class_cycles_per_packet %0.3f", cpp);
  endtask

  // ===========================================================================
  // Run: rewrite
  // ===========================================================================

  // Background traffic of one class with random gaps
  bit background_on;
  int background_class;
  int background_length;

  initial begin
    background_on = 1'b0;
    background_class = 0;
    background_length = 64;
    forever begin
      wait_cycles(1);
      if (background_on && source_queue.size() < 2 && $urandom_range(0, 3) == 0) begin
        void'(send_new(background_class, background_length));
      end
    end
  end

  task automatic test_rewrite();
    logic [31:0] data;
    logic [31:0] states [8];
    logic [1:0]  response;
    longint      number;
    int          holders;
    int          commits;
    int          copies_seen;
    logic [31:0] value;
    logic [31:0] status_after;
    logic [1:0]  read_response;
    bit          busy;

    // Remap then rewrite under traffic
    write_program(20, short_program(32'h0010_0000), SHORT_WORDS);
    set_class(0, 20);
    background_class = 0;
    background_on = 1'b1;
    wait_cycles(200);
    write_program(21, short_program(32'h0020_0000), SHORT_WORDS);
    set_class(0, 21);
    wait_cycles(200);

    // High half to a mapped program
    read_value(program_address(21, 1, 1), data);
    write_instruction(21, 1, bpf_stmt(OP_SUB_K, 32'h5), RESP_ERROR);
    read_expect(program_address(21, 1, 1), data, RESP_OKAY);
    read_expect(program_address(21, 1, 0), 32'h0020_0000, RESP_OKAY);
    wait_cycles(100);

    // High half to an unmapped program still in use
    write_program(22, long_program(32'h3), LONG_WORDS);
    write_program(23, short_program(32'h0030_0000), SHORT_WORDS);
    background_on = 1'b0;
    set_class(1, 22);
    for (int i = 0; i < 12; i++) void'(send_new(1, 128));
    wait_source_idle();
    set_class(1, 23);
    read_value(ADDR_USE_COUNT + 14'(4 * 22), data);
    if (data == 0) fail("use count of a program with packets queued reads zero");
    write_instruction(22, 0, ret_k(32'h0bad_0022), RESP_ERROR);
    read_value(ADDR_USE_COUNT + 14'(4 * 22), data);
    if (data == 0) fail("filters ended too early to test a write to a program in use");
    read_expect(program_address(22, 0, 0), model.programs[22][0][31:0], RESP_OKAY);
    read_expect(program_address(22, 0, 1), model.programs[22][0][63:32], RESP_OKAY);
    wait_verdicts();
    read_expect(ADDR_USE_COUNT + 14'(4 * 22), 32'h0, RESP_OKAY);

    // Program write during a copy of that program, swept over its timing.
    // Long filters of class 1 hold every engine while the first class 0
    // packet arrives, so program 25 lands in one reserved tile. A burst of
    // class 0 then finds that tile busy and starts a copy into the others,
    // and the burst ends before the copy does.
    write_instruction(25, 0, ret_k(32'h0000_2500), RESP_OKAY);
    write_program(27, short_program(32'h0027_0000), SHORT_WORDS);
    set_class(1, 22);
    commits = 0;
    copies_seen = 0;
    for (int trial = 0; trial < 12; trial++) begin
      set_class(0, 25);
      for (int i = 0; i < engines; i++) void'(send_new(1, 128));
      wait_source_idle();
      wait_cycles(20);
      void'(send_new(0, 32));
      wait_verdicts();
      read_tile_states(states);
      holders = 0;
      for (int t = 0; t < 8; t++) begin
        if (states[t][4:0] == 5'd25 && states[t][8]) holders++;
      end
      value = 32'h0000_2600 + 32'(trial);
      write_expect(program_address(25, 0, 0), value, RESP_OKAY);
      model.write_low(value);
      for (int i = 0; i < engines_per_tile * holders + 1; i++) void'(send_new(0, 32));
      wait_source_idle();
      set_class(0, 27);
      wait_cycles(trial);
      axil_access(1'b1, program_address(25, 0, 1), 32'h0006_0000, 4'hf, response,
                  1'b1, ADDR_STATUS, status_after, read_response, 0, 0);
      if (response == RESP_OKAY) begin
        model.write_high(25, 0, 32'h0006_0000);
        commits++;
        if (status_after[16]) copies_seen++;
      end else if (response != RESP_ERROR) begin
        fail($sformatf("program write answered %0d", response));
      end

      // Copies of a rewritten program end invalid
      busy = 1'b1;
      for (int poll = 0; busy; poll++) begin
        read_tile_states(states);
        busy = 1'b0;
        for (int t = 0; t < 8; t++) begin
          if (states[t][9]) busy = 1'b1;
          if (!states[t][9] && response == RESP_OKAY && states[t][4:0] == 5'd25 && states[t][8]) begin
            fail($sformatf("tile %0d holds a valid copy of program 25 after it was rewritten", t));
          end
        end
        if (poll > 50) fail("copy does not end");
      end
      wait_verdicts();
    end
    note($sformatf("%0d of 12 timed writes landed, %0d with a copy running", commits, copies_seen));
    if (commits == 0) fail("no timed program write landed");
    if (copies_seen == 0) fail("no timed program write landed while a copy ran");

    // Fresh copy of the new program
    set_class(0, 25);
    void'(send_new(0, 32));
    void'(send_new(0, 32));
    wait_verdicts();
  endtask

  // ===========================================================================
  // Run: reset_core
  // ===========================================================================

  // Writable programs behind the reset values of classes 0 and 1
  task automatic load_reset_programs();
    park_classes(31);
    write_program(0, workload_program(32'h0000_0a0a), WORKLOAD_WORDS);
    write_program(1, short_program(32'h0001_0000), SHORT_WORDS);
    set_class(0, 0);
    set_class(1, 1);
  endtask

  task automatic send_mixed(int count);
    for (int i = 0; i < count; i++) begin
      void'(send_new($urandom_range(0, 1), ($urandom_range(0, 3) == 0) ? $urandom_range(200, 1500) : 64));
    end
  endtask

  // First beat and a control access in the first cycle after a reset
  task automatic access_after_reset(longint rise_cycle, logic [13:0] address, logic [31:0] expected);
    void'(send_new(0, 64));
    read_expect(address, expected, RESP_OKAY);
    if (axil_accept_cycle - rise_cycle + 1 > ACCEPT_CYCLES) begin
      fail($sformatf("control access taken %0d cycles after reset", axil_accept_cycle - rise_cycle + 1));
    end
    while (first_beat_after_reset == NEVER) @(negedge core_clk);
    if (first_beat_after_reset - rise_cycle + 1 > ACCEPT_CYCLES) begin
      fail($sformatf("first beat taken %0d cycles after reset", first_beat_after_reset - rise_cycle + 1));
    end
  endtask

  task automatic check_reset_values();
    read_expect(ADDR_PACKET_COUNT, 32'(model.packets), RESP_OKAY);
    read_expect(ADDR_VERDICT_COUNT, 32'(model.verdicts), RESP_OKAY);
    for (int c = 2; c < CLASSES; c++) begin
      read_expect(class_address(c), 32'(model.class_map[c]), RESP_OKAY);
    end
  endtask

  task automatic test_reset_core();
    logic [1:0]  response;
    logic [31:0] data;
    longint      start;
    longint      fall;
    longint      rise;
    longint      number;
    bit          landed;
    int          carried;
    string       timing;
    longint      taken;
    longint      answered;

    load_reset_programs();
    set_class(2, 1);
    set_class(3, 0);

    // Reset in the middle of a long packet
    send_mixed(20);
    number = send_new(1, 1500);
    send_mixed(10);
    while (!(source_busy && source_packet.number == number && source_beat > 10)) @(negedge core_clk);
    core_reset(RESET_CYCLES, 1'b0);
    access_after_reset(core_rise_cycle, class_address(3), 32'd3);
    wait_verdicts();
    if (arrival_cycle.exists(number) && arrival_cycle[number] > core_fall_cycle) begin
      fail("cut packet arrived after reset");
    end
    check_reset_values();
    read_expect(ADDR_STATUS, 32'h40, RESP_OKAY);

    // Programs kept, class map back to reset values
    send_mixed(30);
    wait_verdicts();

    // Reset in mid-traffic with the sink stalled
    sink_ready_percent = 30;
    send_mixed(40);
    wait_cycles(150);
    core_reset(RESET_CYCLES, 1'b0);
    sink_ready_percent = 100;
    access_after_reset(core_rise_cycle, class_address(2), 32'd2);
    wait_verdicts();
    read_expect(ADDR_STATUS, 32'h0000_0040, RESP_OKAY);
    read_expect(ADDR_USE_COUNT, 32'h0, RESP_OKAY);

    // Staging register kept
    write_expect(program_address(9, 0, 0), 32'h1234_5678, RESP_OKAY);
    core_reset(RESET_CYCLES, 1'b0);
    wait_cycles(ACCEPT_CYCLES);
    write_expect(program_address(9, 0, 1), 32'h0006_0000, RESP_OKAY);
    read_expect(program_address(9, 0, 0), 32'h1234_5678, RESP_OKAY);

    // Class map write in every cycle of the hand-off around core reset
    carried = 0;
    for (int offset = -10; offset <= 12; offset++) begin
      fork
        begin
          if (offset < 0) wait_cycles(-offset);
          axil_write(class_address(4), 32'h11, 4'hf, response);
        end
        begin
          start = cycle;
          if (offset > 0) wait_cycles(offset);
          core_reset_begin();
          fall = core_fall_cycle;
          wait_cycles(4);
          model.reset_core();
          wait_cycles(RESET_CYCLES - 5);
          core_reset_end();
          rise = core_rise_cycle;
        end
      join
      if (response !== RESP_OKAY) fail($sformatf("write around core reset answered %0d", response));
      taken = axil_accept_cycle;
      answered = axil_response_cycle;
      wait_cycles(ACCEPT_CYCLES);
      read_value(class_address(4), data);
      landed = (data == 32'h11);
      if (!landed && data != 32'h4) fail($sformatf("class map reads %08h after reset", data));
      timing = $sformatf("offset %0d, taken %0d, answered %0d, reset 0 to %0d", offset,
                         taken - fall, answered - fall, rise - fall);
      if (answered >= fall + 7 && answered <= rise + 1) begin
        fail($sformatf("write answered while the core was in reset (%s)", timing));
      end
      if (answered > rise && !landed) fail($sformatf("write answered after reset was lost (%s)", timing));
      if (answered <= rise && landed) fail($sformatf("write answered before reset was carried out after it (%s)", timing));
      if (taken > rise && taken - rise + 1 > ACCEPT_CYCLES) begin
        fail($sformatf("write taken more than %0d cycles after reset (%s)", ACCEPT_CYCLES, timing));
      end
      if (answered > rise) carried++;
      if (landed) model.class_map[4] = 5'h11;
    end
    note($sformatf("%0d of 23 writes around the reset were carried out after it", carried));
    if (carried == 0) fail("no write was held across the reset");

    // Traffic again after the last reset
    send_mixed(30);
    wait_verdicts();
    check_reset_values();
  endtask

  // ===========================================================================
  // Run: reset_ctrl
  // ===========================================================================

  task automatic test_reset_ctrl();
    logic [31:0] data;
    logic [1:0]  response;
    int          span;

    load_reset_programs();
    set_class(5, 1);

    // Control reset alone with traffic and an access in flight
    send_mixed(60);
    wait_cycles(100);
    fork
      axil_read(ADDR_STATUS, data, response);
      begin
        wait_cycles(1);
        ctrl_reset(RESET_CYCLES);
      end
    join
    if (!axil_aborted) note("read finished before the control reset");
    read_expect(class_address(5), 32'd1, RESP_OKAY);
    if (axil_accept_cycle - ctrl_rise_cycle + 1 > ACCEPT_CYCLES) begin
      fail($sformatf("control access taken %0d cycles after control reset", axil_accept_cycle - ctrl_rise_cycle + 1));
    end
    wait_verdicts();
    read_expect(ADDR_PACKET_COUNT, 32'(model.packets), RESP_OKAY);

    // Both resets together from random states
    for (int round = 0; round < 3; round++) begin
      set_class(5, 0);
      sink_ready_percent = $urandom_range(20, 100);
      send_mixed($urandom_range(20, 60));
      span = $urandom_range(50, 500);
      wait_cycles(span);
      core_reset(RESET_CYCLES, 1'b1);
      sink_ready_percent = 100;
      access_after_reset(core_rise_cycle, class_address(5), 32'd5);
      send_mixed(10);
      wait_verdicts();
      check_reset_values();
    end
  endtask

  // ===========================================================================
  // Run: reset_staging
  // ===========================================================================

  localparam int STAGING_PROGRAM = 13;

  // Core reset whose first control edge after the fall is edge 1 when
  // odd_edges is set, and edge 2 otherwise
  task automatic core_reset_phased(int length, bit odd_edges);
    while (ctrl_clk_en == odd_edges) @(negedge core_clk);
    core_reset_begin();
    if (ctrl_clk_en != odd_edges) fail("core reset placed on the wrong control clock phase");
    wait_cycles(4);
    model.reset_core();
    clear_switched();
    wait_cycles(length - 5);
    core_reset_end();
  endtask

  // Instruction of a sweep point, and another one stored in its place first
  function automatic insn_t staging_value(int point);
    return {16'h0006, 8'(point), 8'h00, 32'h8840_0563 ^ 32'(point << 12)};
  endfunction

  function automatic insn_t staging_previous(int point);
    return {16'h0016, 16'h0000, ~staging_value(point)};
  endfunction

  // A high half answered OKAY stores both halves as written, and one answered
  // SLVERR changes nothing
  task automatic check_staged(int index, logic [1:0] response, insn_t value, insn_t previous, string timing);
    logic [31:0] low;
    logic [31:0] high;
    insn_t       expected;
    if (response === RESP_OKAY) expected = value;
    else if (response === RESP_ERROR) expected = previous;
    else fail($sformatf("high-half write %s answered %0d", timing, response));
    read_value(program_address(STAGING_PROGRAM, index, 0), low);
    read_value(program_address(STAGING_PROGRAM, index, 1), high);
    if ({high, low} !== expected) begin
      fail($sformatf("PROGRAM[%0d][%0d] reads low %08h high %08h after a high-half write %s, answered %0d, expected low %08h high %08h",
                     STAGING_PROGRAM, index, low, high, timing, response, expected[31:0], expected[63:32]));
    end
    model.programs[STAGING_PROGRAM][index] = expected;
  endtask

  task automatic test_reset_staging();
    logic [1:0] response;
    insn_t      value;
    int         index;
    int         point;
    int         taken;
    int         taken_count [6];
    string      timing;

    if (model.mapped(STAGING_PROGRAM)) fail($sformatf("program %0d is mapped", STAGING_PROGRAM));
    foreach (taken_count[e]) taken_count[e] = 0;

    // High half raised from 8 cycles ahead of the fall of a core reset of 8
    // cycles to 6 cycles after it
    point = 0;
    for (int odd = 1; odd >= 0; odd--) begin
      for (int lead = 8; lead >= -6; lead--) begin
        index = (7 + point) % DEPTH;
        value = staging_value(point);
        write_instruction(STAGING_PROGRAM, index, staging_previous(point), RESP_OKAY);
        write_expect(program_address(STAGING_PROGRAM, index, 0), value[31:0], RESP_OKAY);
        fork
          begin
            if (lead < 0) wait_cycles(-lead);
            axil_write(program_address(STAGING_PROGRAM, index, 1), value[63:32], 4'hf, response);
          end
          begin
            if (lead > 0) wait_cycles(lead);
            core_reset_phased(RESET_CYCLES, odd);
          end
        join
        taken = int'(axil_accept_cycle + 1 - core_fall_cycle);
        if (taken >= 1 && taken <= 5) taken_count[taken]++;
        timing = $sformatf("taken at core edge %0d of a core reset released after edge %0d",
                           taken, core_rise_cycle - core_fall_cycle);
        check_staged(index, response, value, staging_previous(point), timing);
        point++;
      end
    end
    note($sformatf("high halves taken at core edges 1 to 5 of the reset: %0d %0d %0d %0d %0d",
                   taken_count[1], taken_count[2], taken_count[3], taken_count[4], taken_count[5]));
    for (int e = 1; e <= 3; e++) begin
      if (taken_count[e] == 0) fail($sformatf("no high half taken at core edge %0d of the reset", e));
    end

    // High half written after a completed core reset
    for (int odd = 1; odd >= 0; odd--) begin
      index = (7 + point) % DEPTH;
      value = staging_value(point);
      write_instruction(STAGING_PROGRAM, index, staging_previous(point), RESP_OKAY);
      write_expect(program_address(STAGING_PROGRAM, index, 0), value[31:0], RESP_OKAY);
      core_reset_phased(RESET_CYCLES, odd);
      wait_cycles(ACCEPT_CYCLES);
      axil_write(program_address(STAGING_PROGRAM, index, 1), value[63:32], 4'hf, response);
      check_staged(index, response, value, staging_previous(point), "written after a completed core reset");
      point++;
    end
  endtask

  // ===========================================================================
  // Run: reset_ready
  // ===========================================================================

  localparam int READY_RESET_CYCLES = 16;

  task automatic test_reset_ready();
    logic [31:0] data;
    logic [1:0]  response;
    longint      fall;
    longint      rise;
    longint      taken;
    longint      answered;
    bit          landed;
    int          early;
    int          held;
    string       kind;
    string       edges;
    string       timing;

    ready_watch = 1'b1;
    for (int odd = 1; odd >= 0; odd--) begin
      for (int write = 0; write < 2; write++) begin
        if (write) kind = "write";
        else kind = "read";
        if (odd) edges = "odd";
        else edges = "even";
        early = 0;
        held = 0;

        // Request raised from 10 cycles ahead of the fall to 12 cycles after it
        for (int lead = 10; lead >= -12; lead--) begin
          fork
            begin
              if (lead < 0) wait_cycles(-lead);
              if (write) axil_write(class_address(5), 32'h15, 4'hf, response);
              else axil_read(ADDR_STATUS, data, response);
            end
            begin
              if (lead > 0) wait_cycles(lead);
              core_reset_phased(READY_RESET_CYCLES, odd);
            end
          join
          fall = core_fall_cycle;
          rise = core_rise_cycle;
          taken = axil_accept_cycle + 1;
          answered = axil_response_cycle + 1;
          timing = $sformatf("lead %0d, control edges %s, taken at core edge %0d, answered at %0d, released after %0d",
                             lead, edges, taken - fall, answered - fall, rise - fall);

          // Taken before core edge 5 or after the reset
          if (taken >= fall + 5 && taken <= rise + 4) begin
            fail($sformatf("%s taken while the core domain was in reset (%s)", kind, timing));
          end
          if (response !== RESP_OKAY) fail($sformatf("%s around a core reset answered %0d (%s)", kind, response, timing));
          if (taken > fall && taken < fall + 5) early++;
          if (taken > rise) held++;

          // Carried out once
          if (write) begin
            read_value(class_address(5), data);
            landed = (data == 32'h15);
            if (!landed && data != 32'h5) fail($sformatf("class map reads %08h after reset (%s)", data, timing));
            if (answered > rise && !landed) fail($sformatf("write answered after reset was lost (%s)", timing));
            if (answered <= rise && landed) fail($sformatf("write answered before reset was carried out after it (%s)", timing));
            if (landed) model.class_map[5] = 5'h15;
          end else if (data !== 32'h40) begin
            fail($sformatf("STATUS read around a core reset returned %08h (%s)", data, timing));
          end
        end

        note($sformatf("%ss on %s control edges: %0d taken at core edges 1 to 4, %0d after the reset",
                       kind, edges, early, held));
        if (early == 0) fail($sformatf("no %s taken at core edges 1 to 4 of the reset", kind));
        if (held == 0) fail($sformatf("no %s held until after the reset", kind));
      end
    end
    ready_watch = 1'b0;
  endtask

  // ===========================================================================
  // Runs: reset_ctrl_staging and reset_ctrl_cut
  // ===========================================================================

  localparam int CTRL_PROGRAM   = 16;
  localparam int CUT_FIRST_EDGE = -1;
  localparam int CUT_LAST_EDGE  = 9;

  // Instruction of a sweep point, and another one stored in its place first.
  // Both halves of each differ from the other and from zero, so a word stored
  // over a cleared staging register matches neither.
  function automatic insn_t ctrl_value(int point);
    return {16'h0016, 8'(point), 8'h00, 32'hae86_c302 ^ 32'(point << 12)};
  endfunction

  function automatic insn_t ctrl_previous(int point);
    insn_t value;
    value = ctrl_value(point);
    return {16'h0006, 8'(point), 8'h00, ~value[31:0]};
  endfunction

  task automatic read_instruction(input int program_id, input int index, output insn_t value);
    logic [31:0] low;
    logic [31:0] high;
    read_value(program_address(program_id, index, 0), low);
    read_value(program_address(program_id, index, 1), high);
    value = {high, low};
  endtask

  task automatic test_reset_ctrl_staging();
    logic [1:0] response;
    insn_t      value;
    insn_t      stored;
    int         index;
    int         point;
    string      resets;

    if (model.mapped(CTRL_PROGRAM)) fail($sformatf("program %0d is mapped", CTRL_PROGRAM));

    // Control reset between the halves, falling 0 to 3 cycles after the low
    // half's response, then both resets together at the first two delays
    point = 0;
    for (int both = 0; both < 2; both++) begin
      for (int delay = 0; delay < 4 - 2 * both; delay++) begin
        index = 9 + point;
        value = ctrl_value(point);
        if (both) resets = "both resets";
        else resets = "a control reset";
        write_instruction(CTRL_PROGRAM, index, ctrl_previous(point), RESP_OKAY);
        write_expect(program_address(CTRL_PROGRAM, index, 0), value[31:0], RESP_OKAY);
        model.write_low(value[31:0]);

        wait_cycles(delay);
        if (both) core_reset(RESET_CYCLES, 1'b1);
        else ctrl_reset(RESET_CYCLES);

        axil_write(program_address(CTRL_PROGRAM, index, 1), value[63:32], 4'hf, response);
        if (response !== RESP_OKAY) begin
          fail($sformatf("high half of PROGRAM[%0d][%0d] after %s answered %0d", CTRL_PROGRAM, index, resets, response));
        end
        model.write_high(CTRL_PROGRAM, index, value[63:32]);

        read_instruction(CTRL_PROGRAM, index, stored);
        if (stored !== model.programs[CTRL_PROGRAM][index]) begin
          fail($sformatf("PROGRAM[%0d][%0d] reads low %08h high %08h after %s %0d cycles behind the low half, expected low %08h high %08h",
                         CTRL_PROGRAM, index, stored[31:0], stored[63:32], resets, delay,
                         model.programs[CTRL_PROGRAM][index][31:0], model.programs[CTRL_PROGRAM][index][63:32]));
        end
        point++;
      end
    end
  endtask

  task automatic test_reset_ctrl_cut();
    logic [1:0] response;
    insn_t      value;
    insn_t      previous;
    insn_t      stored;
    int         index;
    int         fall;
    bit         cut;
    string      outcome;
    string      choices;
    int         answered;
    int         carried;
    int         dropped;
    string      timing;

    if (model.mapped(CTRL_PROGRAM)) fail($sformatf("program %0d is mapped", CTRL_PROGRAM));
    answered = 0;
    carried = 0;
    dropped = 0;

    // Control reset falling after each core edge of the hand-off, counted from
    // the edge that takes the high half. That edge is the fifth after the fork,
    // so the reset starts offset + 4 cycles after the fork. The master drops a
    // request at its first drive point after the port falls, which makes edge
    // -1 the earliest fall that still lets the high half be taken.
    for (int offset = CUT_FIRST_EDGE; offset <= CUT_LAST_EDGE; offset++) begin
      index = 20 + offset;
      value = ctrl_value(20 + offset);
      previous = ctrl_previous(20 + offset);
      write_instruction(CTRL_PROGRAM, index, previous, RESP_OKAY);
      write_expect(program_address(CTRL_PROGRAM, index, 0), value[31:0], RESP_OKAY);
      model.write_low(value[31:0]);

      fork
        axil_write(program_address(CTRL_PROGRAM, index, 1), value[63:32], 4'hf, response);
        begin
          wait_cycles(offset + 4);
          ctrl_reset(RESET_CYCLES);
        end
      join
      cut = axil_aborted;
      if (axil_accept_cycle == NEVER) fail($sformatf("high half not taken with a control reset due after core edge %0d of its hand-off", offset));
      fall = int'(ctrl_fall_cycle - axil_accept_cycle - 1);
      if (fall != offset) fail($sformatf("control reset fell after core edge %0d of the hand-off, not %0d", fall, offset));
      timing = $sformatf("control reset falling after core edge %0d of the hand-off", fall);
      if (!cut && response !== RESP_OKAY) fail($sformatf("high half with a %s answered %0d", timing, response));
      if (cut) begin
        outcome = "cut";
        choices = $sformatf(" or low %08h high %08h", previous[31:0], previous[63:32]);
      end else begin
        outcome = "answered OKAY";
        choices = "";
      end

      // Old word or new word, never a mix
      read_instruction(CTRL_PROGRAM, index, stored);
      if (stored === value) begin
        model.write_high(CTRL_PROGRAM, index, value[63:32]);
      end else if (stored !== previous || !cut) begin
        fail($sformatf("PROGRAM[%0d][%0d] reads low %08h high %08h after a high half %s with a %s, expected low %08h high %08h%s",
                       CTRL_PROGRAM, index, stored[31:0], stored[63:32], outcome, timing, value[31:0], value[63:32], choices));
      end
      if (!cut) answered++;
      else if (stored === value) carried++;
      else dropped++;
    end

    note($sformatf("high halves with a control reset: %0d answered, %0d cut and stored, %0d cut and not stored",
                   answered, carried, dropped));
    if (carried + dropped == 0) fail("no high half was cut by the control reset");
  endtask

  // ===========================================================================
  // Run: backpressure
  // ===========================================================================

  task automatic test_backpressure();
    packet_t packet;
    write_program(20, workload_program(32'h0000_bbbb), WORKLOAD_WORDS);
    write_program(21, alu_index_program(), 25);
    set_class(0, 20);
    set_class(1, 21);
    source_gap_percent = 30;
    sink_ready_percent = 40;
    axil_ready_percent = 50;
    for (int i = 0; i < 160; i++) begin
      packet = make_packet(next_number(), $urandom_range(0, 1), random_length());
      if (packet.length > 2000 && i % 40 != 0) packet.length = $urandom_range(129, 700);
      send(packet);
    end
    for (int i = 0; i < 6; i++) begin
      read_expect(class_address(0), 32'd20, RESP_OKAY);
      wait_cycles(200);
    end
    wait_verdicts();
    sink_ready_percent = 5;
    for (int i = 0; i < 70; i++) void'(send_new(0, 64));
    wait_verdicts();
  endtask

  // ===========================================================================
  // Run: window_deadlock
  // ===========================================================================

  task automatic test_window_deadlock();
    logic [31:0] data;

    park_classes(24);
    for (int p = 0; p < 8; p++) begin
      write_program(p, long_program(32'(7 * p + 1)), LONG_WORDS);
    end
    write_program(8, short_program(32'h0800_0000), SHORT_WORDS);
    for (int c = 0; c < CLASSES; c++) begin
      set_class(c, c);
    end

    // Every engine busy, one program a tile
    for (int r = 0; r < engines_per_tile; r++) begin
      for (int c = 0; c < CLASSES; c++) begin
        void'(send_new(c, 128));
      end
    end
    wait_source_idle();
    do begin
      read_value(ADDR_STATUS, data);
    end while (data[14:8] != 0);

    // A window that needs a program no tile holds, then all eight again
    set_class(0, 8);
    for (int i = 0; i < 8; i++) void'(send_new(0, 64));
    wait_source_idle();
    set_class(0, 0);
    for (int c = 0; c < CLASSES; c++) void'(send_new(c, 128));
    wait_verdicts();
  endtask

  // ===========================================================================
  // Run: rare_class
  // ===========================================================================

  task automatic test_rare_class();
    packet_t        packet;
    filter_result_t result;
    int             filter_b;
    int             period;
    int             bound;
    int             extra_bound;
    real            cpp;
    real            filter_a;
    longint         start;
    longint         counted;
    longint         previous;
    longint         rare;
    longint         wait_time;
    longint         extra;

    write_program(8, long_program(32'h5), LONG_WORDS);
    write_program(9, short_program(32'h0b00_0000), SHORT_WORDS);
    set_class(0, 8);
    set_class(1, 9);
    packet = make_packet(0, 0, 128);
    result = run_filter(model.programs[9], packet.slice, 128);
    filter_b = filter_cycles(result);

    // Every engine busy and four packets queued, then the service rate
    start = cycle;
    counted = 0;
    while (cycle - start < 700) begin
      if (model.expected.size() + source_queue.size() + int'(source_busy) < engines + 4) begin
        previous = send_new(0, 128);
      end
      if (cycle - start == 400) counted = verdicts_taken;
      wait_cycles(1);
    end
    cpp = 300.0 / real'(verdicts_taken - counted);
    filter_a = cpp * engines;
    period = int'(cpp);
    if (period < 1) period = 1;

    // Class 1 packet, then class 0 a little faster than it is served
    rare = send_new(1, 64);
    rare_number = rare;
    for (int i = 0; i < 700 / period; i++) begin
      void'(send_new(0, 128));
      wait_cycles(period);
    end
    wait_verdicts();

    // A tile drains for the class 1 packet once it is the oldest waiting,
    // so it should leave a copy and its own filter after the packet before it
    wait_time = verdict_cycle[rare] - arrival_cycle[rare];
    extra = verdict_cycle[rare] - verdict_cycle[previous];
    bound = int'(2.0 * filter_a) + 32 + filter_b + 60;
    extra_bound = 32 + filter_b + 100;
    note($sformatf("class 0 served every %0.2f cycles, filter about %0.0f cycles", cpp, filter_a));
    note($sformatf("class 1 verdict %0d cycles after the class 0 verdict before it", extra));
    $display("FIGURE rare_class_wait_cycles %0d", wait_time);
    $display("FIGURE rare_class_ingest_stall_cycles %0d", stall_worst);
    if (wait_time > bound) fail($sformatf("class 1 packet waited %0d cycles, bound %0d", wait_time, bound));
    if (extra > extra_bound) fail($sformatf("class 1 verdict %0d cycles after the one before it, bound %0d", extra, extra_bound));
  endtask

  // ===========================================================================
  // Run: registers
  // ===========================================================================

  task automatic test_registers();
    logic [13:0] unmapped [$];
    logic [13:0] read_only [$];
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] states [8];
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          found;

    // Reset values
    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_ID + 14'h3, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0040, RESP_OKAY);
    read_expect(ADDR_PACKET_COUNT, 32'h0, RESP_OKAY);
    read_expect(ADDR_VERDICT_COUNT, 32'h0, RESP_OKAY);
    for (int c = 0; c < CLASSES; c++) read_expect(class_address(c), 32'(c), RESP_OKAY);
    for (int p = 0; p < PROGRAMS; p++) read_expect(ADDR_USE_COUNT + 14'(4 * p), 32'h0, RESP_OKAY);
    for (int t = 0; t < 8; t++) read_expect(ADDR_TILE_STATE + 14'(4 * t), 32'h0, RESP_OKAY);

    // Unmapped addresses and read-only registers
    unmapped = '{14'h000c, 14'h0030, 14'h003c, 14'h0048, 14'h007c, 14'h0120, 14'h01fc, 14'h0200, 14'h1000, 14'h1ffc};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, RESP_ERROR);
      write_expect(unmapped[i], 32'h0000_0015, RESP_ERROR);
    end
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_PACKET_COUNT, ADDR_VERDICT_COUNT,
                  ADDR_USE_COUNT + 14'h14, ADDR_TILE_STATE + 14'h8};
    foreach (read_only[i]) write_expect(read_only[i], 32'h0000_0013, RESP_ERROR);
    read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0040, RESP_OKAY);
    read_expect(ADDR_USE_COUNT + 14'h14, 32'h0, RESP_OKAY);
    read_expect(ADDR_TILE_STATE + 14'h8, 32'h0, RESP_OKAY);
    for (int c = 0; c < CLASSES; c++) read_expect(class_address(c), 32'(c), RESP_OKAY);

    // Strobes other than all ones
    for (int s = 0; s < 15; s++) begin
      axil_write(class_address(1), 32'h0000_0009, 4'(s), response);
      if (response !== RESP_ERROR) fail($sformatf("class map write with strobes %h answered %0d", s, response));
    end
    read_expect(class_address(1), 32'd1, RESP_OKAY);
    set_class(6, 9);
    axil_write(class_address(6), 32'hffff_ffe5, 4'hf, response);
    model.class_map[6] = 5'h5;
    read_expect(class_address(6), 32'h0000_0005, RESP_OKAY);
    write_expect(class_address(6) + 14'h2, 32'h0000_0006, RESP_OKAY);
    model.class_map[6] = 5'h6;
    read_expect(class_address(6), 32'h0000_0006, RESP_OKAY);

    // Program window: staging, stored halves, rejected strobes
    write_instruction(20, 0, 64'h0006_0000_0000_0101, RESP_OKAY);
    write_expect(program_address(20, 0, 0), 32'h0000_0202, RESP_OKAY);
    model.write_low(32'h0000_0202);
    read_expect(program_address(20, 0, 0), 32'h0000_0101, RESP_OKAY);
    axil_write(program_address(20, 1, 0), 32'h0000_0303, 4'h3, response);
    if (response !== RESP_ERROR) fail("low-half write with partial strobes accepted");
    axil_write(program_address(20, 2, 1), 32'h0006_0000, 4'he, response);
    if (response !== RESP_ERROR) fail("high-half write with partial strobes accepted");
    write_expect(program_address(20, 2, 1), 32'h0006_0000, RESP_OKAY);
    model.write_high(20, 2, 32'h0006_0000);
    read_expect(program_address(20, 2, 0), 32'h0000_0202, RESP_OKAY);
    read_expect(program_address(20, 2, 1), 32'h0006_0000, RESP_OKAY);
    read_expect(program_address(20, 0, 1), 32'h0006_0000, RESP_OKAY);
    write_instruction(3, 0, 64'h0006_0000_0000_0bad, RESP_ERROR);
    write_instruction(6, 0, 64'h0006_0000_0000_0bad, RESP_ERROR);

    // Response handshakes: address and data apart, write before read
    axil_access(1'b1, class_address(7), 32'd12, 4'hf, response, 1'b0, 14'h0, read_data, read_response, 0, 3);
    if (response !== RESP_OKAY) fail("write with late data failed");
    axil_access(1'b1, class_address(7), 32'd13, 4'hf, response, 1'b0, 14'h0, read_data, read_response, 2, 0);
    if (response !== RESP_OKAY) fail("write with late address failed");
    axil_access(1'b1, class_address(7), 32'd14, 4'hf, response, 1'b1, class_address(7), read_data, read_response, 0, 0);
    if (response !== RESP_OKAY || read_response !== RESP_OKAY || read_data !== 32'd14) begin
      fail($sformatf("read waiting with a write returned %08h", read_data));
    end
    model.class_map[7] = 5'd14;
    axil_ready_percent = 30;
    for (int c = 0; c < CLASSES; c++) read_expect(class_address(c), 32'(model.class_map[c]), RESP_OKAY);
    axil_ready_percent = 100;

    // Counts and occupancy while filters run
    write_program(22, long_program(32'h9), LONG_WORDS);
    write_program(23, short_program(32'h0023_0000), SHORT_WORDS);
    set_class(2, 22);
    set_class(4, 23);
    sink_ready_percent = 0;
    for (int i = 0; i < 3; i++) void'(send_new(2, 128));
    for (int i = 0; i < 2; i++) void'(send_new(4, 64));
    wait_source_idle();
    read_expect(ADDR_USE_COUNT + 14'(4 * 22), 32'd3, RESP_OKAY);
    read_expect(ADDR_PACKET_COUNT, 32'd5, RESP_OKAY);
    read_value(ADDR_STATUS, data);
    if (data[6:0] != 7'd59 || data[14:8] > 5) fail($sformatf("STATUS reads %08h with five packets held", data));
    wait_cycles(60);
    read_tile_states(states);
    found = 1'b0;
    for (int t = 0; t < 8; t++) begin
      if (states[t][4:0] == 5'd22 && states[t][8] && engines_busy(states[t]) != 0) found = 1'b1;
      if ((states[t] >> (16 + engines_per_tile)) != 0 || states[t][15:10] != 0 || states[t][7:5] != 0) begin
        fail($sformatf("TILE_STATE[%0d] reads %08h", t, states[t]));
      end
    end
    if (!found) fail("no tile shows program 22 valid with an engine busy");
    wait_cycles(400);
    read_expect(ADDR_USE_COUNT + 14'(4 * 22), 32'd0, RESP_OKAY);
    read_expect(ADDR_USE_COUNT + 14'(4 * 23), 32'd0, RESP_OKAY);
    read_expect(ADDR_VERDICT_COUNT, 32'd0, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'd59, RESP_OKAY);
    read_tile_states(states);
    for (int t = 0; t < 8; t++) begin
      if (engines_busy(states[t]) != 0 || states[t][9]) fail($sformatf("TILE_STATE[%0d] reads %08h when idle", t, states[t]));
    end
    sink_ready_percent = 100;
    wait_verdicts();
    wait_cycles(10);
    read_expect(ADDR_VERDICT_COUNT, 32'd5, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0040, RESP_OKAY);
  endtask

  // ===========================================================================
  // Run: compare
  // ===========================================================================

  // TILE_STATE is read until every engine of every tile has been seen busy
  // with the program in a valid copy, or until the burst has ended
  task automatic watch_every_engine(input int program_id, output bit complete);
    logic [31:0] states [8];
    logic [31:0] seen [8];
    logic [31:0] all_busy;

    all_busy = (32'h1 << engines_per_tile) - 1;
    for (int t = 0; t < 8; t++) seen[t] = '0;
    complete = 1'b0;
    while (!complete && !(source_idle() && model.expected.size() == 0)) begin
      read_tile_states(states);
      complete = 1'b1;
      for (int t = 0; t < 8; t++) begin
        if (states[t][4:0] == 5'(program_id) && states[t][8]) seen[t] |= engines_busy(states[t]);
        if (seen[t] != all_busy) complete = 1'b0;
      end
    end
  endtask

  // Every engine runs each filter, which the busy bits of TILE_STATE show
  task automatic test_compare();
    bit complete;
    int group;
    bit above;

    for (int c = 0; c < CLASSES; c++) begin
      write_program(16 + c, single_bit_program(c % 4, c < 4), SINGLE_BIT_WORDS);
    end
    map_classes(16);

    for (int c = 0; c < CLASSES; c++) begin
      group = c % 4;
      above = (c < 4);
      for (int i = 0; i < 160; i++) send(single_bit_packet(next_number(), c, group, above));
      watch_every_engine(16 + c, complete);
      if (!complete) fail($sformatf("filter of class %0d not seen on every engine", c));
      wait_verdicts();
      wait_cycles(70);
    end
  endtask

  // ===========================================================================
  // Run: scratch
  // ===========================================================================

  localparam int SCRATCH_BASE_PROGRAM = 28;

  // Four filters cover the sixteen scratch words, each on every engine. An
  // engine runs its filter many times in a burst, so the zero check also
  // sees the stores of the engine's previous packet.
  task automatic test_scratch();
    bit complete;

    wait_verdicts();
    for (int f = 0; f < 4; f++) begin
      write_program(SCRATCH_BASE_PROGRAM + f, scratch_program(f), SCRATCH_PROGRAM_WORDS);
      set_class(f, SCRATCH_BASE_PROGRAM + f);
    end

    for (int f = 0; f < 4; f++) begin
      for (int i = 0; i < 160; i++) send(random_packet(next_number(), f, 32));
      watch_every_engine(SCRATCH_BASE_PROGRAM + f, complete);
      if (!complete) fail($sformatf("scratch filter of class %0d not seen on every engine", f));
      wait_verdicts();
      wait_cycles(70);
    end
  endtask

  // ===========================================================================
  // Run: copies
  // ===========================================================================

  localparam int COPY_PROGRAM  = 26;
  localparam int OTHER_PROGRAM = 27;

  // No copy starts while a tile that holds the program has an idle engine.
  // Tiles below the holder run long filters of the same program, and the
  // tiles above it hold no valid program, so that any copy would find them.
  task automatic test_copies();
    logic [31:0] states [8];
    logic [31:0] data;

    write_program(COPY_PROGRAM, long_program(32'h11), LONG_WORDS);
    write_program(OTHER_PROGRAM, short_program(32'h0027_0000), SHORT_WORDS);

    for (int holder = 0; holder < 7; holder++) begin

      // After a core reset the first packet's program fills every tile
      core_reset(RESET_CYCLES, 1'b0);
      wait_cycles(ACCEPT_CYCLES);
      set_class(0, COPY_PROGRAM);
      set_class(1, OTHER_PROGRAM);
      void'(send_new(0, 14));
      wait_verdicts();
      read_tile_states(states);
      for (int t = 0; t < 8; t++) begin
        if (states[t][4:0] != 5'(COPY_PROGRAM) || !states[t][8]) begin
          fail($sformatf("TILE_STATE[%0d] reads %08h after the first packet", t, states[t]));
        end
      end

      // Tiles up to the holder busy, and the other program copied above it
      for (int i = 0; i < engines_per_tile * (holder + 1); i++) void'(send_new(0, 128));
      wait_source_idle();
      wait_cycles(20);
      void'(send_new(1, 14));
      wait_source_idle();
      set_class(1, COPY_PROGRAM);
      do begin
        read_value(ADDR_USE_COUNT + 14'(4 * OTHER_PROGRAM), data);
      end while (data != 0);

      // Rewriting it drops those copies
      write_instruction(OTHER_PROGRAM, 0, model.programs[OTHER_PROGRAM][0], RESP_OKAY);
      wait_verdicts();
      read_tile_states(states);
      for (int t = holder + 1; t < 8; t++) begin
        if (states[t][4:0] != 5'(OTHER_PROGRAM) || states[t][8] || states[t][9]) begin
          fail($sformatf("holder %0d: TILE_STATE[%0d] reads %08h after the rewrite", holder, t, states[t]));
        end
      end

      // The tiles below the holder fill, then three packets reach the holder
      for (int i = 0; i < engines_per_tile * holder; i++) void'(send_new(0, 128));
      for (int i = 0; i < engines_per_tile; i++) void'(send_new(0, 14));
      wait_source_idle();
      read_value(ADDR_STATUS, data);
      if (data[16]) fail($sformatf("holder %0d: copy started while the holder had an idle engine", holder));
      wait_verdicts();
      read_tile_states(states);
      for (int t = holder + 1; t < 8; t++) begin
        if (states[t][4:0] == 5'(COPY_PROGRAM)) begin
          fail($sformatf("holder %0d: tile %0d took a copy while the holder had an idle engine", holder, t));
        end
      end
    end
  endtask

  // ===========================================================================
  // Run: copies_pair
  // ===========================================================================

  localparam int FILL_PROGRAM = 21;
  localparam int HOLD_PROGRAM = 22;
  localparam int PAIR_PROGRAM = 23;
  localparam int PAIR_TILE    = 2;
  localparam int PAIR_GAP     = 20;

  task automatic expect_tile_programs(string step, int programs [8]);
    logic [31:0] states [8];
    read_tile_states(states);
    for (int t = 0; t < 8; t++) begin
      if (states[t][4:0] != 5'(programs[t]) || !states[t][8] || states[t][9]) begin
        fail($sformatf("%s: TILE_STATE[%0d] reads %08h, expected program %0d valid",
                       step, t, states[t], programs[t]));
      end
    end
  endtask

  // Two packets of one program become ready together at a single holder,
  // tile 2, which then has idle engines while the second waits behind the
  // first. Tile 0 goes idle during the copy into tile 2 while other tiles
  // still run its program, so a copy of the pair's program would find it.
  task automatic test_copies_pair();
    logic [31:0] states [8];
    logic [31:0] later [8];
    logic [31:0] data;
    longint      taken;

    // After a core reset the first packet's program fills every tile
    core_reset(RESET_CYCLES, 1'b0);
    wait_cycles(ACCEPT_CYCLES);
    write_program(FILL_PROGRAM, timed_program(32'h21), TIMED_WORDS);
    write_program(HOLD_PROGRAM, timed_program(32'h22), TIMED_WORDS);
    write_program(PAIR_PROGRAM, short_program(32'h0023_0000), SHORT_WORDS);
    set_class(0, FILL_PROGRAM);
    set_class(1, HOLD_PROGRAM);
    set_class(2, PAIR_PROGRAM);
    void'(send_new(0, 14));
    wait_verdicts();
    expect_tile_programs("first packet", '{8{FILL_PROGRAM}});

    // Tiles 0 and 1 busy, so the second program lands in tiles 2 to 7
    for (int i = 0; i < 2 * engines_per_tile; i++) void'(send_new(0, 128));
    wait_source_idle();
    wait_cycles(8);
    void'(send_new(1, 14));
    wait_source_idle();
    do begin
      read_value(ADDR_USE_COUNT + 14'(4 * HOLD_PROGRAM), data);
    end while (data != 0);

    // Tile 2 busy with it, so the first program returns to tiles 3 to 7
    for (int i = 0; i < engines_per_tile; i++) void'(send_new(1, 128));
    wait_source_idle();
    wait_cycles(8);
    void'(send_new(0, 14));
    wait_verdicts();
    expect_tile_programs("setup", '{FILL_PROGRAM, FILL_PROGRAM, HOLD_PROGRAM, FILL_PROGRAM,
                                    FILL_PROGRAM, FILL_PROGRAM, FILL_PROGRAM, FILL_PROGRAM});

    // Every engine of the seven holders busy. Tile 0 takes its later
    // packets after a gap and so goes idle that much after its first verdict.
    taken = verdicts_taken;
    void'(send_new(0, 128));
    wait_source_idle();
    wait_cycles(PAIR_GAP);
    for (int i = 1; i < 7 * engines_per_tile; i++) void'(send_new(0, 128));

    // The pair arrives while tile 2 is the only idle tile
    while (verdicts_taken == taken) @(negedge core_clk);
    void'(send_new(2, 14));
    void'(send_new(2, 14));

    // Once tile 2 holds the program with an idle engine no copy may start
    do begin
      read_value(ADDR_TILE_STATE + 14'(4 * PAIR_TILE), data);
    end while (data[4:0] != 5'(PAIR_PROGRAM) || !data[8]);
    read_value(ADDR_STATUS, data);
    if (data[16]) fail("copy in progress while tile 2 held the pair's program with an idle engine");
    read_tile_states(states);
    for (int t = 0; t < 8; t++) begin
      if (states[t][9]) begin
        fail($sformatf("tile %0d copying while tile 2 held the pair's program with an idle engine", t));
      end
      if (t != PAIR_TILE && states[t][4:0] == 5'(PAIR_PROGRAM)) begin
        fail($sformatf("tile %0d holds the pair's program beside tile 2 (%08h), case not reached",
                       t, states[t]));
      end
    end

    wait_verdicts();
    read_tile_states(later);
    for (int t = 0; t < 8; t++) begin
      if (later[t][9:0] != states[t][9:0]) begin
        fail($sformatf("TILE_STATE[%0d] went from %08h to %08h with no copy needed", t, states[t], later[t]));
      end
    end
  endtask

  // ===========================================================================
  // Run: shift
  // ===========================================================================

  localparam real TEST_HALF_NS  = 1.25;
  localparam int  SHIFT_PROGRAM = 28;
  localparam int  SHIFT_CYCLES  = 64;

  // Filter without packet loads
  function automatic program_t shift_program();
    program_t code;
    program_fill(code, ret_k(32'h0));
    code[0]  = bpf_stmt(OP_LD_LEN, 0);
    code[1]  = bpf_stmt(OP_TAX, 0);
    code[2]  = bpf_stmt(OP_ADD_K, 32'h9e37_79b9);
    code[3]  = bpf_stmt(OP_LSH_K, 7);
    code[4]  = bpf_stmt(OP_XOR_X, 0);
    code[5]  = bpf_stmt(OP_ST, 1);
    code[6]  = bpf_stmt(OP_RSH_K, 3);
    code[7]  = bpf_stmt(OP_OR_K, 32'h100);
    code[8]  = bpf_stmt(OP_SUB_X, 0);
    code[9]  = bpf_stmt(OP_AND_K, 32'h7fff_ffff);
    code[10] = bpf_stmt(OP_LDX_MEM, 1);
    code[11] = bpf_stmt(OP_ADD_X, 0);
    code[12] = bpf_stmt(OP_NEG, 0);
    for (int i = 13; i < 30; i++) begin
      code[i] = bpf_stmt((i % 2 == 0) ? OP_ADD_K : OP_XOR_K, 32'h0101_0101 * i);
    end
    code[30] = ret_a();
    return code;
  endfunction

  // Every output comes from a register of quarter 0 (ingest) or quarter 3
  // (verdicts, control), and scan_out from the tail latch of its chain, which
  // opens as shift_ph0 falls. In shift an output may move only on an edge of
  // its phase, and with scan_en low and core_clk stopped not at all. This
  // holds whether the registers run their function (RTL) or their chain.
  int shift_moves [3];

  function automatic void check_phase_edge(string name, int phase);
    if (quiet_watch) fail($sformatf("%s moved while scan_en was low and core_clk stopped", name));
    if (shift_watch && ($realtime != shift_rise_time || (shift_edges - 1) % 4 != phase)) begin
      fail($sformatf("%s moved at %0.3f ns, not on a shift_ph%0d edge (test_clk edge %0d of the burst at %0.3f ns)",
                     name, $realtime, phase, shift_edges, shift_rise_time));
    end
    if (shift_watch) shift_moves[phase / 3]++;
  endfunction

  function automatic void check_tail_latch();
    if (quiet_watch) fail("scan_out moved while scan_en was low and core_clk stopped");
    if (shift_watch && ($realtime != shift_fall_time || (shift_edges - 1) % 4 != 0)) begin
      fail($sformatf("scan_out moved at %0.3f ns, not as shift_ph0 fell (test_clk edge %0d of the burst)",
                     $realtime, shift_edges));
    end
    if (shift_watch) shift_moves[2]++;
  endfunction

  initial forever begin
    @(s_axis_tready);
    check_phase_edge("s_axis_tready", 0);
  end

  initial forever begin
    @(m_verdict_tvalid or m_verdict_tdata);
    check_phase_edge("verdict output", 3);
  end

  initial forever begin
    @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_bresp or
      s_axil_rvalid or s_axil_rdata or s_axil_rresp);
    check_phase_edge("AXI4-Lite output", 3);
  end

  initial forever begin
    @(scan_out);
    check_tail_latch();
  end

  // The bench drives in the middle of the low phase. Each edge is counted
  // before it is driven, so a probe that it reaches sees its own count.
  task automatic test_clk_pulse();
    #(TEST_HALF_NS / 2.0);
    shift_edges++;
    shift_rise_time = $realtime;
    test_clk = 1'b1;
    #(TEST_HALF_NS);
    shift_fall_time = $realtime;
    test_clk = 1'b0;
    #(TEST_HALF_NS / 2.0);
    if (probe_errors.size() != 0) fail(probe_errors[0]);
  endtask

  // Every probe rose once a shift cycle. The probes are the two clock pins
  // of each bank, the four program memories and the eight tiles, two on
  // each phase, and only the project's own builds compile them. The tiles
  // have none where they are flattened into the top.
  task automatic check_clock_probes(int cycles);
    int memories;
    int tiles [4];
    if (clock_probes.size() == 0) begin
      note("no clock probes in this build, the ports alone are checked");
      return;
    end
    memories = 0;
    tiles = '{0, 0, 0, 0};
    foreach (clock_probes[i]) begin
      if (clock_probes[i].edges != cycles) begin
        fail($sformatf("clock of %s rose %0d times in %0d shift cycles", clock_probes[i].name,
                       clock_probes[i].edges, cycles));
      end
      if (clock_probes[i].tile) begin
        tiles[clock_probes[i].phase]++;
      end else begin
        memories++;
      end
    end
    if (memories != 20) fail($sformatf("%0d memory clock pins probed, expected 20", memories));
    if (tiles.sum() == 0) begin
      note("no pfc_tile instance in this build, tile clocks not probed");
    end else if (tiles[0] != 2 || tiles[1] != 2 || tiles[2] != 2 || tiles[3] != 2) begin
      fail($sformatf("tile clock probes by phase %p, expected two on each", tiles));
    end
    note($sformatf("%0d clock pins each rose once in each of %0d shift cycles, on their own phase",
                   clock_probes.size(), cycles));
  endtask

  // Clocks stop low before test_mode and scan_en change, and the bench
  // processes of func stay parked on the stopped core_clk
  task automatic stop_core_clk();
    @(negedge core_clk);
    core_clk_stop = 1'b1;
    @(negedge core_clk);
    #(period_ns);
  endtask

  task automatic start_core_clk();
    sink_hold = 1'b0;
    source_hold = 1'b0;
    s_axis_tvalid = 1'b0;
    m_verdict_tready = 1'b1;
    axil_idle();
    core_clk_stop = 1'b0;
    wait_cycles(2);
  endtask

  task automatic test_shift();
    if (probe_errors.size() != 0) fail(probe_errors[0]);

    // A verdict waits at the stalled sink while the clocks stop
    write_program(SHIFT_PROGRAM, shift_program(), 31);
    set_class(0, SHIFT_PROGRAM);
    sink_ready_percent = 0;
    void'(send_new(0, 20));
    wait_source_idle();
    while (!m_verdict_tvalid) @(negedge core_clk);
    stop_core_clk();
    test_mode = 1'b1;
    #(period_ns);

    // test_clk alone with scan_en low: a beat and the verdict are offered,
    // and no register or memory may see an edge
    s_axis_tdata = {8{$urandom()}};
    s_axis_tkeep = 32'hffff_ffff;
    s_axis_tlast = 1'b1;
    s_axis_tuser = 3'd0;
    s_axis_tvalid = 1'b1;
    m_verdict_tready = 1'b1;
    quiet_watch = 1'b1;
    repeat (8) test_clk_pulse();
    quiet_watch = 1'b0;
    if (!m_verdict_tvalid) fail("verdict taken with scan_en low");

    // Shift with one-beat packets offered and the sink ready. The RTL runs
    // them through the tiles and a netlist shifts its chains instead, so
    // only where and when the outputs move is checked, not what they carry.
    s_axis_tuser = 3'd0;
    m_verdict_tready = 1'b1;
    scan_en = 1'b1;
    shift_edges = 0;
    foreach (clock_probes[i]) clock_probes[i].edges = 0;
    shift_moves = '{0, 0, 0};
    shift_watch = 1'b1;
    repeat (4 * SHIFT_CYCLES) test_clk_pulse();
    shift_watch = 1'b0;
    s_axis_tvalid = 1'b0;
    note($sformatf("in %0d shift cycles the outputs of quarter 0 moved %0d times, of quarter 3 %0d, scan_out %0d",
                   SHIFT_CYCLES, shift_moves[0], shift_moves[1], shift_moves[2]));
    check_clock_probes(SHIFT_CYCLES);

    // Back to func under both resets, which clear what a netlist's chains
    // left in its registers. Until the resets act, such a register may
    // write a program memory, so the program is written again.
    scan_en = 1'b0;
    #(period_ns);
    test_mode = 1'b0;
    #(period_ns);
    checking = 1'b0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_rise_cycle = NEVER;
    ctrl_fall_cycle = cycle;
    ctrl_rise_cycle = NEVER;
    model.reset_core();
    clear_switched();
    sink_ready_percent = 100;
    start_core_clk();
    wait_cycles(RESET_CYCLES);
    fork
      core_reset_end();
      ctrl_reset_end();
    join
    wait_cycles(12);
    checking = 1'b1;
    check_reset_values();
    write_program(SHIFT_PROGRAM, shift_program(), 31);
    set_class(0, SHIFT_PROGRAM);
    set_class(1, SHIFT_PROGRAM);
    for (int i = 0; i < 30; i++) void'(send_new($urandom_range(0, 1), random_length()));
    wait_verdicts();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    string names [$];
    int    start;
    model = new();
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    start_run();

    // Tests of one run follow each other, separated by commas
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[n]) begin
      case (names[n])
        "workload":           test_workload();
        "latency":            test_latency();
        "isa":                test_isa();
        "contention":         test_contention();
        "classes":            test_classes();
        "rewrite":            test_rewrite();
        "reset_core":         test_reset_core();
        "reset_ctrl":         test_reset_ctrl();
        "reset_staging":      test_reset_staging();
        "reset_ready":        test_reset_ready();
        "reset_ctrl_staging": test_reset_ctrl_staging();
        "reset_ctrl_cut":     test_reset_ctrl_cut();
        "backpressure":       test_backpressure();
        "window_deadlock":    test_window_deadlock();
        "rare_class":         test_rare_class();
        "registers":          test_registers();
        "shift":              test_shift();
        "compare":            test_compare();
        "scratch":            test_scratch();
        "copies":             test_copies();
        "copies_pair":        test_copies_pair();
        default:              fail($sformatf("unknown test %s", names[n]));
      endcase
    end
    end_run();
  end

endmodule
