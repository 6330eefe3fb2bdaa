#!/usr/bin/env python3
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("hlu")
# one square on M1, M8 and V7
for layer in [(19, 0), (80, 0), (75, 0)]:
    index = layout.layer(*layer)
    top.shapes(index).insert(db.Box(0, 0, 400, 400))
layout.write(sys.argv[1])
