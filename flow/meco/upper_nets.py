"""Signal nets of the frozen layout with wiring on a layer above the ECO's (openroad -python),
and the centre of each instance.

A net whose pins an ECO changes is routed again on the ECO's layers alone, so a net
with wires or vias above them cannot take part without changing a frozen mask.
"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["MECO_START"])
block = db.getChip().getBlock()
top = os.environ.get("MECO_TOP_LAYER", "M4")
tech = db.getTech()
routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
above = set(routing[routing.index(top) + 1:])
names = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    upper = False
    while paths.getNextPath(path) and not upper:
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getTopLayer().getName()
            else:
                layer = shape.getTechLayer().getName()
            if layer in above:
                upper = True
                break
    if upper:
        names.append(net.getName())
# Each instance's centre, for the cone cutter's choice among frozen nets of one function.
if os.environ.get("MECO_POSITIONS"):
    dbu = block.getDbUnitsPerMicron()
    with open(os.environ["MECO_POSITIONS"], "w") as stream:
        for inst in block.getInsts():
            if inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            box = inst.getBBox()
            stream.write(f"{inst.getName().replace(chr(92), '')}\t{(box.xMin() + box.xMax()) / 2 / dbu:.2f}\t"
                         f"{(box.yMin() + box.yMax()) / 2 / dbu:.2f}\n")
with open(os.environ["MECO_OUT"], "w") as stream:
    for name in sorted(names):
        stream.write(name + "\n")
print(f"meco_upper_nets: {len(names)} signal nets with wiring above {top}")
