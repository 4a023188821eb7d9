#!/usr/bin/env python3
# ==========================================================================
# run_fourstate.py
# Icarus four-state check of the control outputs
# ==========================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

BUILD = Path("build/fourstate")
BENCH = Path("tests/fourstate/fourstate_tb.sv")
CELLS = [Path("tb/asap7_icg.sv")] + sorted(Path("rtl/models").glob("*.v"))


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"fourstate: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--design", default="design.json", help="design.json of the sources to check")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            sys.exit(f"fourstate: {tool} not found")

    work = BUILD / ("fault" if args.fault else "clean")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    design = Path(args.design)
    files = json.loads(design.read_text())["files"]

    # A fault is planted in a copy of the RTL
    if args.fault:
        shutil.copytree(design.parent / "rtl", work / "rtl")
        run(["patch", "-s", "-p1", "-d", str(work), "-i", str(Path(args.fault).resolve())],
            work / "patch.log")
        files = [str(work / "rtl" / Path(f).name) for f in files]

    # Verilog-2005 copy of the RTL, since Icarus cannot read all of it
    netlist = work / "procyon_tile.v"
    sources = " ".join(files + [str(c) for c in CELLS])
    script = (f"read_slang {sources} --top procyon_tile; hierarchy -top procyon_tile; "
              f"proc; opt_clean; write_verilog -noattr {netlist}")
    run(["yosys", "-q", "-p", script], work / "yosys.log")

    bench = BENCH
    program = work / "fourstate.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "fourstate_tb", str(netlist), str(bench)],
        work / "iverilog.log")

    log = work / "vvp.log"
    run(["vvp", "-n", str(program)], log)
    text = log.read_text()
    print("\n".join(line for line in text.splitlines() if not line.startswith("VCD")))

    if "FOURSTATE PASS" not in text or "X on " in text:
        sys.exit("fourstate: FAIL")
    print("fourstate: PASS")


if __name__ == "__main__":
    main()
