#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from check_timing_model import model_arcs, port_load


def main():
    parser = argparse.ArgumentParser(description="shift each clock-to-output arc of a timing model "
                                                 "to the block's own arrival at the port load")
    parser.add_argument("--raw", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--arrivals", required=True, help="port, transition, arrival in ps")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    load = port_load(args.sdc)
    arcs = model_arcs(args.raw, load)
    latest = {}
    with open(args.arrivals) as stream:
        for port, transition, arrival in csv.reader(stream, delimiter="\t"):
            latest[(port, transition)] = max(float(arrival), latest.get((port, transition), float(arrival)))
    shifts = {}
    for (port, transition), arrival in latest.items():
        found = [value for (pin, edge, side, _), (kind, value) in arcs.items()
                 if pin == port and edge == transition and kind == "rising_edge"]
        if len(found) != 1:
            sys.exit(f"model_outputs: {port} has {len(found)} clock-to-output arcs for {transition}")
        shifts[(port, transition)] = arrival - found[0]
    if not shifts:
        sys.exit("model_outputs: no output arrival given")

    lines = open(args.raw).read().split("\n")
    pin = None
    table = None
    kind = None
    shifted = set()
    for number, line in enumerate(lines):
        words = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', words)
        if match:
            pin = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", words)
        if match:
            kind = match.group(1)
        if words.startswith("timing()"):
            kind = None
        match = re.match(r"(cell_rise|cell_fall)\(", words)
        if match:
            table = match.group(1)
        if table and words.startswith("values(") and kind == "rising_edge" and (pin, table[5:]) in shifts:
            shift = shifts[(pin, table[5:])]
            values = [float(value) for value in re.search(r'values\("([^"]*)"\)', words).group(1).split(",")]
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = indent + 'values("' + ",".join(f"{value + shift:.5f}" for value in values) + '");'
            shifted.add((pin, table[5:]))
        if words == "}":
            table = None
    missing = set(shifts) - shifted
    if missing:
        sys.exit("model_outputs: no table found for " + " ".join(f"{pin} {edge}" for pin, edge in sorted(missing)))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    largest = max(shifts.items(), key=lambda item: abs(item[1]))
    print(f"model_outputs: {len(shifts)} clock-to-output arcs shifted to the block's arrival at {load:g} fF, "
          f"largest {largest[1]:+.3f} ps at {largest[0][0]} {largest[0][1]}")


if __name__ == "__main__":
    main()
