#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"report_cells: {message}", file=sys.stderr)
    sys.exit(1)


def read_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)|^\s*area\s*:\s*([0-9.eE+-]+)", text, re.M):
            if match.group(1):
                cell = match.group(1)
            elif cell and cell not in areas:
                areas[cell] = float(match.group(2))
                cell = None
    if not areas:
        fail("no cell areas in the Liberty files")
    return areas


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"(?:input|output|inout|wire|reg)\s+(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?{IDENT}(?:\s*,\s*{IDENT})*\s*$")
INSTANCE = re.compile(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENT})\s*\(")


def read_netlist(path):
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    name, _, body = modules[0]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if DECLARATION.match(statement):
            continue
        if statement.startswith("assign "):
            fail(f"{path}: assign statement left in the netlist: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "endmodule"):
            fail(f"{path}: statement not understood: {statement[:80]}")
        if not CONNECTION.search(match.group(3)) and match.group(3).strip():
            fail(f"{path}: instance {match.group(2)} has no named connections")
        instances.append(match.group(1))
    if not instances:
        fail(f"{path}: module {name} has no cells")
    return name, Counter(instances)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="Liberty of the macros")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    macro_areas = read_areas(args.macro) if args.macro else {}
    module, counts = read_netlist(args.netlist)

    unknown = sorted(cell for cell in counts if cell not in areas and cell not in macro_areas)
    if unknown:
        fail("cells without a Liberty view: " + " ".join(unknown[:10]))

    def total(test):
        return sum(count for cell, count in counts.items() if test(cell))

    macros = total(lambda cell: cell in macro_areas)
    standard = {cell: count for cell, count in counts.items() if cell not in macro_areas}
    cells = sum(standard.values())
    buffers = total(lambda cell: cell.startswith(("BUF", "HB")))
    ties = total(lambda cell: cell.startswith("TIE"))
    inverters = total(lambda cell: cell.startswith("INV"))
    flops = total(lambda cell: cell.startswith(("DFF", "SDF")))
    gates = total(lambda cell: cell.startswith("ICG"))
    area = sum(areas[cell] * count for cell, count in standard.items())
    slvt = total(lambda cell: cell.endswith("_SL"))

    rows = [
        ("module", module),
        ("standard cells", cells),
        ("buffers", buffers),
        ("tie cells", ties),
        ("logic cells (no buffers or ties)", cells - buffers - ties),
        ("inverters", inverters),
        ("flops", flops),
        ("clock gates", gates),
        ("macros", macros),
        ("standard-cell area (um2)", f"{area:.1f}"),
        ("SLVT cells", f"{slvt} ({100.0 * slvt / cells:.1f}%)"),
    ]
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")


if __name__ == "__main__":
    main()
