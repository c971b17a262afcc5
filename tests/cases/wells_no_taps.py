# =============================================================================
# wells_no_taps.py
# A level's GDS with the tap cells of its east half removed
# =============================================================================
# usage: klayout -zz -r wells_no_taps.py -rd gds=IN -rd top=CELL -rd out=OUT

import klayout.db as db

layout = db.Layout()
layout.read(gds)
top_cell = layout.cell(top)
middle = top_cell.bbox().center().x
removed = 0
for instance in list(top_cell.each_inst()):
    if instance.cell.name.startswith("TAPCELL") and instance.bbox().left > middle:
        instance.delete()
        removed += 1
layout.write(out)
print("wells_no_taps: %d tap cells removed from the east half of %s" % (removed, top))
