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


def frozen_pin_name():
    return "feed0_valid" if block.getName() == "calicut_mud" else "out_valid"


def only_box(name):
    term = block.findBTerm(name)
    if term is None or len(term.getBPins()) != 1 or len(term.getBPins()[0].getBoxes()) != 1:
        fail(f"{name} is not a pin with one shape")
    return term.getBPins()[0].getBoxes()[0]


def edge_of(box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def position_along(edge, box):
    return box.xMin() if edge in ("north", "south") else box.yMin()


def edge_neighbours(name, edge):
    """Signal pins next to NAME along EDGE, from west to east or south to north"""
    pins = []
    for term in block.getBTerms():
        if term.getSigType() != "SIGNAL":
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if edge_of(box) == edge:
                    pins.append((position_along(edge, box), term.getName()))
    names = [pin_name for _, pin_name in sorted(pins)]
    index = names.index(name)
    return (names[index - 1] if index > 0 else None), (names[index + 1] if index + 1 < len(names) else None)


def move_box(name, x, y):
    pin = block.findBTerm(name).getBPins()[0]
    box = pin.getBoxes()[0]
    layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
    status = pin.getPlacementStatus()
    pin.setPlacementStatus("PLACED")
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, x, y, x + width, y + height)
    pin.setPlacementStatus(status)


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

# Move one pin by a track along its edge, staying between its neighbours, so that only its shape differs
elif damage == "pin-shift":
    name = frozen_pin_name()
    box = only_box(name)
    edge = edge_of(box)
    pitch = box.getTechLayer().getPitch()
    _, after = edge_neighbours(name, edge)
    if after is None or position_along(edge, only_box(after)) - position_along(edge, box) < 3 * pitch:
        fail(f"no room for {name} to move one track along the {edge} edge")
    dx, dy = (pitch, 0) if edge in ("north", "south") else (0, pitch)
    move_box(name, box.xMin() + dx, box.yMin() + dy)
    print(f"damage_layout: {name} moved {pitch / units:.3f} um along the {edge} edge, towards {after}")

# Swap one pin with its neighbour on the same edge, so that the edge's order differs
elif damage == "pin-swap":
    name = frozen_pin_name()
    edge = edge_of(only_box(name))
    _, after = edge_neighbours(name, edge)
    if after is None:
        fail(f"{name} has no neighbour along the {edge} edge")
    first, second = only_box(name), only_box(after)
    first_corner, second_corner = (first.xMin(), first.yMin()), (second.xMin(), second.yMin())
    move_box(name, *second_corner)
    move_box(after, *first_corner)
    print(f"damage_layout: {name} and {after} swapped on the {edge} edge")

# Shrink the die by one site on an edge that holds no signal pin
elif damage == "outline":
    die = block.getDieArea()
    site = block.getRows()[0].getSite()
    used = {edge_of(box) for term in block.getBTerms() if term.getSigType() == "SIGNAL"
            for pin in term.getBPins() for box in pin.getBoxes()}
    free = [edge for edge in ("east", "west", "north", "south") if edge not in used]
    if not free:
        fail("every edge holds a signal pin")
    edge = free[0]
    x_min, y_min, x_max, y_max = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    if edge == "east":
        x_max -= site.getWidth()
    elif edge == "west":
        x_min += site.getWidth()
    elif edge == "north":
        y_max -= site.getHeight()
    else:
        y_min += site.getHeight()
    block.setDieArea(odb.Rect(x_min, y_min, x_max, y_max))
    print(f"damage_layout: die cut by one site ({site.getName()}) on the {edge} edge, now "
          f"{(x_max - x_min) / units:.3f} x {(y_max - y_min) / units:.3f} um")

# Swap one buffer for its SLVT twin: a change away from pins and outline, which [frozen] must let pass, since
# signoff refuses a start that equals the final layout
elif damage == "resize":
    masters = {master.getName(): master for lib in design.getTech().getDB().getLibs() for master in lib.getMasters()}
    for inst in standard_cells():
        name = inst.getMaster().getName()
        twin = masters.get(name.rsplit("_", 1)[0] + "_SL")
        if name.startswith("BUF") and name.endswith("_ASAP7_75t_L") and twin is not None and inst.swapMaster(twin):
            print(f"damage_layout: {inst.getName()} resized from {name} to {twin.getName()}")
            break
    else:
        fail("no LVT buffer with an SLVT twin found")

else:
    fail(f"unknown damage {damage}")

design.writeDb(target)
