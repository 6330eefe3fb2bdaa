#!/usr/bin/env python3
"""Arc by arc difference of two releases' timing models of one corner.

usage: compare_models.py --old OLD.lib --new NEW.lib --sdc MODEL.sdc [--limit PS]

Each arc is read at the port load of the model constraints. Arcs that moved by
more than the limit are listed one line each; the last line gives the count.
A model that cannot be read, or an arc that only one model has, fails."""
import argparse
import sys

from check_timing_model import model_arcs, port_load


def main():
    parser = argparse.ArgumentParser(description="difference of two timing models, arc by arc")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--sdc", required=True, help="the model constraints, for the port load")
    parser.add_argument("--limit", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    load = port_load(args.sdc)
    old = model_arcs(args.old, load)
    new = model_arcs(args.new, load)
    only = sorted(set(old) ^ set(new))
    for key in only:
        print(f"compare_models: FAIL arc {' '.join(key)} only in {'old' if key in old else 'new'}")

    moved = []
    for key in sorted(set(old) & set(new)):
        shift = new[key][1] - old[key][1]
        if abs(shift) > args.limit:
            moved.append((key, old[key][0], old[key][1], new[key][1], shift))
    for (pin, transition, side, related), kind, before, after, shift in moved:
        print(f"compare_models: {pin} {transition} {kind} from {related}: {before:.1f} to {after:.1f} ps "
              f"({shift:+.1f})")
    print(f"compare_models: {len(moved)} of {len(set(old) & set(new))} arcs moved by more than "
          f"{args.limit:.1f} ps, {len(only)} in one model only")
    return 1 if only else 0


if __name__ == "__main__":
    sys.exit(main())
