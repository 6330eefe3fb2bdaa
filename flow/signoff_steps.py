#!/usr/bin/env python3

import argparse
import os
import re
import sys


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                sys.exit(f"signoff_steps: FAIL {path} line {number} has a key and no reason")
            rows.setdefault(fields[0], fields[1])
    return rows


def last_line(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle if line.strip() and not line.startswith("make[")]
    except OSError:
        return "no log"
    return lines[-1] if lines else "empty log"


def verdict(path):
    try:
        with open(path, errors="replace") as handle:
            found = [line.split()[1] for line in handle if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", line)]
    except OSError:
        return None
    return found[-1] if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("steps_file")
    parser.add_argument("--steps", required=True, help="the steps of this run, in order")
    parser.add_argument("--all-steps", required=True, help="every step of make signoff")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    steps = args.steps.split()
    known = set(args.all_steps.split())
    pending = read_pending(args.pending)
    own_rows = {key: reason for key, reason in pending.items() if ":" not in key}
    problems = []
    for key in sorted(own_rows):
        if key not in known:
            problems.append(f"signoff/pending row {key} names no step of make signoff")

    # steps file lines: step, exit outcome, seconds
    ended = {}
    with open(args.steps_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("pass", "fail") or not fields[2].isdigit():
                sys.exit(f"signoff_steps: FAIL {args.steps_file} line {number} is not 'step outcome seconds'")
            ended[fields[0]] = (fields[1], int(fields[2]))

    # A sign-off step that exits 0 on SIGNOFF OPEN is open. A project step that fails is
    # open only under a row of its own name, and a row over a step that passes is stale.
    counts = {"pass": 0, "open": 0, "fail": 0}
    print("signoff summary")
    for step in steps:
        log = os.path.join(args.logs, f"{step}.log")
        if step not in ended:
            outcome, seconds, note = "fail", 0, "did not end"
        else:
            code, seconds = ended[step]
            note = last_line(log)
            level = verdict(log)
            if code == "pass" and step in own_rows:
                outcome = "fail"
                problems.append(f"step {step} passed under its signoff/pending row, which must be removed")
            elif code == "pass" and level in ("OPEN", "PARTIAL"):
                outcome = "open" if level == "OPEN" else "fail"
            elif code == "pass":
                outcome = "pass"
            elif step in own_rows:
                outcome = "open"
            else:
                outcome = "fail"
        counts[outcome] += 1
        print(f"{step:<18} {outcome:<4} {seconds:7d} s  {note}")
    for problem in problems:
        print(f"signoff_steps: {problem}")

    if counts["fail"] or problems:
        print(f"signoff: FAIL, {len(steps)} steps: {counts['pass']} passed, {counts['open']} open, "
              f"{counts['fail']} failed")
        sys.exit(1)
    if counts["open"]:
        print(f"signoff: OPEN, {len(steps)} steps: {counts['pass']} passed, {counts['open']} open, "
              f"each miss listed in signoff/pending")
        return
    print(f"signoff: PASS, all {len(steps)} steps passed")


if __name__ == "__main__":
    main()
