#!/usr/bin/env python3
import argparse
import sys


def shapes(path, layer_name):
    with open(path) as stream:
        tokens = [token for line in stream for token in line.split("#")[0].split()]
    size = None
    origin = (0.0, 0.0)
    section = None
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
            layer = None
        elif token == "OBS":
            section = "OBS"
            layer = None
        elif token == "LAYER":
            layer = tokens[index + 1]
        elif token in ("RECT", "POLYGON") and section is not None:
            end = tokens.index(";", index)
            words = tokens[index + 1:end]
            if words and words[0] == "MASK":
                words = words[2:]
            numbers = [float(word) for word in words]
            if layer == layer_name:
                xs = numbers[0::2]
                ys = numbers[1::2]
                found.append((section, min(xs) + origin[0], min(ys) + origin[1],
                              max(xs) + origin[0], max(ys) + origin[1]))
            index = end
        index += 1
    return size, found


def main():
    parser = argparse.ArgumentParser(description="fail on any M7 shape of an abstract inside the band")
    parser.add_argument("lef")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
    args = parser.parse_args()

    try:
        size, found = shapes(args.lef, args.layer)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_abstract: FAIL cannot read {args.lef}: {error}")
        return 1
    if size is None:
        print(f"check_abstract: FAIL {args.lef} has no macro SIZE")
        return 1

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
    if inside:
        print("check_abstract: FAIL")
        return 1
    if not found:
        print(f"check_abstract: FAIL no {args.layer} shape at all, so the abstract is not the block's")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
