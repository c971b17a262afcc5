// =============================================================================
// phases.vh
// Shift phase clocks of a flat cluster netlist
// =============================================================================
wire [3:0] phase_clocks = {dut.\u_test_clkgen.u_phase_gate[3].u_icg .GCLK,
                           dut.\u_test_clkgen.u_phase_gate[2].u_icg .GCLK,
                           dut.\u_test_clkgen.u_phase_gate[1].u_icg .GCLK,
                           dut.\u_test_clkgen.u_phase_gate[0].u_icg .GCLK};
