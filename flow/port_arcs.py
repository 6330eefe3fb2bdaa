#!/usr/bin/env python3
"""Port arcs of two layouts, split into their clock and data parts.

usage: port_arcs.py --old OLD.tsv --new NEW.tsv [--limit PS] [--groups]

Each file is written by flow/port_arcs.tcl for one corner. For every port,
transition and min or max path found in both, one line gives the clock arrival at
the register and the data part, old and new, and the arc's shift:
  out (clock-to-output): clock + data
  in  (setup or hold):   data - clock
Lines whose arc moved by more than the limit are marked '>'. With --groups, one
line a port bus (its bits together), in or out, and min or max follows instead,
with the range of each shift. A file that is
empty or has a line that cannot be read, or a path in one file only, fails."""
import argparse
import re
import sys
from collections import defaultdict


def read(path):
    rows = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"port_arcs: FAIL cannot read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("out", "in") or fields[2] not in ("rise", "fall") \
                or fields[3] not in ("max", "min"):
            raise SystemExit(f"port_arcs: FAIL {path}:{number}: cannot parse '{line}'")
        try:
            clock, data = float(fields[5]), float(fields[6])
        except ValueError:
            raise SystemExit(f"port_arcs: FAIL {path}:{number}: cannot parse '{line}'")
        rows[tuple(fields[:4])] = (fields[4], clock, data)
    if not rows:
        raise SystemExit(f"port_arcs: FAIL {path} has no path")
    return rows


def arc(kind, clock, data):
    return clock + data if kind == "out" else data - clock


def main():
    parser = argparse.ArgumentParser(description="port arcs of two layouts, clock and data parts")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="ps")
    parser.add_argument("--groups", action="store_true", help="one line a port bus, in or out, and min or max")
    args = parser.parse_args()
    old = read(args.old)
    new = read(args.new)
    failed = False
    for key in sorted(set(old) ^ set(new)):
        print(f"port_arcs: FAIL {' '.join(key)} only in {'old' if key in old else 'new'}")
        failed = True
    moved = 0
    groups = defaultdict(list)
    for key in sorted(set(old) & set(new)):
        kind = key[0]
        pin0, clock0, data0 = old[key]
        pin1, clock1, data1 = new[key]
        shift = arc(kind, clock1, data1) - arc(kind, clock0, data0)
        mark = ">" if abs(shift) > args.limit else " "
        moved += mark == ">"
        groups[(kind, re.sub(r"\[\d+\]$", "", key[1]), key[3])].append((shift, clock1 - clock0, data1 - data0))
        if args.groups:
            continue
        print(f"{mark} {' '.join(key)}: arc {shift:+.1f}; clock {clock0:.1f} to {clock1:.1f} "
              f"({clock1 - clock0:+.1f}); data {data0:.1f} to {data1:.1f} ({data1 - data0:+.1f}); "
              f"register {pin0} to {pin1}")
    if args.groups:
        print(f"{'':4} {'port':12} {'path':4} {'count':>5}  {'arc (ps)':<18} {'clock (ps)':<18} data (ps)")
        for (kind, port, side), shifts in sorted(groups.items()):
            spans = ["%+.1f to %+.1f" % (min(s[i] for s in shifts), max(s[i] for s in shifts)) for i in range(3)]
            print(f"{kind:4} {port:12} {side:4} {len(shifts):5}  {spans[0]:<18} {spans[1]:<18} {spans[2]}")
    print(f"port_arcs: {moved} of {len(set(old) & set(new))} port paths moved by more than "
          f"{args.limit:.1f} ps, {len(set(old) ^ set(new))} in one file only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
