#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def read_stamp(path):
    entries = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            value, _, name = line.partition(" ")
            entries[name] = value
    return entries


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: no command after --")
    split = argv.index("--")
    command = argv[split + 1:]
    parser = argparse.ArgumentParser(prog="stamp.py")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--in", dest="inputs", nargs="+", default=[], required=True)
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--key", action="append", default=[],
                        help="a setting that changes the result, such as a make variable")
    args = parser.parse_args(argv[:split])
    if not command:
        sys.exit("stamp: empty command")

    missing = [name for name in args.inputs if not Path(name).is_file()]
    if missing:
        sys.exit("stamp: missing input " + " ".join(missing))

    current = {f"file:{name}": digest(name) for name in args.inputs}
    for key in args.key:
        current[f"key:{key}"] = hashlib.sha256(key.encode()).hexdigest()

    previous = read_stamp(args.stamp)
    absent = [name for name in args.outputs if not Path(name).exists()]
    if previous == current and not absent:
        print(f"stamp: {args.stamp.stem} is up to date")
        return

    changed = sorted(set(current.items()) ^ set(previous.items()))
    reasons = sorted({name.partition(":")[2] for name, _ in changed})
    if absent and previous:
        print(f"stamp: {args.stamp.stem} rerun, missing: " + " ".join(absent))
    elif previous:
        print(f"stamp: {args.stamp.stem} rerun, changed: " + " ".join(reasons[:8])
              + (" ..." if len(reasons) > 8 else ""))

    # a failed or interrupted run must never look complete
    args.stamp.unlink(missing_ok=True)
    start = time.monotonic()
    result = subprocess.run(command)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        sys.exit(result.returncode)
    absent = [name for name in args.outputs if not Path(name).exists()]
    if absent:
        sys.exit("stamp: command left no " + " ".join(absent))

    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text("".join(f"{value} {name}\n" for name, value in current.items()))
    # the stage's run time, for the run record's stage table
    with open(args.stamp.parent / "times.tsv", "a") as stream:
        stream.write(f"{args.stamp.stem}\t{seconds:.0f}\n")


if __name__ == "__main__":
    main()
