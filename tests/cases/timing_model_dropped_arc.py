#!/usr/bin/env python3
import re
import sys

# Copies a timing model with the first timing group of upd_done taken out, so that a
# comparison against the original finds an arc in one model only.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'pin\("upd_done"\)\s*\{', text)
if not pin:
    sys.exit(f"timing_model_dropped_arc: no pin upd_done in {source}")
start = text.find("timing()", pin.end())
if start < 0:
    sys.exit(f"timing_model_dropped_arc: no timing group on upd_done in {source}")
depth = 0
end = text.index("{", start)
while True:
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
open(target, "w").write(text[:start] + text[end + 1:])
print(f"timing_model_dropped_arc: first timing group of upd_done taken out in {target}")
