"""Damaged layouts for the layout checks' own tests"""

# Reads a database, breaks one target in it and writes the result elsewhere; the layout checks must reject
# every result. DAMAGE names the fault, sram when unset.

import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[-2], sys.argv[-1]
damage = os.environ.get("DAMAGE", "sram")
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"damage_layout: {message}")


def standard_cells():
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and not master.isFiller() and not master.getName().startswith("TAPCELL"):
            yield inst


def slice_at(name):
    inst = block.findInst(name)
    if inst is None or inst.getMaster().getName() != "mud_slice":
        fail(f"no slice {name}")
    return inst


# Turn the first SRAM of buffer 0 to R0
if damage == "sram":
    for inst in block.getInsts():
        if "buf0_sram0" in inst.getName() and inst.getMaster().isBlock():
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
            inst.setPlacementStatus("FIRM")
            print(f"damage_layout: {inst.getName()} turned to R0")
            break
    else:
        fail("no SRAM of buffer 0 found")

# Cut the core from the north, leaving the SRAM columns and the south edge where they are
elif damage == "utilization":
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isFiller():
            used += master.getWidth() * master.getHeight()
    height = int(used / 0.60 / core.dx())
    if height >= core.dy():
        fail("the core is already over 60% full")
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + height))
    print(f"damage_layout: core cut from {core.dy() / units:.2f} to {height / units:.2f} um high")

# Swap standard cells to their SLVT twins
elif damage == "slvt":
    cells = list(standard_cells())
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    wanted = int(0.40 * len(cells))
    masters = {}
    for lib in design.getTech().getDB().getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master
    for inst in cells:
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        if not (name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_R")):
            continue
        twin = masters.get(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
    if slvt < wanted:
        fail(f"only {slvt} of {len(cells)} cells could be made SLVT")
    print(f"damage_layout: {slvt} of {len(cells)} standard cells now SLVT")

# Move the north slice of column 1 so that the channel below it is 12 um
elif damage == "channel":
    south = slice_at("u_slice2")
    north = slice_at("u_slice3")
    x, y = north.getLocation()
    shift = south.getBBox().yMax() + 12 * units - north.getBBox().yMin()
    north.setPlacementStatus("PLACED")
    north.setLocation(x, y + shift)
    north.setPlacementStatus("FIRM")
    print(f"damage_layout: u_slice3 moved {shift / units:.3f} um north")

# Move one pin off its place: at the top a feed pin to the east edge, in the slice an output into the west half
elif damage == "pin":
    name = "feed0_valid" if block.getName() == "calicut_mud" else "out_valid"
    term = block.findBTerm(name)
    if term is None or not term.getBPins():
        fail(f"no placed pin {name}")
    die = block.getDieArea()
    pin = term.getBPins()[0]
    box = pin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    if name == "feed0_valid":
        x, y = die.xMax() - width, box.yMin()
    else:
        x, y = die.xMax() - box.xMax(), box.yMin()
    pin.setPlacementStatus("PLACED")
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, x, y, x + width, y + height)
    print(f"damage_layout: {name} moved to ({x / units:.3f}, {y / units:.3f}) um")

# Add a straight M8 wire to one signal net
elif damage == "wire":
    term = block.findBTerm("in_valid")
    layer = design.getTech().getDB().getTech().findLayer("M8")
    if term is None or term.getNet() is None or layer is None:
        fail("no net on in_valid, or no M8")
    net = term.getNet()
    die = block.getDieArea()
    y = die.yMax() - 10 * units
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire.create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(die.xMin() + 20 * units, y)
    encoder.addPoint(die.xMin() + 40 * units, y)
    encoder.end()
    print(f"damage_layout: 20 um of M8 added to net {net.getName()}")

# Hang one slice clock pin straight on the clock port's net
elif damage == "clock":
    pin = slice_at("u_slice5").findITerm("core_clk")
    root = block.findBTerm("core_clk").getNet()
    if pin.getNet() == root:
        fail("u_slice5/core_clk is already on the port's net")
    pin.disconnect()
    pin.connect(root)
    print(f"damage_layout: u_slice5/core_clk moved to net {root.getName()}")

# Hang one of the merge output's registers straight on the clock port's net
elif damage == "register-clock":
    root = block.findBTerm("core_clk").getNet()
    for inst in block.getInsts():
        if inst.getName().startswith("u_merge_out") and inst.getMaster().isSequential():
            pin = inst.findITerm("CLK")
            if pin is None or pin.getNet() == root:
                continue
            pin.disconnect()
            pin.connect(root)
            print(f"damage_layout: {inst.getName()}/CLK moved to net {root.getName()}")
            break
    else:
        fail("no register of u_merge_out found")

# Tie the first clock gate's test enable to its functional enable
elif damage == "icg":
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            test_enable = inst.findITerm("SE")
            test_enable.disconnect()
            test_enable.connect(inst.findITerm("ENA").getNet())
            print(f"damage_layout: {inst.getName()}/SE moved to the functional enable")
            break
    else:
        fail("no clock gate found")

else:
    fail(f"unknown damage {damage}")

design.writeDb(target)
