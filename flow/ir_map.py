#!/usr/bin/env python3
import csv
import sys

path, net, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])

points = []
with open(path) as stream:
    for row in csv.DictReader(stream):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = supply - volts if net == "VDD" else volts
        points.append((x, y, 1000.0 * drop, row["Instance"]))
if not points:
    sys.exit(f"ir_map: no voltages in {path}")

# worst drop by region: the thirds of the width against the macro rows and the strip
width = max(p[0] for p in points)
height = max(p[1] for p in points)
columns = ("west", "band", "east")
rows = ("north", "strip", "south")
worst = {}
for x, y, drop, name in points:
    column = columns[min(2, int(3 * x / width))]
    row = "north" if y > height - 84.0 else "south" if y < 84.0 else "strip"
    if drop > worst.get((row, column), (-1e9,))[0]:
        worst[(row, column)] = (drop, x, y, name)

print(f"ir_map: {net} worst drop in mV by region")
print(f"{'':8}" + "".join(f"{c:>10}" for c in columns))
for row in rows:
    print(f"{row:8}" + "".join(f"{worst[(row, c)][0]:10.1f}" if (row, c) in worst else f"{'-':>10}"
                               for c in columns))
x, y, drop, name = max(points, key=lambda p: p[2])
print(f"ir_map: {net} worst {drop:.2f} mV at ({x:.1f}, {y:.1f}) um, {name}")
