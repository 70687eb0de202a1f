"""Misplaced SRAM for the layout check's own test"""

# Turns the first slot-buffer SRAM of buffer 0 to R0, as if the floorplan had forgotten its mirror, and writes
# the result elsewhere. check_layout.tcl must reject it.

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
for inst in block.getInsts():
    if "buf0_sram0" in inst.getName() and inst.getMaster().isBlock():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus("FIRM")
        print(f"damage_layout: {inst.getName()} turned to R0")
        break
else:
    sys.exit("damage_layout: no SRAM of buffer 0 found")
design.writeDb(target)
