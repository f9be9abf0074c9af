import sys

import klayout.db as db

# Two streams of one layout must share the top cell, its instances and its own shapes. Cells below
# the top may differ only where their names start with the given prefix (the standard cells).
prefix = globals().get("cells", "sky130_fd_sc_hd__")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_names(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def instances(cell):
    layout = cell.layout()
    placed = []
    for instance in cell.each_inst():
        array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
        placed.append(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}{array}")
    return sorted(placed)


def texts(cell, layer):
    return sorted(str(shape.text) for shape in cell.shapes(layer).each(db.Shapes.STexts))


# Shapes on each layer are compared as merged regions, with their counts and labels.
def shape_faults(name, cells, layers, hierarchical):
    faults = []
    for key in sorted(set(layers[0]) | set(layers[1])):
        sides = []
        for cell, found in zip(cells, layers):
            if key not in found:
                sides.append((db.Region(), 0, []))
                continue
            shapes = db.Region(cell.begin_shapes_rec(found[key])) if hierarchical else db.Region(cell.shapes(found[key]))
            sides.append((shapes, cell.shapes(found[key]).size(), texts(cell, found[key])))
        if not (sides[0][0] ^ sides[1][0]).is_empty():
            faults.append(f"{name}: layer {key[0]}/{key[1]} has other shapes")
        elif not hierarchical and sides[0][1] != sides[1][1]:
            faults.append(f"{name}: layer {key[0]}/{key[1]} holds {sides[0][1]} shapes before and {sides[1][1]} after")
        if sides[0][2] != sides[1][2]:
            faults.append(f"{name}: layer {key[0]}/{key[1]} has other labels")
    return faults


layouts = [read(before), read(after)]
layers = [layer_names(layout) for layout in layouts]
tops = [layout.top_cell() for layout in layouts]
faults = []

# TOP CELL
if tops[0].name != tops[1].name:
    faults.append(f"top cell {tops[0].name} before and {tops[1].name} after")
if instances(tops[0]) != instances(tops[1]):
    faults.append(f"{tops[1].name}: the instances differ")
faults += shape_faults(tops[1].name, tops, layers, False)

# CELLS BELOW THE TOP
names = [{layout.cell(index).name for index in top.called_cells()} for layout, top in zip(layouts, tops)]
for name in sorted(names[0] ^ names[1]):
    faults.append(f"cell {name} is in one stream only")
changed = []
for name in sorted(names[0] & names[1]):
    cells = [layout.cell(name) for layout in layouts]
    found = shape_faults(name, cells, layers, True)
    if found and name.startswith(prefix):
        changed.append(name)
    else:
        faults += found

print(f"gds_compare: {len(names[1])} cells below {tops[1].name}, {len(instances(tops[1]))} instances in it")
print(f"gds_compare: {len(changed)} cells with other layouts: {' '.join(changed)}")
for fault in faults:
    print(f"FAIL gds_compare: {fault}")
sys.exit(1 if faults else 0)
