.. ==========================================================================
.. 021_compact_rebuild.rst
.. The compact tile rebuilt from an empty build folder
.. ==========================================================================

021 Compact tile rebuilt from an empty build folder
===================================================

Release 1.3 (run 020) missed one own target, the register spread at SS
(112.0 ps against 110 ps), because the routed clock ECO's regrouped leaf
split hung its new buffer on a 35 um branch of the leaf's parent net. Its
layout had also been built in a clone that moved through several commits,
never from an empty build folder at the release commit. Commit 863fc71
places the split's buffer beside the parent net's pin nearest to its group
(specification section 14.8), and this run built that commit from
nothing.

The run took a new clone of 863fc71 with an empty build folder and ran
``make compact-signoff SIGNOFF_FLAGS=--record THREADS=12``. A second clone
of 5f84140 (release 1.3's flow inputs), also from an empty build folder,
ran ``make compact-route THREADS=12`` beside it: its routed database
``5_2_droute.odb`` is byte-identical to this run's, so a build repeats
exactly on this machine. The stages ran beside other runs, so the times
below are longer than run 020's.

Global route
------------

Up to the clock tree every stage figure equals run 020's to the tenth of a
picosecond. The global route, with the same inputs, does not:

.. code-block:: text

   run 020   5_1_routed   setup   -15.2  tns     -16.2  hold ss    9.4  ff  -13.3  cells  64746   574,912 um
   run 021   5_1_routed   setup   -14.5  tns     -19.8  hold ss    9.5  ff  -13.3  cells  64746   574,900 um
   run 020   5_1_groute   setup    33.3  tns       0.0  hold ss    9.2  ff   -4.2  cells  64920
   run 021   5_1_groute   setup    43.8  tns       0.0  hold ss    6.6  ff  -11.2  cells  64933

Every later stage differs with it. Release 1.3's layout is therefore not
reproduced by its own flow on this machine, and its committed views are
not those that a build here gives.

Detailed route and ECO stages
-----------------------------

The detailed route ended with no violation in 47 min 57 s (23.2 GB peak).
The first ECO stage found 310 port registers (mean 266.4 ps at SS), split
the same centre leaf as run 020 (``clknet_leaf_92``, 72.5 ps of slew at
SS) and regrouped it:

.. code-block:: text

   leaf regroup: clknet_leaf_92_clkbuf_top_centre_out keeps 12 sinks, clkbuf_eco_slew_0 takes 4 at (123.2, 78.2) um, 34.9 um from them

Its first try stopped on a pin without an access point (``DRT-1231`` on
``g_agu[2].agu/g_store.queue_data[3][12]``'s SE); the stage recorded the
net and make ran it again, which routed clean. A scratch copy of the same
stage in the second clone was killed for memory beside another run and is
not counted. The stage figures read:

.. code-block:: text

   5_3_eco_before setup    -9.3  tns      -9.3  hold ss    6.4  ff  -10.5  slew    15  cap    0  cells  64933
   5_4_eco_before setup     5.7  tns       0.0  hold ss    8.2  ff    5.7  slew    18  cap    0  cells  64999
   6_final        setup     5.7  tns       0.0  hold ss    8.0  ff    6.4  slew     0  cap    0  cells  65002

Clock tree
----------

The four registers of address generator 3 that the regroup moves now
read 278.9 to 279.1 ps at SS on the final layout (317.7 ps in run 020), and
the twelve that stay on the leaf 276.8 to 279.8 ps. They are no longer the
latest. The latest are now 108 registers of the operand network on seven
leaves, 315.8 to 328.9 ps, all below one buffer of the gate's second level
(``clkbuf_2_0__f_operand_network``) whose net spans 61 um to eight leaf
buffers, at 248.8 ps on its output:

.. code-block:: text

   clkbuf_leaf_11 at (125.0, 108.0) um   16 registers, latest 328.9 ps
   clkbuf_leaf_2  at (117.4, 85.9) um    16 registers, latest 327.2 ps
   clkbuf_leaf_0  at (115.3, 82.9) um    16 registers, latest 327.0 ps
   clkbuf_leaf_4  at (112.6, 91.0) um    16 registers, latest 326.2 ps
   clkbuf_leaf_3  at (109.9, 87.8) um    16 registers, latest 325.8 ps
   clkbuf_leaf_28 at (114.3, 79.9) um    12 registers, latest 321.8 ps
   clkbuf_leaf_1  at (130.1, 80.2) um    16 registers, latest 315.8 ps

The operand network's registers read 303.5 ps mean on the final layout
(288.1 to 328.9 ps), against 291.7 ps in run 020; the gate's output is at
181.7 ps and its first buffer's at 212.8 ps. The second-level net is the
cause. Its sibling with nine leaf buffers over a similar span carries
11.9 fF of wire, and its leaf buffers see 40 to 56 ps of slew at SS; this
one carries 19.3 fF, and its leaf buffers see 76 to 97 ps:

.. code-block:: text

   clknet_2_0__leaf_operand_network/gated_clk   wire 19.34 fF, driver at (142.4, 87.2) um, 248.8 ps
     clkbuf_leaf_11/A  (125.0, 108.0) um   279.1 ps   slew 97.3 ps
     clkbuf_leaf_4/A   (112.6, 91.0) um    277.1 ps   slew 92.6 ps
     clkbuf_leaf_1/A   (130.1, 80.2) um    270.2 ps   slew 76.2 ps

Release 1.0's clock ECO judges the slew of leaves only, that is, of nets
that drive registers, so it left this net as it was. The own final checks
measured the register spread given in the table below.

Sign-off
--------

The sign-off command ran on the committed views, which are release 1.3's
(run 020), so ``rebuilt`` failed on the Liberty models (476 to 546 entries
differ, the clock arc among them); every other check passed:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 53 of the die's 264 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL procyon_tile_compact (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The figures below are sign-off's and the own final checks', beside
release 1.3's (run 020):

===========================================  ==================  ==================
Figure                                       Run 021             Run 020 (1.3)
===========================================  ==================  ==================
Setup in ``func`` at SS, TT, FF              +5.7, +190.5,       +8.0, +186.3,
                                             +256.2 ps           +251.9 ps
Setup in ``shift`` at SS                     +1,899.1 ps         +1,895.9 ps
Hold at SS, TT, FF (both modes)              +8.0, +8.8, +6.4    +8.3, +9.3, +5.0
Clock-pin slew at TT                         33.8 ps             34.1 ps
Port registers from their mean at SS         21.2 ps             19.1 ps
Mean port-register arrival at SS, TT, FF     252.7, 193.9,       251.0, 192.3,
                                             160.6 ps            159.0 ps
IR drop VDD, VSS                             2.23%, 2.36%        2.23%, 2.36%
Power at TT                                  101.8 mW            101.8 mW
Cells, hold buffers                          65,002, 1,114       65,010, 1,115
SLVT share                                   19.9%               19.9%
Wire                                         465,681 um          466,981 um
Register insertion at SS                     205.9 to 328.9 ps   205.7 to 317.7 ps
Register spread at SS (target 110 ps)        **123.0 ps**        **112.0 ps**
Macro clock pins at SS                       199.6 to 250.8 ps   199.7 to 250.5 ps
===========================================  ==================  ==================

The own final checks of the same make passed but for the clock spread:
the SLVT share and its reject, the floorplan check with the fixed outline
and chains and its reject, the scan flush of all 16 chains and its reject,
the model check in both modes and its rejects, and the LEF and SDC checks
with their rejects.

The worst setup path at SS runs from ``g_agu[3].agu/_5383_`` to
``g_bank[1].bank/request_data[25]``. The figures this run wrote to
``runs/signoff.csv`` and its views were not committed: the layout is no
release, and release 1.3 stays run 020's.

Not checked
-----------

Releases 1.0 to 1.2 were not rebuilt or signed off again on this
machine. The inputs of their layout stages are unchanged since 0d5f264, at
which they were last signed off, and whether their global route repeats
here is not known. The DRC deck judged 53 of
264 windows. The macros' timing and power rest on their typical-only views
and stated power.
