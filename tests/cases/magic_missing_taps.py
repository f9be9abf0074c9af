import sys

import klayout.db as db

# The tap cells within 30 um of the line between the third and fourth tiles of a row are removed over
# 60 um of the band, so cells on both sides of the line lie farther than 15 um from any tap
TILE = 200.0
source, target, bottom = sys.argv[1], sys.argv[2], float(sys.argv[3])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.dbbox()
edge = die.left + 3 * TILE
window = db.DBox(edge - 30.0, bottom, edge + 30.0, bottom + 60.0)
removed = 0
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sky130_fd_sc_hd__tapvpwrvgnd") and window.contains(instance.dbbox().center()):
        instance.delete()
        removed += 1
print(f"magic_missing_taps: {removed} tap cells removed from x {window.left:.2f} to {window.right:.2f}, y {window.bottom:.2f} to {window.top:.2f}")
if not removed:
    sys.exit("magic_missing_taps: no tap cell in the window")
layout.write(target)
