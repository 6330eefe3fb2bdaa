#!/usr/bin/env python3
import sys

# Appends a comment line to a hand-off file after its manifest was written.
path = sys.argv[1]
with open(path, "a") as stream:
    stream.write("# changed after the manifest\n")
print(f"change_view: {path} changed")
