# ==========================================================================
# 1_patch.py
# Patched cones copied into the released layout
# ==========================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

RELEASED  = os.environ.get("RELEASED", "build/final/6_final.odb")
OLD_SYNTH = os.environ.get("OLD_SYNTH", "build/flow/1_synth.odb")
NEW_SYNTH = os.environ.get("NEW_SYNTH", "build/eco1/1_synth.odb")
OUT       = os.environ.get("OUT", "build/eco1/1_patch.odb")
REPORT    = os.environ.get("REPORT", "build/eco1/reports/1_patch.txt")
ADDED     = os.environ.get("ADDED", "build/eco1/reports/1_patch.cells")
PREFIX    = "eco1_"
BUFFERS   = ("BUF", "HB")
FANOUT    = 30


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


db, block         = load(RELEASED)
_, old            = load(OLD_SYNTH)
_, new            = load(NEW_SYNTH)
cells             = netlist.Cells()
lines             = []

# ---------------------------------------------------------------- changed endpoints

old_sim, new_sim = netlist.Simulator(old, cells), netlist.Simulator(new, cells)
old_ends, new_ends = netlist.endpoints(old, cells), netlist.endpoints(new, cells)

gone = sorted(set(old_ends) - set(new_ends))
if gone:
    raise SystemExit(f"endpoints that the patch removes are not handled: {gone[:10]}")

changed = sorted(name for name, net in new_ends.items()
                 if name not in old_ends or new_sim.value(net) != old_sim.value(old_ends[name]))
lines.append(f"endpoints compared {len(new_ends)}, changed {len(changed)}")
lines += [f"  changed {name}" for name in changed]

# ---------------------------------------------------------------- new registers

created = {}
for inst in new.getInsts():
    master = inst.getMaster()
    if netlist.physical(master) or cells.combinational(master) or master.isBlock():
        continue
    if block.findInst(inst.getName()) is not None:
        continue
    twin = odb.dbInst_create(block, db.findMaster(master.getName()), inst.getName())
    created[inst.getName()] = twin
lines.append(f"registers added {len(created)}")
lines += [f"  added {name} ({inst.getMaster().getName()})" for name, inst in sorted(created.items())]

# ---------------------------------------------------------------- sources

count = {"cell": 0, "net": 0}


def new_net():
    count["net"] += 1
    return odb.dbNet_create(block, f"{PREFIX}net_{count['net']}")


def port_net(name):
    """The port's net past its input and hold buffers."""
    net = block.findBTerm(name).getNet()
    while True:
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(sinks) != 1 or not sinks[0].getInst().getMaster().getName().startswith(BUFFERS):
            return net
        outputs = [iterm for iterm in sinks[0].getInst().getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()


def source_net(term):
    if isinstance(term, odb.dbBTerm):
        return port_net(term.getName())
    name = term.getInst().getName()
    inst = created.get(name) or block.findInst(name)
    if inst is None:
        raise SystemExit(f"cone source {name} is in neither the layout nor the patch")
    iterm = inst.findITerm(term.getMTerm().getName())
    if iterm.getNet() is None:
        iterm.connect(new_net())
    return iterm.getNet()


# ---------------------------------------------------------------- cones

gates, sources = {}, {}
for name in changed:
    netlist.cone(new_ends[name], cells, gates, sources)

mapped = {}
for net_id, net in sorted(sources.items()):
    mapped[net_id] = source_net(netlist.driver(net))

added = []
for inst in sorted(gates.values(), key=lambda inst: inst.getName()):
    count["cell"] += 1
    copy = odb.dbInst_create(block, db.findMaster(inst.getMaster().getName()), f"{PREFIX}cell_{count['cell']}")
    added.append(copy)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        if net.getId() not in mapped:
            mapped[net.getId()] = new_net()
        copy.findITerm(iterm.getMTerm().getName()).connect(mapped[net.getId()])
lines.append(f"gates copied {len(added)}")

# ---------------------------------------------------------------- endpoints

# A changed register's old D net may leave gates behind that nothing reads.
released_nets = []
for name in changed:
    if name.startswith("port:"):
        raise SystemExit(f"changed output port {name} is not handled")
    inst_name, pin = name.rsplit("/", 1)
    inst = created.get(inst_name) or block.findInst(inst_name)
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        released_nets.append(iterm.getNet())
        iterm.disconnect()
    iterm.connect(mapped[new_ends[name].getId()])

# ---------------------------------------------------------------- sweep

def loads(net):
    return bool(net.getBTerms()) or any(iterm.isInputSignal() for iterm in net.getITerms())


removed   = []
destroyed = set()
pending   = list(released_nets)
while pending:
    net = pending.pop()
    if net.getId() in destroyed or loads(net):
        continue
    term = netlist.driver(net)
    if isinstance(term, odb.dbITerm) and cells.combinational(term.getInst().getMaster()):
        inst = term.getInst()
        outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if not any(loads(other) for other in outputs):
            pending += [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
            removed.append((inst.getName(), inst.getMaster().getName()))
            odb.dbInst_destroy(inst)
    if not net.getITerms() and not net.getBTerms():
        destroyed.add(net.getId())
        odb.dbNet_destroy(net)
lines.append(f"gates swept {len(removed)}")
lines += [f"  swept {name} ({master})" for name, master in sorted(removed)]

# ---------------------------------------------------------------- first places

# Each new cell starts at the mean of the cells it connects to, the placed
# ones fixed; legalization follows in its own stage.
moving = list(created.values()) + added
places = {}
for inst in block.getInsts():
    if inst.isPlaced():
        places[inst.getId()] = center(inst)
for step in range(20):
    for inst in moving:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or len(net.getITerms()) > FANOUT:
                continue
            for other in net.getITerms():
                if other.getInst().getId() != inst.getId() and other.getInst().getId() in places:
                    points.append(places[other.getInst().getId()])
        if points:
            places[inst.getId()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for inst in moving:
    if inst.getId() not in places:
        raise SystemExit(f"{inst.getName()} connects to no placed cell")
    x, y = places[inst.getId()]
    inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")

# ---------------------------------------------------------------- clocks

# A new register takes the leaf of its clock that drives a register of the
# same synthesized clock net, with the leaf buffer nearest to it.
for name, inst in sorted(created.items()):
    synth_clock = new.findInst(name).findITerm("CLK").getNet()
    leaves = {}
    for iterm in synth_clock.getITerms():
        twin = block.findInst(iterm.getInst().getName())
        if twin is None or twin.getName() in created or iterm.getMTerm().getName() != "CLK":
            continue
        leaf = twin.findITerm("CLK").getNet()
        if leaf is not None:
            leaves[leaf.getName()] = leaf
    if not leaves:
        raise SystemExit(f"no leaf of {synth_clock.getName()} found for {name}")
    x, y = center(inst)

    def distance(name):
        term = netlist.driver(leaves[name])
        if not isinstance(term, odb.dbITerm):
            return 1 << 60
        lx, ly = center(term.getInst())
        return abs(lx - x) + abs(ly - y)

    leaf = leaves[min(sorted(leaves), key=distance)]
    inst.findITerm("CLK").connect(leaf)
    lines.append(f"  clock of {name}: {leaf.getName()}")

# ---------------------------------------------------------------- record

dbu = block.getDbUnitsPerMicron()
lines.append(f"cells added {len(moving)}, removed {len(removed)}")
for inst in moving:
    x, y = center(inst)
    lines.append(f"  start {inst.getName()} {inst.getMaster().getName()} at {x / dbu:.2f} {y / dbu:.2f}")
os.makedirs(os.path.dirname(REPORT), exist_ok=True)
with open(REPORT, "w") as out:
    out.write("\n".join(lines) + "\n")
with open(ADDED, "w") as out:
    out.write("\n".join(sorted(inst.getName() for inst in moving)) + "\n")
print("\n".join(line for line in lines if not line.startswith("  start")))

odb.write_db(db, OUT)
