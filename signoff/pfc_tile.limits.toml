# Topsail-PFC tile (hardened partition): the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                       # twice the tile's estimate of 26,000

[limits]
ir_drop_pct = 0.48                  # tile share 0.6% at 1.25x workload power, held at 1.0x

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks, by mode; the first entry that matches a key binds
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: the placed logic (4,086 um2 with scan flip-flops) at
# 58% utilization, 2:1, with the 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 7450
