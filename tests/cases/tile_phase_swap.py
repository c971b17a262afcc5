#!/usr/bin/env python3
# =============================================================================
# tile_phase_swap.py
# Cluster netlist with tiles 1 and 2 on each other's phase
# =============================================================================

import re
import sys

# The shift inputs (B1) of the clock muxes of tiles 1 and 2 exchange their
# nets, as tests/cases/tile_phase_swap/rtl/pfc_cluster.sv does in the RTL.
# Both the synthesised and the final netlist name the muxes as the RTL does.
if len(sys.argv) != 3:
    sys.exit("usage: tile_phase_swap.py NETLIST OUT")

text = open(sys.argv[1]).read()
pins = []
for tile in (1, 2):
    header = re.search(r"AO22x2_ASAP7_75t_\w+\s+\\u_tile_clock_mux\[%d\]\.u_mux\s+\(" % tile, text)
    if not header:
        sys.exit(f"tile_phase_swap: no clock mux of tile {tile} in {sys.argv[1]}")
    pin = re.compile(r"\.B1\(\s*([^()]*?)\s*\)").search(text, header.end())
    if not pin or text.find(");", header.end()) < pin.start():
        sys.exit(f"tile_phase_swap: no B1 pin on the clock mux of tile {tile}")
    pins.append(pin)

first, second = pins
if first.group(1) == second.group(1):
    sys.exit("tile_phase_swap: both muxes already share one phase net")
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(sys.argv[2], "w").write(text)
print(f"tile_phase_swap: tile 1 takes {second.group(1)}, tile 2 takes {first.group(1)}, in {sys.argv[2]}")
