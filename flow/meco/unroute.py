"""Wires of the nets whose pins the spare mapping changed are removed (openroad -python).

A net that only lost pins (MECO_TRIMMED, from flow/meco/map.py) keeps its wiring less
what lands on the pins it lost: the cuts onto their M1 shapes, M1 patches on them, and
M2 wires and cuts on the pins that have M2 shapes. Each such net is then checked to
join all of its remaining pins, shape by shape; one that does not is routed again like
the others. The nets to route are written to MECO_ROUTE_OUT.
"""
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["MECO_IN"])
block = db.getChip().getBlock()
names = [line.strip() for line in open(os.environ["MECO_NETS"]) if line.strip()]
removed = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"meco_unroute: FAIL no net {name}")
    if net.isSpecial():
        raise SystemExit(f"meco_unroute: FAIL {name} is a special net")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        removed += 1
print(f"meco_unroute: wires of {removed} of {len(names)} changed nets removed")
odb.write_db(db, os.environ["MECO_OUT"])
def_path = os.environ["MECO_DEF"]
odb.write_def(block, def_path)


def pin_shapes(inst, pin_name):
    """The M1 and M2 shapes of an instance's pin, in layout coordinates."""
    transform = inst.getTransform()
    shapes = []
    for mpin in inst.getMaster().findMTerm(pin_name).getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in ("M1", "M2"):
                continue
            low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            shapes.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y())))
    if not any(shape[0] == "M1" for shape in shapes):
        raise SystemExit(f"meco_unroute: FAIL no M1 shape on {inst.getName()}/{pin_name}")
    return shapes


trimmed = {}
if os.environ.get("MECO_TRIMMED"):
    for line in open(os.environ["MECO_TRIMMED"]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise SystemExit(f"meco_unroute: FAIL cannot read the line {line.strip()!r} of {os.environ['MECO_TRIMMED']}")
        net_name, inst_name, pin_name = fields
        inst = block.findInst(inst_name)
        if inst is None:
            raise SystemExit(f"meco_unroute: FAIL no instance {inst_name}")
        trimmed.setdefault(net_name, []).extend(pin_shapes(inst, pin_name))

tech = db.getTech()
via_layers = {}
for via in list(tech.getVias()) + list(block.getVias()):
    via_layers[via.getName()] = (via.getBottomLayer().getName(), via.getTopLayer().getName())


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


STATEMENT = re.compile(r"^\s*(\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                       r"(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?(?: (RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|\S+))?"
                       r"\s*(;)?\s*$")


def parse(line):
    """(layer, segment box or None, via or None, via point, patch box or None) of a routing line."""
    found = STATEMENT.match(line)
    if found is None:
        return None
    _, layer, x1, y1, x2, y2, tail, r1, r2, r3, r4, _ = found.groups()
    x1, y1 = int(x1), int(y1)
    segment = None
    end = (x1, y1)
    if x2 is not None:
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        segment = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        end = (x2, y2)
    via = None
    patch = None
    if tail is not None and tail.startswith("RECT"):
        patch = (x1 + int(r1), y1 + int(r2), x1 + int(r3), y1 + int(r4))
    elif tail is not None:
        if tail not in via_layers:
            raise SystemExit(f"meco_unroute: FAIL unknown via {tail} in {line.strip()}")
        via = tail
    return layer, segment, via, end, patch


def drops(line, shapes):
    """Whether a routing line of a trimmed net lands on a pin that the net lost."""
    parsed = parse(line)
    if parsed is None:
        return False
    layer, segment, via, end, patch = parsed
    for pin_layer, *box in shapes:
        if patch is not None and layer == pin_layer and overlaps(patch, box):
            return True
        if segment is not None and layer == pin_layer and overlaps(segment, box):
            return True
        if via is not None and pin_layer in via_layers[via] and inside(end[0], end[1], box):
            return True
    return False


def joins_pins(net, body_lines):
    """Whether the routing lines join every pin of the net, shape by shape."""
    items = []  # (layer, box) of wires and patches, ("via", bottom, top, x, y) of cuts
    for line in body_lines:
        parsed = parse(line)
        if parsed is None:
            continue
        layer, segment, via, end, patch = parsed
        if segment is not None:
            items.append((layer, segment))
        if patch is not None:
            items.append((layer, patch))
        if via is not None:
            items.append(("via", via_layers[via][0], via_layers[via][1], end[0], end[1]))
    terms = list(net.getITerms())
    for index, iterm in enumerate(terms):
        for pin_layer, *box in pin_shapes(iterm.getInst(), iterm.getMTerm().getName()):
            items.append((pin_layer, tuple(box), index))
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i, a in enumerate(items):
        for j in range(i + 1, len(items)):
            b = items[j]
            if a[0] == "via" and b[0] == "via":
                continue
            if a[0] == "via" or b[0] == "via":
                cut, shape = (a, b) if a[0] == "via" else (b, a)
                hit = shape[0] in (cut[1], cut[2]) and inside(cut[3], cut[4], shape[1])
            else:
                hit = a[0] == b[0] and overlaps(a[1], b[1])
            if hit:
                parent[root(i)] = root(j)
    # the shapes of one pin are one node
    first = {}
    for i, item in enumerate(items):
        if item[0] != "via" and len(item) == 3:
            if item[2] in first:
                parent[root(i)] = root(first[item[2]])
            else:
                first[item[2]] = i
    return len({root(first[index]) for index in first}) <= 1 and len(first) == len(terms)


lines = open(def_path).read().split("\n")
out = []
net_name = None
in_nets = False
cuts = 0
body = {}
start = {}
for line in lines:
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    stripped = line.strip()
    if in_nets and stripped.startswith("- "):
        net_name = stripped.split()[1].replace("\\", "")
    if in_nets and net_name in trimmed and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ")):
        start.setdefault(net_name, len(out))
        if drops(line, trimmed[net_name]):
            cuts += 1
            if stripped.endswith(";"):
                out.append("      ;")
            continue
        body.setdefault(net_name, []).append(len(out))
    out.append(line)
# the first routing line that is left opens the routing
for net_name, indices in body.items():
    first_line = out[indices[0]]
    if first_line.strip().startswith("NEW "):
        out[indices[0]] = first_line.replace("NEW ", "+ ROUTED ", 1)

# A trimmed net that no longer joins its pins loses its wiring and is routed again.
rerouted = []
for net_name in sorted(trimmed):
    net = block.findNet(net_name) or block.findNet(re.sub(r"([\[\]])", r"\\\1", net_name))
    if net is None:
        raise SystemExit(f"meco_unroute: FAIL no net {net_name}")
    if joins_pins(net, [out[index] for index in body.get(net_name, [])]):
        continue
    rerouted.append(net.getName())
    for index in body.get(net_name, []):
        out[index] = "      ;" if out[index].strip().endswith(";") else None
out = [line for line in out if line is not None]
# a net left with no routing line at all keeps a single terminator
text = "\n".join(out)
text = re.sub(r"(\n\s*;)+(\n)", r"\n      ;\2", text)
open(def_path, "w").write(text)
kept = len(trimmed) - len(rerouted)
print(f"meco_unroute: {kept} of {len(trimmed)} nets that only lost pins keep their wiring less {cuts} wires, cuts "
      f"and patches on those pins; {len(rerouted)} no longer join their pins and are routed again")
with open(os.environ["MECO_ROUTE_OUT"], "w") as stream:
    for name in names + rerouted:
        stream.write(name + "\n")
