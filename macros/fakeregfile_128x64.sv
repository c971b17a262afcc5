// =============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the packet bank macro
// =============================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  localparam int WORDS = 128;

  logic [63:0] memory [WORDS];
  logic        write_address_known;
  logic        read_address_known;

  // An address XORed with itself is zero only when every bit is 0 or 1, so a
  // two-state simulator always sees a known address.
  assign write_address_known = ((waddr_in ^ waddr_in) === 7'd0);
  assign read_address_known  = ((raddr_in ^ raddr_in) === 7'd0);

  // Write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && write_address_known) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0 && write_address_known) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < WORDS; i++) begin
        memory[i] <= (memory[i] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
    end
  end

  // Read port, output held while ren_in is low. A read of the word written
  // on the same edge returns the old contents.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && read_address_known) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
