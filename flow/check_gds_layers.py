#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

REMOVED = ["M8", "M9", "V7", "V8", "V9", "Pad"]


def kit_layer_map(lyt):
    text = Path(lyt).read_text()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        sys.exit(f"check_gds_layers: FAIL no LEF/DEF layer map in {lyt}")
    numbers = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        name, _, target = entry.partition(" : ")
        match = re.fullmatch(r"(\d+)/(\d+)", target.strip())
        if not match:
            sys.exit(f"check_gds_layers: FAIL cannot read layer map entry '{entry}'")
        numbers.setdefault(name.strip().split(".")[0], set()).add(int(match.group(1)))
    return numbers


def kit_layers(lyp):
    text = Path(lyp).read_text()
    layers = {(int(layer), int(datatype))
              for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", text)}
    if not layers:
        sys.exit(f"check_gds_layers: FAIL no layers listed in {lyp}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    numbers = kit_layer_map(args.lyt)
    known = kit_layers(args.lyp)
    forbidden = {}
    for name in REMOVED:
        for number in numbers.get(name, ()):
            forbidden[number] = name
    for name in ["M8", "M9", "V7", "V8", "V9"]:
        if name not in numbers:
            sys.exit(f"check_gds_layers: FAIL the kit's layer map has no {name}")
    # The kit's map gives the pad layer no GDS number. A pad shape from the DEF would
    # land in the top cell on a layer that the kit's layer list does not hold, so such
    # shapes fail too. The kit's own cells keep a few layers of their own (26/0).

    if not Path(args.gds).is_file():
        sys.exit(f"check_gds_layers: FAIL no file {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"check_gds_layers: FAIL cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_gds_layers: FAIL no cell {args.top} in {args.gds}")

    failures = []
    used = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes == 0:
            continue
        used += 1
        label = f"{info.layer}/{info.datatype}"
        if info.layer in forbidden:
            failures.append(f"{shapes} shapes on {forbidden[info.layer]} ({label})")
        elif info.name == "Pad" or ((info.layer, info.datatype) not in known
                                    and top.shapes(index).size() > 0):
            failures.append(f"{top.shapes(index).size()} shapes in {args.top} on {label},"
                            f" not a layer of the kit {info.name}".rstrip())
        else:
            print(f"check_gds_layers: {label:8s} {shapes} shapes")
    if used == 0:
        sys.exit(f"check_gds_layers: FAIL {args.top} holds no shapes")
    for failure in failures:
        print(f"check_gds_layers: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_gds_layers: pass, {used} layers in use, none of {' '.join(REMOVED)}")


if __name__ == "__main__":
    main()
