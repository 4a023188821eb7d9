# ==========================================================================
# check_floorplan.py
# Floorplan, pin and scan targets on a placed database
# ==========================================================================

import math
import os
import sys

import odb

# ---------------------------------------------------------------- targets

UTILIZATION     = 0.46
ASPECT          = 2.0
CORE_MARGIN     = 1.08
IO_BAND         = 15.0
CHANNEL         = 12.0
PIN_HALO        = 0.5
SIGNAL_LAYERS   = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS   = ["M8", "M9"]
BANK            = "fakeram_256x64"
REORDER         = "fakeregfile_64x64"
NORTH_PORTS     = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")
CHAIN_END_REACH = 50.0                # the outer scan pins lie 42 um from their nearest free flop
HANDSHAKES      = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "s_axis_tdest",
                   "m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tdest"]


def router_order():
    order = []
    for lane in range(16):
        if lane == 8:
            order += HANDSHAKES
        for stream in ("s_axis_tdata", "m_axis_tdata"):
            order += [f"{stream}[{8 * lane + bit}]" for bit in range(8)]
    return order


class Check:
    def __init__(self, path, die=None, utilization=None, io_band=IO_BAND):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.core = self.block.getCoreArea()
        self.die = self.block.getDieArea()
        self.fixed_die = die
        self.utilization = utilization
        self.io_band = io_band
        self.failures = []
        self.notes = []

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def macros(self, master):
        found = [i for i in self.block.getInsts() if i.getMaster().getName() == master]
        return sorted(found, key=lambda inst: inst.getBBox().xMin())

    # ---------------------------------------------------------------- outline

    def outline(self):
        width = self.um(self.core.dx())
        height = self.um(self.core.dy())
        self.expect(abs(width / height - ASPECT) < 0.01,
                    f"core is {width:.2f} x {height:.2f} um, not {ASPECT}:1 with the long edge south")
        cells = odb.dbDoubleProperty.find(self.block, "floorplan_cell_area_um2")
        macros = odb.dbDoubleProperty.find(self.block, "floorplan_macro_area_um2")
        if cells is None or macros is None:
            self.failures.append("floorplan areas are not recorded in the database")
            return
        start = (cells.getValue() + macros.getValue()) / (width * height)
        self.notes.append(f"starting utilization {100 * start:.1f}%")
        # The height is rounded up to two rows, which can only lower it.
        if self.fixed_die is None:
            self.expect(UTILIZATION - 0.01 <= start <= UTILIZATION,
                        f"starting utilization {100 * start:.1f}% is not {100 * UTILIZATION:.0f}%")
        elif self.utilization is not None:
            self.expect(abs(100 * start - self.utilization) <= 1.0,
                        f"starting utilization {100 * start:.1f}% is not {self.utilization:g}% "
                        f"within one point")
        # Fill cells are left out: on the final database they cover every
        # free site.
        area = sum(self.um(i.getMaster().getWidth()) * self.um(i.getMaster().getHeight())
                   for i in self.block.getInsts()
                   if i.getMaster().getType() != "CORE_SPACER")
        self.notes.append(f"placed utilization {100 * area / (width * height):.1f}% without fill")

    def fixed_outline(self):
        """The die as given, and the core inside it at the margin."""
        die_width, die_height = self.fixed_die
        width = self.um(self.die.dx())
        height = self.um(self.die.dy())
        self.expect(self.die.xMin() == 0 and self.die.yMin() == 0
                    and abs(width - die_width) * self.dbu < 1 and abs(height - die_height) * self.dbu < 1,
                    f"die is {width:.3f} x {height:.3f} um at ({self.um(self.die.xMin()):.3f}, "
                    f"{self.um(self.die.yMin()):.3f}), not {die_width} x {die_height} um at the origin")
        margins = {"west": self.core.xMin() - self.die.xMin(),
                   "south": self.core.yMin() - self.die.yMin(),
                   "east": self.die.xMax() - self.core.xMax(),
                   "north": self.die.yMax() - self.core.yMax()}
        for side, margin in margins.items():
            self.expect(abs(margin - CORE_MARGIN * self.dbu) < 1,
                        f"core margin {self.um(margin):.3f} um on the {side}, not {CORE_MARGIN} um")
        self.notes.append(f"die {width:.2f} x {height:.2f} um, core {self.um(self.core.dx()):.2f} x "
                          f"{self.um(self.core.dy()):.2f} um, held to the fixed outline")

    # ---------------------------------------------------------------- macros

    def pin_edge(self, inst):
        """x of the edge that carries the pins: west in R0, east in MY."""
        box = inst.getBBox()
        return box.xMax() if inst.getOrient() == "MY" else box.xMin()

    def banks(self):
        banks = self.macros(BANK)
        self.expect(len(banks) == 8, f"{len(banks)} {BANK} instances, expected 8")
        if len(banks) != 8:
            return
        bottom = min(b.getBBox().yMin() for b in banks)
        self.expect(self.um(bottom - self.core.yMin()) >= self.io_band,
                    f"bank row starts {self.um(bottom - self.core.yMin()):.2f} um above the core, "
                    f"inside the {self.io_band} um I/O band")
        for pair in range(4):
            west, east = banks[2 * pair], banks[2 * pair + 1]
            self.expect(west.getOrient() == "MY" and east.getOrient() == "R0",
                        f"pair {pair}: orientations {west.getOrient()} and {east.getOrient()}, "
                        f"expected MY and R0")
            channel = self.um(self.pin_edge(east) - self.pin_edge(west))
            self.expect(CHANNEL <= channel < CHANNEL + 0.06,
                        f"pair {pair}: channel {channel:.3f} um, expected {CHANNEL} um")

    def reorders(self):
        reorders = self.macros(REORDER)
        self.expect(len(reorders) == 2, f"{len(reorders)} {REORDER} instances, expected 2")
        if len(reorders) != 2:
            return
        centre = (self.core.xMin() + self.core.xMax()) / 2
        west, east = reorders
        self.expect(west.getOrient() == "MY" and west.getBBox().xMax() < centre,
                    f"{west.getName()} must be west of the centre, mirrored, pins facing it")
        self.expect(east.getOrient() == "R0" and east.getBBox().xMin() > centre,
                    f"{east.getName()} must be east of the centre, pins facing it")

    def keepouts(self):
        """No row may reach within the halo of a macro's pin edge."""
        halo = int(PIN_HALO * self.dbu)
        rows = [row.getBBox() for row in self.block.getRows()]
        for inst in self.macros(BANK) + self.macros(REORDER):
            box = inst.getBBox()
            edge = self.pin_edge(inst)
            if inst.getOrient() == "MY":
                x0, x1 = edge, edge + halo
            else:
                x0, x1 = edge - halo, edge
            for rect in rows:
                if (rect.xMin() < x1 and x0 < rect.xMax()
                        and rect.yMin() < box.yMax() and box.yMin() < rect.yMax()):
                    self.failures.append(f"a row enters the pin halo of {inst.getName()}")
                    break

    # ---------------------------------------------------------------- pins

    def pin_place(self, bterm):
        box = bterm.getBBox()
        return box.xCenter(), box.yCenter()

    def pins(self):
        south = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            x, y = self.pin_place(bterm)
            if name.startswith(NORTH_PORTS):
                self.expect(y >= self.die.yMax() - self.dbu, f"{name} is not on the north edge")
            else:
                self.expect(y <= self.die.yMin() + self.dbu, f"{name} is not on the south edge")
                south.append((x, name))
        order = [name for _, name in sorted(south)]
        expected = router_order()
        if order != expected:
            first = next(i for i, (a, b) in enumerate(zip(order + [None] * len(expected), expected))
                         if a != b)
            self.failures.append(f"south pin order differs from the router's at position {first}: "
                                 f"{order[first:first + 3]} where {expected[first:first + 3]} belong")
        clk_x, _ = self.pin_place(self.block.findBTerm("clk"))
        centre = (self.die.xMin() + self.die.xMax()) / 2
        self.expect(abs(clk_x - centre) <= 0.1 * self.dbu, "clk is not at the centre of the north edge")

    # ---------------------------------------------------------------- layers

    def layers(self):
        tech = self.db.getTech()
        top = tech.findRoutingLayer(self.block.getMaxRoutingLayer()).getName()
        bottom = tech.findRoutingLayer(self.block.getMinRoutingLayer()).getName()
        self.expect(top in SIGNAL_LAYERS and bottom in SIGNAL_LAYERS,
                    f"signal routing set to {bottom}-{top}, outside M1-M7")
        for bterm in self.block.getBTerms():
            supply = bterm.getSigType() in ("POWER", "GROUND")
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    allowed = SUPPLY_LAYERS if supply else SIGNAL_LAYERS
                    self.expect(layer in allowed, f"pin {bterm.getName()} on {layer}")
        for name in ("VDD", "VSS"):
            net = self.block.findNet(name)
            layers = set()
            if net is not None:
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if box.getTechLayer() is not None:
                            layers.add(box.getTechLayer().getName())
            self.expect(set(SUPPLY_LAYERS) <= layers, f"{name} has no mesh on {'/'.join(SUPPLY_LAYERS)}")

    # ---------------------------------------------------------------- scan

    def root(self, net, roots):
        """The net that drives net through buffers only."""
        if net.getName() not in roots:
            source = net
            for iterm in net.getITerms():
                inst = iterm.getInst()
                # Buffers, and the HB delay cells that hold repair puts on
                # the shift paths, pass scan_en on unchanged.
                if iterm.isOutputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                    source = self.root(inst.findITerm("A").getNet(), roots)
            roots[net.getName()] = source
        return roots[net.getName()]

    def scan(self):
        scan_en = self.block.findBTerm("scan_en").getNet()
        roots = {}
        plain = 0
        flops = 0
        gates = 0
        stitched = 0
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            if master.startswith(("DFF", "DHL", "DLL", "ASYNC")):
                plain += 1
            if master.startswith(("SDFH", "ICG")):
                flops += master.startswith("SDFH")
                gates += master.startswith("ICG")
                net = inst.findITerm("SE").getNet()
                self.expect(net is not None and self.root(net, roots).getName() == scan_en.getName(),
                            f"{inst.getName()}/SE is not driven from scan_en")
            if master.startswith("SDFH"):
                net = inst.findITerm("SI").getNet()
                stitched += net is not None and any(
                    iterm.isOutputSignal() for iterm in net.getITerms()) or any(
                    bterm.getIoType() == "INPUT" for bterm in net.getBTerms())
        self.expect(plain == 0, f"{plain} flops without scan")
        self.notes.append(f"{flops} scan flops, {stitched} with SI driven; "
                          f"{gates} clock gates, every SE from scan_en")

    # ---------------------------------------------------------------- chain ends

    def through_buffers(self, net, forward):
        """The flop pin that net reaches through buffers: SI ahead, QN behind."""
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if forward and iterm.isInputSignal():
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    return inst
                if master.startswith(("BUF", "HB")):
                    found = self.through_buffers(inst.findITerm("Y").getNet(), forward)
                    if found is not None:
                        return found
            if not forward and iterm.isOutputSignal():
                if master.startswith("SDFH"):
                    return inst
                if master.startswith(("BUF", "HB")):
                    return self.through_buffers(inst.findITerm("A").getNet(), forward)
        return None

    def gate_above(self, inst):
        """The clock gate on the way from inst's clock pin to clk, if any."""
        net = inst.findITerm("CLK").getNet()
        while net is not None and not net.getBTerms():
            driver = next((i.getInst() for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None:
                return "an undriven clock net"
            if driver.getMaster().getName().startswith("ICG"):
                return driver.getName()
            net = driver.findITerm("A").getNet()
        return None

    def chain_ends(self, required):
        stitched = 0
        for chain in range(16):
            for port, forward, end in ((f"scan_in[{chain}]", True, "starts"),
                                       (f"scan_out[{chain}]", False, "ends")):
                bterm = self.block.findBTerm(port)
                flop = self.through_buffers(bterm.getNet(), forward) if bterm.getNet() else None
                if flop is None:
                    continue
                stitched += 1
                name = flop.getName()
                gate = self.gate_above(flop)
                self.expect(gate is None, f"chain {chain} {end} on {name}, under {gate}")
                self.expect(not name.startswith("reset_tree/"),
                            f"chain {chain} {end} on {name}, a reset tree stage")
                pin_x, pin_y = self.pin_place(bterm)
                x, y = flop.getLocation()
                distance = self.um(abs(x - pin_x) + abs(y - pin_y))
                self.expect(distance <= CHAIN_END_REACH,
                            f"chain {chain} {end} on {name}, {distance:.1f} um from {port}")
        if required:
            self.expect(stitched == 32, f"{stitched} of 32 chain ends reach a scan flop")
        if stitched:
            self.notes.append(f"{stitched} chain ends judged: free-running, no reset stage, "
                              f"within {CHAIN_END_REACH:.0f} um of the scan pin")
        else:
            self.notes.append("no chain is stitched yet, so chain ends are not judged")

    def run(self, chains_required):
        self.outline()
        if self.fixed_die is not None:
            self.fixed_outline()
        self.banks()
        self.reorders()
        self.keepouts()
        self.pins()
        self.layers()
        self.scan()
        self.chain_ends(chains_required)
        for note in self.notes:
            print(f"note: {note}")
        for failure in self.failures[:40]:
            print(f"FAIL: {failure}")
        if len(self.failures) > 40:
            print(f"FAIL: ... {len(self.failures) - 40} more")
        print("FLOORPLAN CHECK", "FAILED" if self.failures else "PASSED")
        return 1 if self.failures else 0


USAGE = ("usage: openroad -python scripts/check_floorplan.py [--chains] "
         "[--die WIDTHxHEIGHT [--utilization PCT]] [--io-band UM] DATABASE.odb")


def positive(text):
    """A finite number above zero, or None."""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and value > 0 else None


def die_size(text):
    """WIDTHxHEIGHT in um, or None when the text is not one."""
    sizes = [positive(value) for value in text.split("x")]
    if len(sizes) != 2 or None in sizes:
        return None
    return tuple(sizes)


def command_line(arguments):
    """The database and the options given, or None for a malformed line."""
    readers = {"--die": die_size, "--utilization": positive, "--io-band": positive}
    options = {}
    databases = []
    remaining = list(arguments)
    while remaining:
        argument = remaining.pop(0)
        if argument in options:
            return None
        if argument == "--chains":
            options[argument] = True
        elif argument in readers:
            value = readers[argument](remaining.pop(0)) if remaining else None
            if value is None:
                return None
            options[argument] = value
        elif argument.startswith("-"):
            return None
        else:
            databases.append(argument)
    if len(databases) != 1:
        return None

    # The utilization target applies to a fixed die only: a derived die
    # is held to the specification's 46%.
    utilization = options.get("--utilization")
    if utilization is not None and ("--die" not in options or utilization >= 100):
        return None
    return databases[0], options


if __name__ == "__main__":
    parsed = command_line(sys.argv[1:])
    if parsed is None:
        print(USAGE)
        status = 2
    else:
        database, options = parsed
        status = Check(database, options.get("--die"), options.get("--utilization"),
                       options.get("--io-band", IO_BAND)).run("--chains" in options)
    # openroad -python turns any SystemExit into status 1, so exit directly.
    sys.stdout.flush()
    os._exit(status)
