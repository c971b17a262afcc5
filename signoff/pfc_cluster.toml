# =============================================================================
# pfc_cluster.toml
# Sign-off configuration of the cluster top level
# =============================================================================

include = ["signoff/pfc_cluster.limits.toml", "flow/pfc_cluster/bumps.toml"]
design  = "designs/pfc_cluster.json"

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lock-up latch on shift_ph0 at its scan_out"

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
