# ==========================================================================
# 1_patch.py
# Fill and drain bank selects qualified in the layout
# ==========================================================================

import os

import odb

START  = os.environ["ECO2_START"]
BUILD  = os.environ["ECO2_BUILD"]
OUT    = f"{BUILD}/1_patch.odb"
REPORT = f"{BUILD}/reports/1_patch.txt"
ADDED  = f"{BUILD}/reports/1_patch.cells"
PREFIX = "eco2_"
XBAR   = "request_xbar/"
LVT    = "_ASAP7_75t_L"

db = odb.dbDatabase.create()
odb.read_db(db, START)
block = db.getChip().getBlock()
lines = []


def net(name):
    found = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        raise SystemExit(f"ECO2 FAIL: net {name} not found in {START}")
    return found


def sinks(start):
    """Input pins below a net, through buffers, each with the net that reaches it."""
    result = []
    pending = [start]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "HB")):
                output = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()][0]
                pending.append(output.getNet())
            else:
                result.append((iterm, current))
    return result


def moved_loads(name):
    """The crossbar's loads of a fill writer or drain reader output."""
    found = sinks(net(name))
    ours = [(iterm, via) for iterm, via in found if iterm.getInst().getName().startswith(XBAR)]
    others = [iterm for iterm, _ in found if not iterm.getInst().getName().startswith(XBAR)]
    if not ours:
        raise SystemExit(f"ECO2 FAIL: {name} has no load in the request crossbar")
    for iterm, via in ours:
        if via.getName() != net(name).getName():
            raise SystemExit(f"ECO2 FAIL: {name} reaches {iterm.getInst().getName()} through a buffer, "
                             f"which this patch does not split")
    lines.append(f"{name}: {len(ours)} crossbar loads moved, {len(others)} other loads kept")
    lines.extend(f"  moved {iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm, _ in ours)
    return [iterm for iterm, _ in ours]


def center_of(iterms):
    xs, ys = [], []
    for iterm in iterms:
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    return sum(xs) // len(xs), sum(ys) // len(ys)


added = []


def gate(name, master, inputs, loads=()):
    """A new gate on the given input nets, its output net named after it."""
    inst = odb.dbInst_create(block, db.findMaster(master + LVT), f"{PREFIX}{name}_gate")
    if inst is None:
        raise SystemExit(f"ECO2 FAIL: could not create {PREFIX}{name}_gate ({master})")
    output = odb.dbNet_create(block, PREFIX + name)
    neighbours = list(loads)
    for pin, source in inputs.items():
        inst.findITerm(pin).connect(source)
        neighbours += [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
    inst.findITerm("Y").connect(output)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(output)
    x, y = center_of(neighbours)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    added.append(inst.getName())
    lines.append(f"added {inst.getName()} {master + LVT} at {x / 1000:.3f} {y / 1000:.3f} um")
    return output


# ---------------------------------------------------------------- sources

low_valid   = net("fill_low_valid")
high_valid  = net("fill_high_valid")
low_bank    = [net(f"fill_low_address[{bit}]") for bit in range(3)]
high_bank   = [net(f"fill_high_address[{bit}]") for bit in range(3)]
drain_valid = net("drain_low_valid")
drain_low   = net("drain_low_address[0]")
drain_high  = net("drain_high_address[0]")

done_flops = [inst for inst in block.getInsts() if inst.getName().startswith("fill_writer/low_done")]
if len(done_flops) != 1 or done_flops[0].findITerm("QN") is None:
    raise SystemExit(f"ECO2 FAIL: expected one fill writer low_done flop with QN, found "
                     f"{[inst.getName() for inst in done_flops]}")
low_done_n = done_flops[0].findITerm("QN").getNet()
lines.append(f"low_done flop {done_flops[0].getName()} ({done_flops[0].getMaster().getName()}), "
             f"QN net {low_done_n.getName()}")

# Loads are taken before any gate is added, so that the new gates keep the
# original nets.
low_valid_loads  = moved_loads("fill_low_valid")
high_valid_loads = moved_loads("fill_high_valid")
low_bank_loads   = moved_loads("fill_low_address[0]")
drain_bank_loads = moved_loads("drain_low_address[0]")

# ---------------------------------------------------------------- fill halves in one bank

# Halves in one bank are on two beats, and the one whose beat is older wins:
# the high half when the low half is done with the oldest beat.
equal = [gate(f"fill_bank_equal_{bit}", "XNOR2x1", {"A": low_bank[bit], "B": high_bank[bit]}) for bit in range(3)]
same_bank = gate("fill_same_bank", "AND5x1",
                 {"A": low_valid, "B": high_valid, "C": equal[0], "D": equal[1], "E": equal[2]})
same_bank_n = gate("fill_same_bank_n", "INVx1", {"A": same_bank})
low_done = gate("fill_low_done", "INVx1", {"A": low_done_n})

low_wins = gate("fill_low_wins", "OA21x2", {"A1": same_bank_n, "A2": low_done_n, "B": low_valid},
                low_valid_loads)
gate("fill_high_wins", "OA21x2", {"A1": same_bank_n, "A2": low_done, "B": high_valid}, high_valid_loads)

# A half that loses its bank takes the next bank in the crossbar's decode,
# so the bank that it shares selects the winning half's row and data.
low_wins_n = gate("fill_low_wins_n", "INVx1", {"A": low_wins})
high_bank_n = gate("fill_high_address_n_0", "INVx1", {"A": high_bank[0]})
gate("fill_low_address_0", "AO22x1", {"A1": low_wins, "A2": low_bank[0], "B1": low_wins_n, "B2": high_bank_n},
     low_bank_loads)

# ---------------------------------------------------------------- drain select

# An idle low half of the drain reader likewise points away from the high
# half's bank.
drain_valid_n = gate("drain_low_valid_n", "INVx1", {"A": drain_valid})
drain_high_n = gate("drain_high_address_n_0", "INVx1", {"A": drain_high})
gate("drain_low_address_0", "AO22x1", {"A1": drain_valid, "A2": drain_low, "B1": drain_valid_n, "B2": drain_high_n},
     drain_bank_loads)

# ---------------------------------------------------------------- output

lines.append(f"cells added {len(added)}")
os.makedirs(os.path.dirname(REPORT), exist_ok=True)
with open(REPORT, "w") as out:
    out.write("\n".join(lines) + "\n")
with open(ADDED, "w") as out:
    out.write("\n".join(added) + "\n")
print("\n".join(lines))
odb.write_db(db, OUT)
