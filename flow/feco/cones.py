#!/usr/bin/env python3
"""Changed and new registers of a functional ECO, and the cones that implement them.

Compares the patched synthesized netlist with the frozen one, register by register.
Registers, clock gates and macros are the boundaries: each input pin's fan-in cone runs
back to register outputs, input ports and tie cells. Synthesis restructures logic far
from an RTL change, so cones are compared by function: both netlists are simulated on
the same random patterns at the same boundaries. A register of the patched netlist
whose inputs differ from its namesake's on any pattern, or that has no namesake, is
changed or new; a register of the frozen netlist without a namesake is removed. Sign-off's
equivalence check proves the result afterwards.

Writes a JSON file for flow/feco/import.py: the changed, new and removed registers, and
for the changed and new ones the gates of their cones with every connection, in the
patched netlist's names. Boundary nets are named by their driver (register instance and
pin, or port), which the frozen layout has under the same names. A clock gate as a
boundary also lists the registers that it clocks, so that a new flop behind it can be
put on the gate's branch in the layout.
"""
import argparse
import json
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import Netlist, read_liberty_directions  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
BUFFER = re.compile(r"^BUF")
TIE = re.compile(r"^TIE")


def function(kind):
    """NAND2x1_ASAP7_75t_SL -> NAND2; BUFx12f_ASAP7_75t_L -> BUF."""
    return re.sub(r"(x\d+(p\d+)?f?)?_ASAP7_75t_[A-Z]+$", "", kind)


class Cones:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = netlist.drivers(directions)
        self.memo = {}
        self.gated = {}
        self.canonical = self.name_clock_gates()

    def name_clock_gates(self):
        """Synthesis numbers its clock gates, and an edit elsewhere shifts the numbers, so
        a clock gate goes by the first register (by name) that it clocks: ICG:register."""
        loads = {}
        for instance, (kind, connections) in self.netlist.cells.items():
            for pin, net in connections.items():
                loads.setdefault(net, []).append((instance, pin))
        names = {}
        for instance, (kind, connections) in self.netlist.cells.items():
            if not kind.startswith("ICG"):
                continue
            sinks = []
            stack = [connections["GCLK"]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in loads.get(net, []):
                    load_kind = self.netlist.cells[load][0]
                    if BUFFER.match(load_kind) or load_kind.startswith("INV"):
                        stack.extend(n for p, n in self.netlist.cells[load][1].items() if p == "Y")
                    elif SEQUENTIAL.match(load_kind) and pin in ("CLK", "clk"):
                        sinks.append(load)
            if not sinks:
                sys.exit(f"feco_cones: FAIL clock gate {instance} clocks no register")
            names[instance] = "ICG:" + min(sinks)
            self.gated[instance] = sorted(sinks)
        return names

    def name(self, instance):
        return self.canonical.get(instance, instance)

    def is_boundary(self, instance):
        kind = self.netlist.cells[instance][0]
        return bool(SEQUENTIAL.match(kind)) or bool(TIE.match(kind))

    def inputs(self, instance):
        kind, connections = self.netlist.cells[instance]
        pins = self.directions[kind]
        return {pin: net for pin, net in connections.items()
                if pins.get(pin, pins.get(pin.split("[")[0])) == "input"}

    def registers(self):
        """{canonical name: instance} of the registers, clock gates and macros."""
        return {self.name(name): name for name, (kind, _) in self.netlist.cells.items() if SEQUENTIAL.match(kind)}

    def cone(self, instance):
        """The combinational gates (buffers included) behind the register's input pins."""
        gates = set()
        stack = list(self.inputs(instance).values())
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "PORT":
                continue
            driver = source[0]
            if self.is_boundary(driver):
                continue
            gates.add(driver)
            stack.extend(self.inputs(driver).values())
        return gates


PATTERNS = 8192


def boundary_value(key):
    """The same random pattern for the same boundary in both netlists."""
    seed = hashlib.sha256(repr(key).encode()).digest()
    return int.from_bytes(hashlib.shake_256(seed).digest(PATTERNS // 8), "little")


def read_liberty_functions(paths):
    """{cell: {output pin: Python expression over input pins}}."""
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
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Bit-parallel random simulation of the combinational logic between boundaries."""

    def __init__(self, cones, functions):
        self.cones = cones
        self.functions = functions
        self.mask = (1 << PATTERNS) - 1
        self.values = {}

    def value(self, net):
        cones = self.cones
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            source = cones.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance == "PORT":
                self.values[current] = boundary_value(("PORT", pin))
                stack.pop()
                continue
            kind = cones.netlist.cells[instance][0]
            if SEQUENTIAL.match(kind):
                self.values[current] = boundary_value(("REG", cones.name(instance), pin))
                stack.pop()
                continue
            if TIE.match(kind):
                self.values[current] = self.mask if pin == "H" else 0
                stack.pop()
                continue
            inputs = cones.inputs(instance)
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            expression = self.functions.get(kind, {}).get(pin)
            if expression is None:
                sys.exit(f"feco_cones: FAIL no function for {kind}/{pin}")
            self.values[current] = eval(expression, {}, {p: self.values[n] for p, n in inputs.items()}) & self.mask
            stack.pop()
        return self.values[net]

    def register(self, instance):
        return tuple(sorted((pin, self.value(net)) for pin, net in self.cones.inputs(instance).items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched design's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_liberty_directions(args.liberty)
    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    for netlist in (frozen, patched):
        unknown = sorted({kind for kind, _ in netlist.cells.values() if kind not in directions})
        if unknown:
            sys.exit(f"feco_cones: FAIL no Liberty for {' '.join(unknown)}")
    old = Cones(frozen, directions)
    new = Cones(patched, directions)
    functions = read_liberty_functions(args.liberty)
    old_simulation = Simulation(old, functions)
    new_simulation = Simulation(new, functions)

    old_registers = old.registers()
    new_registers = new.registers()
    changed = []
    added = []
    for register in sorted(new_registers):
        if register not in old_registers:
            added.append(new_registers[register])
        elif function(patched.cells[new_registers[register]][0]) != function(frozen.cells[old_registers[register]][0]) or \
                new_simulation.register(new_registers[register]) != old_simulation.register(old_registers[register]):
            changed.append(new_registers[register])
    removed = sorted(old_registers[name] for name in set(old_registers) - set(new_registers))

    # output ports whose logic changed
    changed_outputs = sorted(port for port in patched.outputs
                             if new_simulation.value(patched.output_source[port]) != old_simulation.value(frozen.output_source.get(port, port)))

    gates = set()
    for register in changed + added:
        gates |= new.cone(register)

    def boundary(net):
        source = new.driver.get(net)
        if net.startswith("1'b"):
            return {"const": net[-1]}
        if source is None:
            return {"undriven": net}
        if source[0] == "PORT":
            return {"port": source[1]}
        if new.is_boundary(source[0]):
            found = {"instance": source[0], "pin": source[1], "kind": patched.cells[source[0]][0]}
            if source[0] in new.gated:
                found["registers"] = new.gated[source[0]]
            return found
        return {"gate": source[0], "pin": source[1]}

    cells = {}
    for instance in sorted(gates | set(changed) | set(added)):
        kind, connections = patched.cells[instance]
        pins = directions[kind]
        cells[instance] = {
            "kind": kind,
            "inputs": {pin: boundary(net) for pin, net in connections.items()
                       if pins.get(pin, pins.get(pin.split("[")[0])) == "input"},
            "outputs": {pin: net for pin, net in connections.items()
                        if pins.get(pin, pins.get(pin.split("[")[0])) == "output"},
        }

    # loads of the new registers' outputs that are not part of the patch: the frozen
    # logic cannot read a register that did not exist, so there must be none
    foreign_loads = []
    new_outputs = {net for register in added for net in cells[register]["outputs"].values()}
    for instance, (kind, connections) in patched.cells.items():
        if instance in cells:
            continue
        for pin, net in connections.items():
            if net in new_outputs and directions[kind].get(pin, directions[kind].get(pin.split("[")[0])) == "input":
                foreign_loads.append(f"{instance}/{pin}")

    result = {
        "frozen": args.frozen,
        "patched": args.patched,
        "changed": changed,
        "added": added,
        "removed": removed,
        "changed_outputs": changed_outputs,
        "gates": sorted(gates),
        "cells": cells,
        "foreign_loads": foreign_loads,
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"feco_cones: {len(old_registers)} frozen and {len(new_registers)} patched registers, clock gates and macros")
    print(f"feco_cones: {len(changed)} changed, {len(added)} new, {len(removed)} removed; "
          f"{len(gates)} gates in their cones; {len(changed_outputs)} output ports changed")
    for label, names in (("changed", changed), ("new", added), ("removed", removed), ("output", changed_outputs)):
        for name in names:
            print(f"feco_cones: {label} {name}")
    if foreign_loads:
        print(f"feco_cones: FAIL frozen logic reads new registers: {' '.join(foreign_loads[:20])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
