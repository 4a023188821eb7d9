# ==========================================================================
# picture_boxes.py
# Boxes of the ECO's changed cells and wires
# ==========================================================================

import os

import odb

RELEASED = os.environ.get("RELEASED", "build/final/6_final.odb")
DATABASE = os.environ.get("DATABASE", "build/eco1/final/6_final.odb")
OUT      = os.environ.get("OUT", "build/eco1/reports/picture_boxes.txt")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um(value):
    return f"{value / dbu:.3f}"


def box_line(kind, box):
    return f"{kind} {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())}"


def cells(block):
    return {inst.getName(): inst for inst in block.getInsts()
            if not inst.getMaster().getName().startswith(PHYSICAL)}


def wire_boxes(net):
    """Wire segments of a routed net, as boxes."""
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                boxes.append(shape.shape.getBox())
    return boxes


def wire_data(net):
    wire = net.getWire()
    return None if wire is None else [box_line("", box) for box in wire_boxes(net)]


released, block = load(RELEASED), load(DATABASE)
dbu = block.getDbUnitsPerMicron()
before, after = cells(released), cells(block)
old_nets = {net.getName(): net for net in released.getNets() if net.getSigType() not in ("POWER", "GROUND")}

lines = [box_line("die", block.getDieArea())]
for name, inst in after.items():
    if inst.getMaster().isBlock():
        lines.append(box_line("macro", inst.getBBox()))
    elif name not in before:
        lines.append(box_line("added", inst.getBBox()))
    elif before[name].getMaster().getName() != inst.getMaster().getName() \
            or before[name].getLocation() != inst.getLocation():
        lines.append(box_line("changed", inst.getBBox()))
    else:
        lines.append(box_line("cell", inst.getBBox()))
for name, inst in before.items():
    if name not in after:
        lines.append(box_line("removed", inst.getBBox()))

rerouted = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old = old_nets.get(net.getName())
    if old is not None and wire_data(old) == wire_data(net):
        continue
    rerouted += 1
    lines += [box_line("wire", box) for box in wire_boxes(net)]

with open(OUT, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"cells added {sum(1 for name in after if name not in before)}, "
      f"removed {sum(1 for name in before if name not in after)}, nets with new wires {rerouted}")
