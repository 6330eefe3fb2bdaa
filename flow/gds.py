#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts from the kit")
    parser.add_argument("--black-box", default="fakeram7_.*",
                        help="cells with no layout in the kit, kept as empty references")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read from
    # elsewhere loses its vias with nothing but a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # placement blockages and regions are no mask layers
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell layouts
    # Every cell but the top and the vias is cleared, so the kit's GDS fills it.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.top).copy_tree(layout.cell(args.top))

    black_box = re.compile(args.black_box)
    errors = 0
    boxes = set()
    for cell in stream.each_cell():
        if cell.is_empty():
            if black_box.fullmatch(cell.name):
                boxes.add(cell.name)
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")

    stream.write(args.out)
    print(f"gds: wrote {args.out}, {stream.cells()} cells,"
          f" black boxes: {' '.join(sorted(boxes)) or 'none'}")


if __name__ == "__main__":
    main()
