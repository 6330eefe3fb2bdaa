"""Spare mapping of a metal-only ECO on the frozen final database (openroad -python).

Each cell of the cones that ABC mapped on the spare masters (flow/meco/cut.py, then
yosys) takes a free spare of its master, or of a larger master with inputs tied, near
the centre of its connections; each new register takes a free spare flop on its clock.
The database is then rewired by query. No cell is added, removed, moved or resized.
"""
import json
import math
import os
import re
import sys

import odb

start = os.environ["MECO_START"]
cut_file = os.environ["MECO_CUT"]
mapped_file = os.environ["MECO_MAPPED"]
out_db = os.environ["MECO_OUT"]
reports = os.environ["MECO_REPORTS"]
prefix = os.environ.get("ECO_PREFIX", "eco_")
substitute_penalty = float(os.environ.get("MECO_SUBSTITUTE_UM", "8.0"))
avoid = set()
if os.environ.get("MECO_AVOID"):
    avoid = {line.strip() for line in open(os.environ["MECO_AVOID"]) if line.strip()}

db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
cut = json.load(open(cut_file))


def fail(message):
    print(f"meco_map: FAIL {message}")
    sys.exit(1)


def find_inst(name):
    for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
        inst = block.findInst(candidate)
        if inst is not None:
            return inst
    return None


def find_net(name):
    for candidate in (name, re.sub(r"([\[\]])", r"\\\1", name)):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


def plain(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# mapped cones
text = open(mapped_file).read()
cells = {}
for found in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = found.groups()
    cells[name] = {"master": master, "pins": dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))}
aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M))

# spare inventory
spare_kinds = {
    "NAND2x1_ASAP7_75t_L": "nand2", "NOR2x1_ASAP7_75t_L": "nor2", "XOR2x1_ASAP7_75t_L": "xor2",
    "XNOR2x1_ASAP7_75t_L": "xnor2", "AOI22x1_ASAP7_75t_L": "aoi22", "OAI22x1_ASAP7_75t_L": "oai22",
    "INVx1_ASAP7_75t_L": "inv", "BUFx4_ASAP7_75t_L": "buf",
}
tie_nets = {}
free = {}
spares = {}
for inst in block.getInsts():
    found = re.match(r"^spare_(g\d+)_([a-z0-9_]+?)_(\d+)$", inst.getName())
    if not found:
        continue
    group, kind = found.group(1), found.group(2)
    spares[inst.getName()] = (group, kind)
    if kind in ("tiehi", "tielo"):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                tie_nets.setdefault((group, "high" if kind == "tiehi" else "low"), []).append(iterm.getNet())
        continue
    tied = True
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isInputSignal() and pin not in ("CLK", "SE", "SI"):
            if net is None or not re.match(r"^spare_g\d+_(high|low)_\d+$", net.getName()):
                tied = False
        if iterm.isOutputSignal() and not kind.startswith("sdfh") and net is not None:
            tied = False
    if tied:
        free.setdefault(kind, []).append(inst)


def tie_level(net):
    found = re.match(r"^spare_g\d+_(high|low)_\d+$", net.getName()) if net is not None else None
    return found.group(1) if found else None


# What each spare master can stand in for: pins of the function, in order, onto the
# spare's pins, with the others tied.
forms = {
    "INVx1_ASAP7_75t_L": [("inv", {"A": "A"}, {}), ("nand2", {"A": "A"}, {"B": "high"}),
                          ("nor2", {"A": "A"}, {"B": "low"}), ("xor2", {"A": "A"}, {"B": "high"}),
                          ("xnor2", {"A": "A"}, {"B": "low"})],
    "NAND2x1_ASAP7_75t_L": [("nand2", {"A": "A", "B": "B"}, {}),
                            ("oai22", {"A": "A1", "B": "B1"}, {"A2": "low", "B2": "low"}),
                            ("aoi22", {"A": "A1", "B": "A2"}, {"B1": "low", "B2": "low"})],
    "NOR2x1_ASAP7_75t_L": [("nor2", {"A": "A", "B": "B"}, {}),
                           ("aoi22", {"A": "A1", "B": "B1"}, {"A2": "high", "B2": "high"}),
                           ("oai22", {"A": "A1", "B": "A2"}, {"B1": "high", "B2": "high"})],
    "XOR2x1_ASAP7_75t_L": [("xor2", {"A": "A", "B": "B"}, {})],
    "XNOR2x1_ASAP7_75t_L": [("xnor2", {"A": "A", "B": "B"}, {})],
    "AOI22x1_ASAP7_75t_L": [("aoi22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}, {})],
    "OAI22x1_ASAP7_75t_L": [("oai22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}, {})],
    "BUFx4_ASAP7_75t_L": [("buf", {"A": "A"}, {}), ("xor2", {"A": "A"}, {"B": "low"}),
                          ("xnor2", {"A": "A"}, {"B": "high"})],
}
for master in {cell["master"] for cell in cells.values()}:
    if master not in forms:
        fail(f"ABC used {master}, which is no spare master")

# Fanout. The spare gates are the weakest of their kind, and a frozen gate or register
# whose net becomes a boundary was sized for its old loads: a net with more loads than
# the limit, and a frozen cell's net with more than one new load, drives them through
# buffers.
new_registers = {entry["register"] for entry in cut["targets"] if entry["new"]}
fanout_limit = int(os.environ.get("MECO_FANOUT", "5"))
frozen_gate_loads = int(os.environ.get("MECO_FROZEN_GATE_LOADS", "1"))
cut_kind = {entry["input"]: entry for entry in cut["boundaries"]}
clone_gates = os.environ.get("MECO_CLONE", "1") == "1"
buffers = 0
clones = 0
changed_fanout = True
while changed_fanout:
    changed_fanout = False
    sinks = {}
    for name, cell in sorted(cells.items()):
        for pin, net in sorted(cell["pins"].items()):
            if pin != "Y":
                sinks.setdefault(aliases.get(net, net), []).append((name, pin))
    for net, pins in sorted(sinks.items()):
        frozen_gate = "net" in cut_kind.get(net, {}) or (
            "instance" in cut_kind.get(net, {}) and cut_kind[net]["instance"] not in new_registers)
        limit = frozen_gate_loads if frozen_gate else fanout_limit
        if len(pins) <= limit:
            continue
        groups = [pins[index:index + fanout_limit] for index in range(0, len(pins), fanout_limit)]
        # A mapped gate drives a share of its loads and copies of it the rest, which adds
        # no stage; a boundary's net drives them through buffers.
        source = next((name for name, cell in sorted(cells.items())
                       if aliases.get(cell["pins"]["Y"], cell["pins"]["Y"]) == net), None)
        if clone_gates and source is not None:
            for index, group in enumerate(groups[1:]):
                clones += 1
                copy = f"{source}_copy{clones}"
                output = f"{copy}_net"
                cells[copy] = {"master": cells[source]["master"],
                               "pins": dict(cells[source]["pins"], Y=output)}
                for name, pin in group:
                    cells[name]["pins"][pin] = output
            changed_fanout = True
            break
        for group in groups:
            buffers += 1
            buffer = f"fanout{buffers}"
            output = f"fanout{buffers}_net"
            cells[buffer] = {"master": "BUFx4_ASAP7_75t_L", "pins": {"A": net, "Y": output}}
            for name, pin in group:
                cells[name]["pins"][pin] = output
        changed_fanout = True
        break
print(f"meco_map: {buffers} buffers and {clones} gate copies for fanout (at most {fanout_limit} loads a net, "
      f"{frozen_gate_loads} new loads on a frozen gate)")

# boundary nets and places
boundary_net = {}
boundary_place = {}
targets = {entry["output"]: entry for entry in cut["targets"]}
new_flops = [entry for entry in cut["targets"] if entry["new"]]
for entry in cut["boundaries"]:
    if "top_port" in entry:
        bterm = block.findBTerm(entry["top_port"])
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {entry['top_port']}")
        boundary_net[entry["input"]] = bterm.getNet()
        continue
    if "instance" in entry and any(t["register"] == entry["instance"] for t in new_flops):
        continue
    if "instance" in entry:
        inst = find_inst(entry["instance"])
        if inst is None:
            fail(f"no instance {entry['instance']} in the frozen layout")
        net = inst.findITerm(entry["pin"]).getNet()
    else:
        net = find_net(entry["net"])
    if net is None:
        fail(f"no net for boundary {entry}")
    boundary_net[entry["input"]] = net
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            boundary_place[entry["input"]] = center(iterm.getInst())

# nets of the mapped cones: name -> driver and loads
driver = {}
loads = {}
for name, cell in cells.items():
    for pin, net in cell["pins"].items():
        net = aliases.get(net, net)
        if pin == "Y":
            driver[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))

# targets: the register pins that the cones drive
target_inst = {}
for output, entry in targets.items():
    if not entry["new"]:
        inst = find_inst(entry["register"])
        if inst is None:
            fail(f"no register {entry['register']} in the frozen layout")
        target_inst[output] = inst

# A frozen net that serves as a boundary may have copies down its buffer tree (the
# placer's and the repair's buffers), each of the same function. The copy whose driver
# lies nearest the changed registers that read the boundary serves in its place, less
# a few microns for each buffer on the way, so that the change draws no long wire from
# a weak frozen gate far away. A net wired above the ECO's layers is not taken, the
# boundary's own net included (a register's output may be wired on M6).
copy_depth_um = float(os.environ.get("MECO_COPY_DEPTH_UM", "5.0"))
# A register's own output (QN of an x1 scan flop) is the weakest driver of its net, and
# its frozen paths were closed without the change's loads: a buffered copy of it serves
# unless that lies this much farther away.
register_um = float(os.environ.get("MECO_REGISTER_UM", "15.0"))


def buffered_copies(net, depth=0):
    copies = [(net, depth)]
    if depth >= 8:
        return copies
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in spares or not inst.getMaster().getName().startswith("BUF"):
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None and out.getNet().getSigType() == "SIGNAL":
                copies += buffered_copies(out.getNet(), depth + 1)
    return copies


def cone_boundaries(output):
    found, queue, seen = set(), [output], set()
    while queue:
        net = aliases.get(queue[-1], queue[-1])
        queue.pop()
        if re.match(r"^b\d+$", net):
            found.add(net)
            continue
        if net not in driver or driver[net] in seen:
            continue
        seen.add(driver[net])
        queue.extend(pin_net for pin, pin_net in cells[driver[net]]["pins"].items() if pin != "Y")
    return found


readers = {}
for output, inst in target_inst.items():
    for boundary in cone_boundaries(output):
        readers.setdefault(boundary, []).append(center(inst))
fixed_points = [center(inst) for inst in target_inst.values()]
copies_taken = 0
for entry in cut["boundaries"]:
    boundary = entry["input"]
    if "top_port" in entry or boundary not in boundary_net or boundary not in boundary_place:
        continue
    points = readers.get(boundary, fixed_points)
    goal = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    best = None
    for net, depth in buffered_copies(boundary_net[boundary]):
        if net.getName() in avoid:
            continue
        source = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            continue
        x, y = center(source)
        cost = math.hypot(x - goal[0], y - goal[1]) + copy_depth_um * depth
        if source.getMaster().isSequential():
            cost += register_um
        if best is None or cost < best[0]:
            best = (cost, net, (x, y), depth)
    if best is None:
        fail(f"boundary {boundary} ({boundary_net[boundary].getName()}) and every buffered copy of it are wired "
             f"above the ECO's layers")
    if best[3] > 0:
        before = math.hypot(boundary_place[boundary][0] - goal[0], boundary_place[boundary][1] - goal[1])
        print(f"meco_map: boundary {boundary} ({boundary_net[boundary].getName()}) taken from its copy "
              f"{best[1].getName()}, {best[3]} buffers down, {best[2][0] - goal[0]:+.1f} {best[2][1] - goal[1]:+.1f} um "
              f"from its readers ({before:.1f} um before)")
        boundary_net[boundary] = best[1]
        boundary_place[boundary] = best[2]
        copies_taken += 1
print(f"meco_map: {copies_taken} boundaries taken from a buffered copy")

# places: fixed points are boundary drivers and changed registers; new flops and gates
# move to the mean of their neighbours
neighbours = {}


def link(a, b):
    neighbours.setdefault(a, set()).add(b)
    neighbours.setdefault(b, set()).add(a)


for name, cell in cells.items():
    for pin, net in cell["pins"].items():
        net = aliases.get(net, net)
        if pin == "Y":
            continue
        if net in driver:
            link(name, driver[net])
        elif re.match(r"^b\d+$", net):
            link(name, net)
    output = aliases.get(cell["pins"]["Y"], cell["pins"]["Y"])
    if output in targets:
        link(name, "reg:" + output)
flop_of_boundary = {}
for entry in cut["boundaries"]:
    for flop in new_flops:
        if entry.get("instance") == flop["register"]:
            flop_of_boundary[entry["input"]] = flop["output"]
for boundary, output in flop_of_boundary.items():
    link("reg:" + output, boundary)

place = {}
for output, inst in target_inst.items():
    place["reg:" + output] = center(inst)
for boundary, xy in boundary_place.items():
    place[boundary] = xy
fixed = set(place)
movable = [node for node in neighbours if node not in fixed]
known = list(place.values())
middle = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
for node in movable:
    place[node] = middle
for _ in range(200):
    for node in movable:
        points = [place[other] for other in neighbours[node] if other in place]
        place[node] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
for boundary, output in flop_of_boundary.items():
    place[boundary] = place["reg:" + output]

# assignment: new registers first, then each cone's gates from the register back,
# the largest cone first
used = {}
used_kind = {}


# Spare groups are packed at full density, and their pins cannot all be reached on
# M2 to M4 among the frozen wires: a spare that abuts a used one costs more, and a
# group gives up at most a share of its gates.
crowd_penalty = float(os.environ.get("MECO_CROWD_UM", "4.0"))
group_share = float(os.environ.get("MECO_GROUP_SHARE", "0.5"))
group_gates = {}
for kind, insts in free.items():
    if not kind.startswith("sdfh"):
        for inst in insts:
            group_gates[spares[inst.getName()][0]] = group_gates.get(spares[inst.getName()][0], 0) + 1
group_used = {}


def crowd(inst):
    box = inst.getBBox()
    count = 0
    for other in used_boxes:
        if other.yMin() == box.yMin() and other.xMin() <= box.xMax() + 100 and other.xMax() >= box.xMin() - 100:
            count += 1
    return count


# Pins whose M2 tracks are all taken by frozen wires can only be reached by moving those
# wires, which the route may not do, so a spare with such pins costs more.
access_penalty = float(os.environ.get("MECO_ACCESS_UM", "0"))
blocked_pins = {}
if access_penalty > 0:
    layer = db.getTech().findLayer("M2")
    grid = block.findTrackGrid(layer)
    track_ys = sorted(grid.getGridY())
    candidates = [inst for kind, insts in free.items() for inst in insts]
    area = [min(i.getBBox().xMin() for i in candidates) - 2000, min(i.getBBox().yMin() for i in candidates) - 2000,
            max(i.getBBox().xMax() for i in candidates) + 2000, max(i.getBBox().yMax() for i in candidates) + 2000]
    bins = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or tie_level(net) is not None:
            continue
        near = False
        for iterm in net.getITerms():
            x, y = iterm.getInst().getLocation()
            if area[0] - 50000 <= x <= area[2] + 50000 and area[1] - 50000 <= y <= area[3] + 50000:
                near = True
                break
        if not near:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia() or shape.getTechLayer().getName() != "M2":
                    continue
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                for column in range(rect[0] // 1000, rect[2] // 1000 + 1):
                    bins.setdefault(column, []).append(rect)
    spacing = int(os.environ.get("MECO_ACCESS_SPACING", "20"))
    for inst in candidates:
        transform = inst.getTransform()
        blocked = 0
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() and not iterm.isOutputSignal():
                continue
            if iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                continue
            box = iterm.getBBox()
            tracks = [y for y in track_ys if box.yMin() <= y <= box.yMax()]
            free_tracks = 0
            for y in tracks:
                hit = False
                for column in range(box.xMin() // 1000, box.xMax() // 1000 + 1):
                    for rect in bins.get(column, []):
                        if rect[0] <= box.xMax() + spacing and rect[2] >= box.xMin() - spacing \
                                and rect[1] <= y + spacing and rect[3] >= y - spacing:
                            hit = True
                            break
                    if hit:
                        break
                if not hit:
                    free_tracks += 1
            if free_tracks == 0:
                blocked += 1
        blocked_pins[inst.getName()] = blocked
    counts = {}
    for value in blocked_pins.values():
        counts[value] = counts.get(value, 0) + 1
    print(f"meco_map: free spares by pins without a free M2 track: {dict(sorted(counts.items()))}")


# A form that ties a spare's input to the other level puts a new pin on a tie net, which
# must then be routed again whole, so each such input costs more.
retie_penalty = float(os.environ.get("MECO_RETIE_UM", "4.0"))


def take(master, xy, penalties):
    best = None
    for kind, _, ties in forms[master]:
        for inst in free.get(kind, []):
            if inst.getName() in used:
                continue
            group = spares[inst.getName()][0]
            if group_used.get(group, 0) >= group_share * group_gates.get(group, 0):
                continue
            x, y = center(inst)
            cost = math.hypot(x - xy[0], y - xy[1]) + penalties.get(kind, 0.0)
            if best is not None and cost >= best[0]:
                continue
            cost += crowd_penalty * crowd(inst) + access_penalty * blocked_pins.get(inst.getName(), 0)
            cost += retie_penalty * sum(1 for pin, level in ties.items()
                                        if tie_level(inst.findITerm(pin).getNet()) != level)
            if best is None or cost < best[0]:
                best = (cost, inst, kind)
    return best


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        source = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                source = iterm.getInst()
        if source is None:
            return None
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


used_boxes = []
flop_spare = {}
for entry in sorted(new_flops, key=lambda e: e["register"]):
    candidates = [inst for inst in free.get("sdfh", []) if inst.getName() not in used and clock_root(inst) == "clk"
                  and inst.findITerm("QN").getNet().getName() not in avoid]
    if not candidates:
        fail(f"no free spare flop on clk for {entry['register']}")
    xy = place["reg:" + entry["output"]]
    inst = min(candidates, key=lambda i: math.hypot(center(i)[0] - xy[0], center(i)[1] - xy[1]))
    used[inst.getName()] = entry["register"]
    used_boxes.append(inst.getBBox())
    flop_spare[entry["output"]] = inst
    target_inst[entry["output"]] = inst
    distance = math.hypot(center(inst)[0] - xy[0], center(inst)[1] - xy[1])
    print(f"meco_map: {entry['register']} on {inst.getName()}, {distance:.1f} um from its centre")
for boundary, output in flop_of_boundary.items():
    boundary_net[boundary] = flop_spare[output].findITerm("QN").getNet()
    place[boundary] = center(flop_spare[output])


def cone_order(output):
    order, queue, seen = [], [output], set()
    while queue:
        net = queue.pop(0)
        net = aliases.get(net, net)
        if net not in driver or driver[net] in seen:
            continue
        name = driver[net]
        seen.add(name)
        order.append(name)
        queue.extend(pin_net for pin, pin_net in cells[name]["pins"].items() if pin != "Y")
    return order


cone_of = {output: cone_order(output) for output in targets}
desired = dict(place)
assignment = {}
# The cones of changed registers come first: they sit on frozen paths at the registers'
# D pins, whose slack was closed without them, so they take the spares nearest there.
order = []
for output in sorted(targets, key=lambda o: (targets[o]["new"], -len(cone_of[o]))):
    order.extend(name for name in cone_of[output] if name not in order)
# With the slack of each mapped cell from a first assignment (flow/meco/criticality.tcl),
# the cells with the least slack take their spares first, so that the spares nearest
# their connections go to the critical paths and the others take what is left.
if os.environ.get("MECO_SLACK"):
    slack = {}
    for line in open(os.environ["MECO_SLACK"]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"cannot read the line {line.strip()!r} of {os.environ['MECO_SLACK']}")
        slack[fields[0]] = float(fields[1])
    missing = [name for name in order if name not in slack]
    if missing:
        fail(f"no slack for {len(missing)} mapped cells, such as {missing[0]}: the first assignment is stale")
    position = {name: index for index, name in enumerate(order)}
    order.sort(key=lambda name: (slack[name], position[name]))
    print(f"meco_map: cells taken by slack, least first ({slack[order[0]]:.1f} to {slack[order[-1]]:.1f} ps)")
for name in order:
    cell = cells[name]
    kinds = [form[0] for form in forms[cell["master"]]]
    penalties = {form[0]: (0.0 if index == 0 else substitute_penalty) for index, form in enumerate(forms[cell["master"]])}
    choice = take(cell["master"], place[name], penalties)
    if choice is None:
        fail(f"no free spare for {name} ({cell['master']})")
    cost, inst, kind = choice
    form = next(f for f in forms[cell["master"]] if f[0] == kind)
    assignment[name] = (inst, form)
    used[inst.getName()] = name
    used_boxes.append(inst.getBBox())
    group_used[spares[inst.getName()][0]] = group_used.get(spares[inst.getName()][0], 0) + 1
    place[name] = center(inst)

# rewiring
changed_nets = set()
new_nets = {}
lost = {}
gained = set()


def net_for(name):
    name = aliases.get(name, name)
    if re.match(r"^b\d+$", name):
        return boundary_net[name]
    if name in ("1'b0", "1'b1"):
        fail(f"constant {name} in the mapped cones")
    if name not in new_nets:
        net = odb.dbNet_create(block, f"{prefix}n{len(new_nets)}")
        net.setSigType("SIGNAL")
        new_nets[name] = net
    return new_nets[name]


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None and old.getName() == net.getName():
        return
    inst = iterm.getInst()
    touched = [(thing, thing.isDoNotTouch()) for thing in (inst, old, net) if thing is not None]
    for thing, _ in touched:
        thing.setDoNotTouch(False)
    if old is not None:
        changed_nets.add(old.getName())
        lost.setdefault(old.getName(), []).append((inst.getName(), iterm.getMTerm().getName()))
        iterm.disconnect()
    iterm.connect(net)
    changed_nets.add(net.getName())
    gained.add(net.getName())
    for thing, state in touched:
        thing.setDoNotTouch(state)


# A constant for a spare's input of the other level, or for the inputs of swept logic,
# comes from a free spare nearby whose tied inputs already give that output (an inverter
# on a low tie gives high, an XOR2 on two low ties gives low): a short new net then
# carries it, and no tie net gains a pin, so none is routed again whole.
constant_loads = int(os.environ.get("MECO_CONSTANT_LOADS", "6"))
constant_sources = []


def constant_output(inst):
    kind = spares[inst.getName()][1]
    level = {}
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            found = tie_level(iterm.getNet())
            if found is None:
                return None
            level[iterm.getMTerm().getName()] = found == "high"
    functions = {
        "inv": lambda v: not v["A"], "buf": lambda v: v["A"],
        "nand2": lambda v: not (v["A"] and v["B"]), "nor2": lambda v: not (v["A"] or v["B"]),
        "xor2": lambda v: v["A"] != v["B"], "xnor2": lambda v: v["A"] == v["B"],
        "aoi22": lambda v: not ((v["A1"] and v["A2"]) or (v["B1"] and v["B2"])),
        "oai22": lambda v: not ((v["A1"] or v["A2"]) and (v["B1"] or v["B2"])),
    }
    if kind not in functions:
        return None
    return "high" if functions[kind](level) else "low"


def local_constant(xy, level):
    for source in constant_sources:
        if source["level"] == level and source["loads"] < constant_loads \
                and math.hypot(source["xy"][0] - xy[0], source["xy"][1] - xy[1]) <= 10.0:
            source["loads"] += 1
            return source["net"]
    best = None
    for kind, insts in free.items():
        if kind.startswith("sdfh"):
            continue
        for inst in insts:
            if inst.getName() in used or constant_output(inst) != level:
                continue
            distance = math.hypot(center(inst)[0] - xy[0], center(inst)[1] - xy[1])
            if best is None or distance < best[0]:
                best = (distance, inst)
    if best is None:
        fail(f"no free spare gives a constant {level} near {xy[0]:.1f} {xy[1]:.1f}")
    inst = best[1]
    net = odb.dbNet_create(block, f"{prefix}const{len(constant_sources)}_{level}")
    net.setSigType("SIGNAL")
    output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
    connect(output, net)
    used[inst.getName()] = f"constant {level}"
    constant_sources.append({"level": level, "loads": 1, "xy": center(inst), "net": net, "inst": inst})
    rows.append((inst.getName(), inst.getMaster().getName(), f"constant {level} for inputs of other levels"))
    return net


rows = []
for name, (inst, form) in sorted(assignment.items()):
    kind, pin_map, ties = form
    cell = cells[name]
    for pin, spare_pin in pin_map.items():
        connect(inst.findITerm(spare_pin), net_for(cell["pins"][pin]))
    for spare_pin, level in ties.items():
        iterm = inst.findITerm(spare_pin)
        if tie_level(iterm.getNet()) != level:
            connect(iterm, local_constant(center(inst), level))
    output = aliases.get(cell["pins"]["Y"], cell["pins"]["Y"])
    if output in targets:
        net = net_for(cell["pins"]["Y"])
    else:
        net = net_for(output)
    connect(inst.findITerm("Y"), net)
    served = cell["master"].split("_")[0]
    rows.append((inst.getName(), inst.getMaster().getName(),
                 f"{name} ({served}{'' if kind == spare_kinds[cell['master']] else ' on a ' + kind})"))

for output, entry in targets.items():
    source = aliases.get(output, output)
    inst = target_inst[output]
    if source in driver:
        net = net_for(cells[driver[source]]["pins"]["Y"])
    elif re.match(r"^b\d+$", source):
        net = boundary_net[source]
    else:
        fail(f"target {output} has no driver in the mapped cones")
    connect(inst.findITerm("D"), net)
for output, inst in flop_spare.items():
    inst.setDoNotTouch(True)
    rows.append((inst.getName(), inst.getMaster().getName(), targets[output]["register"]))

# Logic left without a load keeps its place: its inputs move to a constant low from a
# free spare nearby and its output is left open. An input on a net wired above the ECO's
# layers stays where it is, since taking it off would route that net again there.
swept = []
pending = sorted(changed_nets)
while pending:
    net_name = pending.pop()
    net = block.findNet(net_name)
    if net is None or tie_level(net) is not None or net.getBTerms():
        continue
    if any(not iterm.isOutputSignal() for iterm in net.getITerms()):
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getName() in spares or inst.getMaster().isSequential():
            fail(f"net {net_name} of {inst.getName()} is left without a load")
        for input_term in inst.getITerms():
            if input_term.isInputSignal() and input_term.getNet() is not None:
                previous = input_term.getNet().getName()
                if previous in avoid:
                    print(f"meco_map: {inst.getName()}/{input_term.getMTerm().getName()} stays on {previous}, "
                          f"which is wired above the ECO's layers")
                    continue
                connect(input_term, local_constant(center(inst), "low"))
                pending.append(previous)
        iterm.disconnect()
        swept.append(inst.getName())
        print(f"meco_map: {inst.getName()} ({inst.getMaster().getName()}) has lost its function; inputs tied, output open")
    changed_nets.add(net_name)
    odb.dbNet_destroy(net)

# nothing dangles
for name, net in new_nets.items():
    if not any(iterm.isOutputSignal() for iterm in net.getITerms()) or len(net.getITerms()) < 2:
        fail(f"new net {net.getName()} ({name}) has no driver or no load")
for net_name in sorted(changed_nets):
    net = block.findNet(net_name)
    if net is not None and tie_level(net) is None and len(net.getITerms()) + len(net.getBTerms()) < 2 \
            and net.getName() not in {n.getName() for n in new_nets.values()}:
        fail(f"net {net_name} is left without a load")

os.makedirs(reports, exist_ok=True)
with open(os.path.join(reports, "spares_used.tsv"), "w") as stream:
    stream.write("spare\tmaster\tfunction\n")
    for row in sorted(rows):
        stream.write("\t".join(row) + "\n")
with open(os.path.join(reports, "cells_swept.txt"), "w") as stream:
    for name in swept:
        stream.write(name + "\n")
with open(os.path.join(reports, "nets_changed.txt"), "w") as stream:
    for net_name in sorted(changed_nets):
        if block.findNet(net_name) is not None:
            stream.write(net_name + "\n")
with open(os.path.join(reports, "nets_removed.txt"), "w") as stream:
    for net_name in sorted(changed_nets):
        if block.findNet(net_name) is None:
            stream.write(net_name + "\n")
# A routed net that only loses pins (a tie net whose spare inputs now serve the change,
# a net whose load was swept) keeps its wiring less the cuts onto the pins it lost
# (flow/meco/unroute.py), and is not routed again; the others are.
trimmed = sorted(name for name in changed_nets if name in lost and name not in gained
                 and block.findNet(name) is not None and block.findNet(name).getWire() is not None)
with open(os.path.join(reports, "nets_trimmed.tsv"), "w") as stream:
    for net_name in trimmed:
        for inst_name, pin in lost[net_name]:
            stream.write(f"{net_name}\t{inst_name}\t{pin}\n")
with open(os.path.join(reports, "nets_route.txt"), "w") as stream:
    for net_name in sorted(changed_nets):
        if block.findNet(net_name) is not None and net_name not in trimmed:
            stream.write(net_name + "\n")
print(f"meco_map: {len(trimmed)} nets only lose pins and keep their wiring; "
      f"{sum(1 for n in changed_nets if block.findNet(n) is not None) - len(trimmed)} nets are routed again")

# demand against supply
reach = float(os.environ.get("MECO_REACH_UM", "40.0"))
endpoints = [center(inst) for inst in target_inst.values()]
demand = {}
for name, cell in cells.items():
    demand[cell["master"]] = demand.get(cell["master"], 0) + 1
served = {}
for name, (inst, form) in assignment.items():
    served[inst.getMaster().getName()] = served.get(inst.getMaster().getName(), 0) + 1
demand["SDFHx1_ASAP7_75t_L"] = len(new_flops)
served["SDFHx1_ASAP7_75t_L"] = len(new_flops)
supply = {}
for kind, insts in free.items():
    for inst in insts:
        x, y = center(inst)
        if min(math.hypot(x - ex, y - ey) for ex, ey in endpoints) <= reach:
            supply[inst.getMaster().getName()] = supply.get(inst.getMaster().getName(), 0) + 1
with open(os.path.join(reports, "spare_demand.txt"), "w") as stream:
    stream.write(f"{'master':<22} {'mapped':>7} {'taken':>6} {'free in reach':>14}\n")
    for master in sorted(set(demand) | set(served) | set(supply)):
        stream.write(f"{master:<22} {demand.get(master, 0):>7} {served.get(master, 0):>6} {supply.get(master, 0):>14}\n")
    stream.write(f"{'total':<22} {sum(demand.values()):>7} {sum(served.values()):>6} {sum(supply.values()):>14}\n")
    stream.write(f"reach: {reach:.0f} um of the changed and new registers\n")
print(open(os.path.join(reports, "spare_demand.txt")).read(), end="")

distances = sorted(math.hypot(center(inst)[0] - desired[name][0], center(inst)[1] - desired[name][1])
                   for name, (inst, _) in assignment.items())
substituted = sum(1 for name, (inst, form) in assignment.items() if form[0] != spare_kinds[cells[name]["master"]])
print(f"meco_map: {len(assignment)} gates and {len(new_flops)} flops on spares ({substituted} on a larger master with inputs tied), "
      f"{len(new_nets)} new nets, {len(changed_nets)} nets with pins changed")
print(f"meco_map: gates from their centres: median {distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um")
odb.write_db(db, out_db)
