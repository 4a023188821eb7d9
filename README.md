# Procyon-CGRA tile

Procyon-CGRA is the loop-accelerator tile of a 5G baseband DSP fabric: one
flat ASAP7 macro on one clock (`clk`, 941 ps, 1.0625 GHz) that runs
modulo-scheduled loops. Configuration, fill and drain packets arrive on a
128-bit AXI4-Stream input, and drained words and a completion packet leave on
a 128-bit output. Inside, four address generators feed eight 256x64
scratchpad banks through a request crossbar, two reorder buffers release
loaded words at their scheduled cycle, and an operand network feeds the Q15
multiply-accumulate slots. `procyon_tile` is the only level (a flat macro),
so flat timing across a hierarchy does not apply.

![Tile layout](doc/images/procyon_tile_overview.png)

Layout of run 012, drawn from the GDS of that run by `make overview-image`.
Standard cells are grey and the ten macros dark grey: eight scratchpad
banks in four pairs along the south, and the two reorder buffers either
side of the operand network at the centre. Signal wires are coloured by
layer (M2 light blue, M3 light green, M4 light orange, M5 red, M6 purple,
M7 teal), and the black marks on the north and south edges are the signal
pins. The supply rails, straps and the M8 and M9 mesh are left out.
`make routed-image` draws all metal with the mesh
(`doc/images/procyon_tile_routed.png`).

![Placed tile by unit](doc/images/procyon_tile_placement.png)

The same run after placement and repair, by unit (`make layout-image`;
grey: macros; blue: slots; red: operand network; green: address
generators; purple: reorder control; orange: bank request logic and
crossbars; cyan: stream interface, fill and drain; olive: schedule,
constants and store lanes).

## Sign-off status

**Signed off.** `make signoff` on a clean checkout of commit 84c8c88
(run 012, `runs/012_release.rst`) built the tile from the RTL to GDS and
ended in **SIGNOFF PASS**: 28 checks passed in both modes (`func` and
`shift`) at SS, TT and FF, and lock, frozen, antenna, rebuilt, levels and
record had nothing to judge there. The clone had no locked folder beside
it, so lock compared nothing; in the work tree, where it has one, lock
passed (runs 010 and 011). Record wrote `runs/signoff.csv`, which is
committed as the command wrote it and is the reference for later runs.
`signoff/pending` holds no row. The project's own final checks passed in
the same command.

## Targets and results

Figures come from run 012 (`runs/012_release.rst`): `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit 84c8c88,
which built the tile from the RTL to GDS and ran the `signoff` command and
the project's own final checks. The commits after it change documents, the
`make routed-image` target and one comment in the ECO script, and nothing
that the build reads otherwise. Timing is sign-off's, on the extracted
layout with propagated clocks, 5% OCV on cells and nets, 10% on the
macros, and 28 ps of setup and 8 ps of hold uncertainty.

| Target (block implementation specification) | Measured | Source |
|---|---|---|
| Clock 1.0625 GHz (941 ps) in `func`, 4 ns in `shift` | setup WNS +38.6 ps at SS, +183.8 at TT, +245.8 at FF; `shift` +1.90 ns at SS; TNS 0 everywhere | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | +25.3 ps at SS, +11.4 at TT, +4.9 at FF, both modes | sign-off `slack` |
| Throughput at II = 1: at least 1.0 iteration per cycle | 1.0000 (loops of 527 and 1,527 cycles), RTL and both netlists | bench `test=workload`, `gatesim` |
| Static IR drop at most 3% per rail | 2.31% (16.1 mV) VSS, 2.22% VDD, at the east reorder macro | sign-off `ir` |
| Signals on M1 to M7, supply pins on M8 and M9 | signals on M2 to M7; no short, no open | sign-off `routing` |
| DRC and LVS clean | 0 markers of judged rules on the 65 windows of 325 the deck drew; LVS 7 of 7 | sign-off `drc`, `lvs` |
| Clock-pin slew at most 60 ps at TT; port registers within 5% of the period | 45.7 ps; 45.2 ps at SS against 47.05 | sign-off `clocks` |
| SLVT at most 32% of cells | 20.1% | own `make final-checks` |
| 2:1 outline, 46% starting utilization | core 247.32 x 123.66 um at 45.7%; die 31,389.6 um² | `doc/specification.rst` 7.1 |
| About 50,000 placed cells (NSLOTS 6 to 10) | 67,325 placed, 59,278 logic cells, 8,206 registers, NSLOTS = 6 | sign-off `placement`, `size` |
| Scan: 16 chains balanced within one flop, flushed | 512 or 513 flops a chain; flush passes, a cut chain fails | own `make scan-flush` |
| Load issue to operand register at most 8 cycles | 8 cycles by construction, bench-checked | `doc/specification.rst` section 4 |
| Operand network: one cycle with no timing exception | one cycle into the 192 operand register bits in `func`, setup slack at least +310.7 ps at SS, hold +21.5 ps at FF; `exceptions` counted 2, the `set_case_analysis` on `scan_en` that sets each mode (0 in `func`, 1 in `shift`), and no path exception (0 excepted endpoints) | sign-off `exceptions`, `slack` |
| Bench, coverage, mutants | 11 of 11 runs; lines 99.7%, branches 98.7%, no exclusion; mutants 29/30 and 20/20 | sign-off `bench`, `coverage`, `mutants` |
| Power (no limit) | 101.7 mW at TT on `test=workload` (macros 72.0 mW, clock 9.0 mW) | sign-off `power` |

## RTL freeze and outline

The RTL is frozen at commit 751cbfc: nothing under `rtl/` has changed since,
and runs 007 and 010 to 012 are built from it. From the frozen netlist the
floorplan fixes a 2:1 core at 46% starting utilization: 247.32 x 123.66 um
(45.7% of cells and macros), and a die of 249.48 x 125.82 um, so
`die_area_um2` = 31,389.6. The derivation is in `doc/specification.rst`,
section 7.1. `procyon_tile` is the only level (a flat macro), so flat
timing across a hierarchy does not apply.

## Status

Closed: the specification, interface and review documents (R1 to R15,
each with its test or run); the load-path Murphi models; the reference
model and its 70 unit tests; the full-size RTL (NSLOTS = 6), frozen; the
testbench, eleven runs passing on the RTL and on both netlists; the
four-state check; constraints for `func` and `shift`; the flow from
synthesis through scan stitching, clock tree, routing, the routed ECO, fill
and GDS; `make signoff` from a clean checkout ending in SIGNOFF PASS; the
own final checks; CI.

Open, and weaknesses found along the way:

- Margins are thin in two places: hold at FF is +4.9 ps on scan shift
  paths, and the worst port register (the first flop of scan chain 3, under
  slot 2's clock gate) lies 45.2 ps from the mean against 47.05 ps. The
  chain ends are chosen by place alone and can fall on gated flops or on
  the reset synchronizer's first stage (`reset_tree/reset_pin` ends chain
  4); ending chains on ungated flops at stitching would remove the cause.
  The routed ECO also picks its port-register taps after its leaf splits,
  which hid this flop from it (run 011).
- The clock tree spreads 115 ps at SS between the earliest and latest
  flops (gated branches against ungated ones); timing closes with it, but
  the hold buffers (3,676, two thirds on scan inputs) are its cost.
- The DRC deck judges 65 of the die's 325 windows in a run, as the
  sign-off command draws them. Two more draws on the layout of run 012
  (`signoff run --only drc --seed 2` and `--seed 3`) found no marker
  either; the windows that no draw reached are not judged.
- Timing through the macros rests on their typical-only Liberty views with
  a 10% derate, and macro power on the stated 4 mW and 2 mW: both are
  estimates.
- The placed size is 67,325 cells against the planned 50,000, and no slot
  count reaches 50,000: the logic outside the slots is about 50,000 cells
  by itself (`doc/specification.rst` section 1.3).
- The outline follows the 46% rule, and the west and east ends of the core
  beyond the outer banks hold little logic: the outer bank channels are 3%
  full against 56% for the inner ones.
- The one survivor of the recorded mutant draw (the drain reader's held
  high word) and a few coverage misses have no test that can reach them
  from the ports; `doc/verification.rst` gives the reasons.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model's unit tests, regenerates the bench vectors and compares
them with the committed ones, runs `signoff` on the lock, the design, the
testbench and the mutants, runs the four-state check and its planted fault,
takes the flow through synthesis, floorplan and placement with its gate
checks, runs early sign-off on the placed database, and holds the placed
design to the floorplan targets. Other targets:

| Target | What it does |
|---|---|
| `make model` | load-path Murphi models (rumur), outside CI |
| `make bench` | the eleven testbench runs in Verilator |
| `make place` | synthesis to placement and repair, each stage saved in `build/flow/` |
| `make groute`, `make route`, `make eco`, `make gds` | clock tree and global route, detailed route, the ECO on the routed layout, fill and GDS |
| `make signoff` | all stages to GDS, the full `signoff` run and the project's own final checks (2 h 19 min with 8 threads in run 012; outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make final-checks` | the own final checks alone: SLVT share, utilization, clock insertion and skew, floorplan, scan flush, each with its rejected copy |
| `make routed-image`, `make layout-image` | the routed picture above, and a placement picture by unit |

Required tools: the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, rumur for `make model`, and Python 3 with pytest.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | block specification: units, clocking, reset, pipelines, floorplan, budgets |
| `doc/interface.rst` | ports, packets, registers, loop execution and ordering rules |
| `doc/design_review.rst` | review findings and the test or run covering each |
| `doc/load_path_model.rst` | the load-path Murphi models and their findings |
| `doc/verification.rst` | testbench runs, checks, results and surviving mutants |
| `doc/integration.rst` | integration notes for the hard macro: outline, pins, supply, clock, reset, scan, port budgets and views (draft, figures of run 012) |
| `runs/` | table of runs and a record of each run that decided something |
