# =============================================================================
# pfc_cluster.toml
# Sign-off configuration of the cluster top level
# =============================================================================

include = ["signoff/pfc_cluster.limits.toml", "flow/pfc_cluster/bumps.toml"]
design  = "designs/pfc_cluster.json"

# The top holds eight tiles and twelve memories: every tool gets three times
# its usual time
patience = 3

# The routed tile's views and the cluster's final database; CI gives the
# placed tile's views, and a run on an earlier stage names its database
[vars]
tile_views  = "build/pfc_tile/views"
cluster_odb = "build/pfc_cluster/8_final.odb"

[files]
synth = "build/pfc_cluster/1_synth.v"
odb   = "$cluster_odb"
gds   = "build/pfc_cluster/final.gds"

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "pfc_tile"
lef   = "$tile_views/pfc_tile.lef"
gds   = "build/pfc_tile/final.gds"
lib   = { slow = "$tile_views/pfc_tile_SS.lib", typical = "$tile_views/pfc_tile_TT.lib", fast = "$tile_views/pfc_tile_FF.lib" }

# The shift run again with probes on the clock pins of the tiles and
# memories, which the bench itself may not hold, since it must not reach
# inside the design
[[extra_bench]]
top      = "pfc_cluster_tb"
files    = ["model/pfc_model_pkg.sv", "tb/pfc_tb_pkg.sv", "tb/pfc_cluster_tb.sv", "tb/pfc_clock_probes.sv"]
plusargs = ["+test=registers,shift"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pfc_cluster_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pfc_cluster_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfc_cluster_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, "pfc_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis; the synthesised netlist ties each tile's scan inputs low, and with scan_en low a tile's flops ignore them (the tile's own comparison holds scan_en low)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lock-up latch on shift_ph0 at its scan_out"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and the two low byte-address bits are ignored (Topsail-PFC Interface Specification, section 1.4)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every response is OKAY or SLVERR, whose low bit is 0 (Topsail-PFC Interface Specification, section 1.4); each bit has its own tie at its pin"

# Crossings
# Each reset passes a two-stage synchroniser, the control one on the gated
# control clock, which the check counts to core_clk.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
to     = ["u_core_rst_sync.meta_q", "u_ctrl_rst_sync.meta_q"]
reason = "each reset is released through its own two-stage synchroniser"

# Scan ports
# They carry data in shift alone. In func they keep half a core cycle, in
# the test modes half the 10 ns phase period, as the SDC of each mode sets.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["capture", "shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Enable of the control clock gate, from a core_clk register of the chip
# clock generator (Topsail-PFC Integration Notes, section 3.3); it is held low
# in shift
[[timing.port]]
name      = "ctrl_clk_en"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Port budgets in the test modes
# The functional budgets are kept in capture and shift, where the ports run
# at the tester's slower clocks, so the SDC of every mode states one figure.

[[timing.port]]
name      = "s_axis_*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_verdict_*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "s_axil_*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
