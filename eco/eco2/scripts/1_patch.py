# ==========================================================================
# 1_patch.py
# Fill and drain bank selects qualified in the layout
# ==========================================================================

import os
import re

import odb

START  = os.environ["ECO2_START"]
BUILD  = os.environ["ECO2_BUILD"]
OUT    = f"{BUILD}/1_patch.odb"
REPORT = f"{BUILD}/reports/1_patch.txt"
ADDED  = f"{BUILD}/reports/1_patch.cells"
PREFIX = "eco2_"
LVT    = "_ASAP7_75t_L"
SLVT   = "_ASAP7_75t_SL"
STATEFUL = ("SDF", "DFF", "DHL", "DLL", "ICG")

db = odb.dbDatabase.create()
odb.read_db(db, START)
block = db.getChip().getBlock()
lines = []


def fail(message):
    raise SystemExit(f"ECO2 FAIL: {message}")


def net(name):
    found = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        fail(f"net {name} not found in {START}")
    return found


def combinational(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith(STATEFUL)


def input_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is None:
        return None
    return outputs[0].getNet()


def loads(current):
    return [iterm for iterm in current.getITerms() if iterm.isInputSignal()]


# ---------------------------------------------------------------- cone split

# The crossbar decodes each half's bank from address bits [2:0], and the same
# decode gates feed both the bank requests and the row and data selects. The
# selects must see a new bit 0 while the requests keep the old one. The
# decode cone of bit 0 is therefore split: a gate that feeds only selects is
# moved to the new bit, a gate that feeds both is copied for the selects,
# and a gate that feeds only requests and grants keeps its inputs.
def family(name, kind):
    name = name.replace("\\", "")
    if re.fullmatch(rf"bank_{kind}_(row|data|high)\[\d+\]", name):
        return "select"
    match = re.fullmatch(r"bank_request\[(\d+)\]", name)
    if match and int(match.group(1)) % 6 == (4 if kind == "fill" else 5):
        return "request"
    if name in (f"{kind}_low_granted", f"{kind}_high_granted"):
        return "request"
    return None


def reached(inst, kind, depth=8):
    """The output families that a gate's output reaches through gates."""
    found = set()
    pending = [(inst, 0)]
    seen = set()
    while pending:
        current, level = pending.pop()
        out = output_net(current) if combinational(current) else None
        if out is None or out.getName() in seen:
            continue
        seen.add(out.getName())
        named = family(out.getName(), kind)
        if named:
            found.add(named)
            continue
        if level < depth:
            pending += [(iterm.getInst(), level + 1) for iterm in loads(out)]
    return found


def split_cone(kind, bits, new_bit):
    """Moves the selects of a half's bank decode onto new_bit."""
    decode = {bit.getName(): bit for bit in bits}
    moved = {bits[0].getName()}
    order = []
    done = set()
    changed = True
    while changed:
        changed = False
        for name in list(decode):
            for iterm in loads(decode[name]):
                inst = iterm.getInst()
                out = output_net(inst)
                if inst.getName() in done or inst.getName().startswith(PREFIX):
                    continue
                if out is None or not combinational(inst):
                    continue
                pins = input_pins(inst)
                if not all(pin.getNet().getName() in decode for pin in pins):
                    continue
                done.add(inst.getName())
                decode[out.getName()] = out
                if any(pin.getNet().getName() in moved for pin in pins):
                    moved.add(out.getName())
                    order.append(inst.getName())
                changed = True

    # Gates that read the moved decode with other inputs, by what they feed
    consumers = []
    for name in sorted(moved):
        named = family(name, kind)
        for iterm in loads(decode[name]):
            inst = iterm.getInst()
            if inst.getName() in done or inst.getName().startswith(PREFIX):
                continue
            role = {named} if named else reached(inst, kind)
            if len(role) != 1:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} on {name} feeds "
                     f"{sorted(role) or 'no known output'}")
            consumers.append((iterm, name, role.pop()))

    # What each decode gate feeds, from the outputs back
    feeds = {name: set() for name in moved}
    for _, name, role in consumers:
        feeds[name].add(role)
    for inst_name in reversed(order):
        inst = block.findInst(inst_name)
        out = output_net(inst).getName()
        for pin in input_pins(inst):
            if pin.getNet().getName() in feeds:
                feeds[pin.getNet().getName()] |= feeds[out]

    # Rewiring, from the address bit forward
    select_net = {bits[0].getName(): new_bit}
    copies = 0
    for inst_name in order:
        inst = block.findInst(inst_name)
        out = output_net(inst)
        role = feeds[out.getName()]
        if "select" not in role:
            continue
        if role == {"select"}:
            for pin in input_pins(inst):
                if pin.getNet().getName() in select_net:
                    target = select_net[pin.getNet().getName()]
                    pin.disconnect()
                    pin.connect(target)
            select_net[out.getName()] = out
            lines.append(f"  {kind} decode {inst_name} ({inst.getMaster().getName()}) moved to the new bit")
            continue
        copy = odb.dbInst_create(block, inst.getMaster(), f"{PREFIX}{kind}_select_{copies}_gate")
        copy_out = odb.dbNet_create(block, f"{PREFIX}{kind}_select_{copies}")
        copies += 1
        for pin in input_pins(inst):
            source = select_net.get(pin.getNet().getName(), pin.getNet())
            copy.findITerm(pin.getMTerm().getName()).connect(source)
        [iterm for iterm in copy.getITerms() if iterm.isOutputSignal()][0].connect(copy_out)
        x, y = inst.getLocation()
        copy.setLocation(x, y)
        copy.setPlacementStatus("PLACED")
        added.append(copy.getName())
        select_net[out.getName()] = copy_out
        lines.append(f"  {kind} decode {inst_name} ({inst.getMaster().getName()}) copied for the selects "
                     f"as {copy.getName()}")

    selects = 0
    for iterm, name, role in consumers:
        if role != "select" or select_net[name].getName() == name:
            continue
        iterm.disconnect()
        iterm.connect(select_net[name])
        selects += 1
    requests = sum(1 for _, _, role in consumers if role == "request")
    lines.append(f"{kind}: decode gates on bit 0 {len(order)}, copied {copies}, select pins moved {selects}, "
                 f"request and grant pins kept {requests}")


# ---------------------------------------------------------------- new gates

def center_of(iterms):
    xs, ys = [], []
    for iterm in iterms:
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    return sum(xs) // len(xs), sum(ys) // len(ys)


added = []


def gate(name, master, inputs, moved=(), flavour=LVT):
    """A new gate on the given input nets, its output net named after it."""
    master = master + flavour
    inst = odb.dbInst_create(block, db.findMaster(master), f"{PREFIX}{name}_gate")
    if inst is None:
        fail(f"could not create {PREFIX}{name}_gate ({master})")
    output = odb.dbNet_create(block, PREFIX + name)
    neighbours = list(moved)
    for pin, source in inputs.items():
        inst.findITerm(pin).connect(source)
        neighbours += [iterm for iterm in source.getITerms() if iterm.isOutputSignal()]
    inst.findITerm("Y").connect(output)
    for iterm in moved:
        iterm.disconnect()
        iterm.connect(output)
    x, y = center_of(neighbours)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    added.append(inst.getName())
    lines.append(f"added {inst.getName()} {master} at {x / 1000:.3f} {y / 1000:.3f} um")
    return output


# ---------------------------------------------------------------- sources

low_valid   = net("fill_low_valid")
high_valid  = net("fill_high_valid")
low_bank    = [net(f"fill_low_address[{bit}]") for bit in range(3)]
high_bank   = [net(f"fill_high_address[{bit}]") for bit in range(3)]
low_grant   = net("fill_low_granted")
high_grant  = net("fill_high_granted")
drain_valid = net("drain_low_valid")
drain_bank  = [net(f"drain_low_address[{bit}]") for bit in range(3)]
drain_high  = net("drain_high_address[0]")

def register(name):
    """The QN net of a fill writer register, which is its inverse."""
    found = [inst for inst in block.getInsts()
             if inst.getName().replace("\\", "").startswith(f"fill_writer/{name}$")]
    if len(found) != 1 or found[0].findITerm("QN") is None:
        fail(f"expected one fill writer register {name} with QN, found {[inst.getName() for inst in found]}")
    lines.append(f"register {name}: {found[0].getName()} ({found[0].getMaster().getName()}), "
                 f"QN net {found[0].findITerm('QN').getNet().getName()}")
    return found[0].findITerm("QN").getNet()


low_done_n     = register("low_done")
high_done_n    = register("high_done")
low_pointer_n  = register("low_pointer")
high_pointer_n = register("high_pointer")
entry_n        = {(kind, entry, bit): register(f"{kind}[{entry}][{bit}]")
                  for kind in ("address", "next_address") for entry in range(2) for bit in (1, 2)}

low_grant_loads  = loads(low_grant)
high_grant_loads = loads(high_grant)

# ---------------------------------------------------------------- fill halves in one bank

# Halves in one bank are on two beats, and the one whose beat is older wins:
# the high half when the low half is done with the oldest beat. The low
# address seen by the selects flips bit 0 where the low half does not win
# and its bank is the high half's, so that bank selects the high half.
#
# The address bits reach the crossbar late, through the fill writer's entry
# selects, so bits 2 and 1 are compared on the entry registers, for each of
# the four entry pairs, and the pair is picked by the two selects (low
# pointer XOR low done, high pointer XOR high done). Where those bits are
# equal and the low half loses, bit 0 takes the inverse of the high half's,
# which flips it exactly where the banks are equal.
low_done = gate("fill_low_done", "INVx1", {"A": low_done_n})
high_older_n = gate("fill_high_older_n", "NAND2x1", {"A": high_valid, "B": low_done})
low_loses = gate("fill_low_loses", "NAND2x1", {"A": low_valid, "B": high_older_n})

pair_equal = {}
for low_entry in range(2):
    for high_entry in range(2):
        bits = [gate(f"fill_entry_equal_{low_entry}{high_entry}_{bit}", "XNOR2x1",
                     {"A": entry_n[("address", low_entry, bit)], "B": entry_n[("next_address", high_entry, bit)]})
                for bit in (1, 2)]
        pair_equal[(low_entry, high_entry)] = gate(f"fill_entry_equal_{low_entry}{high_entry}", "AND2x2",
                                                   {"A": bits[0], "B": bits[1]})
low_select = gate("fill_low_entry", "XOR2x1", {"A": low_pointer_n, "B": low_done_n})
high_select = gate("fill_high_entry", "XOR2x1", {"A": high_pointer_n, "B": high_done_n})
low_select_n = gate("fill_low_entry_n", "INVx1", {"A": low_select})
high_select_n = gate("fill_high_entry_n", "INVx1", {"A": high_select})
by_low = [gate(f"fill_entry_equal_{low_entry}x", "AO22x1",
               {"A1": high_select_n, "A2": pair_equal[(low_entry, 0)],
                "B1": high_select, "B2": pair_equal[(low_entry, 1)]}) for low_entry in range(2)]
upper_equal = gate("fill_upper_bits_equal", "AO22x1",
                   {"A1": low_select_n, "A2": by_low[0], "B1": low_select, "B2": by_low[1]})
flip = gate("fill_select_flip", "AND2x2", {"A": upper_equal, "B": low_loses})
flip_n = gate("fill_select_flip_n", "INVx1", {"A": flip})
high_bank_n = gate("fill_high_address_n_0", "INVx1", {"A": high_bank[0]})
low_select_bit = gate("fill_low_select_0", "AO22x2",
                      {"A1": flip, "A2": high_bank_n, "B1": flip_n, "B2": low_bank[0]}, flavour=SLVT)

# A grant reaches only the half that takes the bank. Bits 2 and 1 come
# from the entry registers as above, which keeps new loads off the late
# address bits.
lowest_equal = gate("fill_bank_equal_0", "XNOR2x1", {"A": low_bank[0], "B": high_bank[0]})
same_bank = gate("fill_bank_equal", "AND2x2", {"A": upper_equal, "B": lowest_equal})
high_older = gate("fill_high_older", "AND2x2", {"A": high_valid, "B": low_done})
low_older = gate("fill_low_older", "AND2x2", {"A": low_valid, "B": low_done_n})
low_keeps = gate("fill_low_keeps", "NAND2x1", {"A": same_bank, "B": high_older})
high_keeps = gate("fill_high_keeps", "NAND2x1", {"A": same_bank, "B": low_older})
gate("fill_low_granted", "AND2x2", {"A": low_grant, "B": low_keeps}, low_grant_loads)
gate("fill_high_granted", "AND2x2", {"A": high_grant, "B": high_keeps}, high_grant_loads)

split_cone("fill", low_bank, low_select_bit)

# ---------------------------------------------------------------- drain select

# An idle low half of the drain reader points away from the high half's
# bank in the selects.
drain_valid_n = gate("drain_low_valid_n", "INVx1", {"A": drain_valid})
drain_high_n = gate("drain_high_address_n_0", "INVx1", {"A": drain_high})
drain_select_bit = gate("drain_low_select_0", "AO22x1",
                        {"A1": drain_valid, "A2": drain_bank[0], "B1": drain_valid_n, "B2": drain_high_n})

split_cone("drain", drain_bank, drain_select_bit)

# ---------------------------------------------------------------- output

lines.append(f"cells added {len(added)}")
os.makedirs(os.path.dirname(REPORT), exist_ok=True)
with open(REPORT, "w") as out:
    out.write("\n".join(lines) + "\n")
with open(ADDED, "w") as out:
    out.write("\n".join(added) + "\n")
print("\n".join(lines))
odb.write_db(db, OUT)
