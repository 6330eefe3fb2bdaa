#!/usr/bin/env python3
"""Liberty of the spare masters alone, cut from the kit's files, for ABC."""
import argparse
import re
from pathlib import Path


def cell_groups(text):
    """{cell name: its group's text}, by matching braces."""
    groups = {}
    for found in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups[found.group(1)] = text[found.start():index + 1]
                    break
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = None
    found = {}
    for path in args.liberty:
        text = Path(path).read_text(errors="replace")
        groups = cell_groups(text)
        for cell in args.cells:
            if cell in groups and cell not in found:
                found[cell] = groups[cell]
                if header is None:
                    header = text[:re.search(r"^\s*cell\s*\(", text, re.M).start()]
    missing = [cell for cell in args.cells if cell not in found]
    if missing:
        raise SystemExit(f"spare_liberty: FAIL no Liberty for {' '.join(missing)}")
    header = re.sub(r"^\s*library\s*\(\s*([^)]*)\)", "library (eco_spares)", header, count=1, flags=re.M)
    body = "\n".join(found[cell] for cell in args.cells)
    Path(args.out).write_text(header + body + "\n}\n")
    print(f"spare_liberty: {len(found)} cells in {args.out}")


if __name__ == "__main__":
    main()
