# =============================================================================
# bumps.py
# Bump feed points of the cluster grid for sign-off
# =============================================================================
# usage: openroad -python bumps.py PDN_ODB OUTPUT_TOML

import sys

import odb

PAD = 16.0
POINTS = (-6.0, 0.0, 6.0)
NETS = ("VDD", "VSS")


def straps(block, net, layer, vertical):
    """Centre and extent of each strap of a net on a layer, in um."""
    scale = block.getDbUnitsPerMicron()
    found = {}
    for swire in block.findNet(net).getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != layer:
                continue
            if vertical:
                centre = (wire.xMin() + wire.xMax()) / 2 / scale
                span = (wire.yMin() / scale, wire.yMax() / scale)
            else:
                centre = (wire.yMin() + wire.yMax()) / 2 / scale
                span = (wire.xMin() / scale, wire.xMax() / scale)
            low, high = found.get(centre, span)
            found[centre] = (min(low, span[0]), max(high, span[1]))
    return found


def pairs(power, ground):
    """Bump lines: the midpoint of each VDD strap and the VSS strap beside it."""
    lines = []
    for centre in sorted(power):
        partner = min(ground, key=lambda other: abs(other - centre))
        lines.append(((centre + partner) / 2, centre, partner))
    return lines


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # TSV field, the placement blockage
    keep_out = [blockage.getBBox() for blockage in block.getBlockages()]
    if not keep_out:
        sys.exit("bumps: no placement blockage for the TSV field in " + sys.argv[1])

    columns = pairs(straps(block, "VDD", "M9", True), straps(block, "VSS", "M9", True))
    rows = pairs(straps(block, "VDD", "M8", False), straps(block, "VSS", "M8", False))
    if not columns or not rows:
        sys.exit("bumps: no M8 and M9 strap pairs in " + sys.argv[1])
    m9 = {net: straps(block, net, "M9", True) for net in NETS}

    sources = {net: [] for net in NETS}
    skipped = []
    for i, (x, vdd_x, vss_x) in enumerate(columns):
        for j, (y, _, _) in enumerate(rows):
            pad = [(x - PAD / 2) * scale, (y - PAD / 2) * scale,
                   (x + PAD / 2) * scale, (y + PAD / 2) * scale]
            if any(pad[0] < box.xMax() and pad[2] > box.xMin() and
                   pad[1] < box.yMax() and pad[3] > box.yMin() for box in keep_out):
                skipped.append((x, y))
                continue
            net = NETS[(i + j) % 2]
            strap_x = vdd_x if net == "VDD" else vss_x
            low, high = m9[net][strap_x]
            for offset in POINTS:
                if low <= y + offset <= high:
                    sources[net].append((strap_x, y + offset))

    with open(sys.argv[2], "w") as out:
        out.write("# " + "=" * 77 + "\n")
        out.write("# bumps.toml\n")
        out.write("# Cluster bump feed points, written by bumps.py\n")
        out.write("# " + "=" * 77 + "\n")
        out.write("# %d bump columns and %d rows at a %.3f um pitch, less %d site%s over\n"
                  % (len(columns), len(rows), columns[1][0] - columns[0][0], len(skipped),
                     "" if len(skipped) == 1 else "s"))
        out.write("# the TSV field. Each point lies on the M9 strap of its bump's net,\n")
        out.write("# under the %.0f um pad.\n\n" % PAD)
        out.write("[power]\n")
        for net in NETS:
            out.write("sources.%s = [\n" % net)
            for x, y in sources[net]:
                out.write('    ["M9", %.3f, %.3f],\n' % (x, y))
            out.write("]\n")
    print("bumps: %d columns, %d rows, skipped %s, %d VDD and %d VSS points"
          % (len(columns), len(rows), skipped, len(sources["VDD"]), len(sources["VSS"])))


main()
