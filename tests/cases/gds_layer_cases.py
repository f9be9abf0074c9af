#!/usr/bin/env python3
"""Inputs for the self-test of the GDS layer check, written from a final GDS.

Usage: gds_layer_cases.py IN.gds BAD.gds GOOD.gds

BAD.gds is IN.gds with one box added on 14/0 and one on 68/28 in the top cell: layers that the kit
does not define, where the flow's stream-out put the placement blockages and the met1 fill (F73).
GOOD.gds is IN.gds with the fill moved from 68/28 to 72/28 to the kit's fill layers (36/28, 41/28,
34/28, 51/28, 59/28) and the shapes on 14/0 removed: the form that the planned fix writes.
"""
import sys

import klayout.db as db

source, bad, good = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for layer, datatype in ((14, 0), (68, 28)):
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 2000, 2000))
layout.write(bad)

layout = db.Layout()
layout.read(source)
kit_fill = {68: 36, 69: 41, 70: 34, 71: 51, 72: 59}
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 28 and info.layer in kit_fill:
        target = layout.layer(kit_fill[info.layer], 28)
        for cell in layout.each_cell():
            cell.shapes(target).insert(cell.shapes(index))
            cell.shapes(index).clear()
    elif (info.layer, info.datatype) == (14, 0):
        for cell in layout.each_cell():
            cell.shapes(index).clear()
layout.write(good)
print(f"gds_layer_cases: wrote {bad} and {good}")
