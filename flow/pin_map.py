#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGES = ("north", "south", "west", "east")
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "LAYER", "RECT", "END"}


class LefError(Exception):
    pass


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if pin is None:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                if len(words) != 2:
                    raise LefError(f"{where}: cannot parse '{line.strip()}'")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            continue

        # inside a PIN section every line must be understood
        keyword = words[0]
        if keyword.startswith("ANTENNA"):
            continue
        if keyword not in PIN_STATEMENTS or (keyword not in ("END", "PORT") and words[-1] != ";"):
            raise LefError(f"{where}: cannot parse '{line.strip()}' in PIN {pin['name']}")
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = words[1:-1]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                x_low, y_low, x_high, y_high = (float(value) for value in values)
            except ValueError:
                raise LefError(f"{where}: cannot parse '{line.strip()}' in PIN {pin['name']}")
            if layer is None:
                raise LefError(f"{where}: RECT of PIN {pin['name']} has no LAYER")
            pin["shapes"].append((layer, min(x_low, x_high) + origin[0], min(y_low, y_high) + origin[1],
                                  max(x_low, x_high) + origin[0], max(y_low, y_high) + origin[1]))
        elif keyword == "END" and len(words) == 2:
            if words[1] != pin["name"]:
                raise LefError(f"{where}: 'END {words[1]}' closes PIN {pin['name']}")
            pins[pin["name"]] = pin
            pin = None
        elif keyword == "END" and len(words) != 1:
            raise LefError(f"{where}: cannot parse '{line.strip()}' in PIN {pin['name']}")
    if pin is not None:
        raise LefError(f"{path}: PIN {pin['name']} is not closed")
    if size is None:
        raise LefError(f"{path}: no SIZE")
    if not pins:
        raise LefError(f"{path}: no PIN")
    return size, pins


def edge_of(shape, size, tolerance):
    _, x_low, y_low, x_high, y_high = shape
    width, height = size
    touched = [edge for edge, touches in (
        ("north", abs(y_high - height) <= tolerance),
        ("south", abs(y_low) <= tolerance),
        ("west", abs(x_low) <= tolerance),
        ("east", abs(x_high - width) <= tolerance)) if touches]
    return touched[0] if len(touched) == 1 else None


def along(edge, shape):
    _, x_low, y_low, x_high, y_high = shape
    return (x_low, x_high) if edge in ("north", "south") else (y_low, y_high)


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        ranges.append(f"{start}:{previous}" if start != previous else f"{start}")
        if bit is not None:
            start = previous = bit
    return ",".join(ranges)


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return [f".. table:: {title}", ""] + [f"   {line}" for line in lines]


def manifest_run(folder):
    path = os.path.join(folder, "MANIFEST")
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.split()
        if words and words[0] == "run":
            return words[1] if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description="pin map of the hand-off abstract as an rst table")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="name of the run that built the abstract")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
    args = parser.parse_args()

    def fail(message):
        print(f"pin_map: FAIL {message}", file=sys.stderr)
        sys.exit(1)

    try:
        size, pins = read_pins(args.lef)
    except (LefError, ValueError, IndexError) as error:
        fail(str(error))

    # A manifest beside the abstract names the run that wrote it, and a table must not
    # carry another run's name.
    recorded = manifest_run(os.path.dirname(os.path.abspath(args.lef)))
    if recorded and recorded != args.run:
        fail(f"the manifest beside {args.lef} gives run '{recorded}', not '{args.run}'")

    # signal pins by bus, edge and layer
    groups = {}
    unplaced = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(f"{pin['name']} has no shape")
            continue
        edges = {edge_of(shape, size, args.tolerance) for shape in pin["shapes"]}
        if None in edges or len(edges) != 1:
            shape = pin["shapes"][0]
            unplaced.append(f"{pin['name']} {shape[0]} {shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f} {shape[4]:.3f} "
                            f"lies on no single edge of the {size[0]:.3f} x {size[1]:.3f} um outline")
            continue
        edge = edges.pop()
        bus, bit = split_bus(pin["name"])
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            spans = [along(edge, shape) for shape in pin["shapes"] if shape[0] == layer]
            group = groups.setdefault((bus, edge, layer), {"bits": [], "spans": [], "directions": set()})
            group["bits"].append(bit)
            group["spans"].extend(spans)
            group["directions"].add((pin["direction"] or "").lower())
    for message in unplaced:
        print(f"pin_map: FAIL {message}", file=sys.stderr)
    if unplaced:
        sys.exit(1)
    if not groups:
        fail(f"{args.lef} has no signal pin")

    signal_rows = []
    for (bus, edge, layer), group in groups.items():
        bits = group["bits"]
        if None in bits and len(bits) > 1:
            fail(f"{bus} is both a scalar pin and a bus")
        name = bus if None in bits else f"{bus}[{bit_ranges(bits)}]"
        low = min(span[0] for span in group["spans"])
        high = max(span[1] for span in group["spans"])
        signal_rows.append((EDGES.index(edge), layer, low, f"``{name}``", len(bits),
                            "/".join(sorted(group["directions"])), edge.capitalize(), layer,
                            f"{low:.3f} to {high:.3f}"))
    signal_rows.sort(key=lambda row: row[:3])

    # supply pins by net, edge and layer
    supplies = {}
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            edge = edge_of(shape, size, args.tolerance)
            if edge is None:
                fail(f"supply pin {pin['name']} {shape[0]} {shape[1]:.3f} {shape[2]:.3f} "
                     f"{shape[3]:.3f} {shape[4]:.3f} lies on no single edge")
            low, high = along(edge, shape)
            entry = supplies.setdefault((pin["name"], edge, shape[0]), {"count": 0, "widths": set(), "low": low, "high": high})
            entry["count"] += 1
            entry["widths"].add(round(high - low, 3))
            entry["low"] = min(entry["low"], low)
            entry["high"] = max(entry["high"], high)
    supply_rows = [(net, EDGES.index(edge), layer, f"``{net}``", edge.capitalize(), layer, entry["count"],
                    ", ".join(f"{width:.3f}" for width in sorted(entry["widths"])),
                    f"{entry['low']:.3f} to {entry['high']:.3f}")
                   for (net, edge, layer), entry in supplies.items()]
    supply_rows.sort(key=lambda row: row[:3])

    script = os.path.relpath(os.path.abspath(__file__), os.getcwd())
    lines = [f".. generated by {script} from the abstract {os.path.basename(args.lef)} of run {args.run}; do not edit",
             ""]
    lines += table(f"Signal pins of run {args.run}", ("Pins", "Width", "Direction", "Edge", "Layer", "Span (um)"),
                   [row[3:] for row in signal_rows])
    lines.append("")
    if supply_rows:
        lines += table(f"Supply pins of run {args.run}", ("Net", "Edge", "Layer", "Pins", "Pin width (um)", "Span (um)"),
                       [row[3:] for row in supply_rows])
        lines.append("")
    try:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    print(f"pin_map: {len(pins)} pins of {args.lef} in {len(signal_rows)} signal groups and "
          f"{len(supply_rows)} supply groups, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
