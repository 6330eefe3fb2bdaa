#!/usr/bin/env python3
import argparse
import sys
import tomllib

from power_points import read_points


def shapes(path):
    with open(path) as stream:
        tokens = [token for line in stream for token in line.split("#")[0].split()]
    size = None
    origin = (0.0, 0.0)
    section = None
    use = None
    layer = None
    found = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "ORIGIN":
            origin = (float(tokens[index + 1]), float(tokens[index + 2]))
        elif token == "PIN":
            section = "PIN " + tokens[index + 1]
            use = "SIGNAL"
            layer = None
        elif token == "USE" and section is not None and section.startswith("PIN "):
            use = tokens[index + 1].rstrip(";")
        elif token == "OBS":
            section = "OBS"
            use = None
            layer = None
        elif token == "LAYER":
            layer = tokens[index + 1]
        elif token in ("RECT", "POLYGON") and section is not None:
            end = tokens.index(";", index)
            words = tokens[index + 1:end]
            if words and words[0] == "MASK":
                words = words[2:]
            numbers = [float(word) for word in words]
            xs = numbers[0::2]
            ys = numbers[1::2]
            found.append((section, use, layer, min(xs) + origin[0], min(ys) + origin[1],
                          max(xs) + origin[0], max(ys) + origin[1]))
            index = end
        index += 1
    return size, found


def check_supply_pins(found, sources, tolerance):
    points = read_points(sources)
    pins = [shape for shape in found if shape[1] in ("POWER", "GROUND")]
    failures = []

    def inside(point, shape):
        _, layer, x, y = point
        return (shape[2] == layer and shape[3] - tolerance <= x <= shape[5] + tolerance
                and shape[4] - tolerance <= y <= shape[6] + tolerance)

    held = {index: [] for index in range(len(pins))}
    for point in points:
        net, layer, x, y = point
        own = [index for index, shape in enumerate(pins) if shape[0] == "PIN " + net and inside(point, shape)]
        other = [pins[index][0] for index in range(len(pins)) if pins[index][0] != "PIN " + net and inside(point, pins[index])]
        for index in own:
            held[index].append(point)
        if len(own) != 1:
            failures.append(f"{net} feed point {layer} {x:.3f} {y:.3f} lies in {len(own)} {net} pin shapes")
        for name in other:
            failures.append(f"{net} feed point {layer} {x:.3f} {y:.3f} lies in a shape of {name}")
    for index, shape in enumerate(pins):
        if len(held[index]) != 1:
            section, _, layer, x_low, y_low, x_high, y_high = shape
            failures.append(f"{section} {layer} {x_low:.3f} {y_low:.3f} {x_high:.3f} {y_high:.3f} "
                            f"holds {len(held[index])} feed points")

    pin_nets = {shape[0][4:] for shape in pins}
    point_nets = {point[0] for point in points}
    for net in sorted(pin_nets - point_nets):
        failures.append(f"supply pin {net} has no feed point in {sources}")
    for net in sorted(point_nets - pin_nets):
        failures.append(f"feed points of {net} have no supply pin")
    return len(points), len(pins), failures


def main():
    parser = argparse.ArgumentParser(description="fail on any M7 shape of an abstract inside the band, "
                                                 "and on supply pins that differ from the feed points")
    parser.add_argument("lef")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--sources", help="sign-off power sources whose feed points the supply pins must match")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
    args = parser.parse_args()

    try:
        size, every = shapes(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_abstract: FAIL cannot read {args.lef}: {error}")
        return 1
    if size is None:
        print(f"check_abstract: FAIL {args.lef} has no macro SIZE")
        return 1

    # M7 band
    found = [(shape[0],) + shape[3:] for shape in every if shape[2] == args.layer]
    width, height = size
    left = width / 3.0
    right = 2.0 * width / 3.0
    inside = [shape for shape in found
              if shape[3] > left + args.tolerance and shape[1] < right - args.tolerance]
    for section, x_low, y_low, x_high, y_high in inside:
        print(f"check_abstract: FAIL {section} {args.layer} {x_low:.3f} {y_low:.3f} {x_high:.3f} {y_high:.3f} lies in the band")
    obstructions = sum(1 for shape in found if shape[0] == "OBS")
    pins = len(found) - obstructions
    print(f"check_abstract: {width:.3f} x {height:.3f} um, band {left:.3f} to {right:.3f} um, "
          f"{obstructions} {args.layer} obstructions and {pins} {args.layer} pin shapes, {len(inside)} in the band")
    failed = bool(inside)
    if not found:
        print(f"check_abstract: FAIL no {args.layer} shape at all, so the abstract is not the block's")
        failed = True

    # supply pins against the feed points
    if args.sources:
        try:
            points, supply_shapes, failures = check_supply_pins(every, args.sources, args.tolerance)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"check_abstract: FAIL cannot read the feed points: {error}")
            return 1
        for failure in failures:
            print(f"check_abstract: FAIL {failure}")
        print(f"check_abstract: {supply_shapes} supply pin shapes and {points} feed points of {args.sources}, "
              f"{len(failures)} mismatches")
        if not points:
            print("check_abstract: FAIL no feed point to match")
            failed = True
        failed = failed or bool(failures)

    if failed:
        print(f"check_abstract: FAIL {args.lef}")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
