"""Cells that an ECO layout has and its start layout had not, for the run record's picture.

usage: marked.py START.def ECO.def OUT.txt

Reads the COMPONENTS of both DEF files and writes one line per new cell, its
name and master, fillers left out. Stops with an error if either file has no
COMPONENTS section or no new cell is found.
"""
import re
import sys

FILLER = re.compile(r"^(FILLCELL_|FILLER|ECO[0-9A-Z_]*_FILLER_)")


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    sys.exit(f"feco_marked: {path} has no complete COMPONENTS section")


def main():
    start_def, eco_def, out = sys.argv[1:4]
    start = components(start_def)
    eco = components(eco_def)
    new = sorted(name for name in eco
                 if name not in start and not FILLER.search(name)
                 and not eco[name].startswith(("FILLER", "DECAP", "TAPCELL")))
    if not new:
        sys.exit("feco_marked: no new cell found")
    with open(out, "w") as stream:
        for name in new:
            stream.write(f"{name} {eco[name]}\n")
    print(f"feco_marked: {len(new)} new cells of {len(eco)} in {out}")


main()
