# ==========================================================================
# 2_scan.py
# New registers made scan flops and stitched into chains
# ==========================================================================

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

DATABASE = os.environ.get("DATABASE", "build/eco1/1_patch.odb")
OUT      = os.environ.get("OUT", "build/eco1/2_scan.odb")
REPORT   = os.environ.get("REPORT", "build/eco1/reports/2_scan.txt")
CHAINS   = 16
BUFFERS  = ("BUF", "HB")

db = odb.dbDatabase.create()
odb.read_db(db, DATABASE)
block = db.getChip().getBlock()
lines = []


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# ---------------------------------------------------------------- chains

def next_links(net):
    """SI pins and scan_out ports reached from a net, through buffers."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if scan_flop(inst) and iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif inst.getMaster().getName().startswith(BUFFERS):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += next_links(output.getNet())
    return found


def trace(chain):
    flops = []
    links = next_links(block.findBTerm(f"scan_in[{chain}]").getNet())
    while True:
        if len(links) != 1:
            raise SystemExit(f"chain {chain} forks or breaks after {len(flops)} flops")
        link = links[0]
        if isinstance(link, odb.dbBTerm):
            if link.getName() != f"scan_out[{chain}]":
                raise SystemExit(f"chain {chain} ends on {link.getName()}")
            return flops
        flops.append(link.getInst())
        links = next_links(link.getInst().findITerm("QN").getNet())


chains = [trace(chain) for chain in range(CHAINS)]
lengths = [len(flops) for flops in chains]
lines.append("chain lengths before: " + " ".join(str(n) for n in lengths))

# ---------------------------------------------------------------- swap

tie_low = block.findNet("scan_tie_low")
new_flops = []
for inst in list(block.getInsts()):
    found = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(S?L)$", inst.getMaster().getName())
    if not found:
        continue
    name = inst.getName()
    location = inst.getLocation()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, db.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"), name)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.setLocation(*location)
    flop.setPlacementStatus("PLACED")
    new_flops.append(flop)
lines.append(f"scan flops swapped in: {len(new_flops)}")

# ---------------------------------------------------------------- assignment

# Every chain must end within one flop of the others, so the short chains
# take a flop each and the rest go one to a chain, each to the nearest
# chain that is still short enough. The assignment minimizes the total
# distance from each flop to the nearest flop of its chain.
shortest = min(lengths)
allowed = [chain for chain in range(CHAINS) if lengths[chain] == shortest or lengths[chain] == shortest + 1]
if len(allowed) != CHAINS:
    raise SystemExit(f"chains are not balanced within one flop: {lengths}")
total = sum(lengths) + len(new_flops)
low = total // CHAINS
must = [chain for chain in range(CHAINS) if lengths[chain] < low]
free = [chain for chain in range(CHAINS) if lengths[chain] == low]
if len(must) > len(new_flops) or len(new_flops) > len(must) + len(free):
    raise SystemExit(f"{len(new_flops)} flops cannot balance chains of {lengths}")


def distance(flop, chain):
    x, y = center(flop)
    return min(abs(cx - x) + abs(cy - y) for cx, cy in (center(inst) for inst in chains[chain]))


# Hungarian method on a square matrix: flops and idle rows against chains.
# An idle row may take any chain that needs no flop, at no cost.
BIG = 1 << 50
size = CHAINS
cost = []
for flop in new_flops:
    cost.append([distance(flop, chain) if chain in must + free else BIG for chain in range(CHAINS)])
for _ in range(size - len(new_flops)):
    cost.append([0 if chain in free else BIG for chain in range(CHAINS)])


def hungarian(matrix):
    n = len(matrix)
    u, v, p, way = [0] * (n + 1), [0] * (n + 1), [0] * (n + 1), [0] * (n + 1)
    for i in range(1, n + 1):
        p[0], j0 = i, 0
        minv, used = [float("inf")] * (n + 1), [False] * (n + 1)
        while True:
            used[j0] = True
            i0, delta, j1 = p[j0], float("inf"), 0
            for j in range(1, n + 1):
                if not used[j]:
                    current = matrix[i0 - 1][j - 1] - u[i0] - v[j]
                    if current < minv[j]:
                        minv[j], way[j] = current, j0
                    if minv[j] < delta:
                        delta, j1 = minv[j], j
            for j in range(n + 1):
                if used[j]:
                    u[p[j]] += delta
                    v[j] -= delta
                else:
                    minv[j] -= delta
            j0 = j1
            if p[j0] == 0:
                break
        while j0:
            j1 = way[j0]
            p[j0] = p[j1]
            j0 = j1
    return {p[j] - 1: j - 1 for j in range(1, n + 1)}


assignment = hungarian(cost)
if any(cost[row][chain] >= BIG for row, chain in assignment.items()):
    raise SystemExit("no balanced assignment of the new flops")

# ---------------------------------------------------------------- stitching

# A flop goes between the two inner links of its chain where it adds the
# least wire, never at a chain's end, which stays on its free-running flop.
for row, flop in enumerate(new_flops):
    chain = assignment[row]
    links = chains[chain]
    x, y = center(flop)
    best = None
    for k in range(len(links) - 1):
        (ax, ay), (bx, by) = center(links[k]), center(links[k + 1])
        detour = abs(ax - x) + abs(ay - y) + abs(bx - x) + abs(by - y) - abs(ax - bx) - abs(ay - by)
        if best is None or detour < best[0]:
            best = (detour, k)
    k = best[1]
    after = links[k + 1]
    si = after.findITerm("SI")
    incoming = si.getNet()
    si.disconnect()
    flop.findITerm("SI").connect(incoming)
    output = flop.findITerm("QN")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, f"eco1_scan_{chain}_{k}"))
    si.connect(output.getNet())
    flop.findITerm("SE").connect(after.findITerm("SE").getNet())
    links.insert(k + 1, flop)
    lines.append(f"  {flop.getName()} to chain {chain} as link {k + 2} of {len(links)}, after {links[k].getName()}, "
                 f"{cost[row][chain] / block.getDbUnitsPerMicron():.1f} um from the chain")

if tie_low is not None and any(iterm.getMTerm().getName() == "SI" for iterm in tie_low.getITerms()):
    raise SystemExit("an SI pin is still tied low")

after_lengths = [len(trace(chain)) for chain in range(CHAINS)]
lines.append("chain lengths after: " + " ".join(str(n) for n in after_lengths))
if max(after_lengths) - min(after_lengths) > 1:
    raise SystemExit(f"chains differ by more than one flop: {after_lengths}")

os.makedirs(os.path.dirname(REPORT), exist_ok=True)
with open(REPORT, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_db(db, OUT)
