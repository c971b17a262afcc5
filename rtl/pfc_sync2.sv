// =============================================================================
// pfc_sync2.sv
// Two-stage synchroniser
// =============================================================================

module pfc_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    q      <= meta_q;
  end

endmodule
