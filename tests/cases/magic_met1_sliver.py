import sys

import klayout.db as db

# A met1 line 0.10 um wide, under the 0.14 um minimum, in the die's south-west corner
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
met1 = layout.layer(68, 20)
top.shapes(met1).insert(db.DBox(5.0, 5.0, 5.1, 7.0))
layout.write(target)
