#!/usr/bin/env python3
"""Writes a GDS whose M2 and M3 gaps flow/spacing.drc must judge (make check-spacing-fails).

Each bad gap lies at a short edge, or between two line ends, 10 to 12 nm wide; each good
one is exactly 18 nm wide and must give no marker. Expected markers (centres, um):
M2.S.1 at (0.515, 0.024) and (3.505, 0.009); M3.S.1 at (5.024, 0.515).
"""
import sys

import klayout.db as db

M2, M3 = (20, 0), (30, 0)
# (layer, left, bottom, right, top) in um
SHAPES = [
    # M2: a long wire; a 30 nm piece 12 nm above it (bad, its facing edge is short);
    # a long wire 18 nm above it and a 30 nm piece 18 nm below it (good)
    (M2, 0.000, 0.000, 2.000, 0.018),
    (M2, 0.500, 0.030, 0.530, 0.048),
    (M2, 1.000, 0.036, 2.000, 0.054),
    (M2, 0.200, -0.036, 0.230, -0.018),
    # M2: two line ends 10 nm apart (bad)
    (M2, 3.000, 0.000, 3.500, 0.018),
    (M2, 3.510, 0.000, 4.000, 0.018),
    # M3: the first case turned upright: a 30 nm piece 12 nm beside a long wire (bad)
    # and a long wire 18 nm beside it (good)
    (M3, 5.000, 0.000, 5.018, 2.000),
    (M3, 5.030, 0.500, 5.048, 0.530),
    (M3, 5.036, 1.000, 5.054, 2.000),
]

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("hlu")
for (layer, datatype), *box in SHAPES:
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
layout.write(sys.argv[1])
print(f"spacing_short_edges: {len(SHAPES)} shapes in {sys.argv[1]}")
