#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

# A current model agrees with the block to within 0.001 ps, the rounding of its Liberty.
# The tolerance leaves room for that and still catches any change that matters to the
# chip: the hold uncertainty is 8 ps, a clock port's driving cell folded into the arcs
# moves them by about 25 ps, and a view of another corner by hundreds.
TOLERANCE_PS = 1.0

CLASSES = ["input setup", "input hold", "output", "register setup", "register hold",
           "register output", "reset", "clock insertion"]

LEFT_OUT = """\
The model leaves out:
- every path inside the block, register to register and through the macros, which
  only the block's own sign-off times;
- the crossings between clk and reg_clk in the register port, bounded inside the
  block by set_max_delay and not seen at its pins;
- the block's on-chip variation derates: write_timing_model times the arcs without
  them, so the model's setup and hold arcs are short by the derated difference above;
- early clock to output: each output has one clock-to-output arc per transition,
  the latest, which a chip uses for hold as well;
- the slew at each output pin: the model gives its driver's slew into a lumped load,
  which is faster than the slew at the end of a long port wire in the block;
- the asserting edge of each reset (bounded by set_max_delay, without a clock) and
  the scan ports, which the functional constraints hold constant or leave false;
- a timing view of the macro at this corner: the kit has a typical view only, which
  the block derates by 10%, so every arc through a macro is an estimate."""


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, index):
    # a group body up to its closing brace: simple and complex attributes and subgroups
    body = []
    while index < len(items) and items[index] != "}":
        name = items[index]
        index += 1
        if items[index] == ":":
            value = items[index + 1].strip('"')
            index += 2
            if index < len(items) and items[index] == ";":
                index += 1
            body.append((name, value, None))
            continue
        if items[index] != "(":
            raise ValueError(f"unexpected '{items[index]}' after {name}")
        arguments = []
        index += 1
        while items[index] != ")":
            if items[index] != ",":
                arguments.append(items[index].strip('"'))
            index += 1
        index += 1
        if index < len(items) and items[index] == "{":
            children, index = parse_group(items, index + 1)
            body.append((name, arguments, children))
            index += 1
        else:
            if index < len(items) and items[index] == ";":
                index += 1
            body.append((name, arguments, None))
    return body, index


def attribute(body, name):
    for key, value, children in body:
        if key == name and children is None:
            return value
    return None


def groups(body, name):
    return [(value, children) for key, value, children in body if key == name and children is not None]


def numbers(arguments):
    return [float(word) for argument in arguments for word in argument.replace(",", " ").split()]


def lookup(table, load):
    # OpenSTA's one-dimensional lookup: linear between points, and along the end
    # segment beyond the range
    index = numbers(attribute(table, "index_1") or [])
    values = numbers(attribute(table, "values"))
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ValueError("a table with an index of its own length is expected")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def model_arcs(path, load):
    items = tokens(open(path).read())
    if not items or items[0] != "library":
        raise ValueError(f"{path} is not a Liberty library")
    body, _ = parse_group(items, items.index("{") + 1)
    cells = groups(body, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, one is expected")
    cell = cells[0][1]
    pins = [(arguments[0], children) for arguments, children in groups(cell, "pin")]
    for _, bus in groups(cell, "bus"):
        pins += [(arguments[0], children) for arguments, children in groups(bus, "pin")]

    arcs = {}
    for pin, pin_body in pins:
        capacitance = float(attribute(pin_body, "capacitance") or 0.0)
        for _, timing in groups(pin_body, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin") or pin
            for name, _, table in timing:
                if table is None or name.endswith("transition"):
                    continue
                transition = "rise" if "rise" in name else "fall"
                if kind in ("setup_rising", "recovery_rising", "rising_edge"):
                    side = "late"
                elif kind in ("hold_rising", "removal_rising"):
                    side = "early"
                elif kind == "max_clock_tree_path":
                    side = "latest"
                elif kind == "min_clock_tree_path":
                    side = "earliest"
                else:
                    raise ValueError(f"{pin} has a {kind} arc, which this check does not know")
                arcs[(pin, transition, side, related)] = (kind, lookup(table, load + capacitance))
    return arcs


def block_arcs(path, corner, timing):
    ends = defaultdict(list)
    insertion = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["timing"] != timing or row["corner"] != corner:
                continue
            if row["direction"] == "clock":
                insertion[(row["port"], row["transition"], row["side"])].append(float(row["data_arrival"]))
            elif row["target"] != "-":
                ends[(row["port"], row["direction"], row["transition"], row["side"])].append(row)
    if not ends:
        raise ValueError(f"{path} holds no {timing} ends at corner {corner}")

    arcs = {}
    for (port, direction, transition, side), rows in ends.items():
        for row in rows:
            arrival = float(row["data_arrival"])
            delay = arrival - float(row["start_arrival"])
            clock = float(row["clock_delay"])
            margin = float(row["margin"])
            if direction == "input" and side == "max":
                value = delay - clock + margin
            elif direction == "input":
                value = clock - delay + margin
            else:
                value = arrival
            key = (port, transition, "late" if side == "max" else "early", row["target"])
            if direction == "output" and side == "min":
                key = (port, transition, "early output", row["target"])
            arcs[key] = max(arcs.get(key, value), value)
    for (clock, transition, side), values in insertion.items():
        if side == "max":
            arcs[(clock, transition, "latest", clock)] = max(values)
        else:
            arcs[(clock, transition, "earliest", clock)] = min(values)
    return arcs


def arc_class(key, kind):
    port, _, side, _ = key
    if side in ("latest", "earliest"):
        return "clock insertion"
    if port in ("rst_n", "reg_rst_n"):
        return "reset"
    register = port.startswith("reg_")
    if kind == "rising_edge":
        return "register output" if register else "output"
    if side == "late":
        return "register setup" if register else "input setup"
    return "register hold" if register else "input hold"


def port_load(sdc):
    loads = re.findall(r"^\s*set_load\s+([0-9.eE+-]+)\s+\[all_outputs\]", open(sdc).read(), re.M)
    if len(loads) != 1:
        raise ValueError(f"{sdc} sets {len(loads)} loads on all outputs, one is expected")
    return float(loads[0])


def false_path_ports(sdc):
    # ports that the constraints take out of timing whole, such as scan_out in functional
    # mode, as expressions; brackets in a port pattern are the bus index, not a class
    expressions = []
    for line in open(sdc):
        match = re.match(r"\s*set_false_path\s+-(?:to|from)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$", line)
        if match:
            for pattern in match.group(1).strip("{}").split():
                expressions.append(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
    return expressions


def main():
    parser = argparse.ArgumentParser(description="compare a Liberty timing model with the block's own timing")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arcs", required=True, help="path ends written by flow/model_arcs.tcl")
    parser.add_argument("--sdc", required=True, help="the constraints the model was written from")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    try:
        load = port_load(args.sdc)
        model = model_arcs(args.liberty, load)
        nominal = block_arcs(args.arcs, args.corner, "nominal")
        derated = block_arcs(args.arcs, args.corner, "derated")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_timing_model: {args.corner} FAIL {error}")
        return 1

    false_paths = false_path_ports(args.sdc)
    unchecked = sorted({key[0] for key in model if key not in nominal
                        and any(re.fullmatch(expression, key[0]) for expression in false_paths)})
    failures = []
    worst = {}
    counts = defaultdict(int)
    left_out = {}
    for key, (kind, value) in sorted(model.items()):
        if key[0] in unchecked:
            continue
        if key not in nominal:
            failures.append(f"{key[0]} {key[1]} {key[2]} ({kind}, {key[3]}) has no path in the block")
            continue
        name = arc_class(key, kind)
        difference = value - nominal[key]
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{key[0]} {key[1]} {kind} {key[3]}: model {value:.3f} ps, "
                            f"block {nominal[key]:.3f} ps, {difference:+.3f} ps")
        if name not in worst or abs(difference) > abs(worst[name][0]):
            worst[name] = (difference, f"{key[0]} {key[1]}")
        if key in derated:
            # setup and hold arcs are required times, so a larger value is the pessimistic one
            shift = derated[key] - value
            if name not in left_out or shift > left_out[name][0]:
                left_out[name] = (shift, f"{key[0]} {key[1]}")
        counts[name] += 1
    for key in sorted(set(nominal) - set(model)):
        if key[2] == "early output":
            continue
        failures.append(f"{key[0]} {key[1]} {key[2]} against {key[3]} is timed in the block "
                        f"but has no arc in the model")

    early = [(nominal[key] - model[(key[0], key[1], "late", key[3])][1], key)
             for key in nominal if key[2] == "early output" and (key[0], key[1], "late", key[3]) in model]

    print(f"check_timing_model: {args.corner} {args.liberty} against {args.arcs}, "
          f"port load {load:g} fF, tolerance {TOLERANCE_PS:g} ps")
    print(f"check_timing_model: {args.corner} {'class':<16} {'arcs':>5} {'model - block':>14}  worst arc"
          f"{'':<18} {'derated - model':>15}  worst arc")
    for name in CLASSES:
        if name not in worst:
            failures.append(f"no {name} arc in the model")
            continue
        difference, where = worst[name]
        shift, shifted = left_out.get(name, (0.0, "-"))
        print(f"check_timing_model: {args.corner} {name:<16} {counts[name]:>5} "
              f"{difference:>+11.3f} ps  {where:<26} {shift:>+12.3f} ps  {shifted}")
    if unchecked:
        print(f"check_timing_model: {args.corner} not compared, false paths in the constraints with arcs "
              f"in the model: {' '.join(unchecked)}")
    if early:
        shift, key = min(early)
        print(f"check_timing_model: {args.corner} earliest clock to output is {-shift:.3f} ps before "
              f"the model's arc ({key[0]} {key[1]}, nominal)")
    print(LEFT_OUT)
    for failure in failures:
        print(f"check_timing_model: {args.corner} FAIL {failure}")
    if failures:
        print(f"check_timing_model: {args.corner} FAIL, {len(failures)} of the model's arcs differ from the block")
        return 1
    print(f"check_timing_model: {args.corner} PASS, {sum(counts.values())} arcs within {TOLERANCE_PS:g} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
