"""Wires of the nets whose pins the spare mapping changed are removed (openroad -python)."""
import os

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
odb.write_def(block, os.environ["MECO_DEF"])
