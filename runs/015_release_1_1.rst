.. ==========================================================================
.. 015_release_1_1.rst
.. Release 1.1: ECO 1 on release 1.0's layout, both releases signed off
.. ==========================================================================

015 Release 1.1
===============

A clean clone of commit 6f6325c (release 1.0), beside the locked folder,
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in an empty build
folder. On this machine it rebuilt release 1.0 from the RTL to GDS in
1 h 33 min (synthesis to global route 11 min, detailed route 37 min, the
two ECO stages 23 and 21 min) and gave the layout of run 014 again: all 16
recorded figures were equal, from setup +47.5 ps and hold +5.0 ps to 64,490
cells and 443,787 um of wire. Every sign-off check passed but ``lock``,
which found the ECO's locked limits missing from that commit, and the own
final checks passed. The clone was then moved to the ECO's commits as they
were made. None of them changes an input of release 1.0's stages or views.

The ECO stages were run in the clone by ``make eco1-signoff THREADS=8
SIGNOFF_FLAGS=--record``, which first found release 1.0's stages up to
date. Its sign-off was stopped as it started, since no view of release 1.1
was committed yet and ``rebuilt`` could only fail. The LEF and Liberty it
built were committed unchanged as cd4ac44, and the clone was moved there.
In the clone at cd4ac44, with no stage or view rebuilt:

- ``make signoff THREADS=6`` (release 1.0) ended in **SIGNOFF PASS**, 31
  checks passed, ``lock`` and ``record`` (against run 014's figures) among
  them, and its own final checks passed, the shift-mode model check and the
  LEF and SDC rejects included;
- ``make eco1-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended in
  **SIGNOFF PASS**, 30 checks passed, and its own final checks on the ECO's
  layout passed;
- ``signoff run signoff/procyon_tile_eco1.toml --release`` then ended in
  **SIGNOFF PASS**, 31 checks passed with ``record`` among them and nothing
  open.

The two sign-off runs ran side by side, and the release run beside the own
final checks.

The verdict lines of ``make eco1-signoff``, in the order the checks ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 79 s
   PASS  bench        15 of 15 items passed, 82 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  placement    4 of 4 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  crossings    2 of 2 items passed, 270 s
   PASS  frozen       6 of 6 items passed, 324 s
           note: placement: frozen.except allows 19 changes
   PASS  macros       11 of 11 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  electrical   13 of 13 items passed, 386 s
   PASS  slack        36 of 36 items passed, 390 s
   PASS  corners      11 of 11 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  power        3 of 3 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 643 s
   PASS  constrained  19 of 19 items passed, 644 s
   PASS  clocks       10 of 10 items passed, 644 s
   PASS  sdc          20 of 20 items passed, 644 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  routing      6 of 6 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1101 s
   PASS  rtl          6 of 6 items passed, 1437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS procyon_tile_eco1: 30 passed; not applicable: antenna, levels, faults, record

The verdict lines of the release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  bench        15 of 15 items passed, 83 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  crossings    2 of 2 items passed, 234 s
   PASS  frozen       6 of 6 items passed, 267 s
           note: placement: frozen.except allows 19 changes
   PASS  grid         7 of 7 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 328 s
   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        36 of 36 items passed, 331 s
   PASS  corners      11 of 11 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  macros       11 of 11 items passed, 434 s
   PASS  power        3 of 3 items passed, 504 s
   PASS  exceptions   3 of 3 items passed, 544 s
   PASS  constrained  19 of 19 items passed, 544 s
   PASS  clocks       10 of 10 items passed, 544 s
   PASS  sdc          20 of 20 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  rtl          6 of 6 items passed, 1275 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS procyon_tile_eco1: 31 passed; not applicable: antenna, levels, faults

ECO stages
----------

The stages and their times are given below.

===========  ========  ==================================================================
Stage        Time      Result
===========  ========  ==================================================================
1_synth      1 min     patched RTL with release 1.0's settings, 63,901 cells (63,905)
1_patch      1 min     9,277 endpoints compared, 21 changed; 383 gates and 13 registers
                       copied, 19 gates swept
2_scan       1 min     13 scan flops, chains 512/513 to 513/514
3_place      1 min     396 cells legalized, 64,471 released cells locked, 631 nets changed
4_route      43 min    two tries (below); 0 routing violations
5_repair     31 min    hold -54.7 ps at FF before, 13 hold and 2 slew buffers, 27 nets
                       rerouted, no resize of a released cell, 0 violations
6_final      3 min     fill, final views, GDS
===========  ========  ==================================================================

The first try of ``4_route`` stopped in the router's third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slot\[2\].slot/product_sum\[19\]$_DFF_P_/D does not have access point
   ACCESS RETRY: no access point on g_slot\[2\].slot/product_sum\[19\]$_DFF_P_/D, net g_slot\[2\].slot/level4\[59\] added to build/eco1/reports/4_route.access

That pin belongs to a released register that no changed net touches. The
router reroutes the neighbours of the changed nets, and it gave this pin no
access point. The stage records the net, and make runs the stage again from
its start with that net rerouted from the outset, which routed clean.

Three faults were found and fixed in trial builds before this run, from a
copy of the same release 1.0 build. Nets that the patch made in an earlier
session got no global-route guide, so the first route left all 396 new nets
without wires, and the route stage now makes each changed net again inside
its incremental session. A second detailed route in the same session after
DRT-1231 ended with 251 violations, which is why the stage now fails and
make reruns it from its start. The repair with every released cell
dont_touch stopped on ``RSZ-3006`` (a buffer before a dont_touch load), so
the repair now runs as in release 1.0, reverts any resize of a released
cell, and locks every released cell for the legalization. No resize was
reverted in this run.

The changed endpoints are the 13 new registers and bit 22 of the eight
output FIFO entries, whose constant (error flag 6 of release 1.0) became
the new flag. The 19 swept gates are the tie cell and two gates of that
constant in the drain reader and a NOR2 and AO21 of each entry.

The ECO's cells and wires are drawn below (``make eco1-image``). Red marks
the 411 added cells (each with a halo), black the 19 removed ones, and blue
the wires of the 840 nets whose routing changed, over the released cells in
light grey and the macros in dark grey. The flag registers and their cones
lie at the slots, the FIFO cones and ``error_flags[6]`` near the stream
logic in the south-west, and the long wires are the flags' paths to the
packet decoder and the scan links of the new flops.

.. image:: ../doc/images/procyon_tile_eco1.png

Frozen and goals
----------------

Sign-off's ``frozen`` check compared the ECO's layout with release 1.0's
final database and kept ports, pins, pin order, outline and placement, with
the 19 swept gates as its only exceptions:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 324 s
           note: placement: frozen.except allows 19 changes

Its figures and the goals set before the run are given below.

=================  =======  ==========
Figure             Value    Goal
=================  =======  ==========
``cells_added``    411      at most 500
``cells_removed``  19
``cells_resized``  0
``cells_moved``    0
``nets_rerouted``  840      at most 1,500
=================  =======  ==========

Timing
------

Sign-off's timing of the ECO's layout, in ps, on the extracted layout with
propagated clocks, each corner in its own session:

======  ======  =========  =========  ========  =========  ===========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS   Release 1.0
======  ======  =========  =========  ========  =========  ===========
func    SS      +43.4      0          +13.3     0          +47.5 / +13.5
func    TT      +190.2     0          +9.4      0          +190.8 / +9.5
func    FF      +252.5     0          +5.1      0          +253.1 / +5.0
shift   SS      +1,903.1   0          +13.3     0          +1,904.2 / +13.5
shift   TT      +2,024.2   0          +9.4      0          +2,024.8 / +9.5
shift   FF      +2,086.5   0          +5.1      0          +2,087.1 / +5.0
======  ======  =========  =========  ========  =========  ===========

No endpoint misses in any mode or corner (``slack`` 36 of 36 items). The
last column gives release 1.0's setup and hold WNS.

Other figures
-------------

The figures that the ECO moved are given below, release 1.0's from run 014.

============================  ==============  ==============
Figure                        Release 1.0     Release 1.1
============================  ==============  ==============
Placed cells                  64,490          64,882
Registers                     8,206           8,219
Hold buffers (check_final)    800             813
Cell area                     8,567.5 um²     8,607.1 um²
Wire length                   443,787 um      448,254 um
Vias                          700,882         706,168
Power at TT (workload)        101.5 mW        101.6 mW
Static IR drop, worst rail    2.31%           2.31%
Clock-pin slew at TT          36.7 ps         56.3 ps
Port registers from mean, SS  12.9 ps         13.1 ps
Clock-pin insertion, SS       155.5 ps wide   167.9 ps wide
SLVT share                    21.0%           21.2%
DRC, LVS                      0, 7 of 7       0, 7 of 7
============================  ==============  ==============

Chains: 513 flops in chains 0 to 3 and 8, 514 in the other eleven (scan
flush of the ECO's netlist, 8,219 flops); every chain end passed the
chain-end check. The model check of release 1.1's views passed in both
modes, and its rejects failed as they must.

Weaknesses and what was not checked
-----------------------------------

- The clock-pin slew rose from 36.7 to 56.3 ps at TT, against a limit of
  60 ps. The new flops were hung on existing leaves of their clocks, and
  the leaf nets were not rebuffered.
- The clock-pin insertion spread at SS grew to 167.9 ps (155.5 over every
  clock pin in run 014), for the same reason.
- DRC judged the windows that sign-off drew, as for release 1.0.
- The ECO's chain-end and SLVT rejects are run on release 1.0's layout
  only; the damaged copies are made from it.
- A flag raised in the very cycle that a completion packet is queued cannot
  be set up from the ports (``doc/verification.rst`` section 5).
