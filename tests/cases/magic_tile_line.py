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
# Metal fill within 3 um of the line is removed, so that the line stands alone and gives only its
# width marker (the fill is read by Magic since it streams to the kit's fill layers)
clear = db.DBox(edge - 3.0, die.bottom + 2.0, edge + 3.0, die.bottom + 10.0)
removed = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 28:
        continue
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        doomed = list(shapes.each_touching(clear.to_itype(layout.dbu)))
        for shape in doomed:
            shapes.erase(shape)
        removed += len(doomed)
top.shapes(met1).insert(db.DBox(edge - 0.05, die.bottom + 5.0, edge + 0.05, die.bottom + 7.0))
print(f"magic_tile_line: {removed} fill shapes removed near the line; met1 line at x {edge - 0.05:.3f} to {edge + 0.05:.3f}, y {die.bottom + 5.0:.3f} to {die.bottom + 7.0:.3f}")
layout.write(target)
