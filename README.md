# Procyon-CGRA tile

Procyon-CGRA is the loop-accelerator tile of a 5G baseband DSP fabric: one
flat ASAP7 macro on one clock (`clk`, 941 ps, 1.0625 GHz) that runs
modulo-scheduled loops, with a 1.125 GHz speed grade (888 ps) built from
the same RTL in the same outline, and a compact tile at 941 ps in an
outline 23.4% smaller. Configuration, fill and drain packets arrive on a
128-bit AXI4-Stream input, and drained words and a completion packet leave on
a 128-bit output. Inside, four address generators feed eight 256x64
scratchpad banks through a request crossbar, two reorder buffers release
loaded words at their scheduled cycle, and an operand network feeds the Q15
multiply-accumulate slots. `procyon_tile` is the only level (a flat macro),
so flat timing across a hierarchy does not apply.

![Tile layout](doc/images/procyon_tile_overview.png)

Layout of run 014 (release 1.0), drawn from its GDS by `make
overview-image`. Standard cells are grey and the ten macros dark grey:
eight scratchpad banks in four pairs along the south, and the two reorder
buffers either side of the operand network at the centre. Signal wires are
coloured by layer (M2 light blue, M3 light green, M4 light orange, M5 red,
M6 purple, M7 teal), and the black marks on the north and south edges are
the signal pins. The supply rails, straps and the M8 and M9 mesh are left
out. `make routed-image` draws all metal with the mesh
(`doc/images/procyon_tile_routed.png`, run 012).

![Placed tile by unit](doc/images/procyon_tile_placement.png)

Run 012 after placement and repair, by unit (`make layout-image`; grey:
macros; blue: slots; red: operand network; green: address generators;
purple: reorder control; orange: bank request logic and crossbars; cyan:
stream interface, fill and drain; olive: schedule, constants and store
lanes). Placement has not changed since.

## Releases

Eight releases stand in this repository. The repository carries no tags,
so each is named by its commit. Releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1 are
ECO 2 on the layouts of releases 1.0, 1.1, 1.2 and of the compact tile,
and replace them.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 6f6325c | the tile as built from the frozen RTL (run 014) | **SIGNOFF PASS**, rebuilt and signed off again in runs 015 and 017; signed off again in runs 019 and 020 |
| 1.1 | cd4ac44 with the `runs/signoff.csv` of the next commit | release 1.0's layout with ECO 1, error flag bit 6 for a saturated slot result (run 015) | **SIGNOFF PASS**, and with `--release` (run 015); signed off again in runs 017, 019 and 020 |
| 1.2 | 38f7c79 | the 1.125 GHz grade: release 1.1's function rebuilt from the RTL at 888 ps in release 1.1's footprint (run 017) | **SIGNOFF PASS**, and with `--release` (run 017); signed off again in runs 019 and 020 |
| 1.3 | abd476b with the `runs/signoff.csv` of the next commit | the compact tile: release 1.1's function rebuilt from the RTL at 941 ps in a 216.00 x 108.00 um core (runs 018 to 020) | **SIGNOFF PASS**, with `--record` and `--release` (run 020); own clock spread target missed by 2.0 ps, and a rebuild on the present machine gives another layout (run 021) |
| 1.3.1 | 0416590 | the compact tile's layout of run 021 with ECO 2: fill halves of two beats in one bank written in stream order; shift-mode constraints that time the registers behind the clock gates (run 022) | **SIGNOFF PASS**, with `--record` and `--release` (run 022); own clock spread target missed (122.2 ps against 110 ps) |
| 1.0.1 | 695fa61 | release 1.0's layout, rebuilt, with ECO 2 (run 023) | **SIGNOFF PASS**, with `--record` and `--release` (run 023) |
| 1.1.1 | ba9197d | release 1.1's layout, rebuilt, with ECO 2 (run 023) | **SIGNOFF PASS**, with `--record` and `--release` (run 023) |
| 1.2.1 | 4367d41 | the 1.125 GHz grade's layout, rebuilt, with ECO 2 (run 023) | **SIGNOFF PASS**, with `--record` and `--release` (run 023); own clock spread target missed by under 0.05 ps (100.0 ps against 100 ps) |

Releases 1.0 to 1.3 lose a fill word when the two halves of the fill
writer ask one bank while a loop runs, and their shift-mode SDC leaves the
registers behind the clock gates out of the project's own checks (ECO 2
below). Releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1 repair both, and replace them.

Each configuration is built and signed off by one make target, which runs
its stages, ECO 2 on its final database (block specification section 15),
its views, the sign-off command and the project's own final checks on the
ECO's layout:

- `make signoff` builds release 1.0.1: release 1.0's stages from the
  frozen RTL, then ECO 2, signed off with `signoff/procyon_tile.toml`.
- `make eco1-signoff` builds release 1.1.1: release 1.0's stages, ECO 1 on
  release 1.0's final database, then ECO 2 on ECO 1's, signed off with
  `signoff/procyon_tile_eco1.toml`.
- `make g1125-signoff` builds release 1.2.1: release 1.1's patched sources
  copied to `build/g1125/src/`, synthesis at 888 ps, release 1.0's outline
  and floorplan stages, the grade's own clock tree, release 1.0's routing
  and ECO stages (`doc/specification.rst` section 13), then ECO 2, signed
  off with `signoff/procyon_tile_1125.toml`.
- `make compact-signoff` builds release 1.3.1: release 1.1's patched
  sources copied to `build/compact/src/`, synthesis at 941 ps with release
  1.0's constraints, the compact outline and floorplan, the compact tile's
  own clock tree script, global route, ECO and clean-up stages
  (`doc/specification.rst` section 14), then ECO 2, signed off with
  `signoff/procyon_tile_compact.toml`.

Each ECO's changes to the RTL, model, testbench and vectors are patches in
`eco/eco1/` and `eco/eco2/`, applied by make to copies in
`build/eco1/src/` and `build/eco2/src/` (`doc/specification.rst` sections
12 and 15), so release 1.0's RTL, scripts and stage constraints stay as
frozen. Each sign-off configuration judges the ECO 2 copy of its line's
sources, so the bench, coverage and mutants run on the repaired RTL.

### ECO 2: releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1

ECO 2 repairs two faults that every earlier release carries. In the
request crossbar, the fill writer's two halves could ask one bank for
words of two beats while a loop held other banks, and the bank wrote one
word but marked both done, so a fill word was lost
(`doc/design_review.rst` F1). The `shift` SDC held the port `scan_en`,
which is also the clock gates' test enable, so the project's own OpenSTA
checks left the registers behind the gates untimed in `shift` (F2);
sign-off timed them all along. The RTL repair is a patch of each source
line, and the layouts get it by a functional ECO on their final databases
(`doc/specification.rst` section 15). The `shift` SDC now holds the scan
flops' SE pins (`doc/specification.rst` section 2.1,
`doc/integration.rst` section 5.1).

The testbench gains a step in `test=fill_config`: 24 pairs of one-beat
fills beside a loop that keeps bank 0 busy with all four ports, each
drained at once (`doc/verification.rst` section 7). It fails on the
released RTL of both lines at its first pair, cycle 4,033, and passes on
the repaired RTL, RTL and netlists alike under sign-off. The netlist edit
keeps the bank requests on their released gates and gives only the row and
data selects a qualified bank bit, with the bank compare taken from the
fill writer's entry registers, so the request paths keep their timing.
Sign-off's `equiv` proves each edited layout equal to its line's patched
RTL, and found 588 registers of the unedited compact layout different.
The repair stage may resize a released cell only where the larger cell
fits at its place: three did on releases 1.0.1 and 1.1.1 and six on
release 1.2.1, and no released cell moved.

The four ECO 2 layouts, each signed off with `--record` (runs 022 and
023). Timing is sign-off's; the `shift` figures are with the repaired SDC,
whose worst setup path runs from `scan_en` to a clock gate's test enable.

| Figure | 1.0.1 (run 023) | 1.1.1 (run 023) | 1.2.1 (run 023) | 1.3.1 (run 022) | Source |
|---|---|---|---|---|---|
| Start layout, its setup at SS | release 1.0 rebuilt, +47.5 ps | release 1.1 rebuilt, +43.4 ps | release 1.2 rebuilt, +7.0 ps | run 021, +5.7 ps | flow `6_final` report |
| Period | 941 ps | 941 ps | 888 ps | 941 ps | constraints |
| Setup in `func` at SS, TT, FF | +12.0, +191.1, +252.5 ps | +1.4, +190.3, +251.7 ps | +5.9, +144.8, +197.4 ps | +5.4, +189.4, +255.8 ps | sign-off `slack` |
| Setup in `shift` (4 ns) at SS | +1,399.6 ps | +1,396.7 ps | +1,398.9 ps | +1,326.7 ps | sign-off `slack` |
| Hold in both modes at SS, TT, FF | +13.5, +9.5, +4.9 ps | +13.1, +9.3, +5.0 ps | +19.5, +11.8, +5.2 ps | +8.0, +8.8, +5.7 ps | sign-off `slack` |
| Cells added, resized, moved; nets rerouted (goals at most 90 added, 300 rerouted) | 55, 3, 0; 166 | from release 1.0's layout, with ECO 1: 463, 3, 0 and 19 removed; 973 (goals 500 and 1,500) | 59, 6, 0; 180 | 52, 0, 0; 150 | sign-off `frozen`, `goals` |
| Clock pins' slew at TT, port register skew at SS | 36.7 ps, 13.5 ps | 56.3 ps, 13.5 ps | 45.1 ps, 25.9 ps | 33.8 ps, 21.2 ps | sign-off `clocks` |
| IR drop, worst rail (at most 3%) | 2.31% | 2.31% | 2.45% | 2.36% | sign-off `ir` |
| Placed cells, power at TT | 64,545; 101.5 mW | 64,934; 101.6 mW | 64,977; 107.5 mW | 65,054; 101.8 mW | sign-off `placement`, `power` |
| Routing, DRC, LVS, equivalence | clean; LVS 7 of 7; `equiv` and `rtl` pass | clean; LVS 7 of 7; `equiv` and `rtl` pass | clean; LVS 7 of 7; `equiv` and `rtl` pass | clean; LVS 7 of 7; `equiv` and `rtl` pass | sign-off |
| Bench, coverage, mutants on the ECO 2 RTL | pass; 99.7% lines, 98.7% branches; 29/30 and 20/20 | pass; 99.7% lines, 98.7% branches; 29/30 and 20/20 | pass; 99.7% lines, 98.7% branches; 29/30 and 20/20 | pass; 99.7% lines, 98.7% branches; 29/30 and 20/20 | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Own final checks | pass | pass | pass but the register spread at SS, **100.0 ps** against at most 100 ps (99.7 ps on release 1.2) | pass but the register spread at SS, **122.2 ps** against at most 110 ps | own `make final-checks`, `eco1-final-checks`, `g1125-final-checks`, `compact-final-checks` |
| Sign-off | **SIGNOFF PASS**, 31 passed, with `--record` and `--release` | **SIGNOFF PASS**, 30 passed, with `--record` and `--release` | **SIGNOFF PASS**, 30 passed, with `--record` and `--release` | **SIGNOFF PASS**, 30 passed, with `--record` and `--release` | `signoff run` |


Each start layout was rebuilt here and read its release's figures before
the ECO: release 1.0's and release 1.1's stages in one build folder at
run 014's and run 015's figures, the grade's at run 017's (setup +7.0 ps,
hold +19.0 and +5.2 ps, 64,918 cells), and the compact tile's at run
021's. On releases 1.0, 1.1 and 1.2 the edit put the fill select path of
bank 2 over after the route (-79.5, -81.4 and -52.5 ps at SS), since the
fill writer's valid arrives later there than on the compact tile, and the
repair closed it by resizing three to six released cells in place and
adding a few buffers (`doc/specification.rst` section 15.3,
`runs/023_eco2_releases.rst`).

How each release was run and signed off:

- 1.3.1: `make compact-signoff THREADS=6 SIGNOFF_FLAGS=--record`, then
  `signoff run signoff/procyon_tile_compact.toml --release` (31 passed,
  `record` 16 of 16), in the clone of run 022 with its ECO stages at
  0652ce1; commit 0416590 holds that tree with its views and
  `runs/signoff.csv` (run 022). The repair stage changed after it (below);
  rerun at ba9197d on run 022's routed database, it again repaired nothing
  and wrote a byte-identical database (run 023), so the later stages and
  the layout are unchanged.
- 1.0.1: `make views-update`, then `make signoff THREADS=6
  SIGNOFF_FLAGS=--record`, in run 022's release 1.0 build folder with the
  repair stage of c4e578e; commit 695fa61 holds its views and figures.
  `signoff run signoff/procyon_tile.toml --release` then gave **SIGNOFF
  PASS**, 32 passed, `record` 16 of 16.
- 1.1.1: `make eco1` (ECO 1 on release 1.0's final layout, rebuilt to
  run 015's figures) in the same build folder, then `make
  eco1-views-update` and `make eco1-signoff THREADS=6
  SIGNOFF_FLAGS=--record`, with the repair stage of 305eca3; commit
  ba9197d holds its views and figures. `signoff run
  signoff/procyon_tile_eco1.toml --release` then gave **SIGNOFF PASS**, 31
  passed, `record` 16 of 16.
- 1.2.1: `make g1125` from the placement of a CI build of 5551568 (its
  inputs unchanged), then `make g1125-views-update` and `make
  g1125-signoff THREADS=6 SIGNOFF_FLAGS=--record`, with the repair stage
  of 305eca3; commit 4367d41 holds its views and figures. `signoff run
  signoff/procyon_tile_1125.toml --release` then gave **SIGNOFF PASS**, 31
  passed, `record` 16 of 16.

The repair stage of 305eca3 leaves buffer removal out of the setup repair
(the grade's first repair stopped on RSZ-0074 in that move). Release
1.0.1's repair ran before that change and removed no buffer; the stage of
305eca3, rerun on a copy of its routed database with 4 threads as before,
wrote a byte-identical database (run 023).

### Release 1.3

Release 1.3, the compact tile, is signed off by the sign-off command
(**SIGNOFF PASS**, with `--record` and with `--release`, run 020) at the
release commit named in the table above and in `runs/020_release_1_3.rst`.
One own target stays open: the clock tree's register spread at SS is
112.0 ps against the specification's 110 ps (section 14.6), which
`make compact-final-checks` fails, and which stands in `tb/pending` as
`compact_clock_spread`.

Run 021 (`runs/021_compact_rebuild.rst`) built the compact tile from an
empty build folder at 863fc71, which places the regrouped leaf split's
buffer beside its parent net's pin. A second build from an empty folder,
at 5f84140, gave a byte-identical routed database, but the global route
of both differed from run 020's with the same inputs, and every later
stage with it. The rebuild
passed every sign-off check but `rebuilt` (the committed views are
release 1.3's), with setup +5.7 ps at SS and hold +6.4 ps at FF, and its
own final checks but the clock spread: the regrouped split's registers
came to 279 ps, but seven leaves of the operand network reached 328.9 ps,
a spread of 123.0 ps, below one second-level net that reaches its leaf
buffers at up to 97 ps of slew at SS. Release 1.3 therefore stays run
020's layout at abd476b, and `tb/pending` lists the rebuild as
`compact_rebuild`. Release 1.3.1 is ECO 2 on run 021's layout, which a
build here repeats, and the views under `compact/` are release 1.3.1's.

The trial (run 018) settled the floorplan: floorplan B (the outer bank
pairs flush with the core's west and east edges, the reorder macros over
the inner channels) with a placement density of 0.55 and global-route
adjustments of 0.15 on M4 to M7 placed with +48.0 ps at SS and routed
globally with no overflow. The first full flow (run 019) missed setup by
35.0 ps and kept one router marker. Run 020, in a clean clone beside the
locked folder with an empty build folder, added keep-out rows along the
macros' north and south edges, the compact tile's own tree script (gate
feed buffered by the tree builder, clones of a gate for far gated
registers, gates balanced both ways) and hold repair with a setup margin,
and later a regroup by place of the routed clock ECO's leaf splits; its
second pass of the ECO stages gave the signed-off layout.

| Target (block implementation specification) | Compact tile, run 020 | Release 1.1 at 941 ps | Source |
|---|---|---|---|
| Outline: core 216.00 x 108.00 um, die at most 24,032.6 um², 60% starting utilization | die 218.16 x 110.16 um (24,032.5 um²), 60.0% start, 63.6% placed; floorplan check and its three rejects pass | 31,389.6 um², 45.7% | sign-off `goals`, own `make compact-floorplan-check` |
| Trial placed timing at SS within about 5% of the period | +48.0 ps with an ideal clock (floorplan B, trial C) | \- | run 018 |
| Global route with no overflow | 0 (trial C, runs 019 and 020) | 0 | runs 018 to 020 |
| Clock 1.0625 GHz (941 ps): setup in `func` at SS, TT, FF | +8.0, +186.3, +251.9 ps | +43.4 ps at SS | sign-off `slack` |
| Setup in `shift` (4 ns) at SS, TT, FF | +1,895.9, +2,020.3, +2,085.9 ps | passes | sign-off `slack` |
| Hold in both modes at SS, TT, FF (8 ps uncertainty) | +8.3, +9.3, +5.0 ps | +13.3, +5.1 (SS, FF) | sign-off `slack` |
| SLVT at most 32% of cells | 19.9% | 21.2% | own `make compact-final-checks` |
| IR drop at most 3% per rail | VDD 2.23%, VSS 2.36% | passes | sign-off `ir` |
| Signals on M2 to M7; DRC and LVS clean | no router marker; deck clean on its drawn windows; LVS 7 of 7 | same | sign-off `routing`, `drc`, `lvs` |
| Clock tree at SS: latest insertion at most 330 ps, spread at most 110 ps (section 14.6) | 317.7 ps, **112.0 ps** (205.7 to 317.7 ps) | 367.3 ps, 135.4 ps | own `make compact-final-checks` |
| Clock pins' slew at TT at most 60 ps | 34.1 ps | 56.3 ps | sign-off `clocks` |
| Cells, hold buffers | 65,010 cells, 1,115 hold buffers | 64,882, 813 | own `make compact-final-checks` |
| Power at TT (bench workload) | 101.8 mW, 72.0 of them the macros' stated power | \- | sign-off `power` |
| Scan: 16 chains flushed, chain ends free-running | flush passes, 32 chain ends judged; rejects fail | passes | own `make compact-final-checks` |
| Throughput goal `ii1_iters_per_cycle` | 1.0 | 1.0 | sign-off `goals` |
| Sign-off | **SIGNOFF PASS**, 30 passed (antenna, levels, faults and record not applicable with `--record`), then with `--release` | SIGNOFF PASS | `make compact-signoff`, `signoff run signoff/procyon_tile_compact.toml --release` |

The sign-off figures come from the `--record` run on the clone of run 020
at commit abd476b; `--release` then passed at 3c8668d (31 passed, record
16 of 16). That clone's build folder started empty at 93867f8 and was
carried forward through the commits of run 020, so every stage ran in
it, but no clone of the release commit itself was built again from an
empty folder. The documents and records that followed change no stage
input.

![The compact tile](doc/images/procyon_tile_compact.png)

The compact tile's signed-off layout (run 020, `make compact-image`),
drawn as the overview above: the outer bank pairs at the core's west and
east edges and the reorder macros over the inner channels.

### Release 1.2

Release 1.2 is commit 38f7c79, and the figures of this section come from
its run. Run 017 (`runs/017_release_1_2.rst`) built the grade from a clean clone
beside the locked folder with an empty build folder, moved forward through
the commits that changed its clock tree and ECO stages. In that clone, `make
g1125` ran every stage with 8 threads. From synthesis to GDS it took 3 h
45 min of wall time on this machine beside other runs, including a first
tree that was stopped in its detailed route, two tries of the first ECO
stage that stopped on a pin without an access point (the net of the first
was entered into the stage's access file by hand, as the stage now does
itself), and a repeated run of the floorplan to scan stages that gave
byte-identical databases. Then `make g1125-signoff THREADS=8 SIGNOFF_FLAGS=--record` built the
views and ended in **SIGNOFF PASS** with 30 checks passed (`frozen`,
`rebuilt`, `goals`, `equiv` and `rtl` among them) and the grade's own final
checks passed. `signoff run signoff/procyon_tile_1125.toml --release` then ended in
**SIGNOFF PASS** with 31 checks passed, `record` (16 of 16 figures) among
them, and nothing open. In a second clone that kept run 015's build
folder, in which no input of their layout stages had changed, `make
signoff` and `make eco1-signoff` ended in **SIGNOFF PASS** with 31 checks
each, `record` among them, and their own final checks passed; their views
were rebuilt with the new SDC and period variables and equal the committed
ones.

The grade's targets are the specification's at 888 ps. Its figures, from
run 017, are given beside release 1.1's (run 015, at 941 ps).

| Target (block implementation specification) | Release 1.2 at 888 ps | Release 1.1 at 941 ps | Source |
|---|---|---|---|
| Clock 1.125 GHz (888 ps) in `func`, 4 ns in `shift` | setup WNS +7.0 ps at SS, +144.7 at TT, +197.4 at FF; `shift` +1.92 ns at SS; TNS 0 everywhere | +43.4 ps at SS, +190.2 at TT, +252.5 at FF; `shift` +1.90 ns | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +19.0 ps at SS, +11.8 at TT, +5.2 at FF, both modes | +13.3 ps at SS, +9.4 at TT, +5.1 at FF | sign-off `slack` |
| Throughput at II = 1: at least 1.0 iteration per cycle | 1.0000 (the locked bench at 888 ps) | 1.0000 | sign-off `goals` |
| Static IR drop at most 3% per rail (4.24 and 2.12 mW macros) | 2.45% (17.2 mV) VSS, 2.35% (16.5 mV) VDD, at the east reorder macro | 2.31% (4 and 2 mW) | sign-off `ir` |
| Signals on M1 to M7 | signals on M2 to M7 (443,457 um); no short, no open | M2 to M7 | sign-off `routing` |
| DRC and LVS clean | 0 markers of judged rules on the 65 windows of 325 the deck drew; LVS 7 of 7 | 0 markers, LVS 7 of 7 | sign-off `drc`, `lvs` |
| Clock-pin slew at most 60 ps at TT; port registers within 5% of the period of their mean | 45.1 ps; port registers within 25.9 ps of their mean at SS (44.4 allowed) | 56.3 ps; 13.1 ps (47.05 allowed) | sign-off `clocks` |
| Clock tree at SS: insertion at most 340 ps, spread at most 100 ps (section 13.3) | 204.8 to 304.5 ps, spread 99.7 ps | 367.3 ps, 135.4 ps (release 1.0: 354.7 ps, 123.1 ps) | own `make g1125-final-checks` |
| SLVT at most 32% of cells | 20.0% | 21.2% | own final checks |
| Release 1.1's outline, pins, pin order | ports, pins, pin order and outline kept against release 1.0's pin stage; die 249.48 x 125.82 um; LEF equal to release 1.1's | 249.48 x 125.82 um | sign-off `frozen`, `goals` |
| Cell ceiling 100,000 | 64,918 cells, 1,150 hold buffers | 64,882 cells, 813 hold buffers | sign-off `size` |
| Bench, coverage, mutants | 12 of 12 at 888 ps, RTL and both netlists; 99.7% lines, 98.7% branches; 29/30 and 20/20 | 12 of 12; 99.7% lines, 98.7% branches; 29/30 and 20/20 | sign-off `bench`, `coverage`, `mutants` |
| Power (no limit) | 107.5 mW at TT at 1.125 GHz | 101.6 mW at 1.0625 GHz | sign-off `power` |

![The 1.125 GHz grade](doc/images/procyon_tile_1125.png)

The grade's layout (run 017, `make g1125-image` at that commit), drawn as
the overview above: the same macros and pins, with the grade's own
placement and routing. `make g1125-image` now draws release 1.2.1's layout,
which adds ECO 2's 59 cells; the picture was not redrawn.

### Release 1.1

Run 015 (`runs/015_release_1_1.rst`) started from a clean clone of
6f6325c beside the locked folder with an empty build folder. `make signoff
THREADS=8` rebuilt release 1.0 in 1 h 33 min on this machine, and every one
of the 16 recorded figures equalled run 014's. The clone was then moved
through the ECO's commits, none of which changes an input of release 1.0's
stages. `make eco1-signoff` ran the ECO on release 1.0's final database in
about 80 min and built its views, which were committed unchanged as
cd4ac44. In the clone at cd4ac44, with nothing rebuilt:

- `make signoff THREADS=6` (release 1.0): **SIGNOFF PASS**, 31 checks
  passed, `lock` and `record` among them, and the own final checks passed;
- `make eco1-signoff THREADS=8 SIGNOFF_FLAGS=--record`: **SIGNOFF PASS**,
  30 checks passed (`frozen` and `goals` among them), and the own final
  checks on the ECO's layout passed (SLVT share, scan flush of all 16
  chains, chain ends, model check in both modes);
- `signoff run signoff/procyon_tile_eco1.toml --release`: **SIGNOFF PASS**, 31 checks
  passed, `record` among them, and nothing open.

Release 1.1's figures, from run 015 (release 1.0's in brackets): setup WNS
+43.4 ps at SS (+47.5), +190.2 at TT, +252.5 at FF, `shift` +1.90 ns;
hold +13.3 ps at SS (+13.5), +9.4 at TT, +5.1 at FF (+5.0), both modes;
TNS 0 everywhere. The ECO added 411 cells (goal at most 500), removed 19,
resized and moved none, and rerouted 840 nets (goal at most 1,500); 15 of
the added cells are repair buffers. 64,882 cells, 8,219 registers, 101.6 mW,
IR 2.31%, DRC 0 and LVS 7 of 7. The chains hold 513 flops (chains 0 to 3
and 8) or 514 (the other eleven).

![ECO 1 on the layout](doc/images/procyon_tile_eco1.png)

ECO 1 on release 1.0's layout (run 015, `make eco1-image`): the 411 added
cells in red, the 19 removed in black, and the wires of the 840 rerouted
nets in blue, over the released cells (light grey) and macros (dark grey).

### Release 1.0

Release 1.0's layout was first built by `make signoff THREADS=8` from a
clean checkout of commit 1e0e3ef beside the locked folder (run 014,
`runs/014_release_1_0.rst`). The commits from 1e0e3ef to c451231 change no
input of the flow's stages: they guard the Liberty models against the clock
pin's lumped load, fix the damaged copy of the chain-end check, and add the
committed LEF and Liberty. In that checkout, moved to c451231, `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` rebuilt no stage and ended in
**SIGNOFF PASS** with 30 checks passed, and `signoff run
signoff/procyon_tile.toml --release` ended in **SIGNOFF PASS** with 31
checks passed and nothing open. Commit 6f6325c holds that tree with the
figures of its `--record` run in `runs/signoff.csv`. Run 015 rebuilt it
from an empty build folder and found all 16 recorded figures equal.

## Targets and results of release 1.0

Figures come from run 014 (`runs/014_release_1_0.rst`). Timing is
sign-off's, on the extracted layout with propagated clocks, 5% OCV on cells
and nets, 10% on the macros, and 28 ps of setup and 8 ps of hold
uncertainty.

| Target (block implementation specification) | Measured | Source |
|---|---|---|
| Clock 1.0625 GHz (941 ps) in `func`, 4 ns in `shift` | setup WNS +47.5 ps at SS, +190.8 at TT, +253.1 at FF; `shift` +1.90 ns at SS; TNS 0 everywhere | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | +13.5 ps at SS, +9.5 at TT, +5.0 at FF, both modes | sign-off `slack` |
| Throughput at II = 1: at least 1.0 iteration per cycle | 1.0000 (loops of 527 and 1,527 cycles), RTL and both netlists; `goals` judged it | bench `test=workload`, `gatesim`, sign-off `goals` |
| Static IR drop at most 3% per rail | 2.31% (16.1 mV) VSS, 2.22% (15.5 mV) VDD, at the east reorder macro | sign-off `ir` |
| Signals on M1 to M7, supply pins on M8 and M9 | signals on M2 to M7 (443,787 um, 700,882 vias); no short, no open | sign-off `routing` |
| DRC and LVS clean | 0 markers of judged rules on the 65 windows of 325 the deck drew; LVS 7 of 7, 65,117 nets | sign-off `drc`, `lvs` |
| Clock-pin slew at most 60 ps at TT; port registers within 5% of the period | 36.7 ps; the 310 port registers within 12.9 ps of their mean at SS (47.05 allowed) | sign-off `clocks` |
| SLVT at most 32% of cells | 21.0% | own `make final-checks` |
| 2:1 outline, 46% starting utilization | core 247.32 x 123.66 um at 45.7%; die 31,389.6 um², within the locked goal of 31,389.6 | sign-off `goals`, `doc/specification.rst` 7.1 |
| About 50,000 placed cells (NSLOTS 6 to 10) | 64,490 placed, 59,278 logic cells, 8,206 registers, 800 hold buffers, NSLOTS = 6 | sign-off `placement`, `size` |
| Scan: 16 chains balanced within one flop, flushed | 512 or 513 flops a chain, each ending on free-running flops within 50 um of its pins; flush passes, a cut chain and a gated chain end fail | own `make scan-flush`, `make final-floorplan` |
| Load issue to operand register at most 8 cycles | 8 cycles by construction, bench-checked | `doc/specification.rst` section 4 |
| Operand network: one cycle with no timing exception | one cycle into the 192 operand register bits in `func`, setup slack at least +272.9 ps at SS, hold +47.4 ps at FF; `exceptions` counted 2, the `set_case_analysis` on `scan_en` that sets each mode (0 in `func`, 1 in `shift`), and no path exception (0 excepted endpoints) | sign-off `exceptions`, `slack` |
| Bench, coverage, mutants | 11 of 11 runs; lines 99.7%, branches 98.7%, no exclusion; mutants 29/30 and 20/20 | sign-off `bench`, `coverage`, `mutants` |
| Hand-off views | LEF and Liberty (SS, TT, FF) equal to a fresh build; models never optimistic against flat timing at SS and FF, at most 3.6 ps pessimistic | sign-off `rebuilt`, own `make model-check` |
| Power (no limit) | 101.5 mW at TT on `test=workload` (macros 72.0 mW, clock 9.0 mW) | sign-off `power` |

## RTL freeze and outline

The RTL is frozen at commit 751cbfc: nothing under `rtl/` has changed since,
and runs 007 and 010 to 014 are built from it. From the frozen netlist the
floorplan fixes a 2:1 core at 46% starting utilization: 247.32 x 123.66 um
(45.7% of cells and macros), and a die of 249.48 x 125.82 um, so
`die_area_um2` = 31,389.6, which the locked limits now hold as a goal. The
derivation is in `doc/specification.rst`, section 7.1.

## Hand-off views

`make views` builds the views that chip integration needs from the final
database of ECO 2 on release 1.0's layout into `build/views/`: the GDS, a LEF abstract, Liberty timing
models at SS, TT and FF, the netlist, the SPEF and a standalone SDC for
each mode. The LEF (`lef/procyon_tile.lef`) and the Liberty files
(`lib/procyon_tile_{SS,TT,FF}.lib`) are release 1.0.1's; `make views
views-update` renews them, and sign-off's `rebuilt` check holds them equal
to a fresh build. `make model-check` times the ports through the models
against flat timing at SS and FF. `doc/integration.rst` says how to place,
power, clock and time the macro.

## Status

Closed in release 1.0: the specification, interface and review documents
(R1 to R15, each with its test or run); the load-path Murphi models; the
reference model and its 70 unit tests; the full-size RTL (NSLOTS = 6),
frozen; the testbench, eleven runs passing on the RTL and on both netlists;
the four-state check; constraints for `func` and `shift`; the flow from
synthesis through scan stitching, clock tree, routing, the two routed ECO
stages, fill and GDS; scan chains that end on free-running flops at their
pins and run in order of clock arrival; the hand-off views and the model
check, now in both modes, with committed damage that the LEF, SDC and model
checks must reject; `make signoff` ending in SIGNOFF PASS with the lock
compared; the own final checks; CI with coverage.

Closed in release 1.1: error flag bit 6 in the interface specification,
with its rule and reason; the ECO's patches to the RTL, model, testbench
and vectors, with the twelfth run `test=saturation` (E1 and E5 among its
steps) passing on the RTL and both netlists, and in CI; coverage and
mutants on the patched RTL; the scripted ECO stages from release 1.0's
final database to GDS; the ECO's views under `eco1/`; its own sign-off
configuration with `[frozen]` and goals; the review findings E1 to E5, each
with its test or run (`doc/design_review.rst`); the integration notes for
release 1.1 (`doc/integration.rst` section 10).

Closed in release 1.2: the 1.125 GHz grade's sources and generated
`design.json` with its check and reject (G1); release 1.0's outline as
fixed figures with a floorplan check that holds them (G3); the clock tree by
band, with its targets derived and measured (`doc/specification.rst`
section 13); the grade's stages from synthesis at 888 ps to GDS, with ECO
stages that rerun on a pin left without an access point; hand-off SDCs, SDC
check and model check at each mode's own period from make variables, with
releases 1.0 and 1.1 rebuilding their views unchanged (G4); the grade's
views under `g1125/`; its sign-off configuration with `[frozen]` on ports,
pins, pin order and outline (G5); the integration notes for the grade with
its mean clock arrival (G2, `doc/integration.rst` section 11); the review
rows G1 to G5; CI with the grade's bench and flow through placement.

Closed in release 1.3: the compact tile's sources and generated
`design.json` with its check and reject; its fixed outline (216.00 x
108.00 um core, 60.0% starting utilization) with a floorplan check that
holds the die, the core and the utilization and rejects three damaged
copies (C2); the trial before any tree with three recorded floorplans and
settings, the last with no global-route overflow (run 018, C1); floorplan
B and its placement and global-route settings, with keep-out rows along
the macros' edges (`doc/specification.rst` section 14); the compact
tile's own tree script and routed clock ECO regroup, with targets derived
before the run; its own global route, ECO and clean-up stages; setup and
hold at SS, TT and FF in both modes, IR, DRC, LVS and routing as signed
off; its views (`compact/lef/`, `compact/lib/`) with the model, LEF and
SDC checks and their rejects; its sign-off configuration with `[frozen]`
on ports and pin order; the integration notes with its outline, pin
table and mean clock arrival (C3, `doc/integration.rst` section 12); the
review rows C1 to C3; CI with the compact tile's flow through placement,
its early sign-off and floorplan checks; SIGNOFF PASS with `--record` and
`--release` (run 020).

Closed in release 1.3.1 (ECO 2): the fill order repair as a
patch of each source line, with its rule in the block specification
(section 15); the testbench step of 24 fill pairs beside a busy bank, with
the model, vectors and unit test, failing on the released RTL and passing
on the repaired one at NSLOTS = 6 and 10; the scripted ECO stages from a
final database to GDS for every configuration (`make eco2-NAME`), with the
decode split by what each gate feeds; equivalence of each edited layout
with its patched RTL; the `shift` SDC that times the registers behind the
clock gates, with the stage, hand-off SDC and model checks held to no
unconstrained endpoint in `shift`, each seen to fail with the old SDC; the
review rows F1 and F2.

Closed in releases 1.0.1, 1.1.1 and 1.2.1 (ECO 2 on the other
layouts, run 023): the repair stage that resizes released cells only in
place and legalizes its own buffers around the locked released cells,
with buffer removal left out; ECO 2 on release 1.0's layout, on release 1.1's, and on
the grade's, each signed off with `--record`; the grade's sign-off on its
ECO 2 layout, with `[frozen]` from its own layout and an own check that
its pins and outline equal release 1.0's pin stage, seen to reject the
damaged pin copy; the views of each under `lef/` and `lib/`, `eco1/` and
`g1125/`.

Open (`tb/pending`, runs 020 to 023): the grade's register spread at SS
on release 1.2.1 is 100.0 ps against its 100 ps target, over by less than
0.05 ps (99.7 ps on release 1.2); ECO 2 adds no clock cell there. The
compact tile's register spread at SS misses the 110 ps target of the
specification: 112.0 ps on release 1.3 and 122.2 ps on release 1.3.1,
which carries run 021's tree, whose operand network leaves below one
second-level net reach their leaf buffers at up to 97 ps of slew at SS.
The routed clock ECO splits only leaves, not such inner nets. Release
1.3's own layout (run 020) is not reproduced by a build on the present
machine, whose global route differs with the same inputs.

Open, and weaknesses found along the way:

- The compact tile's register spread at SS is 112.0 ps against its
  110 ps target on release 1.3 (run 020), and 123.0 ps on a rebuild
  (run 021). The tree is balanced on placement estimates, and a routed
  second-level net of the operand network's gate (19.3 fF of wire, eight
  leaf buffers at up to 97 ps of slew) left seven of its leaves up to
  25 ps after the gate's mean. The routed clock ECO judges leaves only.
- A build from an empty folder on the present machine does not repeat
  release 1.3's layout: the global route of run 021 differs from run
  020's with the same inputs (574,900 against 574,912 um). Two builds
  here repeat each other exactly. Release 1.0's stages, rebuilt here from
  an empty folder in run 022, ended with run 014's figures (setup +47.5 ps
  at SS, hold +5.0 ps at FF, 64,490 cells), and so did release 1.1's ECO 1
  stages (run 015's) and the grade's stages (run 017's: setup +7.0 ps,
  hold +19.0 and +5.2 ps, 64,918 cells) in run 023. The grade's build
  began from a CI build folder's placement, not from an empty folder.
- The compact tile's operand network gate stays about 20 ps after the
  free-running mean on the routed tree (291.7 against 271.8 ps): moving it
  one level up its feed overshoots by 30 ps, and the gate loop keeps no
  step that leaves a gate further from the mean.
- The compact tile's gate loop and band balance judge placement
  estimates; the first reading after the clones are placed came about
  50 ps late for the bands and was corrected by the next estimate, so the
  north band's delay buffer rests on a second reading only.
- The source copies of the release 1.1 line hash every file under `rtl/`,
  `tb/`, `model/` and `tests/` but `tb/pending`, so a change of a test
  script reruns the synthesis of ECO 1's sources, the grade and the compact
  tile. In run 022 it gave byte-identical netlists, and no later stage ran.
- ECO 2's repair resizes released cells where the larger cell fits in
  place (3 on release 1.0.1 and on release 1.1.1, 6 on release 1.2.1).
  Sign-off's `frozen` counts them as resized and none as moved; an
  integrator who compares cell masters with the released layout finds
  them.
- Two detailed routes of the full tile at once, each about 22 to 24 GB,
  leave the 47 GB machine no room for a sign-off run beside them: in run
  023 the kernel stopped a `--release` run and then ECO 2's repair route
  on release 1.1's layout, which were run again.
- ECO 2's edit finds the crossbar's outputs by their net names
  (`bank_fill_row`, `bank_fill_data`, `bank_drain_row`, `bank_drain_high`,
  `bank_request` and the grants) and stops where a decode consumer reaches
  both kinds or neither. Its bank compare reads the QN pins of the fill
  writer's entry registers. Sign-off's `equiv` proves the result on each
  layout, but a new synthesis could need the script adapted.
- The model's `scan_en` arcs in `shift` come from every scan flop's SE pin,
  which the flat tile holds by case analysis, so the model is up to 421 ps
  pessimistic there, and a top that times `scan_en` in `shift` through the
  model reads -49.9 ps of hold at SS on run 021's layout
  (`doc/integration.rst` section 8). `scan_en` to the SE pins is static and
  timed in neither mode.
- `make compact-signoff` rebuilds any stage whose inputs changed while it
  runs, in its own final checks: in run 020 it began an ECO stage beside
  one that `make compact` had begun, and one of the two was killed for
  memory. Run one make at a time in a build folder.
- The grade's worst setup path at SS keeps 7.0 ps, from address generator
  2 in the centre band to a request register of bank 0 in the west bank
  band, and its clock spread meets the 100 ps target by 0.3 ps. The bank
  bands' early leaves (down to 204.8 ps) and the centre band's late ones
  (up to 304.5 ps) meet on exactly such paths.
- The grade's tree is balanced with placement estimates of the clock
  wires. Its first full run showed that a tree that balances there can
  drift by up to 90 ps once routed (run 016); the committed tree held
  within 246.7 to 281.5 ps of group mean arrival on the extracted layout,
  but nothing rebalances it after routing.
- The grade takes 1,150 hold buffers, 350 more than release 1.0, most of
  them at macro inputs whose writing flops now sit nearer to the macros'
  clocks.
- The grade's first ECO stage stopped twice on a pin without an access
  point (DRT-1231) before it routed clean, which cost two 25-minute tries.
  The first of these ran before the retry was in the stage, and its net was
  entered into the access file by hand (run 017). In run 023 it again took
  three tries, each with a new net, and ECO 1's first route took two.

- Hold at FF is the thinnest margin (+5.0 ps in release 1.0, +5.1 in
  release 1.1). The ECO stages repair to 5 ps on extracted parasitics.
- The clock tree spreads 123.1 ps at SS between the earliest and latest
  registers in release 1.0 (115.3 ps in run 012). Moving late clock gates
  up the tree took the late gated groups in, but one level is 31 to 44 ps,
  and the latest registers are the three that the ECO's slew split of a
  slot 2 leaf moved to a new buffer. The split belongs in the tree stage.
- Release 1.1 hangs its 13 new flops on existing clock leaves without
  rebuffering them: the clock-pin slew rose from 36.7 to 56.3 ps at TT
  (60 ps allowed) and the insertion spread over every clock pin from 155.5
  to 167.9 ps at SS.
- The router of the ECO can leave a released pin without an access point
  (DRT-1231); the route stages then record the net and make reruns the
  stage, which cost one extra try of 17 min in run 015.
- Each chain's first and last links climb from a free-running end flop to
  the latest flop of its strip and back, so those 32 shift paths still
  take hold buffers, and several of the ECO's new flops sit next to a
  chain end.
- The DRC deck judges the windows that the sign-off command draws; windows
  that no draw reached are not judged.
- Timing through the macros rests on their typical-only Liberty views with
  a 10% derate, and macro power on the stated 4 mW and 2 mW: both are
  estimates, and so are the Liberty models of the tile.
- The timing models carry a 6 ps guard for the lumped clock-pin load, so
  they are pessimistic by up to 3.6 ps on some checks.
- The damaged copies of the SLVT and chain-end checks are made from
  release 1.0's layout; on release 1.1 those checks are run, and their
  rejects are not.
- A flag raised in the very cycle that a completion packet is queued
  cannot be set up from the ports; E5's case, one cycle earlier, is tested.
- The placed size is 64,490 cells (64,882 in release 1.1) against the
  planned 50,000, and no slot count reaches 50,000: the logic outside the
  slots is about 50,000 cells by itself (`doc/specification.rst` section
  1.3).
- The outline follows the 46% rule, and the west and east ends of the core
  beyond the outer banks hold little logic: the outer bank channels are 3%
  full against 53% for the inner ones.
- The one survivor of the recorded mutant draw (the drain reader's held
  high word) and a few coverage misses have no test that can reach them
  from the ports; `doc/verification.rst` gives the reasons.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model's unit tests and the view-check's unit tests, regenerates
the bench vectors and compares them with the committed ones, runs `signoff`
on the lock, the design, the testbench, the coverage and the mutants of
release 1.0's sources with ECO 2, does the same for release 1.1's patched
model and vectors and its bench with ECO 2, runs ECO 2's model tests and
regenerates its vectors on both lines, checks the
1.125 GHz grade's generated `design.json` (and that a damaged generator is
caught) and runs its bench at 888 ps, checks the compact tile's generated
`design.json` and its reject, runs the four-state check and its planted
fault, and then takes release 1.0's flow, the grade's and the compact
tile's side by side through synthesis, floorplan and placement with their
gate checks, early sign-off on each placed database, and the floorplan
checks (the grade's and the compact tile's with their fixed outlines, each
with its rejected copies). The compact tile's bench is left out of CI: its
run list is the locked one of release 1.1, on a copy of release 1.1's
patched sources at release 1.1's period, which `make eco1-lock-bench`
already runs in CI. On this machine `.ci/run` took 17 min 4 s from a clean
clone with an empty HOME at 305eca3, beside sign-off runs of run 023
(23 min 41 s at 5551568 in run 022; two flows took 14 min 46 s unloaded
in run 017). The commits after 305eca3 add views, sign-off figures and
documents only. Other targets:

| Target | What it does |
|---|---|
| `make model` | load-path Murphi models (rumur), outside CI |
| `make bench` | the eleven testbench runs in Verilator |
| `make coverage` | sign-off's coverage check alone |
| `make place` | synthesis to placement and repair, each stage saved in `build/flow/` |
| `make groute`, `make route`, `make eco`, `make gds` | clock tree and global route, detailed route, the two ECO stages on the routed layout, fill and GDS |
| `make views` | the hand-off views from the final database of ECO 2 on release 1.0's layout; `make views-update` copies the LEF and Liberty to `lef/` and `lib/` |
| `make model-check` | the Liberty models against flat timing at SS and FF; `make model-check-rejects` must see a wrong-corner model fail |
| `make signoff` | all stages of release 1.0 and ECO 2 on its layout to GDS, the views, the full `signoff` run and the project's own final checks (1 h 38 min to the views with 8 threads in run 015, 2 h 4 min in run 014, on different machines; outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make final-checks` | the own final checks alone: SLVT share, utilization, clock insertion and skew, floorplan and chain ends, scan flush, model check in both modes, LEF and SDC checks, each with its rejected copy |
| `make eco1-src`, `make eco1-model-test`, `make eco1-cases`, `make eco1-lock-bench` | release 1.1's patched sources in `build/eco1/src/`, its model tests, its vectors regenerated and compared, and its bench under sign-off (in CI) |
| `make eco1` | ECO 1 on release 1.0's final database, each stage saved in `build/eco1/`, to `build/eco1/final/6_final.gds` |
| `make eco1-views`, `make eco1-views-update` | release 1.1.1's views (ECO 2 on ECO 1's layout) in `build/eco1/views/`, and their LEF and Liberty copied to `eco1/lef/` and `eco1/lib/` |
| `make eco1-signoff` | release 1.0's stages, ECO 1 and ECO 2, the views, `signoff` with `signoff/procyon_tile_eco1.toml` and the own final checks on the ECO's layout (about 80 min after release 1.0's stages in run 015; outside CI) |
| `make eco1-image` | the picture of the ECO's changed cells and wires |
| `make eco2-src`, `make eco2-model-test`, `make eco2-cases` | ECO 2's patched sources of every configuration in `build/eco2/src/`, its model tests and its vectors regenerated and compared on both lines (in CI) |
| `make eco2-base`, `make eco2-eco1`, `make eco2-compact`, `make eco2-g1125` | ECO 2 on the final database of release 1.0, ECO 1, the compact tile or the grade, each stage saved in `build/eco2/NAME/`, to `build/eco2/NAME/final/6_final.gds` |
| `make g1125-src`, `make g1125-design-check`, `make g1125-lock-bench` | the grade's sources in `build/g1125/src/`, its generated `design.json` against the locked one, its bench under sign-off at 888 ps (in CI) |
| `make g1125-place`, `make g1125-early`, `make g1125-floorplan-check` | the grade through placement in `build/g1125/flow/`, early sign-off and the fixed-outline floorplan check (in CI) |
| `make g1125` | the grade's stages to `build/g1125/final/6_final.gds`; `g1125-cts`, `g1125-groute`, `g1125-route`, `g1125-eco` stop earlier |
| `make g1125-views`, `make g1125-views-update` | release 1.2.1's views (ECO 2 on the grade's layout) in `build/g1125/views/` at 888 ps, and their LEF and Liberty copied to `g1125/lef/` and `g1125/lib/` |
| `make g1125-signoff` | the grade's stages and ECO 2 (release 1.2.1), views, `signoff` with `signoff/procyon_tile_1125.toml` and the grade's own final checks (`make g1125-final-checks`, with the pin check against release 1.0's pin stage); outside CI |
| `make g1125-image` | the grade's layout picture, from ECO 2's layout |
| `make compact-src`, `make compact-design-check`, `make compact-design-rejects` | the compact tile's sources in `build/compact/src/` and its generated `design.json` against the locked one, with the damaged generator that must fail (in CI) |
| `make compact-place`, `make compact-early`, `make compact-floorplan-check` | the compact tile through placement in `build/compact/flow/`, early sign-off and the fixed-outline floorplan check with its three rejects (in CI) |
| `make compact-trial`, `make compact-trial-maps` | the trial global route before the tree, and the density and congestion pictures of run 018 |
| `make compact` | the compact tile's stages to `build/compact/final/6_final.gds`; `compact-cts`, `compact-groute`, `compact-route`, `compact-eco` stop earlier |
| `make compact-views`, `make compact-views-update` | the compact tile's views in `build/compact/views/` at 941 ps, and their LEF and Liberty copied to `compact/lef/` and `compact/lib/` |
| `make compact-signoff` | the compact tile's stages and ECO 2 (release 1.3.1), views, `signoff` with `signoff/procyon_tile_compact.toml` and its own final checks (`make compact-final-checks`); outside CI |
| `make compact-image`, `make compact-layout-image` | the compact tile's layout picture, and its placement by unit |
| `make overview-image`, `make routed-image`, `make layout-image` | the layout picture above, the routed picture with the supply mesh, and a placement picture by unit |

Required tools: the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7
platform, OpenROAD, OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, rumur for `make model`, and Python 3 with pytest.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | block specification: units, clocking, reset, pipelines, floorplan, budgets |
| `doc/interface.rst` | ports, packets, registers, loop execution and ordering rules |
| `doc/integration.rst` | integration notes for the hard macro: outline, pins, supply, clock, reset, scan, port budgets, views and the model check |
| `doc/design_review.rst` | review findings and the test or run covering each |
| `doc/load_path_model.rst` | the load-path Murphi models and their findings |
| `doc/verification.rst` | testbench runs, checks, results and surviving mutants |
| `runs/` | table of runs and a record of each run that decided something |
