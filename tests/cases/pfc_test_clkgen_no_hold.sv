// =============================================================================
// pfc_test_clkgen_no_hold.sv
// Phase generator without a start state (finding R10)
// =============================================================================

module pfc_test_clkgen #(
  localparam int PHASES = 4
) (
  input  logic              test_clk,
  input  logic              scan_en,
  output logic [PHASES-1:0] shift_ph
);

  // The counter only rotates, so it keeps whatever state it powered up in
  logic [PHASES-1:0] phase_q;
  logic [PHASES-1:0] phase_enable;

  always_ff @(posedge test_clk) begin
    phase_q <= {phase_q[PHASES-2:0], phase_q[PHASES-1]};
  end

  assign phase_enable = phase_q & {PHASES{scan_en}};

  pfc_clock_gate u_phase_gate [PHASES-1:0] (
    .clk         (test_clk),
    .enable      (phase_enable),
    .test_enable (1'b0),
    .gclk        (shift_ph)
  );

endmodule
