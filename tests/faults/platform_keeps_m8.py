#!/usr/bin/env python3
import sys

# Puts an M8 routing layer back into a derived technology LEF, in place.
path = sys.argv[1]
text = open(path).read()
if "END LIBRARY" not in text:
    sys.exit(f"platform_keeps_m8: no END LIBRARY in {path}")
layer = "LAYER M8\n  TYPE ROUTING ;\n  DIRECTION HORIZONTAL ;\n  PITCH 0.08 ;\n  WIDTH 0.032 ;\nEND M8\n\n"
open(path, "w").write(text.replace("END LIBRARY", layer + "END LIBRARY", 1))
print(f"platform_keeps_m8: M8 added to {path}")
