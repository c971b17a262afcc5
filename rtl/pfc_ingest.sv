// =============================================================================
// pfc_ingest.sv
// Ingest stream receiver and slot writer
// =============================================================================

module pfc_ingest
  import pfc_pkg::*;
#(
  localparam int BEAT_W = 256,
  localparam int KEEP_W = BEAT_W / 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,

  // Ingest stream
  input  logic                            s_axis_tvalid,
  output logic                            s_axis_tready,
  input  logic [BEAT_W-1:0]               s_axis_tdata,
  input  logic [KEEP_W-1:0]               s_axis_tkeep,
  input  logic                            s_axis_tlast,
  input  logic [CLASS_W-1:0]              s_axis_tuser,

  // Class map and slot release
  input  logic [NUM_CLASSES*PROG_W-1:0]   class_map,
  input  logic                            release_valid,
  input  logic [SLOT_W-1:0]               release_slot,

  // Bank writes
  output logic [NUM_BANKS-1:0]            bank_wen,
  output logic [BANK_ADDR_W-1:0]          bank_waddr,
  output logic [NUM_BANKS*DATA_W-1:0]     bank_wdata,

  // Arrival to dispatch and reorder
  output logic                            arrival_valid,
  output logic [SLOT_W-1:0]               arrival_slot,
  output logic [LEN_W-1:0]                arrival_len,
  output logic [PROG_W-1:0]               arrival_prog,
  output logic [SLOT_W:0]                 free_count
);

  localparam int WORDS_PER_BEAT = BEAT_W / DATA_W;
  localparam int STORED_BEATS   = SLICE_BYTES / KEEP_W;
  localparam int INDEX_W        = $clog2(STORED_BEATS) + 1;
  localparam int COUNT_W        = $clog2(KEEP_W) + 1;

  logic [NUM_SLOTS-1:0]     free_map;
  logic [NUM_SLOTS-1:0]     first_free;
  logic [SLOT_W-1:0]        first_free_slot;
  logic                     refill;
  logic [1:0]               reserved_count;
  logic [SLOT_W-1:0]        reserved_slot [2];
  logic                     reserved_one;
  logic                     reserved_two;

  logic                     ready;
  logic                     ready_next;
  logic                     in_packet;
  logic [INDEX_W-1:0]       beat_count;
  logic [SLOT_W-1:0]        packet_slot;
  logic [CLASS_W-1:0]       packet_class;

  logic                     accept;
  logic                     take;
  logic [SLOT_W-1:0]        current_slot;
  logic [INDEX_W-1:0]       current_index;
  logic [CLASS_W-1:0]       current_class;
  logic                     current_stored;

  logic                     write_half;
  logic [BEAT_W-1:0]        write_data;

  logic                     beat_valid;
  logic                     beat_first;
  logic                     beat_last;
  logic [KEEP_W-1:0]        beat_keep;
  logic [PROG_W-1:0]        beat_prog;

  logic                     count_valid;
  logic                     count_first;
  logic                     count_last;
  logic [COUNT_W-1:0]       count_bytes;
  logic [COUNT_W-1:0]       keep_sum [2*KEEP_W-1];
  logic [PROG_W-1:0]        count_prog;
  logic [SLOT_W-1:0]        count_slot;

  logic [LEN_W-1:0]         length;
  logic [LEN_W:0]           length_sum;

  // ===========================================================================
  // Free slot map and reserved slots
  // ===========================================================================

  // Lowest free slot
  always_comb begin
    logic seen;
    seen = 1'b0;
    first_free_slot = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      first_free[i] = free_map[i] & ~seen;
      seen = seen | free_map[i];
      first_free_slot = first_free_slot | (first_free[i] ? SLOT_W'(i) : '0);
    end
  end

  // Up to two slots are taken from the map ahead of the packets that use
  // them, so a one-beat packet can follow another in the next cycle.
  assign refill = (reserved_count != 2'd2) & (|free_map);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~(refill ? first_free : '0))
                | (release_valid ? NUM_SLOTS'(1) << release_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_count <= '0;
    end else begin
      reserved_count <= reserved_count + 2'(refill) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      reserved_slot[0] <= (reserved_count == 2'd2) ? reserved_slot[1] : first_free_slot;
    end else if (reserved_count == 2'd0) begin
      reserved_slot[0] <= first_free_slot;
    end
    if (reserved_count != 2'd2) begin
      reserved_slot[1] <= first_free_slot;
    end
  end

  // Reserved slots after this cycle's refill, before a take
  assign reserved_one = (reserved_count != 2'd0) | refill;
  assign reserved_two = (reserved_count == 2'd2) | ((reserved_count == 2'd1) & refill);

  // ===========================================================================
  // Stream handshake
  // ===========================================================================

  assign accept         = s_axis_tvalid & ready;
  assign take           = accept & ~in_packet;
  assign current_slot   = in_packet ? packet_slot : reserved_slot[0];
  assign current_index  = in_packet ? beat_count : '0;
  assign current_class  = in_packet ? packet_class : s_axis_tuser;
  assign current_stored = current_index < INDEX_W'(STORED_BEATS);

  // Ready for the next cycle from the port inputs and registered state only
  always_comb begin
    if (!accept) begin
      ready_next = in_packet | reserved_one;
    end else if (!s_axis_tlast) begin
      ready_next = 1'b1;
    end else if (in_packet) begin
      ready_next = reserved_one;
    end else begin
      ready_next = reserved_two;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      in_packet  <= 1'b0;
      beat_count <= '0;
    end else begin
      ready <= ready_next;
      if (accept) begin
        in_packet  <= ~s_axis_tlast;
        beat_count <= current_stored ? current_index + 1'b1 : current_index;
      end
    end
  end

  // Slot and class of the last cycle's beat
  always_ff @(posedge clk) begin
    packet_slot  <= current_slot;
    packet_class <= current_class;
  end

  // Gated with the reset so that no beat is taken in the first cycle of it.
  // port_rst_n is a copy of rst_n on a register of its own beside the port.
  assign s_axis_tready = ready & port_rst_n;

  // ===========================================================================
  // Bank writes
  // ===========================================================================

  // Beat k writes banks 4 (k mod 2) to 4 (k mod 2) + 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wen <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_wen[b] <= accept & current_stored & (current_index[0] == 1'(b / WORDS_PER_BEAT));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_half <= current_index[1];
    write_data <= s_axis_tdata;
  end

  assign bank_waddr = {packet_slot, write_half};

  // Bank b always takes word b mod 4 of the beat
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign bank_wdata[b*DATA_W +: DATA_W] = write_data[(b % WORDS_PER_BEAT)*DATA_W +: DATA_W];
  end

  // ===========================================================================
  // Length and arrival
  // ===========================================================================

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= ~in_packet;
    beat_last  <= s_axis_tlast;
    beat_keep  <= s_axis_tkeep;
    beat_prog  <= class_map[current_class*PROG_W +: PROG_W];
  end

  // Byte count, adder tree with the leaves at the end
  always_comb begin
    for (int i = 0; i < KEEP_W; i++) begin
      keep_sum[KEEP_W-1+i] = COUNT_W'(beat_keep[i]);
    end
    for (int i = KEEP_W - 2; i >= 0; i--) begin
      keep_sum[i] = keep_sum[2*i+1] + keep_sum[2*i+2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_first <= beat_first;
    count_last  <= beat_last;
    count_bytes <= keep_sum[0];
    count_prog  <= beat_prog;
    count_slot  <= packet_slot;
  end

  // Saturating length, held for the arrival pulse
  assign length_sum = (count_first ? '0 : {1'b0, length}) + (LEN_W+1)'(count_bytes);

  always_ff @(posedge clk) begin
    if (count_valid) begin
      length <= length_sum[LEN_W] ? '1 : length_sum[LEN_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= count_valid & count_last;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_last) begin
      arrival_slot <= count_slot;
      arrival_prog <= count_prog;
    end
  end

  assign arrival_len = length;

  // ===========================================================================
  // Free slot count
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (SLOT_W+1)'(NUM_SLOTS);
    end else begin
      free_count <= free_count + (SLOT_W+1)'(release_valid) - (SLOT_W+1)'(beat_valid & beat_first);
    end
  end

endmodule
