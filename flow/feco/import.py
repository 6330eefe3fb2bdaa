"""Netlist step of a functional ECO: the patched cones into the frozen final database.

Run by OpenROAD's Python (openroad -python). Reads the frozen database and the cone
list of flow/feco/cones.py, takes the fillers out (flow/feco/final.tcl puts back those
that no new cell covers), disconnects the changed registers' inputs, sweeps the gates
that then drive nothing, builds the new gates and scan flops from the patched netlist,
and gives each new cell a starting place beside the cells it connects to. The new flops'
clock pins stay open for flow/feco/clock_scan.tcl. New gates and nets are named with
ECO_PREFIX, new registers keep their netlist names.
"""
import json
import os
import re
import sys

import odb

START = os.environ["ECO_START"]
CONES = os.environ["ECO_CONES"]
OUT = os.environ["ECO_OUT"]
REPORTS = os.environ["ECO_REPORTS"]
PREFIX = os.environ["ECO_PREFIX"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def db_name(name):
    """Netlist names keep their brackets escaped in the database."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


db = odb.dbDatabase.create()
odb.read_db(db, START)
block = db.getChip().getBlock()
cones = json.load(open(CONES))
cells = cones["cells"]
os.makedirs(REPORTS, exist_ok=True)

# a register that the patch removes would stay in the layout and its chain
if cones["removed"]:
    sys.exit(f"feco_import: FAIL removed registers are not taken out: {' '.join(cones['removed'][:20])}")

# fillers out
fillers = []
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("FILLER"):
        x, y = inst.getLocation()
        fillers.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}")
        odb.dbInst.destroy(inst)
with open(os.path.join(REPORTS, "feco_fillers.txt"), "w") as stream:
    stream.write("\n".join(fillers) + "\n")
print(f"feco_import: {len(fillers)} fillers taken out")

# changed registers lose their old inputs
scan_enable = block.findNet("scan_en")
old_net_names = []
for register in cones["changed"]:
    inst = block.findInst(db_name(register))
    if inst is None:
        sys.exit(f"feco_import: FAIL changed register {register} is not in the database")
    for pin in cells[register]["inputs"]:
        if pin in CLOCK_PINS:
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"feco_import: FAIL {register} has no pin {pin}")
        if iterm.getNet() is not None:
            old_net_names.append(iterm.getNet().getName())
        iterm.disconnect()


def loads(net):
    count = len([b for b in net.getBTerms()])
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            count += 1
    return count


# sweep: a gate whose outputs drive nothing goes, and its inputs are looked at in turn
swept = []
touched = set(old_net_names)
pending = list(old_net_names)
while pending:
    net = block.findNet(pending.pop())
    if net is None or net.isSpecial() or loads(net) > 0:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        if not list(net.getBTerms()):
            odb.dbNet.destroy(net)
        continue
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if SEQUENTIAL.match(master) or inst.getMaster().isBlock():
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if any(loads(output) > 0 for output in outputs):
        continue
    inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial()]
    x, y = inst.getLocation()
    swept.append(f"{inst.getName()} {master} {x} {y}")
    odb.dbInst.destroy(inst)
    for output in outputs:
        if not list(output.getBTerms()):
            odb.dbNet.destroy(output)
    pending.extend(inputs)
    touched.update(inputs)
with open(os.path.join(REPORTS, "feco_swept.txt"), "w") as stream:
    stream.write("\n".join(swept) + ("\n" if swept else ""))
# nets that lost a pin keep wires to it until they are routed again
touched = sorted(name for name in touched if block.findNet(name) is not None)
with open(os.path.join(REPORTS, "feco_touched_nets.txt"), "w") as stream:
    stream.write("\n".join(touched) + ("\n" if touched else ""))
print(f"feco_import: {len(swept)} gates swept")

# new cells
new_insts = {}
for name in cones["gates"] + cones["added"]:
    kind = cells[name]["kind"]
    scan = re.match(r"^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL)$", kind)
    if scan:
        kind = f"SDFH{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
    elif SEQUENTIAL.match(kind):
        sys.exit(f"feco_import: FAIL new {name} is a {kind}, which this step does not place")
    master = db.findMaster(kind)
    if master is None:
        sys.exit(f"feco_import: FAIL no master {kind}")
    inst_name = db_name(name) if name in cones["added"] else PREFIX + plain(name)
    if block.findInst(inst_name) is not None:
        sys.exit(f"feco_import: FAIL {inst_name} exists already")
    new_insts[name] = odb.dbInst.create(block, master, inst_name)

# their output nets
new_nets = {}
for name, inst in new_insts.items():
    for pin, net_name in cells[name]["outputs"].items():
        net = odb.dbNet.create(block, PREFIX + plain(net_name))
        if net is None:
            sys.exit(f"feco_import: FAIL net {PREFIX}{plain(net_name)} exists already")
        inst.findITerm(pin).connect(net)
        new_nets[(name, pin)] = net


def source_net(boundary):
    if "gate" in boundary:
        return new_nets[(boundary["gate"], boundary["pin"])]
    if "instance" in boundary:
        if (boundary["instance"], boundary["pin"]) in new_nets:
            return new_nets[(boundary["instance"], boundary["pin"])]
        inst = block.findInst(db_name(boundary["instance"]))
        if inst is None:
            sys.exit(f"feco_import: FAIL boundary {boundary['instance']} is not in the database")
        net = inst.findITerm(boundary["pin"]).getNet()
        if net is None:
            sys.exit(f"feco_import: FAIL {boundary['instance']}/{boundary['pin']} has no net")
        return net
    if "port" in boundary:
        # an input port drives one buffer beside it in the frozen layout, and logic
        # reads the buffer's output
        net = block.findBTerm(boundary["port"]).getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            return loads[0].getInst().findITerm("Y").getNet()
        return net
    sys.exit(f"feco_import: FAIL no source for {boundary}")


# inputs of the new cells and of the changed registers
# A new flop's clock pin is listed with its source, a port or a clock gate, and for a
# gate with the registers that the gate clocks in the patched netlist.
open_clocks = []
for name, spec in cells.items():
    inst = new_insts.get(name) or block.findInst(db_name(name))
    for pin, boundary in spec["inputs"].items():
        if pin in CLOCK_PINS:
            if name in new_insts:
                source = boundary.get("port") or boundary.get("instance")
                open_clocks.append(" ".join([inst.getName(), source] + [db_name(r) for r in boundary.get("registers", [])]))
            continue
        inst.findITerm(pin).connect(source_net(boundary))
    if name in new_insts and inst.getMaster().getName().startswith("SDFH"):
        inst.findITerm("SE").connect(scan_enable)
        inst.findITerm("SI").connect(inst.findITerm("QN").getNet())
with open(os.path.join(REPORTS, "feco_open_clocks.txt"), "w") as stream:
    stream.write("\n".join(open_clocks) + "\n")

# starting places: the mean of the placed cells on each new cell's nets, repeated so
# that gates between new cells settle between their neighbours
places = {}
for _ in range(8):
    for name, inst in new_insts.items():
        xs, ys = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getName() == "scan_en":
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst == inst:
                    continue
                if other_inst.getName() in places:
                    xs.append(places[other_inst.getName()][0])
                    ys.append(places[other_inst.getName()][1])
                elif other_inst.isPlaced():
                    box = other_inst.getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
        if xs:
            places[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))
for name, inst in new_insts.items():
    if inst.getName() not in places:
        sys.exit(f"feco_import: FAIL {inst.getName()} connects to no placed cell")
    x, y = places[inst.getName()]
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
with open(os.path.join(REPORTS, "feco_added.txt"), "w") as stream:
    stream.write("\n".join(f"{inst.getName()} {inst.getMaster().getName()}" for inst in new_insts.values()) + "\n")

print(f"feco_import: {len(new_insts)} cells added ({len(cones['added'])} registers), "
      f"{len(cones['changed'])} registers rewired, {len(open_clocks)} clock pins left for the clock step")
odb.write_db(db, OUT)
