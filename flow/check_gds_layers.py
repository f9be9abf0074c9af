#!/usr/bin/env python3
"""Check that a GDS holds shapes only on layers that the kit defines.

Usage: check_gds_layers.py LAYER_TABLE.lyp FILE.gds [FILE.gds ...]

The kit's KLayout layer table names every layer and datatype of the process ("met1.drawing - 68/20").
This check reads that table and each GDS (with the klayout module), counts the shapes of every layer
and datatype over all cells, and fails on any layer that the table does not hold, with its shape
count and the cells that carry it. A GDS whose layers cannot be read fails as well.
"""
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("gds_layers: FAIL the klayout module cannot be imported")
    sys.exit(1)


def kit_layers(table):
    layers = {}
    with open(table) as f:
        for line in f:
            m = re.search(r"<name>\s*(\S+)\s*-\s*(\d+)/(\d+)\s*</name>", line)
            if m:
                layers[(int(m[2]), int(m[3]))] = m[1]
    return layers


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    known = kit_layers(sys.argv[1])
    if len(known) < 100:
        print(f"gds_layers: FAIL only {len(known)} layers read from {sys.argv[1]}")
        return 1
    failed = False
    for path in sys.argv[2:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:  # a file that cannot be read is a failure
            print(f"gds_layers: FAIL {path} cannot be read: {error}")
            failed = True
            continue
        used = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            shapes, cells = 0, []
            for cell in layout.each_cell():
                count = cell.shapes(index).size()
                if count:
                    shapes += count
                    cells.append(cell.name)
            if not shapes:
                continue
            used += 1
            if key not in known:
                failed = True
                print(f"gds_layers: FAIL {path}: {shapes} shapes on {key[0]}/{key[1]}, a layer that the kit does not define, in {', '.join(sorted(cells)[:3])}{' and more' if len(cells) > 3 else ''}")
        print(f"gds_layers: {path}: {used} layers with shapes, checked against {len(known)} layers of the kit")
    if not failed:
        print("gds_layers: PASS every shape is on a layer of the kit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
