# ==========================================================================
# netlist.py
# Cell functions and cone simulation on odb netlists
# ==========================================================================

import glob
import gzip
import os
import random
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
WIDTH    = 256
MASK     = (1 << WIDTH) - 1
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCKS   = ("CLK", "clk")

sys.setrecursionlimit(100000)


# ---------------------------------------------------------------- liberty

def liberty_files():
    files = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"no single {group} {vt} SS Liberty in {PLATFORM}")
            files.append(found[0])
    return files


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, function, "eval")


class Cells:
    """Output functions of the kit's combinational cells; the rest are sequential."""

    def __init__(self):
        self.functions  = {}
        self.sequential = set()
        for path in liberty_files():
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as lib:
                text = lib.read()
            for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = chunk[:chunk.index(")")].strip().strip('"')
                if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk):
                    self.sequential.add(name)
                    continue
                outputs = {}
                for pin in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                    pin_name = pin[:pin.index(")")].strip().strip('"')
                    if not re.search(r"direction\s*:\s*output", pin):
                        continue
                    found = re.search(r'function\s*:\s*"([^"]*)"', pin)
                    if found:
                        outputs[pin_name] = python_expression(found.group(1))
                if outputs:
                    self.functions[name] = outputs

    def combinational(self, master):
        return master.getName() in self.functions


# ---------------------------------------------------------------- netlist walks

def physical(master):
    return master.getName().startswith(PHYSICAL)


def driver(net):
    """The driving ITerm or BTerm of a net, or None."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source_name(term):
    """Name of a cone input: an input port, or a pin of a register or macro."""
    if isinstance(term, odb.dbBTerm):
        return "port:" + term.getName()
    return term.getInst().getName() + "/" + term.getMTerm().getName()


class Simulator:
    """Random-vector values of every net, cut at registers, macros and ports.

    A cone input takes a value seeded by its name, so that two netlists
    that share a register, macro pin or port give it the same value."""

    def __init__(self, block, cells):
        self.block  = block
        self.cells  = cells
        self.values = {}

    def seeded(self, name):
        return random.Random(name).getrandbits(WIDTH)

    def value(self, net):
        key = net.getId()
        if key in self.values:
            return self.values[key]
        term = driver(net)
        if term is None:
            result = self.seeded("undriven:" + net.getName())
        elif isinstance(term, odb.dbBTerm) or not self.cells.combinational(term.getInst().getMaster()):
            result = self.seeded(source_name(term))
        else:
            inst = term.getInst()
            inputs = {"MASK": MASK}
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    pin_net = iterm.getNet()
                    inputs[iterm.getMTerm().getName()] = self.value(pin_net) if pin_net else 0
            function = self.cells.functions[inst.getMaster().getName()][term.getMTerm().getName()]
            result = eval(function, {}, inputs) & MASK
        self.values[key] = result
        return result


def endpoints(block, cells):
    """Register and macro inputs (clocks aside) and output ports, by name."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical(master) or cells.combinational(master):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in CLOCKS:
                continue
            if iterm.getNet() is not None:
                found[inst.getName() + "/" + iterm.getMTerm().getName()] = iterm.getNet()
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
            found["port:" + bterm.getName()] = bterm.getNet()
    return found


def cone(net, cells, gates, sources):
    """Collects the combinational gates behind a net, and its sources."""
    term = driver(net)
    if term is None or isinstance(term, odb.dbBTerm) or not cells.combinational(term.getInst().getMaster()):
        sources[net.getId()] = net
        return
    inst = term.getInst()
    if inst.getId() in gates:
        return
    gates[inst.getId()] = inst
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            cone(iterm.getNet(), cells, gates, sources)

