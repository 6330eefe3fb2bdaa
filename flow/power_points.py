#!/usr/bin/env python3
import argparse
import sys
import tomllib


def read_points(path):
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    sources = data.get("power", {}).get("sources")
    if not sources:
        raise ValueError(f"{path} has no [power] sources")
    points = []
    for net, entries in sources.items():
        if not entries:
            raise ValueError(f"{path} gives {net} no feed point")
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise ValueError(f"{path}: {net} entry {entry} is not [layer, x, y]")
            points.append((net, entry[0], float(entry[1]), float(entry[2])))
    return points


def main():
    parser = argparse.ArgumentParser(description="print the feed points of a sign-off power sources file, one a line")
    parser.add_argument("sources")
    args = parser.parse_args()
    try:
        points = read_points(args.sources)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_points: {error}", file=sys.stderr)
        return 1
    for net, layer, x, y in points:
        print(f"{net} {layer} {x:.4f} {y:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
