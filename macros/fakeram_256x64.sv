// =============================================================================
// fakeram_256x64.sv
// Behavioural model of the program memory macro
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int WORDS = 256;

  logic [63:0] memory [WORDS];

  // Write replaces the word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // A write cycle also loads rd_out with the word's old contents, as the
  // kit's own model does, so RTL and netlist simulations agree. rd_out holds
  // while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
