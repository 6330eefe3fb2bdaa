#!/usr/bin/env python3
"""Writes the except list of the [frozen] table in signoff/hlu_eco1.toml.

The list is taken from the ECO's own reports: the 1.0 gates that the import swept
(eco1_swept.txt) and the new flops, which are new sinks of the clock tree
(eco1_added.txt). The placement check does not count fillers, so the 1.0 fillers under
ECO cells (eco1_fillers_removed.txt) are not listed. The list replaces the lines
between the two marker comments of the configuration.
"""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# except list: written by flow/eco1_frozen.py from the ECO's reports; do not edit"
END = "# end of the except list"


def names(path, keep=lambda fields: True):
    result = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and keep(fields):
            result.append(fields[0].replace("\\", ""))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    args = parser.parse_args()

    swept = names(args.reports / "eco1_swept.txt")
    flops = names(args.reports / "eco1_added.txt", lambda fields: fields[1].startswith("SDFH"))
    entries = [("cells swept by the import", swept), ("new flops on the clock tree", flops)]

    lines = [BEGIN, "except = ["]
    for label, group in entries:
        lines.append(f"  # {label}: {len(group)}")
        lines.extend(f'  "{name}",' for name in group)
    lines.append("]")
    lines.append(END)

    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"eco1_frozen: FAIL no except markers in {args.config}")
    args.config.write_text(pattern.sub(lambda match: "\n".join(lines), text))
    print(f"eco1_frozen: {len(swept)} swept cells and {len(flops)} flops in {args.config}")


if __name__ == "__main__":
    main()
