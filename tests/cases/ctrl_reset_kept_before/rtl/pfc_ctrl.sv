// =============================================================================
// pfc_ctrl.sv
// AXI4-Lite slave, control registers and program window
// =============================================================================

module pfc_ctrl
  import pfc_pkg::*;
(
  input  logic                                  ctrl_clk,
  input  logic                                  ctrl_rst_n,
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  sync_rst_n,

  // AXI4-Lite slave
  input  logic                                  s_axil_awvalid,
  output logic                                  s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_W-1:0]                s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  s_axil_wvalid,
  output logic                                  s_axil_wready,
  input  logic [31:0]                           s_axil_wdata,
  input  logic [3:0]                            s_axil_wstrb,
  output logic                                  s_axil_bvalid,
  input  logic                                  s_axil_bready,
  output logic [1:0]                            s_axil_bresp,
  input  logic                                  s_axil_arvalid,
  output logic                                  s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXIL_ADDR_W-1:0]                s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                  s_axil_rvalid,
  input  logic                                  s_axil_rready,
  output logic [31:0]                           s_axil_rdata,
  output logic [1:0]                            s_axil_rresp,

  // Class map
  output logic [NUM_CLASSES*PROG_W-1:0]         class_map,

  // Program memory access
  output logic                                  acc_valid,
  output logic                                  acc_write,
  output logic [PROG_W-1:0]                     acc_prog,
  output logic [PC_W-1:0]                       acc_index,
  output logic [INSN_W-1:0]                     acc_wdata,
  input  logic                                  acc_done,
  input  logic [INSN_W-1:0]                     acc_rdata,

  // Status
  input  logic [NUM_PROGRAMS*USE_W-1:0]         use_count,
  input  logic [SLOT_W:0]                       queued,
  input  logic                                  copy_busy,
  input  logic [NUM_TILES*PROG_W-1:0]           tile_prog,
  input  logic [NUM_TILES-1:0]                  tile_valid,
  input  logic [NUM_TILES-1:0]                  tile_loading,
  input  logic [NUM_TILES*ENGINES_PER_TILE-1:0] tile_busy,
  input  logic [SLOT_W:0]                       free_count,
  input  logic                                  arrival_valid,
  input  logic                                  release_valid
);

  localparam int REG_ADDR_W = AXIL_ADDR_W - 2;

  // Register words (byte offset / 4)
  localparam logic [REG_ADDR_W-1:0] WORD_ID            = REG_ADDR_W'('h000);
  localparam logic [REG_ADDR_W-1:0] WORD_CONFIG        = REG_ADDR_W'('h001);
  localparam logic [REG_ADDR_W-1:0] WORD_STATUS        = REG_ADDR_W'('h002);
  localparam logic [REG_ADDR_W-1:0] WORD_CLASS_MAP     = REG_ADDR_W'('h004);
  localparam logic [REG_ADDR_W-1:0] WORD_PACKET_COUNT  = REG_ADDR_W'('h010);
  localparam logic [REG_ADDR_W-1:0] WORD_VERDICT_COUNT = REG_ADDR_W'('h011);
  localparam logic [REG_ADDR_W-1:0] WORD_USE_COUNT     = REG_ADDR_W'('h020);
  localparam logic [REG_ADDR_W-1:0] WORD_TILE_STATE    = REG_ADDR_W'('h040);

  localparam logic [31:0] ID_VALUE     = 32'h5046_4331;
  localparam logic [31:0] CONFIG_VALUE = {8'(NUM_PROGRAMS), 8'(NUM_SLOTS), 8'(ENGINES_PER_TILE),
                                          8'(NUM_TILES)};

  // ===========================================================================
  // Control side, ctrl_clk
  // ===========================================================================

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_READ,
    BUS_POST,
    BUS_WAIT,
    BUS_RESPOND
  } bus_state_t;

  bus_state_t  bus_state_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_taken_q;
  logic        w_taken_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;

  // Request register, read by the core side
  logic                  req_valid_q;
  logic                  req_write_q;
  logic [REG_ADDR_W-1:0] req_word_q;
  logic [31:0]           req_wdata_q;
  logic                  req_strobe_q;

  // Core side response, sampled here
  logic        core_busy_q;
  logic        core_ack_q;
  logic        core_error_q;
  logic [31:0] core_rdata_q;
  logic        core_idle;

  logic ready_allowed;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic aw_taken;
  logic w_taken;

  assign aw_fire  = s_axil_awvalid & s_axil_awready;
  assign w_fire   = s_axil_wvalid & s_axil_wready;
  assign ar_fire  = s_axil_arvalid & s_axil_arready;
  assign aw_taken = aw_taken_q | aw_fire;
  assign w_taken  = w_taken_q | w_fire;

  assign core_idle = ~core_busy_q & ~core_ack_q;

  // The readies fall at the first control edge after the synchronised core
  // reset falls, which is no later than the core edge at which rst_n takes
  // the core side, and rise once the core side runs again. ctrl_clk is the
  // gated core clock, so both resets are taken straight from the core domain.
  assign ready_allowed  = sync_rst_n & rst_n;
  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_arready = arready_q;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      bus_state_q    <= BUS_IDLE;
      aw_taken_q     <= 1'b0;
      w_taken_q      <= 1'b0;
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      resp_q         <= AXI_OKAY;
      rdata_q        <= '0;
      req_valid_q    <= 1'b0;
      req_write_q    <= 1'b0;
    end else begin
      unique case (bus_state_q)

        // Write first when both wait
        BUS_IDLE: begin
          if (ready_allowed && (s_axil_awvalid || s_axil_wvalid)) begin
            bus_state_q    <= BUS_WRITE;
            awready_q      <= 1'b1;
            wready_q       <= 1'b1;
            req_write_q    <= 1'b1;
          end else if (ready_allowed && s_axil_arvalid) begin
            bus_state_q    <= BUS_READ;
            arready_q      <= 1'b1;
            req_write_q    <= 1'b0;
          end
        end

        // Address and data in any order
        BUS_WRITE: begin
          awready_q <= ready_allowed & ~aw_taken;
          wready_q  <= ready_allowed & ~w_taken;
          if (aw_taken && w_taken) begin
            bus_state_q <= BUS_POST;
            aw_taken_q  <= 1'b0;
            w_taken_q   <= 1'b0;
          end else begin
            aw_taken_q  <= aw_taken;
            w_taken_q   <= w_taken;
          end
        end

        BUS_READ: begin
          arready_q <= ready_allowed & ~ar_fire;
          if (ar_fire) begin
            bus_state_q <= BUS_POST;
          end
        end

        // Hand-off to the core side
        BUS_POST: begin
          if (core_idle) begin
            bus_state_q <= BUS_WAIT;
            req_valid_q <= 1'b1;
          end
        end

        BUS_WAIT: begin
          if (core_ack_q) begin
            bus_state_q   <= BUS_RESPOND;
            req_valid_q   <= 1'b0;
            resp_q        <= core_error_q ? AXI_SLVERR : AXI_OKAY;
            s_axil_bvalid <= req_write_q;
            s_axil_rvalid <= ~req_write_q;
            if (!req_write_q) begin
              rdata_q <= core_rdata_q;
            end
          end
        end

        BUS_RESPOND: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            bus_state_q   <= BUS_IDLE;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: begin
          bus_state_q <= BUS_IDLE;
        end

      endcase
    end
  end

  // Request payload
  always_ff @(posedge ctrl_clk) begin
    if (aw_fire) begin
      req_word_q <= s_axil_awaddr[AXIL_ADDR_W-1:2];
    end else if (ar_fire) begin
      req_word_q <= s_axil_araddr[AXIL_ADDR_W-1:2];
    end
    if (w_fire) begin
      req_wdata_q  <= s_axil_wdata;
      req_strobe_q <= &s_axil_wstrb;
    end
  end

  assign s_axil_bresp = resp_q;
  assign s_axil_rresp = resp_q;
  assign s_axil_rdata = rdata_q;

  // ===========================================================================
  // Core side, clk
  // ===========================================================================

  logic [PROG_W-1:0] class_map_q [NUM_CLASSES];
  logic [31:0]       staging_q;
  logic [31:0]       packet_count_q;
  logic [31:0]       verdict_count_q;

  // Decode
  logic                  is_program;
  logic                  is_high;
  logic [PROG_W-1:0]     program_number;
  logic [PC_W-1:0]       program_index;
  logic [REG_ADDR_W-1:0] class_offset;
  logic [REG_ADDR_W-1:0] use_offset;
  logic [REG_ADDR_W-1:0] tile_offset;

  assign is_program     = req_word_q[REG_ADDR_W-1];
  assign program_number = req_word_q[1 + PC_W +: PROG_W];
  assign program_index  = req_word_q[1 +: PC_W];
  assign is_high        = req_word_q[0];

  assign class_offset = req_word_q - WORD_CLASS_MAP;
  assign use_offset   = req_word_q - WORD_USE_COUNT;
  assign tile_offset  = req_word_q - WORD_TILE_STATE;

  // The request word settles at least one core cycle before the core side can
  // take it, so its decode is registered to keep it off the commit path. The
  // class map changes only by a completed access, so its check may be
  // registered too. The use counts move at any time and are checked live.
  logic                    hit_id_q;
  logic                    hit_config_q;
  logic                    hit_status_q;
  logic                    hit_class_q;
  logic                    hit_packet_count_q;
  logic                    hit_verdict_count_q;
  logic                    hit_use_q;
  logic                    hit_tile_q;
  logic [CLASS_W-1:0]      class_index_q;
  logic [PROG_W-1:0]       use_index_q;
  logic [TILE_W-1:0]       tile_index_q;
  logic [NUM_PROGRAMS-1:0] program_select_q;
  logic                    program_mapped_q;

  always_ff @(posedge clk) begin
    hit_id_q            <= req_word_q == WORD_ID;
    hit_config_q        <= req_word_q == WORD_CONFIG;
    hit_status_q        <= req_word_q == WORD_STATUS;
    hit_class_q         <= class_offset < REG_ADDR_W'(NUM_CLASSES);
    hit_packet_count_q  <= req_word_q == WORD_PACKET_COUNT;
    hit_verdict_count_q <= req_word_q == WORD_VERDICT_COUNT;
    hit_use_q           <= use_offset < REG_ADDR_W'(NUM_PROGRAMS);
    hit_tile_q          <= tile_offset < REG_ADDR_W'(NUM_TILES);
    class_index_q       <= class_offset[CLASS_W-1:0];
    use_index_q         <= use_offset[PROG_W-1:0];
    tile_index_q        <= tile_offset[TILE_W-1:0];
    for (int p = 0; p < NUM_PROGRAMS; p++) begin
      program_select_q[p] <= program_number == PROG_W'(p);
    end
  end

  logic program_mapped;

  always_comb begin
    program_mapped = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      program_mapped = program_mapped | (class_map_q[c] == program_number);
    end
  end

  always_ff @(posedge clk) begin
    program_mapped_q <= program_mapped;
  end

  // Program write check, in the commit cycle
  logic [NUM_PROGRAMS-1:0] use_zero;
  logic                    program_free;

  always_comb begin
    for (int p = 0; p < NUM_PROGRAMS; p++) begin
      use_zero[p] = use_count[p*USE_W +: USE_W] == '0;
    end
  end

  assign program_free = ~program_mapped_q & |(program_select_q & use_zero);

  // Register reads
  logic [31:0] read_value;
  logic        read_known;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    if (hit_id_q) begin
      read_value = ID_VALUE;
    end else if (hit_config_q) begin
      read_value = CONFIG_VALUE;
    end else if (hit_status_q) begin
      read_value[SLOT_W:0] = free_count;
      read_value[8 +: SLOT_W + 1] = queued;
      read_value[16] = copy_busy;
    end else if (hit_class_q) begin
      read_value[PROG_W-1:0] = class_map_q[class_index_q];
    end else if (hit_packet_count_q) begin
      read_value = packet_count_q;
    end else if (hit_verdict_count_q) begin
      read_value = verdict_count_q;
    end else if (hit_use_q) begin
      read_value[USE_W-1:0] = use_count[use_index_q*USE_W +: USE_W];
    end else if (hit_tile_q) begin
      read_value[PROG_W-1:0] = tile_prog[tile_index_q*PROG_W +: PROG_W];
      read_value[8] = tile_valid[tile_index_q];
      read_value[9] = tile_loading[tile_index_q];
      read_value[16 +: ENGINES_PER_TILE] = tile_busy[tile_index_q*ENGINES_PER_TILE +: ENGINES_PER_TILE];
    end else begin
      read_known = 1'b0;
    end
  end

  // Take and complete. Every action is held off while the core reset is
  // active, because the program memory itself is never reset.
  logic take;
  logic take_program_read;
  logic complete_now;
  logic complete_read;
  logic write_known;

  assign take              = req_valid_q & core_idle & rst_n;
  assign take_program_read = take & is_program & ~req_write_q;
  assign complete_now      = take & ~take_program_read;
  assign complete_read     = core_busy_q & acc_done & rst_n;
  assign write_known       = req_strobe_q & (hit_class_q | (is_program & (~is_high | program_free)));

  assign acc_valid = take & is_program & (~req_write_q | (req_strobe_q & is_high & program_free));
  assign acc_write = req_write_q;
  assign acc_prog  = program_number;
  assign acc_index = program_index;
  assign acc_wdata = {req_wdata_q, staging_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy_q <= 1'b0;
    end else if (take_program_read) begin
      core_busy_q <= 1'b1;
    end else if (complete_read) begin
      core_busy_q <= 1'b0;
    end
  end

  // The acknowledge survives a core reset alone, so a completed access is
  // answered once and never carried out a second time
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      core_ack_q <= 1'b0;
    end else if (complete_now || complete_read) begin
      core_ack_q <= 1'b1;
    end else if (!req_valid_q) begin
      core_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_now) begin
      core_error_q <= req_write_q ? ~write_known : ~read_known;
    end else if (complete_read) begin
      core_error_q <= 1'b0;
    end
    if (complete_now && !req_write_q) begin
      core_rdata_q <= read_value;
    end else if (complete_read) begin
      core_rdata_q <= is_high ? acc_rdata[63:32] : acc_rdata[31:0];
    end
  end

  // Registers
  logic register_write;

  assign register_write = complete_now & req_write_q & req_strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_map_q[c] <= PROG_W'(c);
      end
    end else if (register_write && hit_class_q) begin
      class_map_q[class_index_q] <= req_wdata_q[PROG_W-1:0];
    end
  end

  // The staging register is reset with the control domain alone, so that a
  // high-half write held across a core reset, or written after one, stores
  // the low half written before it
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      staging_q <= '0;
    end else if (register_write && is_program && !is_high) begin
      staging_q <= req_wdata_q;
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_map[c*PROG_W +: PROG_W] = class_map_q[c];
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_count_q  <= '0;
      verdict_count_q <= '0;
    end else begin
      packet_count_q  <= packet_count_q + 32'(arrival_valid);
      verdict_count_q <= verdict_count_q + 32'(release_valid);
    end
  end

endmodule
