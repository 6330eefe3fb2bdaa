#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = {"V7", "M8", "V8", "M9", "V9", "Pad"}
KEPT_METALS = [f"M{level}" for level in range(1, 8)]

errors = []


def error(path, message):
    errors.append(f"{path}: {message}")


def read(path):
    if not path.is_file():
        error(path, "missing")
        return None
    return path.read_text()


def strip_comment(line):
    return line.split("#", 1)[0]


def check_tech(path):
    text = read(path)
    if text is None:
        return []
    routing = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        code = strip_comment(line)
        for token in re.findall(r"[A-Za-z0-9_]+", code):
            if token in REMOVED:
                error(path, f"line {number} names {token}: {line.strip()}")
        start = re.match(r"LAYER\s+(\S+)\s*$", code)
        if start:
            current = start.group(1)
        elif current and re.match(r"\s*TYPE\s+ROUTING\s*;", code):
            if current not in routing:
                routing.append(current)
        elif re.match(r"END\s+\S+", code):
            current = None
    if routing != KEPT_METALS:
        error(path, f"routing layers are {' '.join(routing) or 'none'}, expected M1 to M7")
    if not re.search(r"^END LIBRARY", text, re.M):
        error(path, "no END LIBRARY")
    return routing


def check_tracks(path):
    text = read(path)
    if text is None:
        return
    layers = set()
    for number, line in enumerate(text.splitlines(), 1):
        code = strip_comment(line).strip()
        if not code:
            continue
        match = re.match(r"make_tracks\s+(\S+)\s", code)
        if not match:
            error(path, f"line {number} not understood: {line.strip()}")
            continue
        if match.group(1) in REMOVED:
            error(path, f"line {number} makes tracks on {match.group(1)}")
        layers.add(match.group(1))
    for layer in KEPT_METALS:
        if layer not in layers:
            error(path, f"no tracks on {layer}")


def check_rc(path):
    text = read(path)
    if text is None:
        return
    layers = set()
    for number, line in enumerate(text.splitlines(), 1):
        code = strip_comment(line).strip()
        if not code:
            continue
        match = re.match(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s", code)
        if match:
            if match.group(2) in REMOVED:
                error(path, f"line {number} sets {match.group(2)}")
            layers.add(match.group(2))
        elif not code.startswith("set_wire_rc "):
            error(path, f"line {number} not understood: {line.strip()}")
    for layer in KEPT_METALS + [f"V{level}" for level in range(1, 7)]:
        if layer not in layers:
            error(path, f"no resistance for {layer}")


def check_rules(path, levels):
    # tables are numbered by routing level, so M8 and M9 would appear as levels 8 and 9
    text = read(path)
    if text is None:
        return
    count = re.search(r"^LayerCount\s+(\d+)\s*$", text, re.M)
    if not count:
        error(path, "no LayerCount")
    elif int(count.group(1)) != levels:
        error(path, f"LayerCount {count.group(1)}, expected {levels}")
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("Metal"):
            continue
        numbers = [int(token) for token in line.split()[1:] if token.isdigit()]
        if not numbers:
            error(path, f"line {number} not understood: {line.strip()}")
            continue
        seen.add(numbers[0])
        for level in numbers:
            if level > levels:
                error(path, f"line {number} refers to level {level} ({line.strip()})")
    for level in range(1, levels + 1):
        if level not in seen:
            error(path, f"no tables for level {level}")


def check_lyt(path, def_dir):
    text = read(path)
    if text is None:
        return
    for name in re.findall(r"'(\w+)(?:\.\w+)?\s*:", text) + \
            re.findall(r"<connection>([^<]*)</connection>", text) + \
            re.findall(r"<symbols>(\w+)=", text):
        for layer in name.split(","):
            if layer in REMOVED:
                error(path, f"maps or connects {layer}")
    lefs = re.findall(r"<lef-files>([^<]*)</lef-files>", text)
    if not lefs:
        error(path, "lists no LEF files")
    for lef in lefs:
        if not Path(os.path.normpath(def_dir / lef)).is_file():
            error(path, f"{lef} not found from {def_dir}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", type=Path)
    parser.add_argument("--tracks", type=Path)
    parser.add_argument("--rc", type=Path)
    parser.add_argument("--rules", type=Path)
    parser.add_argument("--lyt", type=Path)
    parser.add_argument("--def-dir", type=Path, help="folder of the DEF that the .lyt streams")
    args = parser.parse_args()
    if not any([args.tech, args.tracks, args.rc, args.rules, args.lyt]):
        parser.error("nothing to check")
    if args.lyt and not args.def_dir:
        parser.error("--lyt needs --def-dir")

    if args.tech:
        check_tech(args.tech)
    if args.tracks:
        check_tracks(args.tracks)
    if args.rc:
        check_rc(args.rc)
    if args.rules:
        check_rules(args.rules, len(KEPT_METALS))
    if args.lyt:
        check_lyt(args.lyt, args.def_dir)

    for line in errors:
        print(f"check_platform: {line}", file=sys.stderr)
    if errors:
        print(f"check_platform: FAIL, {len(errors)} errors", file=sys.stderr)
        sys.exit(1)
    print("check_platform: pass, M1 to M7 only")


if __name__ == "__main__":
    main()
