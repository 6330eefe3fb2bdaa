#!/usr/bin/env python3
"""Cones of a metal-only ECO, cut at nets that the frozen layout already has.

The patched synthesized netlist is compared with the frozen layout's netlist register
by register, as in flow/feco/cones.py. Each changed or new register's input cone is
then walked back from its pins, and every net on the way whose function (random
simulation over the registers and ports of both netlists) equals a net of the frozen
layout becomes a boundary, so that the logic that keeps its function stays in use.
A new clock gate becomes a select on D, since no spare cell is a clock gate.

Writes the cones as one generic Verilog module for ABC (--cone) and a JSON file with
the boundaries and the targets (--out), for flow/meco/map.py.
"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "feco"))
from netlist import Netlist, read_liberty_directions  # noqa: E402
from cones import Cones, Simulation, read_liberty_functions, function, SEQUENTIAL  # noqa: E402

SPARE = re.compile(r"^spare_g\d+_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def liberty_text(paths):
    """{cell: {output pin: Liberty function text}}."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def verilog_expression(text, pins):
    """A Liberty function as a Verilog expression over the given pin nets."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: pins[m.group(1)], text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen layout's netlist")
    parser.add_argument("--patched", required=True, help="the patched design's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cone", required=True)
    parser.add_argument("--avoid", help="frozen nets that may not serve as boundaries, one a line")
    parser.add_argument("--gate-boundaries", choices=["all", "d-pins"], default="all",
                        help="frozen gate nets that may serve as boundaries: any, or only those at the D pins "
                             "of changed registers")
    parser.add_argument("--positions", help="centre of each frozen instance: name, x and y in um, tab-separated")
    parser.add_argument("--reach", type=float, default=0.0,
                        help="a frozen gate's net serves as a boundary only if its driver lies within this "
                             "many um of a changed register (0: any distance)")
    parser.add_argument("--arrivals", help="latest arrival at SS of each frozen gate's net: name and ps, tab-separated")
    parser.add_argument("--latest", type=float, default=0.0,
                        help="a frozen gate's net that arrives later than this (ps, clock latency included) is no "
                             "boundary, unless it is the D net of a changed register (0: any arrival)")
    args = parser.parse_args()
    avoid = set()
    if args.avoid:
        avoid = {line.strip() for line in open(args.avoid) if line.strip()}

    directions = read_liberty_directions(args.liberty)
    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    frozen.cells = {name: cell for name, cell in frozen.cells.items() if not PHYSICAL.match(cell[0])}
    for netlist in (frozen, patched):
        unknown = sorted({kind for kind, _ in netlist.cells.values() if kind not in directions})
        if unknown:
            sys.exit(f"meco_cut: FAIL no Liberty for {' '.join(unknown)}")
    old = Cones(frozen, directions)
    new = Cones(patched, directions)
    functions = read_liberty_functions(args.liberty)
    texts = liberty_text(args.liberty)
    old_simulation = Simulation(old, functions)
    new_simulation = Simulation(new, functions)

    # changed and new registers
    # Clock gates are compared by the registers that they clock, since the tree builder
    # splits a gate into clones in the layout; a flop is compared by its D function.
    flop = re.compile(r"^(DFF|SDF)")
    old_registers = {name: instance for name, instance in old.registers().items()
                     if not SPARE.match(instance) and flop.match(frozen.cells[instance][0])}
    new_registers = {name: instance for name, instance in new.registers().items()
                     if flop.match(patched.cells[instance][0])}
    changed, added = [], []
    for register in sorted(new_registers):
        instance = new_registers[register]
        if register not in old_registers:
            added.append(instance)
            continue
        old_instance = old_registers[register]
        if new_simulation.value(patched.cells[instance][1]["D"]) != \
                old_simulation.value(frozen.cells[old_instance][1]["D"]):
            changed.append(instance)
    removed = sorted(old_registers[name] for name in set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f"meco_cut: FAIL the patch removes registers, which a metal-only change keeps: {' '.join(removed)}")

    old_gate_of = {}
    for instance, sinks in old.gated.items():
        for sink in sinks:
            old_gate_of[sink] = instance
    for instance, sinks in sorted(new.gated.items()):
        clones = {old_gate_of[sink] for sink in sinks if sink in old_gate_of}
        if not clones:
            added.append(instance)
            continue
        enable = new_simulation.value(patched.cells[instance][1]["ENA"])
        for clone in sorted(clones):
            if old_simulation.value(frozen.cells[clone][1]["ENA"]) != enable:
                sys.exit(f"meco_cut: FAIL clock gate {instance} changes its enable ({clone} in the layout)")

    # frozen nets by function
    d_pin_nets = {frozen.cells[old_registers[new.name(instance)]][1]["D"] for instance in changed}
    arrival = {}
    if args.arrivals:
        for line in open(args.arrivals):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"meco_cut: FAIL cannot read the line {line.strip()!r} of {args.arrivals}")
            arrival[fields[0]] = float(fields[1])
    late = 0
    frozen_nets = {}
    for net in sorted(old.driver):
        if args.gate_boundaries == "d-pins" and net not in d_pin_nets:
            continue
        source = old.driver[net]
        if source[0] != "PORT" and not SEQUENTIAL.match(frozen.cells[source[0]][0]) \
                and function(frozen.cells[source[0]][0]) in ("TIEHI", "TIELO"):
            continue
        if source[0] != "PORT" and SPARE.match(source[0]):
            continue
        if net in avoid or re.sub(r"([\[\]])", r"\\\1", net) in avoid:
            continue
        # A gate's net without an arrival (not timed) or later than the limit leaves the
        # change too little of the cycle, so the cone goes on to the gate's inputs.
        if args.latest > 0 and source[0] != "PORT" and not SEQUENTIAL.match(frozen.cells[source[0]][0]) \
                and net not in d_pin_nets and not arrival.get(net, float("inf")) <= args.latest:
            late += 1
            continue
        value = old_simulation.value(net)
        if value in (0, old_simulation.mask):
            continue
        frozen_nets.setdefault(value, []).append(net)

    # Of the frozen nets of one function, the one whose driver lies nearest a changed
    # register serves (buffered copies of a net are among them). With a reach, a gate's
    # net farther than that is no boundary, and the cone goes on to the gate's inputs,
    # since a spare near the registers would otherwise draw a long wire from a weak
    # frozen gate. Registers and ports stay boundaries at any distance.
    far = 0
    if args.positions:
        where = {}
        for line in open(args.positions):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"meco_cut: FAIL cannot read the line {line.strip()!r} of {args.positions}")
            where[fields[0]] = (float(fields[1]), float(fields[2]))
        anchors = []
        for instance in changed:
            old_instance = old_registers[new.name(instance)]
            if old_instance not in where:
                sys.exit(f"meco_cut: FAIL {args.positions} has no place for {old_instance}")
            anchors.append(where[old_instance])

        def distance(net):
            source = old.driver[net]
            if source[0] == "PORT" or SEQUENTIAL.match(frozen.cells[source[0]][0]) or not anchors:
                return 0.0
            if source[0] not in where:
                sys.exit(f"meco_cut: FAIL {args.positions} has no place for {source[0]}")
            x, y = where[source[0]]
            return min(((x - ax) ** 2 + (y - ay) ** 2) ** 0.5 for ax, ay in anchors)

        for value in list(frozen_nets):
            ranked = sorted((distance(net), net) for net in frozen_nets[value])
            if args.reach > 0 and ranked[0][0] > args.reach:
                del frozen_nets[value]
                far += 1
            else:
                frozen_nets[value] = ranked[0][1]
    else:
        frozen_nets = {value: nets[0] for value, nets in frozen_nets.items()}

    gated = {}
    for instance in added:
        kind = patched.cells[instance][0]
        if kind.startswith("ICG"):
            for register in new.gated[instance]:
                gated[register] = instance
    new_flops = [instance for instance in added if not patched.cells[instance][0].startswith("ICG")]
    for instance in new_flops + changed:
        kind = patched.cells[instance][0]
        if not re.match(r"^(DFF|SDF)", kind):
            sys.exit(f"meco_cut: FAIL {instance} ({kind}) is no flop, and only flops map to spares")

    boundaries = {}
    lines = []
    assigns = []
    done = set()

    def boundary(net):
        if net in boundaries:
            return boundaries[net]["input"]
        source = new.driver.get(net)
        entry = {}
        if net.startswith("1'b"):
            return net
        if source is None:
            sys.exit(f"meco_cut: FAIL net {net} has no driver")
        if source[0] == "PORT":
            entry = {"top_port": source[1]}
        elif new.is_boundary(source[0]):
            register = new.name(source[0])
            if register not in old_registers and source[0] not in new_flops:
                sys.exit(f"meco_cut: FAIL cone reads {source[0]}, which the frozen layout lacks")
            entry = {"instance": source[0], "pin": source[1]}
        else:
            entry = {"net": frozen_nets[new_simulation.value(net)]}
        entry["input"] = f"b{len(boundaries)}"
        entry["patched"] = net
        boundaries[net] = entry
        return entry["input"]

    def wire(net):
        return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def cut(net):
        """The generic Verilog name of a patched net, its cone written out on the way."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in done or current in boundaries:
                continue
            source = new.driver.get(current)
            value = new_simulation.value(current) if not current.startswith("1'b") else None
            if current.startswith("1'b") or source is None or source[0] == "PORT" or new.is_boundary(source[0]) \
                    or value in frozen_nets:
                boundary(current)
                continue
            if value in (0, new_simulation.mask):
                done.add(current)
                assigns.append(f"  assign {wire(current)} = 1'b{1 if value else 0};")
                continue
            instance, pin = source
            kind = patched.cells[instance][0]
            inputs = new.inputs(instance)
            pending = [n for n in inputs.values() if n not in done and n not in boundaries]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            done.add(current)
            names = {p: name_of(n) for p, n in inputs.items()}
            assigns.append(f"  assign {wire(current)} = {verilog_expression(texts[kind][pin], names)};")
        return name_of(net)

    def name_of(net):
        if net.startswith("1'b"):
            return net
        if net in boundaries:
            return boundaries[net]["input"]
        return wire(net)

    targets = []
    for instance in new_flops + changed:
        kind, connections = patched.cells[instance]
        data = cut(connections["D"])
        clock_driver = new.driver.get(connections["CLK"])
        entry = {"register": instance, "new": instance in new_flops, "output": f"t{len(targets)}"}
        if instance in gated:
            gate = gated[instance]
            gate_pins = patched.cells[gate][1]
            enable = cut(gate_pins["ENA"])
            output = boundary(connections["QN"])
            assigns.append(f"  assign {entry['output']} = {enable} ? {data} : ~{output};")
            entry["clock_gate"] = gate
        else:
            assigns.append(f"  assign {entry['output']} = {data};")
            if instance in changed:
                old_instance = old_registers[new.name(instance)]
                new_gate = next((gate for gate, sinks in new.gated.items() if instance in sinks), None)
                old_gate = old_gate_of.get(old_instance)
                if (new_gate is None) != (old_gate is None):
                    sys.exit(f"meco_cut: FAIL {instance} changes its clock gating")
        targets.append(entry)

    ports = [entry["input"] for entry in boundaries.values()] + [entry["output"] for entry in targets]
    lines.append(f"module eco_cone ({', '.join(ports)});")
    for entry in boundaries.values():
        lines.append(f"  input {entry['input']};")
    for entry in targets:
        lines.append(f"  output {entry['output']};")
    for net in sorted(done):
        lines.append(f"  wire {wire(net)};")
    lines.extend(assigns)
    lines.append("endmodule")
    Path(args.cone).write_text("\n".join(lines) + "\n")

    result = {
        "frozen": args.frozen,
        "patched": args.patched,
        "changed": changed,
        "added": added,
        "clock_gates": sorted(set(gated.values())),
        "boundaries": list(boundaries.values()),
        "targets": targets,
        "gates_in_patched_cones": len(done),
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    kinds = {}
    for entry in boundaries.values():
        kind = "port" if "top_port" in entry else ("register" if "instance" in entry else "frozen net")
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"meco_cut: {len(changed)} changed and {len(new_flops)} new registers, "
          f"{len(gated)} behind {len(set(gated.values()))} new clock gates")
    print(f"meco_cut: {len(done)} cone nets cut at {len(boundaries)} boundaries "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    if args.latest > 0:
        print(f"meco_cut: {late} frozen gate nets arrive after {args.latest:.0f} ps at SS or are not timed, "
              f"and are no boundaries")
    if args.positions:
        print(f"meco_cut: {far} functions of the frozen layout have no net within {args.reach:.0f} um "
              f"of a changed register and are no boundaries")
    for entry in targets:
        print(f"meco_cut: {'new' if entry['new'] else 'changed'} {entry['register']}")


if __name__ == "__main__":
    main()
