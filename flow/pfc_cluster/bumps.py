# =============================================================================
# bumps.py
# Bump feed points of the cluster grid for sign-off
# =============================================================================
# usage: openroad -python bumps.py PDN_ODB OUTPUT_TOML

import sys

import odb

POINTS = (-6.0, 0.0, 6.0)
NETS = ("VDD", "VSS")


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # Three points along each bump pin, on its M9 strap
    sources = {net: [] for net in NETS}
    pins = {net: 0 for net in NETS}
    for net in NETS:
        for bterm in block.findNet(net).getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() != "M9":
                        sys.exit("bumps: %s pin on %s, not M9" % (net, box.getTechLayer().getName()))
                    pins[net] += 1
                    x = (box.xMin() + box.xMax()) / 2 / scale
                    y = (box.yMin() + box.yMax()) / 2 / scale
                    for offset in POINTS:
                        if box.yMin() / scale <= y + offset <= box.yMax() / scale:
                            sources[net].append((x, y + offset))
        if not sources[net]:
            sys.exit("bumps: no %s bump pins in %s" % (net, sys.argv[1]))

    with open(sys.argv[2], "w") as out:
        out.write("# " + "=" * 77 + "\n")
        out.write("# bumps.toml\n")
        out.write("# Cluster bump feed points, written by bumps.py\n")
        out.write("# " + "=" * 77 + "\n")
        out.write("# Three points along each of the %d VDD and %d VSS bump pins, which the\n"
                  % (pins["VDD"], pins["VSS"]))
        out.write("# grid stage puts on the M9 straps under each bump's pad.\n\n")
        out.write("[power]\n")
        for net in NETS:
            out.write("sources.%s = [\n" % net)
            for x, y in sorted(sources[net]):
                out.write('    ["M9", %.3f, %.3f],\n' % (x, y))
            out.write("]\n")
    print("bumps: %d VDD and %d VSS pins, %d and %d points"
          % (pins["VDD"], pins["VSS"], len(sources["VDD"]), len(sources["VSS"])))


main()
