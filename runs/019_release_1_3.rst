.. ==========================================================================
.. 019_release_1_3.rst
.. The compact tile from a clean clone, and releases 1.0 to 1.2 again
.. ==========================================================================

019 Release 1.3: the compact tile
=================================

The compact tile was built in a clean clone beside the locked folder with
an empty build folder, first at commit 71ecf92 (floorplan B), and moved
forward as the placement settings and the ECO stages changed. ``make
compact THREADS=8`` ran every stage, and ``make compact-signoff`` ran the
views, the sign-off command and the compact tile's own final checks.
Releases 1.0, 1.1 and 1.2 were signed off again in a second clone that
kept the build folders of runs 015 and 017, in which no input of their
layout stages had changed.

Floorplan B
-----------

The first flow took floorplan B with release 1.0's placement and global
route settings through the clock tree (``4_1_cts`` setup +34.3 ps, hold
+15.4 ps at SS and +1.3 ps at FF) and was stopped in the overflow
iterations of its global route, once trial B (run 018) had shown the
overflow beside the east reorder macro.

Placement and tree
------------------

From commit 205d597 the stages ran again from global placement, at a
density target of 0.55 with global-route adjustments of 0.25 on M2 and M3
and 0.15 on M4 to M7 (trial C of run 018). The stage figures, the flow's
own at SS (setup) and at SS and FF (hold), read:

.. code-block:: text

   3_2_repair   setup    58.9  tns       0.0  hold   12.3  slew  8217  cells  62563  slvt 20.5%  area   8303.1
   3_3_scan     setup    48.0  tns       0.0  hold    6.6  slew     4  cells  62844  slvt 20.4%  area   8324.1
   4_1_tree     setup    17.4  tns       0.0  hold ss  -43.1  ff  -50.0  cells  63751  slvt 20.2%  area   8515.9
   4_1_cts      setup    19.2  tns       0.0  hold ss   13.9  ff    5.2  cells  64642  slvt 20.0%  area   8606.3

The grade's tree script ran unchanged. It found the register area's centre
at (99.9, 58.0) um for 8,219 registers, ran its trunk from (109.1,
108.5) um, and gave the bands 1,655 (bank west), 1,333 (bank east), 2,668
(centre) and 621 (north) registers. One delay buffer went in front of the
north band, and 23 in front of the unit clock gates. With the gates on the
tree, the branch means at SS lay between 240.1 and 283.8 ps on placement
estimates.

Before the tree's repair, the hold census at FF counted the failing
endpoints below.

.. code-block:: text

   endpoint        failing   worst_ps     tns_ps
   flop SI              46      -32.9     -727.2
   flop D              134      -23.3    -1536.6
   macro input         240      -19.4    -2606.9

The tree's repair then placed 844 hold buffers, 347 of them in the four
bank channels (117, 98, 97 and 35).

Routing
-------

The global route ended with no overflow (M2 46.3% used, M3 38.4%, M4
26.8%, M5 13.3%, M6 27.9%, M7 2.2%, 574,294 um) in 1 min 50 s. Its
timing before and after the stage's repair read:

.. code-block:: text

   5_1_routed   setup   -33.0  tns   -63.3  hold ss  14.0  ff -10.4  cells 64642
   5_1_groute   setup    21.8  tns     0.0  hold ss   6.5  ff -21.7  cells 64794

The detailed route took 57 min 45 s with 8 threads beside other runs, at
21.6 GB peak, and ended with one violation (19,552, 3,484, 2,828, 205 and
81 after the first five iterations):

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:g_bank\[4\].bank/sram/macro net:g_bank\[5\].bank/_0397_
           bbox = (125.3520, 55.0080) - (125.3700, 55.0210) on Layer M3

The violation is a spacing of 13 nm on M3 between a wire of bank 5's
request logic and the obstruction of bank 4 at its top edge
(y = 55.008 um). The macros have no layout in the kit's GDS, so the
sign-off deck cannot see such a marker, and it stands in this record and
in the README instead.

ECO stages
----------

Extracted in a session of its own, the routed layout read setup -0.8 ps at
SS (``g_agu[2].agu/_5424_`` to ``g_bank[0].bank/request_data[31]``, the
bank at the west edge) and hold -29.2 ps at FF:

.. code-block:: text

   5_3_eco_before setup  -0.8  tns -0.8  hold ss  3.1  ff -29.2  slew 21  cells 64794  slvt 20.0%  area 8622.0

The grade's first ECO stage repaired it and rerouted 574 nets. Its
detailed route stopped twice, each time after about 28 minutes, on the SE
pin of a flop that stood beside a cell the repair had added or resized:

.. code-block:: text

   [ERROR DRT-1231] Pin operand_network/operand_sel\[181\]$_SDFFE_PP0P_/SE does not have access point
   ACCESS RETRY: no access point on operand_network/operand_sel\[181\]$_SDFFE_PP0P_/SE, net net6837 added to build/flow/reports/5_3_eco.access
   [ERROR DRT-1231] Pin schedule/stage_valid\[12\]$_SDFF_PP0_/SE does not have access point
   ACCESS RETRY: no access point on schedule/stage_valid\[12\]$_SDFF_PP0_/SE, net net6845 added to build/flow/reports/5_3_eco.access

The retry adds one net a try, and each try found another pin, so the third
try was stopped after 7 minutes, and the compact tile got ECO stages of its
own (commit 41d7259). They first rerouted in addition every net of every
cell that abuts an added or resized cell within one site in its row: the
rerun found 286 added or resized cells and 1,115 nets of their
neighbours, and rerouted 1,121 nets. Its first iteration left 3,535
violations against 1,837 before, and its second iteration stopped in the
same way on a flop whose net was not among them:

.. code-block:: text

   [ERROR DRT-1231] Pin store_lanes/store_data\[7\]$_DFF_P_/D does not have access point
   ACCESS RETRY: no access point on store_lanes/store_data\[7\]$_DFF_P_/D, net store_lanes/store_data_next\[71\] added to build/flow/reports/5_3_eco.access

Every stop came in the router's second iteration, whose larger windows
reroute nets that the stage had left alone, on a pin of a cell that the
repair had not touched. Those cells kept the access points that the global
route stage had computed, before the repair placed new cells beside them.
The ECO stages now compute the access points of every pin again
(``pin_access``) before the detailed route, and reroute only the changed
nets and the access file's three (commit 83c2d8c). The stages ran from
then on with 12 threads, since the machine was otherwise idle.

With the access points renewed, the rerun of the first ECO stage (its
repair: 43 buffers for slew and setup, 60 hold buffers, 6 cells resized;
two clock taps for five late port registers of address generator 3, at
25.9 to 29.4 ps after the mean, and four leaves split for slew) rerouted
577 nets and passed the second iteration, and its detailed route ended
after 29 min 33 s with 12 threads (1,849, 257, 191 and 5 violations after
the first four iterations). It left the same marker on M3 at bank 4's top
edge, 36 nm further east:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:g_bank\[4\].bank/sram/macro net:g_bank\[5\].bank/_0397_
           bbox = (125.3880, 55.0080) - (125.4060, 55.0210) on Layer M3

Extracted again, the first stage's result lost setup on the operand
network's select registers:

.. code-block:: text

   5_4_eco_before setup -84.4  tns -4469.8  hold ss 22.5  ff -11.9  slew 0  cells 65074  slvt 19.9%  area 8650.7

The worst path ran from ``schedule/phase_next[0]`` through four buffers of
its 18-way fan-out to ``operand_network/select[185]``, and two of the
first stage's hold buffers (HB4, 83.4 and 172.5 ps, the second driving
10.6 fF of rerouted wire at 157 ps of slew) sat on it. The first stage had
judged those buffers against its estimate for the new nets' wires, and
one of the four leaves split for slew lay in the operand network's gated
tree, which clocks these select registers. The second ECO stage's setup
repair swapped 25 cells to SLVT and sized 2 up, to +7.1 ps with no
negative slack on its own estimate, and its hold repair then placed 31
hold buffers to +5.1 ps at FF; it rerouted 126 nets.

The second stage's detailed route passed its second iteration and ended
with the same single marker on M3 at bank 4's top edge (592, 96 and 13
violations after the first iterations), now at x = 125.064 um.

Clean-up route
--------------

Since sixty iterations of each stage's router had only moved that marker,
a scripted stage (``compact/scripts/5_5_clean.tcl``, commits d9aa1e0 and
c9ce9dd) takes the nets that the last route's markers name, and the nets
of every cell within 1 um of each marker, off the routed database and
routes them again from their guides, with at most sixteen iterations.
On the 5_4_eco database it found one marker and rerouted 30 nets; its
route began with 169 violations and stood at 65 after its second
iteration.

The clean-up route ended after its sixteen iterations with one marker
(169, 65, 65, 3, 3 and then 1), at the same place on another net of bank
5's request logic:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:g_bank\[4\].bank/sram/macro net:g_bank\[5\].bank/_0425_
           bbox = (125.1360, 55.0080) - (125.1540, 55.0210) on Layer M3

So the marker follows from the place, not from one net's route: some cell
in the row that begins 72 nm above bank 4's top edge is reached on M3 from
below its row. Neither rerouting nor the router's iterations can clear it,
and sign-off's ``routing`` check runs the router's checker on the final
layout, so it will fail there. A placement keep-out of a row above and
below each bank, or an ECO that moves the cells at the marker, is the next
step.

Final layout
------------

Fill, the final views and the GDS followed (``make compact`` ended without
error). The final stage's own figures, on the extracted layout, read:

.. code-block:: text

   6_final      setup   -35.0  tns    -120.1  hold ss   22.0  ff    3.2  slew     0  cap    0  cells  65113  slvt 19.9%  area   8654.7

The worst path at SS runs from ``schedule/phase_next[2]`` (clock 277.0 ps)
to ``operand_network/select[16]`` (296.3 ps), through its fan-out tree and
three HB4 hold buffers of the first ECO stage (``hold8719`` 91.0 ps,
``hold8720`` 84.7 ps, ``hold8721`` 137.0 ps). These buffers sit on the
select cones, which the short paths from ``operand_network/operand_sel``
share with the long paths from the schedule's phase registers, and the
first ECO stage placed them after its clock edits had split a leaf of the
operand network's gated tree for slew (4 of its 8 sinks behind a new
buffer). The network's gated branch already came about 28 ps after the
free-running mean in the tree stage (302.0 against 274.1 ps on placement
estimates), and the grade's tree script can only delay early gates, not
bring a late one forward. The second ECO stage's setup repair recovered
the first stage's -84.4 ps to +7.1 ps on its estimate, but its own hold
buffers and reroute left -35.0 ps once extracted. Hold at FF ends at
+3.2 ps.

The causes to remove in the next flow are, in order: the late gated branch
of the operand network (a tree level less there, or its registers on a
leaf cluster of their own); the leaf split inside a gated tree, which
belongs in the tree stage; and hold repair on cones that carry a
setup-critical path, which needs a setup margin for its buffers' routed
wires.

Sign-off and own checks
-----------------------

``signoff run signoff/procyon_tile_compact.toml -j 10`` ran on the first
final layout to find every miss, without views (none is committed) and
without ``--record``. It was stopped when the session ended, after these
checks had reported:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file compact/lef/*.lef
   PASS  frozen       2 of 2 items passed, 206 s
   FAIL  slack        35 of 36 items passed, 206 s
   FAIL  clocks       8 of 10 items passed, 360 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  drc          3 of 3 items passed, 591 s
           note: the deck ran on 53 of the die's 264 windows; --seed draws others
   FAIL  routing      5 of 6 items passed, 602 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: g_bank[5].bank/_0425_ and inst:g_bank[4].bank/sram/macro at 125.145 55.014 um

``lock``, ``size``, ``placement``, ``structure``, ``design``, ``bench``,
``grid``, ``equiv``, ``coverage``, ``parasitics``, ``electrical``,
``crossings``, ``corners``, ``macros``, ``lvs``, ``exceptions``,
``constrained``, ``sdc``, ``gatesim``, ``power``, ``ir``, ``mutants`` and
``drc`` passed, and then ``rtl`` (786 s) and ``goals``. ``faults`` and
``record`` had not reported. Each failed check stands in ``tb/pending`` with its figure and
cause, and so does ``record``, which cannot pass before a compact sign-off
has been recorded.

``make compact-final-checks`` on the same layout passed the SLVT check
(19.9%, 65,113 cells, 1,212 hold buffers) and its reject, the floorplan
check with the fixed outline and chains (starting utilization 60.0%,
placed 63.7% without fill, 32 chain ends judged) and its reject, and the
scan flush of all 16 chains and its reject. The clock script read:

.. code-block:: text

   registers_min_SS          210.6 ps
   registers_max_SS          353.2 ps
   registers_spread_SS       142.6 ps
   macros_min_SS             197.0 ps
   macros_max_SS             250.0 ps
   FAIL: register insertion maximum 353.2 ps at SS is over 330 ps
   FAIL: register spread 142.6 ps at SS is over 110 ps

so both tree targets of the specification (section 14.6) are missed, by
23.2 ps and 32.6 ps; the own check stands in ``tb/pending`` as
``compact_clock_spread``. The views and the model check had not run when
the session ended.

The layout picture (``make compact-image``) was drawn from this GDS:

.. image:: ../doc/images/procyon_tile_compact.png

Not checked
-----------

No compact layout is signed off, so no view is committed and no figure is
recorded. The routed database keeps one router marker. Power, IR drop and
the mean clock arrival at the port registers were measured by the stopped
sign-off run but not read before it ended, so they are not given here. The
flow's own timing figures above are on the extracted layout with both
corners loaded, not sign-off's one corner at a time.


Releases 1.0, 1.1 and 1.2
-------------------------

A second clone of 205d597 took the build folders of runs 015 and 017,
release 1.2's moved beside release 1.0's and 1.1's. No layout stage of the
three releases ran again: each make started at the views, whose hash had
changed with the folder's move, and rebuilt them from the kept final
databases. Every view equalled its committed copy (``rebuilt``).

.. code-block:: text

   make signoff THREADS=4          SIGNOFF PASS procyon_tile: 31 passed; not applicable: frozen, antenna, levels
   make eco1-signoff THREADS=4     SIGNOFF PASS procyon_tile_eco1: 31 passed; not applicable: antenna, levels, faults
   make g1125-signoff THREADS=4    SIGNOFF PASS procyon_tile_1125: 31 passed; not applicable: antenna, levels, faults

``record`` passed in each (16 of 16 figures within 2% of
``runs/signoff.csv``), and every own final check passed. The grade's final
checks first failed in their damage steps, because the kept folder's work
links still led to the clone of run 017, which no longer exists
(``cannot open 'flow/scripts/damage_chain.tcl'``). With the work folder
removed, make made its links again, and ``make g1125-final-checks`` passed
every part. The commits after 205d597 change no input of those releases'
stages or checks, only the hash recipe of ``mk/flow.mk`` (its scratch file
name), the compact tile's own files and the documents.

