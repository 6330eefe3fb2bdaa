#!/usr/bin/env python3
import sys

import klayout.db as db

# Adds one square on M8 (80/0) to the top cell of a GDS, in place.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.cell("hlu")
if top is None:
    sys.exit(f"gds_shape_on_m8: no cell hlu in {path}")
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 400, 400))
layout.write(path)
print(f"gds_shape_on_m8: one M8 square added to {path}")
