# deliberate test bug: one standard cell of the layout moves by a site, as a
# metal-only change must never do
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_fd_sc_hd__") and not any(kind in name for kind in ("fill", "tapvpwrvgnd", "decap")):
        instance.transform(db.Trans(db.Vector(int(round(0.46 / layout.dbu)), 0)))
        print(f"move_cell: {name} at {instance.bbox()} moved by 0.46 um")
        break
else:
    sys.exit(f"move_cell: no standard cell in {path}")

layout.write(path)
