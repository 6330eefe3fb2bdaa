"""Failing case of the trimmed-net check of flow/meco/unroute.py (openroad -python).

Writes a copy of the mapping's list of pins that nets lost, with the driver pin of the
first listed net added as if that net had lost it too. Trimming the net's wiring there
cuts the driver off, so unroute.py must find that the net no longer joins its pins.
"""
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["MECO_IN"])
block = db.getChip().getBlock()
lines = [line for line in open(os.environ["MECO_TRIMMED"]) if line.strip()]
if not lines:
    raise SystemExit("trim_driver: FAIL the mapping trimmed no net")
net_name = lines[0].split("\t")[0]
net = block.findNet(net_name)
driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
if driver is None:
    raise SystemExit(f"trim_driver: FAIL {net_name} has no driver")
with open(os.environ["BAD_TRIMMED"], "w") as stream:
    stream.writelines(lines)
    stream.write(f"{net_name}\t{driver.getInst().getName()}\t{driver.getMTerm().getName()}\n")
with open(os.environ["BAD_NET"], "w") as stream:
    stream.write(net_name + "\n")
print(f"trim_driver: {net_name} also loses its driver {driver.getInst().getName()}/{driver.getMTerm().getName()}")
