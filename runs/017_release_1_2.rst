.. ==========================================================================
.. 017_release_1_2.rst
.. The 1.125 GHz grade from a clean clone, and releases 1.0 and 1.1 again
.. ==========================================================================

017 Release 1.2: the 1.125 GHz grade
====================================

The grade was built from a clean clone beside the locked folder with an
empty build folder, first at commit a76525c, and then moved forward as the
stages changed. ``make g1125 THREADS=8`` ran every stage, and ``make
g1125-signoff`` ran the views, the sign-off command and the grade's own
final checks. Releases 1.0 and 1.1 were signed off again in a second clone
that kept the build folder of run 015, in which no input of their layout
stages had changed.

First tree
----------

The first full run (commit b2b572e) used the tree of run 016's try 10. Its
global route, before and after the stage's repair, read:

.. code-block:: text

   5_1_routed   setup  -49.7  tns  -2811.7  hold ss   2.5  ff -26.2  cells 64623
   5_1_groute   setup   -7.7  tns    -12.7  hold ss  -0.9  ff -25.7  cells 64937

The worst path ran from the schedule's ``phase_next[2]`` to an operand
select register, launched at 311.4 ps and captured at 260.3 ps. Timed again
with the clock wires of a global route, the band buffers had been moved by
the tree builder to their band roots, and the bank bands' registers came up
to 90 ps after the north band's (run 016). The run was stopped in its
detailed route, and the tree stage was changed to put the band buffers back
at the centre (commit c365951, try 11 of run 016).

Second tree
-----------

From the clock tree on, the stages were run again.

.. code-block:: text

   4_1_cts        setup  16.5  tns     0.0  hold ss 11.9  ff  3.8  cells 64682  slvt 20.0%
   5_1_routed     setup -42.4  tns -2560.7  hold ss  3.5  ff -15.2  cells 64682
   5_1_groute     setup  19.7  tns     0.0  hold ss 10.0  ff -8.7   cells 64867  slvt 20.0%
   5_3_eco_before setup   6.3  tns     0.0  hold ss 10.9  ff -9.3   cells 64867  slvt 20.0%

Global route left no overflow (M2 30.0% used, M3 26.5%, 550,961 um). The
detailed route took 51 minutes with 8 threads, beside other runs, and ended
with no violation after 9 iterations. On its extracted wires the branch means at SS lay between
246.6 and 281.7 ps, and the registers' late arrivals between 242.8 and
305.1 ps:

.. code-block:: text

   clkbuf_top_bank_west      1605  in  66.2  mean 265.3  min 256.0  max 288.5
   clkbuf_top_bank_east      1400  in  66.2  mean 266.1  min 252.9  max 292.0
   clkbuf_top_centre         2721  in  66.1  mean 281.7  min 242.8  max 305.1
   clkbuf_top_north           551  in  66.2  mean 262.1  min 256.5  max 268.8
   operand_network/clock_gate 456  in 142.1  mean 276.0  min 269.4  max 284.0
   store_lanes/clock_gate     176  in 126.9  mean 249.0  min 244.9  max 255.7

The worst path at SS on the extracted route ran from address generator 2
to a request register of bank 0 (+6.3 ps).

Pin access
----------

The first ECO stage repaired the extracted layout (29 buffers for slew,
16 hold buffers, two taps for nine late port registers and two leaf splits
for slew), and its detailed route stopped in the second iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin g_agu\[0\].agu/index\[0\]\[25\]$_SDFFCE_PP0P_/SI does not have access point
   Error: 5_3_eco.tcl, 9 DRT-1231

Release 1.0's ECO stage has no answer to this, while release 1.1's ECO
records the pin's net and runs again with that net rerouted from the start.
The grade now has ECO stages of its own that do the same
(``g1125/scripts/eco.tcl``, commit 5d9f4c1). The failed try had run under
the earlier script, so its net (``g_agu\[0\].agu/_0056_``, the QN to SI
link of that flop, with three other loads) was written into the stage's
access file by hand, as the new script writes it. That commit also listed
the new script among the inputs of every grade stage, and the make run that
followed started again from the floorplan; it was stopped during global
placement, the list was corrected (commit 9368a08), and the stages from the
floorplan to scan stitching were run again. They gave byte-identical
databases, so the clock tree and the routes were kept.

The first try under the new script stopped the same way on another flop
of address generator 0:

.. code-block:: text

   [ERROR DRT-1231] Pin g_agu\[0\].agu/address\[1\]$_DFFE_PP_/SI does not have access point
   ACCESS RETRY: no access point on g_agu\[0\].agu/address\[1\]$_DFFE_PP_/SI, net g_agu\[0\].agu/_0012_ added to build/flow/reports/5_3_eco.access

and make ran the stage again with both nets rerouted from the start. Each
try of the stage took about 25 minutes, most of it in detailed routing
(1,007 violations after the first iteration, 174 after the second, as in
release 1.0's first ECO with 1,179 and 217).

The third try routed clean after five iterations (1,007, 174, 154, 1 and 0
violations) with 116 nets rerouted. The second ECO stage added two hold
buffers, rerouted four nets and ended clean after four iterations. Stage
figures (the flow's own, on extracted wires):

.. code-block:: text

   5_3_eco_before setup  6.3  tns 0.0  hold ss 10.9  ff -9.3  slew 28  cells 64867  slvt 20.0%  area 8625.4
   5_4_eco_before setup  7.1  tns 0.0  hold ss 19.0  ff  3.8  slew  0  cells 64916  slvt 20.0%  area 8630.8
   6_final        setup  7.0  tns 0.0  hold ss 19.0  ff  5.2  slew  0  cells 64918  slvt 20.0%  area 8631.1

The first ECO's clock edits gave two taps to nine late port registers of
reorder buffer 1 (30.3 to 32.3 ps after the mean of 268.1 ps) and split two
leaves of slot 4's gated tree for slew (62.1 and 55.0 ps at SS). The worst
path at SS of the final layout runs from address generator 2's register
``_5424_`` to ``g_bank[0].bank/request_data[25]`` (+7.0 ps).

Sign-off
--------

In the clone, ``make g1125-signoff THREADS=8 SIGNOFF_FLAGS=--record`` built
the grade's views (its LEF equal to release 1.1's, byte for byte), and the
sign-off command ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 180 s
   PASS  slack        36 of 36 items passed, 284 s
   PASS  clocks       10 of 10 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 1142 s
   figures: ... cell_area_um2=8631.1 wire_length_um=4.4346e+05 power_mw=107.48 period_ns=0.888 setup_slack_ns=0.00703 hold_slack_ns=0.00521 ...
   SIGNOFF PASS procyon_tile_1125: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote the 14 figures to ``runs/signoff.csv`` in that run. The
sign-off figures are given below.

===================================  ================  ================  ================
Figure                               SS                TT                FF
===================================  ================  ================  ================
Setup WNS, ``func`` at 888 ps        +7.0 ps           +144.7 ps         +197.4 ps
Setup WNS, ``shift`` at 4 ns         +1.919 ns         +2.032 ns         +2.084 ns
Hold WNS, both modes                 +19.0 ps          +11.8 ps          +5.2 ps
Mean arrival at port registers       249.7 ps          192.6 ps          160.1 ps
Port registers from the mean         25.9 ps           19.8 ps           17.0 ps
===================================  ================  ================  ================

TNS is 0 in every mode and corner. The worst path at SS runs from
``g_agu[2].agu/_5424_`` (centre band, clock at 287.3 ps) to
``g_bank[0].bank/request_data[25]`` (west bank band, 219.7 ps with the
early derate), and at TT and FF from ``m_axis_tready`` to
``stream_out/m_axis_tdata[6]``. The two paths the plan named were timed on
the final layout in a scratch session at SS: ``m_axis_tready`` to its
registers +32.3 ps (``drain_reader/reserved[2]``), and ``advance`` to the
clock gate enables +205.0 ps (``g_reorder[1].reorder/clock_gate``), since
the gates take the clock 127 to 179 ps ahead of their registers.

Clock-pin slew at TT was 45.1 ps at most (60 allowed). IR drop was 2.45%
on VSS and 2.35% on VDD at the east reorder macro, with 4.24 and 2.12 mW
for the macros. The deck judged 65 of the die's 325 windows with no marker
of a judged rule, and LVS traced 65,528 nets with no open or short. Power on
``test=workload`` at TT was 107.5 mW. Coverage on the grade's copy of the
RTL was 99.7% of lines and 98.7% of branches, and the mutants were caught
29 of 30 and 20 of 20, the survivor being release 1.0's held drain path.
``bench`` built ``build/g1125/src/tb/procyon_tile_tb.sv``, and ``rtl`` read
``build/g1125/src/rtl/*.sv`` (its ``read.ys``), so the grade's sign-off
judged the grade's own sources (finding G1).

The grade's own final checks (``make g1125-final-checks``) on its layout
gave the figures below, and every part passed, each reject failing for its
own reason (the SLVT copy, the chain copy, the cut chain, the wrong-corner
model, the damaged LEF and SDC).

.. code-block:: text

   cells                             64918
   slvt_pct                           20.0  (at most 32)
   hold_buffers                       1150
   utilization_pct                    48.6
   registers_min_SS          204.8 ps
   registers_max_SS          304.5 ps
   registers_spread_SS        99.7 ps
   CLOCK SPREAD PASSED
   note: starting utilization 45.8%
   note: 32 chain ends judged: free-running, no reset stage, within 50 um of the scan pin
   FLOORPLAN CHECK PASSED
   SCAN PASS
   MODEL CHECK PASS

``make g1125-signoff`` took 31 minutes from the views to the last check.
Once its sign-off had written the figures, ``signoff run
signoff/procyon_tile_1125.toml --release`` ran in the same clone beside the
final checks and ended in 20 minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS procyon_tile_1125: 31 passed; not applicable: antenna, levels, faults

The clone stood at commit 9368a08 for both runs, with the grade's views
copied into ``g1125/`` and the recorded figures in ``runs/signoff.csv``,
as committed next. The commits after 9368a08 add those files, the records
and the documents, and change no input of any stage.

Releases 1.0 and 1.1
--------------------

A second clone at commit 1787b86 kept run 015's build folder, whose stage
inputs all hashed equal. Release 1.1's patched source copy was made again,
since ``tests/`` had changed (the views' unit tests), and its synthesized
netlist and every stage of both releases were kept. ``make signoff
THREADS=4`` rebuilt release 1.0's views with the new SDC and period
variables, and they equalled the committed ones (``rebuilt`` 4 of 4). It
ended in **SIGNOFF PASS** with 31 checks passed, ``lock`` and ``record``
(16 of 16 figures) among them, and the own final checks passed (41 min).
``make eco1-signoff THREADS=4`` ended in **SIGNOFF PASS** with 31 checks
passed, ``frozen``, ``rebuilt`` and ``record`` among them, and its own
final checks passed (38 min). No later commit changes an input of their
stages or views.

Not checked
-----------

The DRC deck judged the windows that the sign-off command drew. Timing
through the macros rests on their typical-only views. The clock tree's
balance was judged with placement estimates while it was built, and on the
extracted layout only afterwards.
