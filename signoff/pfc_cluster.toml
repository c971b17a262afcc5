# =============================================================================
# pfc_cluster.toml
# Sign-off configuration of the cluster top level
# =============================================================================

include = "signoff/pfc_cluster.limits.toml"
design  = "designs/pfc_cluster.json"

[files]
synth = "build/pfc_cluster/1_synth.v"
odb   = "build/pfc_cluster/final.odb"
gds   = "build/pfc_cluster/final.gds"

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]
