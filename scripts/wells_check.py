# =============================================================================
# wells_check.py
# N-wells of a level's own rows against its tap cells
# =============================================================================
# usage: klayout -zz -r wells_check.py -rd gds=FILE -rd top=CELL [-rd block=CELL]
#
# Every merged n-well outside the hardened blocks (block, pfc_tile by
# default, whose own run checks its wells) must hold a tap cell. The n-well
# layer of the kit is 1/0.

import sys

import klayout.db as db


def fail(message):
    print("wells: FAIL, " + message)
    sys.exit(1)


gds_file = globals().get("gds")
top_name = globals().get("top")
block_name = globals().get("block", "pfc_tile")
if not gds_file or not top_name:
    fail("gds and top must be given")

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    fail("no cell %s in %s" % (top_name, gds_file))
nwell = layout.find_layer(1, 0)
if nwell is None:
    fail("no n-well layer 1/0 in %s" % gds_file)

# Areas of the blocks and of the tap cells, from the top cell's instances
blocks = db.Region()
taps = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = db.Box(instance.bbox())
    if name == block_name:
        blocks.insert(box)
    elif name.startswith("TAPCELL"):
        taps.insert(box)
if taps.is_empty():
    fail("no tap cells in %s" % top_name)

wells = db.Region(top.begin_shapes_rec(nwell))
wells.merge()
own = wells.outside(blocks)
untapped = own.not_interacting(taps)
scale = layout.dbu
print("wells: %d n-wells outside %d %s instances, %d tap cells, %d without a tap"
      % (own.count(), blocks.count(), block_name, taps.count(), untapped.count()))
for index, polygon in enumerate(untapped.each()):
    if index == 5:
        break
    box = polygon.bbox()
    print("wells: untapped n-well %.3f %.3f %.3f %.3f um"
          % (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
if untapped.count():
    fail("%d n-wells reach no tap" % untapped.count())
print("wells: PASS")
