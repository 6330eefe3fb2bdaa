"""The spliced DEF read into a database of its own (openroad -python).

DEF carries no dont_touch, so each instance and net takes it from the mapped
database. The result is compared with that database cell by cell and net by net.
"""
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ["MECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["MECO_DEF"])
block = design.getBlock()

mapped_db = odb.dbDatabase.create()
odb.read_db(mapped_db, os.environ["MECO_MAPPED_DB"])
mapped = mapped_db.getChip().getBlock()

problems = []
insts = {inst.getName(): inst for inst in block.getInsts()}
for inst in mapped.getInsts():
    other = insts.pop(inst.getName(), None)
    if other is None:
        problems.append(f"instance {inst.getName()} missing")
        continue
    if other.getMaster().getName() != inst.getMaster().getName() or other.getLocation() != inst.getLocation() \
            or other.getOrient() != inst.getOrient():
        problems.append(f"instance {inst.getName()} differs")
    other.setDoNotTouch(inst.isDoNotTouch())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        joined = other.findITerm(iterm.getMTerm().getName()).getNet()
        if (net is None) != (joined is None) or (net is not None and net.getName() != joined.getName()):
            problems.append(f"pin {inst.getName()}/{iterm.getMTerm().getName()} is on another net")
problems.extend(f"instance {name} added" for name in insts)
nets = {net.getName(): net for net in block.getNets()}
for net in mapped.getNets():
    other = nets.pop(net.getName(), None)
    if other is None:
        problems.append(f"net {net.getName()} missing")
        continue
    other.setDoNotTouch(net.isDoNotTouch())
    if other.getSigType() != net.getSigType() or other.isSpecial() != net.isSpecial():
        problems.append(f"net {net.getName()} differs in type")
problems.extend(f"net {name} added" for name in nets)

# routing layer settings, which DEF does not carry
block.setMinRoutingLayer(mapped.getMinRoutingLayer())
block.setMaxRoutingLayer(mapped.getMaxRoutingLayer())
block.setMinLayerForClock(mapped.getMinLayerForClock())
block.setMaxLayerForClock(mapped.getMaxLayerForClock())
for problem in problems[:20]:
    print(f"meco_join: {problem}")
if problems:
    print(f"meco_join: FAIL {len(problems)} differences against the mapped database")
    sys.exit(1)
print(f"meco_join: {block.getInsts().__len__()} instances and {block.getNets().__len__()} nets as in the mapped database")
design.evalTclString(f"write_db {os.environ['MECO_OUT']}")
