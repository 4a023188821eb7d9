# ==========================================================================
# rerouted.py
# Nets whose pins differ from the released layout
# ==========================================================================

import os

import odb

RELEASED = os.environ.get("RELEASED", "build/final/6_final.odb")
DATABASE = os.environ["DATABASE"]
OUT      = os.environ["OUT"]


def signatures(path):
    """Each signal net's pins, with their cell's master, place and orientation."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    result = {}
    for net in db.getChip().getBlock().getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pins.append((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(),
                         *inst.getLocation(), inst.getOrient()))
        pins += [("port", bterm.getName()) for bterm in net.getBTerms()]
        result[net.getName()] = sorted(pins)
    return result


before = signatures(RELEASED)
after = signatures(DATABASE)
changed = sorted(name for name, pins in after.items() if before.get(name) != pins)
with open(OUT, "w") as out:
    out.write("\n".join(changed) + "\n")
print(f"nets changed since the released layout: {len(changed)}")
