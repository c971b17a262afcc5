// =============================================================================
// pfc_test_clkgen.sv
// Case: phase counter held at phase 1
// =============================================================================

module pfc_test_clkgen #(
  localparam int PHASES = 4
) (
  input  logic              test_clk,
  input  logic              scan_en,
  output logic [PHASES-1:0] shift_ph
);

  // One-hot phase counter. Holding it at phase 0 while scan_en is low makes
  // every shift burst start with phase 0 and gives the counter a known state.
  logic [PHASES-1:0] phase_q;
  logic [PHASES-1:0] phase_enable;

  always_ff @(posedge test_clk) begin
    if (!scan_en) begin
      phase_q <= PHASES'(2);
    end else begin
      phase_q <= {phase_q[PHASES-2:0], phase_q[PHASES-1]};
    end
  end

  // scan_en in the enables keeps runt pulses off the muxes
  assign phase_enable = phase_q & {PHASES{scan_en}};

  // Phase gates
  pfc_clock_gate u_phase_gate [PHASES-1:0] (
    .clk         (test_clk),
    .enable      (phase_enable),
    .test_enable (1'b0),
    .gclk        (shift_ph)
  );

endmodule
