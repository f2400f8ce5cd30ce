#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_macro.py    Copy of a placed design with one SRAM moved
# ----------------------------------------------------------------------

# Lane 2's bank 1 SRAM, lifted 4.32 um out of the row

import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram_256x64" and "g_bank[1].g_lane[2]" in inst.getName().replace("\\", ""):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + 4320)
        inst.setPlacementStatus("FIRM")
        print(f"move_macro: {inst.getName()} moved from {y} to {y + 4320}")
odb.write_db(db, sys.argv[2])
