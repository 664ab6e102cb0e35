# ----------------------------------------------------------------------------
# spoil.py               Tile database copy with one instance removed
# ----------------------------------------------------------------------------
# SPOIL_IN, SPOIL_OUT and SPOIL_INSTANCE come from the environment.

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SPOIL_IN"])
block = database.getChip().getBlock()
wanted = os.environ["SPOIL_INSTANCE"]
found = [inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(wanted + "$")
         or inst.getName().replace("\\", "") == wanted]
if len(found) != 1:
    print(f"spoil: {len(found)} instances match {wanted}")
    sys.exit(1)
name = found[0].getName()
odb.dbInst.destroy(found[0])
odb.write_db(database, os.environ["SPOIL_OUT"])
print(f"spoil: removed {name.replace(chr(92), '')}, wrote {os.environ['SPOIL_OUT']}")
