import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FAULT_DB"])
block = db.getChip().getBlock()

tile = block.findInst("u_tile5")
net = tile.findITerm("op_data[13]").getNet()
odb.dbWire.destroy(net.getWire())
print(f"removed the wire of {net.getName()}")
odb.write_db(db, os.environ["FAULT_OUT"])
