// =============================================================================
// pfc_clock_probes.sv
// Clock pin probes of the tiles and memories
// =============================================================================

module pfc_clock_probe (
  input logic clock
);

  import pfc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  int index;

  initial index = clock_probe_add($sformatf("%m"));

  always @(posedge clock) clock_probe_edge(index, $realtime);

endmodule

// The tiles and memories keep their module names in every netlist
bind pfc_tile           pfc_clock_probe u_clock_probe (.clock (clk));
bind fakeregfile_128x64 pfc_clock_probe u_write_clock_probe (.clock (wclk));
bind fakeregfile_128x64 pfc_clock_probe u_read_clock_probe (.clock (rclk));
bind fakeram_256x64     pfc_clock_probe u_clock_probe (.clock (clk));
