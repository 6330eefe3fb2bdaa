#!/usr/bin/env python3
import re
import sys

# Copies a timing model with the rise hold arc of lk0_key[0] moved 2 ps later, a change
# smaller than any stale view gives and twice the check's tolerance.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'pin\("lk0_key\[0\]"\)\s*\{', text)
if not pin:
    sys.exit(f"timing_model_altered_arc: no pin lk0_key[0] in {source}")
hold = re.compile(r'(timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\))')
found = hold.search(text, pin.end())
if not found:
    sys.exit(f"timing_model_altered_arc: no rise hold arc on lk0_key[0] in {source}")
value = float(found.group(2))
text = text[:found.start(2)] + f"{value + 2.0:.5f}" + text[found.end(2):]
open(target, "w").write(text)
print(f"timing_model_altered_arc: lk0_key[0] rise hold {value:.5f} -> {value + 2.0:.5f} ps in {target}")
