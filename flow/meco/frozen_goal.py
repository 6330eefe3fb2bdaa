#!/usr/bin/env python3
"""The nets_rerouted goal of an ECO level, from the mapping step's list of changed nets.

Writes the goal's max into the configuration (--write), or fails when it differs from
the list (--check), so that the goal cannot go stale.
"""
import argparse
import re
import sys
from pathlib import Path

GOAL = re.compile(r'(\[\[goal\]\]\nfigure = "nets_rerouted"\nmax = )(\d+)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="the nets whose pins changed and that remain")
    parser.add_argument("--removed", help="the nets that the change removed, which count as rerouted")
    parser.add_argument("--config", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    if not Path(args.nets).is_file():
        sys.exit(f"frozen_goal: FAIL no list {args.nets}")
    count = sum(1 for line in open(args.nets) if line.strip())
    if args.removed:
        if not Path(args.removed).is_file():
            sys.exit(f"frozen_goal: FAIL no list {args.removed}")
        count += sum(1 for line in open(args.removed) if line.strip())
    if count == 0:
        sys.exit(f"frozen_goal: FAIL {args.nets} lists no net")
    text = Path(args.config).read_text()
    found = GOAL.findall(text)
    if len(found) != 1:
        sys.exit(f"frozen_goal: FAIL {args.config} has {len(found)} nets_rerouted goals, one expected")
    written = int(found[0][1])
    if args.write:
        Path(args.config).write_text(GOAL.sub(rf"\g<1>{count}", text))
        print(f"frozen_goal: nets_rerouted max {count} written to {args.config} (was {written})")
    elif written != count:
        sys.exit(f"frozen_goal: FAIL {args.config} has nets_rerouted max {written}, the mapping changed {count} nets")
    else:
        print(f"frozen_goal: nets_rerouted max {count}, as the mapping changed")


if __name__ == "__main__":
    main()
