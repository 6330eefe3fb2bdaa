#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import subprocess
import sys

NODE = re.compile(r"(?:BPin)?Node_(M\d+)_(\d+)_(\d+)$")
SOURCE = re.compile(r'\[\s*"(M\d+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]')
DBU = 1000.0
REACH_UM = 2.0


def read_sources(path, net):
    points = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(f"sources.{net} "):
                inside = True
            elif inside and line.startswith("]"):
                break
            if inside:
                points.extend((layer, float(x), float(y)) for layer, x, y in SOURCE.findall(line))
    if not points:
        sys.exit(f"ir_map: no sources.{net} in {path}")
    return points


def solve(deck, sources_path, net, macro, out_csv):
    resistors = []
    currents = {}
    volts = None
    with open(deck) as stream:
        for line in stream:
            kind = line[:1]
            if kind == "R":
                name, first, second, value = line.split()[:4]
                resistors.append((first, second, float(value[2:])))
            elif kind == "I":
                fields = line.split()
                currents[fields[1]] = currents.get(fields[1], 0.0) + float(fields[4])
            elif kind == "V":
                volts = float(line.split()[4])
    if not resistors or volts is None:
        sys.exit(f"ir_map: {deck} holds no grid or no source")

    # macro model
    # The deck hangs each macro's current on one node tied to every one of its M4 supply
    # bars at 1 mohm, which makes the macro an ideal strap beside the grid. This "tied"
    # model gave r10's sign-off figures again and is the default. "spread" drops the ties
    # and draws the current evenly from the bars, the bound for a macro with no internal
    # grid at all.
    ties = collections.defaultdict(list)
    for index, (first, second, value) in enumerate(resistors):
        if value <= 1.0e-3 and first.startswith("ITermNode") and second.startswith("Node_M4"):
            ties[first].append(index)
    macro_nodes = {node: indices for node, indices in ties.items() if len(indices) >= 20}
    bar_nodes = set()
    if macro == "spread":
        dropped = set()
        for node, indices in macro_nodes.items():
            share = currents.pop(node, 0.0) / len(indices)
            for index in indices:
                bar = resistors[index][1]
                currents[bar] = currents.get(bar, 0.0) + share
                bar_nodes.add(bar)
                dropped.add(index)
        resistors = [r for index, r in enumerate(resistors) if index not in dropped]

    # feed points
    # Each feed point goes to the nearest node of the grid on its own layer. A point with
    # no node of its layer within reach is not on the net's wires and stops the run.
    buckets = collections.defaultdict(list)
    for first, second, _ in resistors:
        for node in (first, second):
            match = NODE.match(node)
            if match:
                x, y = int(match.group(2)) / DBU, int(match.group(3)) / DBU
                buckets[(match.group(1), int(x), int(y))].append((x, y, node))
    # A point that falls short of its node is joined to it by a piece of its own strap,
    # priced at the median resistance per um of that layer's straps in the deck.
    per_um = collections.defaultdict(list)
    for first, second, value in resistors:
        one, two = NODE.match(first), NODE.match(second)
        if one and two and one.group(1) == two.group(1):
            length = abs(int(one.group(2)) - int(two.group(2))) + abs(int(one.group(3)) - int(two.group(3)))
            if length > 0:
                per_um[one.group(1)].append(value / (length / DBU))
    ohm_per_um = {layer: sorted(values)[len(values) // 2] for layer, values in per_um.items()}
    fed = {}
    worst_gap = 0.0
    counts = collections.Counter()
    for layer, x, y in read_sources(sources_path, net):
        best = None
        reach = range(-math.ceil(REACH_UM), math.ceil(REACH_UM) + 1)
        for column in reach:
            for line in reach:
                for node_x, node_y, node in buckets.get((layer, int(x) + column, int(y) + line), ()):
                    gap = math.hypot(node_x - x, node_y - y)
                    if gap <= REACH_UM and (best is None or gap < best[0]):
                        best = (gap, node)
        if best is None:
            sys.exit(f"ir_map: {net} feed point {layer} ({x:.3f}, {y:.3f}) is on none of the net's wires")
        ohms = ohm_per_um[layer] * best[0]
        fed[best[1] if ohms <= 1.0e-4 else (layer, x, y)] = (best[1], ohms)
        worst_gap = max(worst_gap, best[0])
        counts[layer] += 1
    print(f"ir_map: {net} fed at " + ", ".join(f"{counts[layer]} {layer}" for layer in sorted(counts))
          + f" points, furthest node {worst_gap:.3f} um from its point")

    spice = out_csv + ".sp"
    with open(spice, "w") as stream:
        stream.write(f"* {net} grid with feed points from {sources_path}\n.options klu\n")
        for index, (first, second, value) in enumerate(resistors):
            stream.write(f"R{index} {first} {second} {value:.6e}\n")
        # write_pg_spice draws the cell current out of VSS as well, which would give the
        # ground grid negative voltages, so the ground's sinks are turned round
        for index, (node, amps) in enumerate(currents.items()):
            ends = f"0 {node}" if net == "VSS" else f"{node} 0"
            stream.write(f"I{index} {ends} DC {amps:.6e}\n")
        for index, (node, ohms) in enumerate(fed.values()):
            if ohms > 1.0e-4:
                stream.write(f"RF{index} {node} feed{index} {ohms:.6e}\n")
                node = f"feed{index}"
            stream.write(f"V{index} {node} 0 DC {volts:.6f}\n")
        stream.write(f".control\nop\nprint all > {out_csv}.op\n.endc\n.end\n")
    subprocess.run(["ngspice", "-b", spice, "-o", out_csv + ".log"], check=True,
                   stdout=subprocess.DEVNULL)

    voltages = {}
    with open(out_csv + ".op") as stream:
        for line in stream:
            name, _, value = line.partition(" = ")
            if value:
                voltages[name] = float(value)
    if not voltages:
        sys.exit(f"ir_map: ngspice gave no voltages for {net}")

    # every M1 and M4 node, which takes in the cell pins, the rails and the macro bars
    loads = set(currents) | (set(macro_nodes) if macro == "tied" else bar_nodes)
    with open(out_csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
        for name, value in voltages.items():
            match = re.search(r"_(m\d+)_(\d+)_(\d+)$", name)
            if not match or match.group(1) not in ("m1", "m4"):
                continue
            node = ("ITermNode" if name.startswith("itermnode") else "Node") + name[name.index("_"):]
            node = node[:node.index("_") + 1] + "M" + node[node.index("_") + 2:]
            kind = "macro" if node in macro_nodes or node in bar_nodes else "cell" if node in loads else "grid"
            writer.writerow([kind, net, match.group(1).upper(), f"{int(match.group(2)) / DBU:.3f}",
                             f"{int(match.group(3)) / DBU:.3f}", f"{value:.6f}"])


def draw(path, net, supply):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((x, y, 1000.0 * drop, row["Instance"]))
    if not points:
        sys.exit(f"ir_map: no voltages in {path}")

    # worst drop by region: the thirds of the width against the macro rows and the strip
    width = max(p[0] for p in points)
    height = max(p[1] for p in points)
    columns = ("west", "band", "east")
    rows = ("north", "strip", "south")
    worst = {}
    for x, y, drop, name in points:
        column = columns[min(2, int(3 * x / width))]
        row = "north" if y > height - 84.0 else "south" if y < 84.0 else "strip"
        if drop > worst.get((row, column), (-1e9,))[0]:
            worst[(row, column)] = (drop, x, y, name)

    print(f"ir_map: {net} worst drop in mV by region")
    print(f"{'':8}" + "".join(f"{c:>10}" for c in columns))
    for row in rows:
        print(f"{row:8}" + "".join(f"{worst[(row, c)][0]:10.1f}" if (row, c) in worst else f"{'-':>10}"
                                   for c in columns))
    x, y, drop, name = max(points, key=lambda p: p[2])
    print(f"ir_map: {net} worst {drop:.2f} mV at ({x:.1f}, {y:.1f}) um, {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("supply", type=float)
    parser.add_argument("--deck", help="grid from write_pg_spice, solved again with ngspice")
    parser.add_argument("--sources", help="sign-off feed points, sources.NET in TOML")
    parser.add_argument("--macro", choices=["tied", "spread"], default="tied")
    args = parser.parse_args()
    if args.deck:
        if not args.sources:
            sys.exit("ir_map: --deck needs --sources")
        solve(args.deck, args.sources, args.net, args.macro, args.csv)
    draw(args.csv, args.net, args.supply)


if __name__ == "__main__":
    main()
