# =============================================================================
# ir_png.py
# Static drop map of one supply net from a voltage file
# =============================================================================
# usage: ir_png.py VOLTAGE_CSV SUPPLY_V PNG [PIXELS_PER_UM]
# The voltage file is the solver's (instance, terminal, layer, x, y,
# voltage). Each pixel shows the worst drop of the terminals under it, from
# blue (none) to red (the net's worst); grey is no terminal. The worst drop
# and its place are printed.

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_png import write_png  # noqa: E402

USAGE = "usage: ir_png.py VOLTAGE_CSV SUPPLY_V PNG [PIXELS_PER_UM]"


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    if fraction < 0.5:
        return (0, int(510 * fraction), int(255 * (1 - 2 * fraction)))
    return (int(510 * (fraction - 0.5)), int(255 * (2 - 2 * fraction)), 0)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(USAGE)
    supply = float(sys.argv[2])
    scale = float(sys.argv[4]) if len(sys.argv) == 5 else 2.0
    points = []
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if voltage > supply / 2 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        sys.exit("ir_png: no terminals in " + sys.argv[1])
    width = int(max(p[0] for p in points) * scale) + 2
    height = int(max(p[1] for p in points) * scale) + 2
    worst = max(points, key=lambda p: p[2])
    grid = [[-1.0] * width for _ in range(height)]
    for x, y, drop, _ in points:
        column, row = int(x * scale), height - 1 - int(y * scale)
        grid[row][column] = max(grid[row][column], drop)
    pixels = []
    for line in grid:
        pixels.append([channel for drop in line
                       for channel in ((200, 200, 200) if drop < 0 else colour(drop / worst[2]))])
    write_png(sys.argv[3], width, height, pixels)
    print("ir_png: worst drop %.2f mV (%.3f%% of %.2f V) at %s (%.1f, %.1f) um, %d terminals"
          % (worst[2] * 1e3, 100 * worst[2] / supply, supply, worst[3], worst[0], worst[1], len(points)))


main()
