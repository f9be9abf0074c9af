import sys

import klayout.db as db

# A met1 line 0.10 um wide and 2 um long, centred on the line between the first two tiles of the
# south row, in the empty channel below the south-west macro
TILE = 200.0
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.dbbox()
edge = die.left + TILE
met1 = layout.layer(68, 20)
top.shapes(met1).insert(db.DBox(edge - 0.05, die.bottom + 5.0, edge + 0.05, die.bottom + 7.0))
print(f"magic_tile_line: met1 line at x {edge - 0.05:.3f} to {edge + 0.05:.3f}, y {die.bottom + 5.0:.3f} to {die.bottom + 7.0:.3f}")
layout.write(target)
