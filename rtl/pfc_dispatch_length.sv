// =============================================================================
// pfc_dispatch_length.sv
// Wire length table by slot
// =============================================================================

module pfc_dispatch_length
  import pfc_pkg::*;
#(
  localparam int GROUP_SLOTS  = 16,
  localparam int TABLE_GROUPS = NUM_SLOTS / GROUP_SLOTS
) (
  input  logic [TABLE_GROUPS-1:0] clk_table,

  input  logic                    write_valid,
  input  logic [SLOT_W-1:0]       write_slot,
  input  logic [LEN_W-1:0]        write_len,

  input  logic [SLOT_W-1:0]       read_slot,
  output logic [LEN_W-1:0]        read_len
);

  localparam int ENTRY_W = $clog2(GROUP_SLOTS);

  logic [LEN_W-1:0] group_len [TABLE_GROUPS];

  // One clock per group of slots
  for (genvar g = 0; g < TABLE_GROUPS; g++) begin : group

    logic [LEN_W-1:0] length_q [GROUP_SLOTS];

    always_ff @(posedge clk_table[g]) begin
      for (int i = 0; i < GROUP_SLOTS; i++) begin
        if (write_valid && write_slot == SLOT_W'(g * GROUP_SLOTS + i)) begin
          length_q[i] <= write_len;
        end
      end
    end

    assign group_len[g] = length_q[read_slot[ENTRY_W-1:0]];

  end

  // Read
  assign read_len = group_len[read_slot[SLOT_W-1:ENTRY_W]];

endmodule
