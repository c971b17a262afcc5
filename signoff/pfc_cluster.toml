# =============================================================================
# pfc_cluster.toml
# Sign-off configuration of the cluster top level
# =============================================================================

include = ["signoff/pfc_cluster.limits.toml", "flow/pfc_cluster/bumps.toml"]
design  = "designs/pfc_cluster.json"

[files]
synth = "build/pfc_cluster/1_synth.v"
odb   = "build/pfc_cluster/4_place.odb"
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
lef   = "build/pfc_tile/views/pfc_tile.lef"
gds   = "build/pfc_tile/final.gds"
lib   = { slow = "build/pfc_tile/views/pfc_tile_SS.lib", fast = "build/pfc_tile/views/pfc_tile_FF.lib" }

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
