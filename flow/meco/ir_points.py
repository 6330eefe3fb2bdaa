#!/usr/bin/env python3
"""Static drop at tap 3's point and at the used spares, before and after an ECO.

Reads the voltage files that sign-off's ir check leaves (NET.voltage.csv, NET.log) for
the frozen layout and for the ECO layout. Tap 3's point is the worst of the terminals
of its four tap buffers (clkbuf_tap_3_*), which lie beside the counter spares.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


def supply(log):
    found = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text(), re.M) if log.is_file() else None
    if not found:
        sys.exit(f"ir_points: FAIL no supply voltage in {log}")
    return float(found.group(1))


def drops(folder, net, names):
    """(worst drop in mV overall, {group: worst drop in mV})."""
    path = Path(folder) / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"ir_points: FAIL {path} is missing")
    nominal = supply(Path(folder) / f"{net}.log") if net == "VDD" else 0.0
    worst = 0.0
    groups = {}
    rows = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_points: FAIL unreadable line in {path}: {row}")
            drop = 1000.0 * (nominal - volts if net == "VDD" else volts)
            worst = max(worst, drop)
            rows += 1
            for group, pattern in names.items():
                if pattern.match(row["Instance"].replace("\\", "")):
                    groups[group] = max(groups.get(group, 0.0), drop)
    if rows == 0:
        sys.exit(f"ir_points: FAIL {path} has no terminal")
    return worst, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the frozen layout's ir folder")
    parser.add_argument("--after", required=True, help="the ECO layout's ir folder")
    parser.add_argument("--spares", required=True, help="the mapping's table of used spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.spares).is_file():
        sys.exit(f"ir_points: FAIL {args.spares} is missing")
    used = [line.split("\t")[0] for line in Path(args.spares).read_text().splitlines()[1:] if line.strip()]
    names = {"tap 3": re.compile(r"^clkbuf_tap_3_\d+$"),
             "used spares": re.compile("^(" + "|".join(re.escape(name) for name in used) + ")$")}
    lines = [f"{'net':<4} {'point':<12} {'before mV':>10} {'after mV':>10}"]
    for net in ("VDD", "VSS"):
        before_worst, before = drops(args.before, net, names)
        after_worst, after = drops(args.after, net, names)
        for group in names:
            if group not in after:
                sys.exit(f"ir_points: FAIL no terminal of {group} on {net} in {args.after}")
        lines.append(f"{net:<4} {'worst':<12} {before_worst:>10.1f} {after_worst:>10.1f}")
        for group in names:
            lines.append(f"{net:<4} {group:<12} {before.get(group, 0.0):>10.1f} {after[group]:>10.1f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
