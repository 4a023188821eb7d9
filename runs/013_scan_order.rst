.. ==========================================================================
.. 013_scan_order.rst
.. Hold buffers at their cause: scan order, chain ends, macro clocks
.. ==========================================================================

013 Hold buffers at their cause
===============================

Run 012 placed 3,676 HB hold buffers, 5.5% of its 67,325 cells, and two
thirds of them drive a scan input. This run finds where they come from,
treats the causes in the flow, and rebuilds the tile from a clean checkout
of commit f090eff that sits beside the locked folder.

Cause
-----

The flow is deterministic up to the clock tree: the same commands on the
``3_3_scan`` database of run 012 gave its ``4_1_tree`` figures exactly. On
that tree, before any repair, the new census of ``4_1_cts.tcl``
(``reports/4_1_tree.hold_census``) counted the endpoints with negative hold
slack at FF:

.. code-block:: text

   endpoint        failing   worst_ps     tns_ps
   flop SI             471      -38.1    -2995.6
   flop D              117      -33.5    -1583.3
   macro input         519      -41.8    -7821.9

   failing shift paths: capture clock later than launch by 9.9 ps (median),
   22.9 ps (90%), 67 of 460 later by over 20 ps

Three causes stand out.

1. Hold repair ran with a 15 ps margin on every endpoint. A shift path
   from ``QN`` to the next flop's ``SI`` with both clocks at the same time
   meets hold by only 15 to 20 ps at FF (34 ps from clock to ``QN``, 5 to
   8 ps of ``SI`` hold time, 8 ps of uncertainty), so the margin alone
   sent most shift paths to repair: 2,465 ``SI`` pins were under 15 ps,
   and 2,464 hold buffers of run 012 drive an ``SI`` pin.
2. The chains were stitched by place. Among the 8,190 links between flops,
   268 joined a flop to one whose clock came more than 10 ps later, where
   the tree's gated branches meet its free-running ones.
3. Each macro's clock buffer hung on the net one level above the nearest
   leaf buffer, and with its wire the macro's clock came about 38 ps after
   the flops that write it (185.8 ps against 147.6 ps at FF in bank 3). The
   macros need 50 ps of hold at every input, so 519 macro inputs missed
   hold by up to 41.8 ps, about five buffers each.

The tree builder balances each unit clock gate's own clock pin against the
flops, not the flops behind the gate. In mean clock arrival at SS, the
operand network's 456 flops came 20.2 ps after the mean of the 6,276
free-running flops, address generators 0 and 1 and reorder buffer 1 about
20 ps, slot 5 14.0 ps; the other groups lay within 10 ps.

Treatment
---------

- Chain ends: each scan pin takes the nearest flop clocked straight from
  ``clk`` that is no stage of the reset tree (``3_3_scan.tcl``); the
  chains' bodies are the other flops, in sixteen strips as before. The
  floorplan check holds the rule on the final database and rejects a copy
  whose chain 0 starts under slot 2's clock gate.
- Chain order: once the tree is built, each chain keeps its flops and its
  ends, and its inner flops are restitched in order of falling clock
  arrival, the nearest of those within 2 ps of the latest one left coming
  next (``scan_order.tcl``). Tolerances of 2, 5 and 10 ps were tried on the
  tree of run 012:

  =========  ============  ==============  ========================
  Tolerance  Chain wire    Links > 10 ps   ``SI`` pins under 15 ps
  =========  ============  ==============  ========================
  by place   19,633 um     268             2,465
  10 ps      15,777 um     14              1,629
  5 ps       17,478 um     19              1,374
  2 ps       20,726 um     23              1,062
  =========  ============  ==============  ========================

  Wire is the sum of Manhattan distances between consecutive flops. The
  links over 10 ps left are the first of a chain, which climbs from its
  free-running first flop to its latest flop, and the last, which climbs
  from its earliest flop to its free-running last flop.

- Shift margin: shift paths are repaired to 5 ps of hold margin, other
  paths to 15 ps. The order keeps each link's two clocks within 2 ps, so
  the routed wires move these paths little, and the routed ECO repairs
  every path to 5 ps on extracted parasitics.
- Macro clocks: each macro clock buffer hangs two levels above the leaf.
  On the tree of run 012 this left 10 of the 519 macro inputs failing, and
  the paths into and out of the macros kept over 400 ps of setup slack.
  Three levels left none, but cost 7.6 ps of setup elsewhere.
- Gated branches: a unit clock gate whose flops come more than 10 ps late
  moves up the tree by one buffer where that brings them nearer the mean.
  One level is 31 to 44 ps at SS against lateness of 16 to 23 ps, so five
  gates moved and now come 10 to 20 ps early, and the spread between the
  branches is not much smaller. A finer step would need a delay cell
  between levels, which the flow does not place.

Result at the clock tree stage
------------------------------

On the same placement, with the new chain ends, ``4_1_cts`` of this run
against run 012:

=============================  ========  ========
``4_1_cts``                    Run 012   Run 013
=============================  ========  ========
Hold buffers inserted          3,436     655
of them driving an ``SI`` pin  2,464     111
Cells                          66,988    64,242
Cell area (um²)                8,823.8   8,543.0
Setup WNS at SS (ps)           +39.6     +45.8
Hold WNS at FF (ps)            +10.7     +3.7
=============================  ========  ========

The tool's own lines, from ``logs/4_1_cts.log`` of each run:

.. code-block:: text

   run 012   [INFO RSZ-0046] Found 3312 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 3436 hold buffers.
   run 013   [INFO RSZ-0046] Found 309 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 338 hold buffers.
             [INFO RSZ-0046] Found 371 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 317 hold buffers.

The second pair is the two repair passes, every path to 5 ps and then the
other paths to 15 ps.

Clean run of commit f090eff
---------------------------

A clean clone of commit f090eff beside the locked folder ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in 1 h 49 min to the verdict. Every
stage up to the global route repeated the figures above exactly. The
sign-off command ended in **SIGNOFF FAIL** with one failed check:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 276 s
         fail hold/func/FF: -0.007782 ns (at least 0),
         g_slot[2].slot/slot_op[20]$_SDFFE_PP0P_/QN to
         g_slot[2].slot/multiply_restart$_SDFF_PP0_/D; 1 of 17175 endpoints
   SIGNOFF FAIL procyon_tile (not signed off): 28 passed; failed: slack;
   not applicable: frozen, antenna, rebuilt, levels, record

Lock compared the project with the locked folder and passed, and goals
judged ``die_area_um2`` (31,389.6 um², at most 31,389.6) and the
throughput (1.0). The port registers lay within 12.8 ps of their mean at SS
(45.2 ps in run 012), since no chain end sits under a clock gate any more,
and clock-pin slew reached 36.7 ps at TT (45.7 ps).

The failing flop is one of three that the ECO moved off a leaf of slot 2's
gated tree for slew (62.6 ps at SS), onto a new buffer on the leaf's
parent net. The ECO repairs with the extracted parasitics of the routed
layout, and the new buffer's nets have none until they are routed, so the
repair saw that flop's clock too early. The ECO repaired hold to 5 ps, and
the routed result came 12.8 ps short of that at FF. Commit 1e0e3ef adds a
second ECO stage, ``5_4_eco``, which extracts the routed ``5_3_eco`` and
repairs again without clock edits. On this layout it found 2 endpoints
under 5 ps of hold, added 5 hold buffers and resized or buffered 2 more
nets, and rerouted 14 nets. Its detailed route was stopped before the end,
to leave the machine's memory to the next clean run, which builds the
stage in full.

Clock spread
------------

``scripts/clock_spread.tcl`` gives the insertion of the registers and of
the macros apart, since the macro clocks are now early on purpose. Early
(0.95) and late (1.05) derated arrivals, in ps:

======  =======================  =======================  =====================
Corner  Registers, run 012       Registers, run 013       Macros, run 013
======  =======================  =======================  =====================
SS      223.7 to 339.1 (115.3)   232.0 to 355.0 (123.0)   199.5 to 267.8
TT      163.8 to 253.0 (89.2)    170.0 to 268.7 (98.7)    145.4 to 201.8
FF      129.8 to 205.0 (75.1)    134.6 to 220.0 (85.4)    114.8 to 164.5
======  =======================  =======================  =====================

In run 012 the latest register was in the operand network, whose gate now
moves up the tree. In run 013 the three flops of slot 2's split leaf are
the latest, 16 ps after run 012's latest, so the spread between the
branches is not smaller: the moves took the late gated groups in, and the
ECO's slew split set a new maximum. Splitting that leaf in the tree stage,
or from a buffer nearer the flops, would remove it; neither is in the flow.

Before and after
----------------

The final layout of run 014 (the same flow with the second ECO stage)
against run 012, from sign-off's figures and ``make final-checks``:

=================================  ===================  ===================
Final layout                       Run 012              Run 014
=================================  ===================  ===================
HB hold buffers                    3,676 (5.5%)         800 (1.2%)
Placed cells                       67,325               64,490
Cell area (um²)                    8,859.2              8,567.5
Power at TT, ``test=workload``     101.7 mW             101.5 mW
Clock power                        9.0 mW               9.0 mW
Setup WNS at SS                    +38.6 ps             +47.5 ps
Hold WNS at FF                     +4.9 ps              +5.0 ps
Port registers from their mean     45.2 ps (SS)         12.9 ps (SS)
Registers' insertion, SS           223.7 to 339.1 ps    231.6 to 354.7 ps
Registers' insertion, TT           163.8 to 253.0 ps    169.7 to 268.5 ps
Registers' insertion, FF           129.8 to 205.0 ps    134.4 to 219.9 ps
Macros' insertion, SS              243.2 to 298.8 ps    199.2 to 267.4 ps
=================================  ===================  ===================

The lines of ``make final-checks`` (``logs/check_final.log``) for the two
layouts, whose insertion figures count every clock pin, macros included:

.. code-block:: text

   run 012   hold_buffers                       3676
             latency_spread_ss                 115.4 ps
             latency_spread_tt                  89.2 ps
             latency_spread_ff                  75.2 ps
   run 014   hold_buffers                        800
             latency_spread_ss                 155.5 ps
             latency_spread_tt                 123.3 ps
             latency_spread_ff                 105.3 ps

The hold buffers went down by 2,876 (78%) and the cell area by 3.3%,
without loss of setup or hold margin. Power moved by 0.2 mW, since the
buffers are small and most of the power is in the macros. The spread over
every clock pin grew, because the macro clocks are now early on purpose
and the ECO's slew split of one slot 2 leaf set a later maximum; the
registers alone spread 123.1 ps at SS against 115.3 ps.
