# ==========================================================================
# compare_pins.py
# Ports, pin shapes and outline of a layout against a reference database
# ==========================================================================
#
# Usage: openroad -python scripts/compare_pins.py REFERENCE.odb LAYOUT.odb
#
# The grade is a drop-in for release 1.0: its signal ports, their
# directions, every pin shape (layer and box, in database units) and its
# die and core must equal release 1.0's pin stage. Prints one FAIL line for
# each difference and ends with PINS EQUAL or PINS DIFFER.

import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"FAIL: {path} could not be read\nPINS DIFFER")
    block = db.getChip().getBlock()
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        ports[bterm.getName()] = (bterm.getIoType(), sorted(shapes))
    rect = lambda r: (r.xMin(), r.yMin(), r.xMax(), r.yMax())
    return ports, rect(block.getDieArea()), rect(block.getCoreArea())


def compare(reference, layout):
    failures = []
    ref_ports, ref_die, ref_core = reference
    new_ports, new_die, new_core = layout
    if ref_die != new_die:
        failures.append(f"die {new_die} where the reference has {ref_die}")
    if ref_core != new_core:
        failures.append(f"core {new_core} where the reference has {ref_core}")
    for name in sorted(set(ref_ports) - set(new_ports)):
        failures.append(f"port {name} is missing")
    for name in sorted(set(new_ports) - set(ref_ports)):
        failures.append(f"port {name} is not in the reference")
    for name in sorted(set(ref_ports) & set(new_ports)):
        (ref_type, ref_shapes), (new_type, new_shapes) = ref_ports[name], new_ports[name]
        if ref_type != new_type:
            failures.append(f"port {name} is {new_type} where the reference has {ref_type}")
        if ref_shapes != new_shapes:
            failures.append(f"port {name} has shapes {new_shapes} where the reference has {ref_shapes}")
    if not ref_ports:
        failures.append("the reference has no signal ports")
    return failures


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: openroad -python scripts/compare_pins.py REFERENCE.odb LAYOUT.odb\nPINS DIFFER")
        sys.exit(2)
    reference, layout = read(sys.argv[1]), read(sys.argv[2])
    failures = compare(reference, layout)
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: ... {len(failures) - 40} more")
    print(f"ports compared: {len(reference[0])}")
    print("PINS DIFFER" if failures else "PINS EQUAL")
    sys.exit(1 if failures else 0)
