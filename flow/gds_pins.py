import klayout.db as db

# Pin shapes of the top cell on met1 to met5 (datatype 16) are drawn again on datatype 20.
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1
layout.write(gds)
print(f"gds_pins: {copied} pin shapes drawn on datatype 20 in {top.name}")
