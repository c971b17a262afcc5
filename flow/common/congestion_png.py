# =============================================================================
# congestion_png.py
# Global-route overflow map of a placed level, or rule-marker map of a
# routed one
# =============================================================================
# usage: congestion_png.py DEF LEF[,LEF...] CONGESTION_REPORT PNG [PIXELS_PER_UM]
# Draws the macros of the DEF as grey outlines, with their sizes from the
# LEFs, and every box of the report in red, darker where boxes stack: the
# overflow windows of the global router's congestion report, or the markers
# of the detailed router's rule report, which writes its boxes the same way.

import re
import struct
import sys
import zlib

USAGE = "usage: congestion_png.py DEF LEF[,LEF...] CONGESTION_REPORT PNG [PIXELS_PER_UM]"


def read_sizes(paths):
    sizes = {}
    for path in paths.split(","):
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        macros.append((master, int(x) / units, int(y) / units))
    return die, macros


def read_overflow(path):
    boxes = []
    for x0, y0, x1, y1 in re.findall(
            r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)", open(path).read()):
        boxes.append((float(x0), float(y0), float(x1), float(y1)))
    if not boxes:
        sys.exit("congestion_png: no overflow window in " + path)
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(USAGE)
    def_path, lef_paths, report_path, png_path = sys.argv[1:5]
    scale = float(sys.argv[5]) if len(sys.argv) == 6 else 2.0

    die, placed = read_def(def_path)
    sizes = read_sizes(lef_paths)
    boxes = read_overflow(report_path)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1

    # Overflow windows stacked per pixel
    count = [[0] * width for _ in range(height)]
    for x0, y0, x1, y1 in boxes:
        for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            row = count[height - 1 - py]
            for px in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                row[px] += 1
    peak = max(max(row) for row in count)

    pixels = []
    for row in count:
        line = []
        for value in row:
            shade = int(200 * (1 - value / peak)) if value else 255
            line += [255, shade, shade]
        pixels.append(line)

    # Macro outlines
    macros = 0
    for master, x, y in placed:
        if master not in sizes:
            continue
        size_x, size_y = sizes[master]
        draw_box(pixels, width, height, scale, x, y, x + size_x, y + size_y)
        macros += 1
    if not macros:
        sys.exit("congestion_png: no macro of the LEFs is placed in " + def_path)

    write_png(png_path, width, height, pixels)
    print("congestion_png: %d windows, at most %d on one pixel, %d macros, %s"
          % (len(boxes), peak, macros, png_path))


def draw_box(pixels, width, height, scale, x0, y0, x1, y1):
    left, right = int(x0 * scale), min(width - 1, int(x1 * scale))
    bottom, top = int(y0 * scale), min(height - 1, int(y1 * scale))
    for px in range(left, right + 1):
        for py in (bottom, top):
            pixels[height - 1 - py][3 * px:3 * px + 3] = [110, 110, 110]
    for py in range(bottom, top + 1):
        for px in (left, right):
            pixels[height - 1 - py][3 * px:3 * px + 3] = [110, 110, 110]


if __name__ == "__main__":
    main()
