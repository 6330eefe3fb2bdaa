#!/usr/bin/env python3
import re
import sys

# Moves the first VDD pin shape of an abstract 1 um east, off its feed point.
path = sys.argv[1]
text = open(path).read()
pin = re.search(r"PIN VDD\b.*?END VDD", text, re.S)
if not pin:
    sys.exit(f"move_supply_pin: no PIN VDD in {path}")
rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", pin.group(0))
if not rect:
    sys.exit(f"move_supply_pin: PIN VDD has no RECT in {path}")
x_low, y_low, x_high, y_high = (float(value) for value in rect.groups())
moved = f"RECT  {x_low + 1:.3f} {y_low:.3f} {x_high + 1:.3f} {y_high:.3f}"
start = pin.start() + rect.start()
text = text[:start] + moved + text[pin.start() + rect.end():]
open(path, "w").write(text)
print(f"move_supply_pin: VDD {rect.group(0)} -> {moved}")
