import sys

import klayout.db as db

source, output = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# one square micron of active area at the middle of the die
centre = top.dbbox().center()
top.shapes(layout.layer(11, 0)).insert(db.DBox(centre.x, centre.y, centre.x + 1, centre.y + 1))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"wrote {output}: active box at {centre.x:.3f} {centre.y:.3f} in {top.name}")
