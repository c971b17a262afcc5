# =============================================================================
# pfc_tile.toml
# Sign-off configuration of the hardened tile
# =============================================================================

include = "signoff/pfc_tile.limits.toml"
design  = "designs/pfc_tile.json"

[files]
synth = "build/pfc_tile/1_synth.v"
odb   = "build/pfc_tile/8_final.odb"
gds   = "build/pfc_tile/final.gds"

# Memories of the rest of the cluster, which the bench simulates
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The tile's own bench reaches dispatch, reset and program-store timings
# that the cluster never produces
[[extra_bench]]
top      = "pfc_tile_tb"
files    = ["model/pfc_model_pkg.sv", "tb/pfc_tb_pkg.sv", "tb/pfc_tile_tb.sv"]
plusargs = ["+test=first_word", "+test=reset", "+test=back_to_back"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pfc_tile.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pfc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfc_tile.sdc"]

# Port budgets
# The data ports are registered on both sides of the boundary. The top's
# register and its wire to the pin take 600 ps of the 1,176 ps period, and
# the tile keeps the rest for its pin-to-register path.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 5.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan segment ends in a lock-up latch on the tile clock"
