// =============================================================================
// pfc_tile_pgm.sv
// Tile program store in flip-flops
// =============================================================================

module pfc_tile_pgm
  import pfc_pkg::*;
#(
  localparam int READ_PORTS = 2 * ENGINES_PER_TILE
) (
  input  logic                              clk,

  // Write port
  input  logic                              write_enable,
  input  logic [PC_W-1:0]                   write_address,
  input  logic [INSN_W-1:0]                 write_data,

  // Read ports, two per engine
  input  logic [READ_PORTS-1:0][PC_W-1:0]   read_address,
  output logic [READ_PORTS-1:0][INSN_W-1:0] read_data
);

  logic [INSN_W-1:0] words [PGM_DEPTH];

  // Storage
  for (genvar i = 0; i < PGM_DEPTH; i++) begin : g_word
    always_ff @(posedge clk) begin
      if (write_enable && write_address == PC_W'(i)) begin
        words[i] <= write_data;
      end
    end
  end

  // Read muxes
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    assign read_data[p] = words[read_address[p]];
  end

endmodule
