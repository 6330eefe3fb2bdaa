"""Route of a metal-only ECO's changed nets in a scratch session (openroad -python).

The design is read from DEF, every other net with wires becomes special with its
shapes as special wires, so that the router sees it as fixed, and the changed nets are
routed on the layers given. The scratch session's DEF then holds those nets' wiring
for flow/meco/splice.py; the session itself is thrown away.
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ["MECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["MECO_DEF"])
block = design.getBlock()
changed = {line.strip() for line in open(os.environ["MECO_NETS"]) if line.strip()}
bottom, top = os.environ.get("MECO_LAYERS", "M2-M4").split("-")
threads = os.environ.get("MECO_THREADS", "4")
reports = os.environ["MECO_REPORTS"]
iterations = os.environ.get("MECO_DRT_ITERATIONS", "64")

# held nets
def hold(net):
    """The net's wires become special wiring of it, and the net special."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                  "NONE")
            count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


# Patches (RECT in the DEF) are not among the wire's shapes that the API gives, so they
# are read from the DEF itself and held with their nets.
def read_patches(path, names=None):
    """{net: [(layer, x1, y1, x2, y2)]} of the patches that a DEF gives its nets."""
    found_patches = {}
    with open(path) as stream:
        inside = False
        name = None
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
            found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", stripped)
            if found and name is not None and (names is None or name in names):
                layer_name, x, y, x1, y1, x2, y2 = found.groups()
                x, y = int(x), int(y)
                found_patches.setdefault(name, []).append(
                    (layer_name, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return found_patches


patches = read_patches(os.environ["MECO_DEF"])


def hold_patches(net):
    rects = patches.get(net.getName().replace("\\", ""), [])
    if not rects:
        return 0
    swire = net.getSWires()[0]
    for layer_name, x1, y1, x2, y2 in rects:
        odb.dbSBox_create(swire, block.getDataBase().getTech().findLayer(layer_name), x1, y1, x2, y2, "NONE")
    return len(rects)


held = 0
shapes = 0
held_patches = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial() or net.getWire() is None:
        continue
    shapes += hold(net)
    held_patches += hold_patches(net)
    held += 1
print(f"meco_route: {held_patches} patches held with their nets")
print(f"meco_route: {held} nets held as special wiring ({shapes} shapes); {len(changed)} nets to route on {bottom} to {top}")

missing = sorted(name for name in changed if block.findNet(name) is None)
if missing:
    print(f"meco_route: FAIL changed nets missing from the DEF: {' '.join(missing[:10])}")
    sys.exit(1)

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")

# A round that ends with violations is followed by one in which the changed nets that
# are clean are held as well, and those in a violation are routed afresh.
rounds = int(os.environ.get("MECO_ROUTE_ROUNDS", "3"))
outputs = os.environ["MECO_OUT_DEF"]
to_route = set(changed)
best = None
for round_number in range(1, rounds + 1):
    design.evalTclString(f"global_route -verbose -congestion_report_file {reports}/meco_congestion_{round_number}.rpt")
    drc = f"{reports}/meco_route_drc_{round_number}.rpt"
    design.evalTclString(f"detailed_route -output_drc {drc} -droute_end_iter {iterations} -verbose 1")
    report = open(drc).read() if os.path.exists(drc) else ""
    violations = len(re.findall(r"^\s*violation type:", report, re.M))
    unrouted = [name for name in to_route if block.findNet(name).getWire() is None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    print(f"meco_route: round {round_number}, {len(to_route)} nets routed, {violations} violations, "
          f"{len(unrouted)} nets without wires")
    odb.write_def(block, f"{outputs}.{round_number}")
    if round_number > 1 and violations >= best:
        os.remove(f"{outputs}.{round_number}")
        print(f"meco_route: round {round_number} is no better than round {round_number - 1}, and is dropped")
        violations = best
        break
    best = violations
    if unrouted:
        print(f"meco_route: FAIL unrouted: {' '.join(sorted(unrouted)[:10])}")
        sys.exit(1)
    if violations == 0 or round_number == rounds:
        break
    named = set(re.findall(r"net:(\S+)", report)) & to_route
    if not named:
        print("meco_route: the violations name no changed net, so no round follows")
        break
    # The routed nets with a pin within reach of a violation are routed afresh
    # with those that it names, so that the router has room to go another way.
    reach = int(float(os.environ.get("MECO_RIPUP_UM", "1.5")) * block.getDbUnitsPerMicron())
    boxes = [(float(x1), float(y1), float(x2), float(y2)) for x1, y1, x2, y2 in
             re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)]
    dbu = block.getDbUnitsPerMicron()
    windows = [(int(x1 * dbu) - reach, int(y1 * dbu) - reach, int(x2 * dbu) + reach, int(y2 * dbu) + reach)
               for x1, y1, x2, y2 in boxes]
    near = set()
    for name in to_route - named:
        for iterm in block.findNet(name).getITerms():
            box = iterm.getBBox()
            if any(box.xMin() <= w[2] and w[0] <= box.xMax() and box.yMin() <= w[3] and w[1] <= box.yMax()
                   for w in windows):
                near.add(name)
                break
    print(f"meco_route: {len(named)} nets named by a violation and {len(near)} routed nets within "
          f"{reach / dbu:.1f} um of one are routed afresh")
    named |= near
    patches = read_patches(f"{outputs}.{round_number}", {name.replace("\\", "") for name in to_route - named})
    for name in sorted(to_route - named):
        hold(block.findNet(name))
        hold_patches(block.findNet(name))
    for name in sorted(named):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
    to_route = named
with open(f"{reports}/meco_route_violations.txt", "w") as stream:
    stream.write(f"{violations}\n")
with open(f"{outputs}.rounds", "w") as stream:
    stream.write(f"{round_number}\n")
