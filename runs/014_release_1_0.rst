.. ==========================================================================
.. 014_release_1_0.rst
.. Release 1.0: make signoff beside the locked folder, views, --release
.. ==========================================================================

014 Release 1.0
===============

A clean clone of commit 1e0e3ef, beside the locked folder, ran

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

in an empty build folder. It built the tile from the RTL to GDS in 1 h
59 min (to the global route 20 min, detailed route 51 min, the two ECO
stages 23 and 24 min) and the hand-off views in 5 min more. The sign-off command of that make was
stopped as it started, because no view was committed yet and ``rebuilt``
could only fail (``there is no file lef/*.lef``). The clone was then moved
to commit 5241ddc, which guards the Liberty models against the clock pin's
lumped load, and ``make views`` rebuilt the three models in 1.3 min. The
LEF and Liberty it built were committed unchanged as c451231, and the clone
was moved there. None of these commits changes an input of the flow's
stages. In the clone at c451231:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt no stage and no
  view, ran the sign-off command (20 min) and the project's own final
  checks (4.5 min), and ended in **SIGNOFF PASS**;
- ``signoff run signoff/procyon_tile.toml --release -j 6 --out
  build/signoff_release``, started beside it, ended in **SIGNOFF PASS** with
  nothing open. Its ``record`` compared the figures with
  ``runs/signoff.csv`` as the ``--record`` run had just written it from the
  same layout;
- ``make views`` then found every view up to date.

The verdict lines of ``make signoff``, in the order the checks ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 53 s
   PASS  bench        14 of 14 items passed, 58 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  crossings    2 of 2 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 285 s
   PASS  corners      11 of 11 items passed, 286 s
   PASS  slack        36 of 36 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  gatesim      22 of 22 items passed, 415 s
   PASS  exceptions   3 of 3 items passed, 504 s
   PASS  constrained  19 of 19 items passed, 504 s
   PASS  clocks       10 of 10 items passed, 504 s
   PASS  sdc          20 of 20 items passed, 504 s
   PASS  power        3 of 3 items passed, 521 s
   PASS  macros       11 of 11 items passed, 523 s
   PASS  routing      6 of 6 items passed, 711 s
   PASS  ir           2 of 2 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  rtl          6 of 6 items passed, 994 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 11 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS procyon_tile: 30 passed; not applicable: frozen, antenna, levels, record

The verdict lines of the release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 69 s
   PASS  bench        14 of 14 items passed, 96 s
   PASS  crossings    2 of 2 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  corners      11 of 11 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  macros       11 of 11 items passed, 500 s
   PASS  exceptions   3 of 3 items passed, 558 s
   PASS  constrained  19 of 19 items passed, 559 s
   PASS  clocks       10 of 10 items passed, 559 s
   PASS  sdc          20 of 20 items passed, 559 s
   PASS  power        3 of 3 items passed, 632 s
   PASS  routing      6 of 6 items passed, 677 s
   PASS  gatesim      22 of 22 items passed, 677 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 992 s
   PASS  rtl          6 of 6 items passed, 1129 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS procyon_tile: 31 passed; not applicable: frozen, antenna, levels

Timing
------

Sign-off's own timing, in ps, on the extracted layout with propagated
clocks at each corner in its own session:

======  ======  =========  ==========  =========  ==========
Mode    Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS
======  ======  =========  ==========  =========  ==========
func    SS      +47.5      0           +13.5      0
func    TT      +190.8     0           +9.5       0
func    FF      +253.1     0           +5.0       0
shift   SS      +1,904.2   0           +13.5      0
shift   TT      +2,024.8   0           +9.5       0
shift   FF      +2,087.1   0           +5.0       0
======  ======  =========  ==========  =========  ==========

No endpoint misses in any mode or corner. The worst setup path at SS runs
from address generator 3 to the fill writer's ``low_next_done``; at TT and
FF it is the ``m_axis_tready`` input to the output register. The worst
hold paths are shift paths into ``SI``: within address generator 2 at SS
and TT, and from slot 3 to slot 5 at FF.

Clocks: 8,216 clock pins; clock-pin slew at most 36.7 ps at TT (60 ps
allowed); the 310 registers on port paths within 12.9 ps of their mean at
SS (47.05 ps allowed), 11.8 ps at TT and 13.1 ps at FF; mean latency
264.8 ps at SS.

Layout
------

- DRC: no marker of the deck's 258 rules outside the 15 rules that stock
  blocks also break (40,214 such markers, not judged), on the 65 windows of
  325 that the deck sampled; the router's checker 0 violations.
- LVS: 7 of 7, 65,117 nets, no open, no short (the kit has no LVS deck:
  metal and vias were traced to the cells' pins).
- Routing: signals on M2 to M7, supply on M8 and M9; 443,787 um of signal
  wire and 700,882 vias; global route overflow 0 at 19.4% of the tracks.
- IR drop: 2.31% (16.1 mV) on VSS and 2.22% (15.5 mV) on VDD, at the east
  reorder macro, against 3%.
- Power at TT on ``test=workload``: 101.5 mW, of which the macros 72.0 mW
  and the clock 9.0 mW.
- Die 249.48 x 125.82 um (31,389.6 um², the goal's bound); 64,490 placed
  cells, 59,278 logic cells, 8,206 registers, cell area 8,567.5 um².

Function
--------

Bench 11 of 11 runs on the RTL and on both netlists; coverage 99.7% of
lines and 98.7% of branches; mutants 29 of 30 and 20 of 20 in control;
equivalence of the final netlist to the synthesized one and to the RTL
with ``scan_en`` = 0; throughput 1.0 iteration per cycle.

Own final checks
----------------

``make final-checks``, run by the same command, passed, and each rejected
copy failed as it must:

- SLVT share 21.0% of 64,490 cells (at most 32%); 800 HB hold buffers;
  utilization 48.4%.
- Floorplan on the final database, with the 32 chain ends judged
  (free-running, no reset stage, within 50 um of the pin); the copy whose
  chain 0 starts under slot 2's clock gate is rejected.
- Scan flush through the 16 chains of the final netlist (512 or 513 flops
  each); a cut chain fails.
- Model check at SS and FF: no check optimistic, at most 3.6 ps
  pessimistic; the SS model used at FF is rejected.

Views
-----

``make views`` wrote, from the final database:

==============================  =============  ==================
File in ``build/views/``        Size           Corners or modes
==============================  =============  ==================
``procyon_tile.gds``            130.4 MB       none
``procyon_tile.lef``            49.8 kB        none
``procyon_tile_SS.lib``         410.8 kB       SS
``procyon_tile_TT.lib``         410.2 kB       TT
``procyon_tile_FF.lib``         409.7 kB       FF
``procyon_tile.v``              11.9 MB        none
``procyon_tile.spef``           121.3 MB       SS, TT and FF
``procyon_tile_func.sdc``       2.7 kB         ``func``
``procyon_tile_shift.sdc``      2.1 kB         ``shift``
==============================  =============  ==================

The committed ``lef/procyon_tile.lef`` and ``lib/procyon_tile_*.lib`` equal
these, as ``rebuilt`` found.

Not checked
-----------

Windows of the die that the DRC deck did not draw are not judged. The
model check covers ``func`` mode only. The flow was not rebuilt from a
fresh clone of c451231 itself; the clone of 1e0e3ef was moved forward over
commits that change no stage input, and every stage stood.
