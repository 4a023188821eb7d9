.. ==========================================================================
.. 016_grade_clock_tree.rst
.. Clock tree of the 1.125 GHz grade, built by band
.. ==========================================================================

016 Clock tree of the 1.125 GHz grade
=====================================

The grade was synthesized at 888 ps and taken through scan stitching with
release 1.0's stage scripts in the grade's work folder (``make g1125-place``
and ``3_3_scan``). The clock tree stage was then developed on that
``3_3_scan`` database, in a scratch folder, one change at a time. Each try
ran the whole stage with 4 threads, about 6 minutes. The figures are the
stage's own, at SS with placement parasitics and propagated clocks.

Placement
---------

The grade placed at 888 ps with ideal clocks as follows, beside release
1.0 at 941 ps.

.. code-block:: text

   release 1.0  3_2_repair  setup  68.4  tns  0.0  hold 11.7  cells 62386  slvt 21.5%  area 8263.4
   grade        3_2_repair  setup  49.1  tns  0.0  hold 11.8  cells 62414  slvt 20.6%  area 8285.0
   grade        3_3_scan    setup  29.8  tns  0.0  hold  6.6  cells 62695  slvt 20.5%  area 8306.0

The synthesized cell area after scan replacement was 7,916.0 um², 17 um²
over release 1.0's, for a starting utilization of 45.8% in the fixed
outline.

Tries
-----

Release 1.0's tree is one H-tree over all 6,276 free-running registers and
the 15 unit clock gates, with the gated trees built below the gates. Its
gated registers came up to 65 ps after the free-running ones. The grade's
tree has a trunk from the clock pin to the centre of the register area and
a branch for each band (block specification, section 13.3). The tries
below led to it.

====  ==============================================  =================================  ==============
Try   Change                                          Branch means at SS                 ``4_1_cts``
====  ==============================================  =================================  ==============
5     one buffer at the centre, one branch buffer     bands 345 to 354 ps after four     \-
      per band, gates on the trunk                    north delay buffers; gates 190 to
                                                      246 ps
6     bank band split west and east                   bands 329 to 334 ps                \-
7     gates moved onto band tree nets by arrival      gates 207 to 418 ps; centre band   -3.0 ps, TNS
                                                      spread 256 to 344 ps               -11.2
9     gates on a buffer at the centre, delayed        gates 264 to 357 ps against        -2.4 ps, TNS
      one buffer at a time                            free-running 285 ps                -9.1
10    gates on a second buffer under the pin,         bands 290 to 297 ps, gates 283     +30.7 ps, TNS
      delayed one ``BUFx4`` at a time (43 buffers)    to 308 ps                          0
11    band buffers put back at the centre after the   bands 266 to 275 ps, gates 262     +16.5 ps, TNS
      tree builder (30 gate delay buffers)            to 283 ps                          0
====  ==============================================  =================================  ==============

Three causes were found on the way.

1. With the 15 gates on the trunk, the trunk drove a star of wire to every
   corner of the die, and every register came about 40 ps later (try 5 to
   try 9, where the gates left the trunk).
2. Gates hung on the band trees loaded the nets they joined: nine gates on
   one net of the centre band spread that band's registers from 256 to
   344 ps (try 7), and the gated registers came 207 to 418 ps.
3. Behind a buffer at the centre, a gate's clock pin was already too late
   for its own tree, which is one or two levels shallower than a band
   tree, so the operand network's 456 registers came 72 ps after the mean
   (try 9). Fed from beside the pin buffer instead, every gate was early
   and took one to five delay buffers.

Try 10 went into the first full run of the grade (run 017). Its branches
after the band balance and the gate delays, at SS:

.. code-block:: text

   clkbuf_top_bank_west      1605 flops  mean  297.1  min  285.9  max  308.2 ps
   clkbuf_top_bank_east      1400 flops  mean  293.1  min  284.3  max  302.9 ps
   clkbuf_top_centre         2721 flops  mean  290.5  min  256.6  max  299.5 ps
   clkbuf_top_north           551 flops  mean  292.0  min  289.2  max  296.2 ps
   operand_network/clock_gate 456 flops  mean  301.9  min  296.7  max  306.9 ps
   g_agu[2].agu/clock_gate     70 flops  mean  308.3  min  306.3  max  320.2 ps
   g_slot[4].slot/clock_gate  122 flops  mean  283.2  min  278.4  max  304.8 ps

The north band, with 551 registers, took three delay buffers (83 ps) to
meet the bank bands. The late arrivals of the registers at SS span 256.6
to 320.2 ps before repair. The spread that the final checks judge runs from
the early to the late derated arrival on the extracted layout, and is
given in run 017.

The balance at global route
---------------------------

The tries judge the tree with the placement estimate of the clock wires
(M5 resistance). The first full run's ``5_1_groute`` database was timed
again in a scratch session, with the clock wires of a fresh global route,
and the branches had drifted apart.

.. code-block:: text

   try 10, global route   clkbuf_top_bank_west  in 159.0  mean 392.3 ps
                          clkbuf_top_bank_east  in 151.7  mean 370.1 ps
                          clkbuf_top_centre     in  97.8  mean 341.1 ps
                          clkbuf_top_north      in  78.8  mean 324.3 ps
                          unit clock gates            mean 271.4 to 316.8 ps

The band buffers, placed at the centre, had been moved by the tree builder
to the roots of their bands, so the pin buffer drove about 370 um of wire
to four far points, and the bank bands' buffers saw the clock 80 ps after
the north band's. Try 11 puts them back at the centre after the tree is
built, so that the trunk ends there and each band's wire from the centre
has a driver of its own. Timed the same way, at global route:

.. code-block:: text

   try 11, global route   clkbuf_top_bank_west  in 63.9  mean 277.6 ps
                          clkbuf_top_bank_east  in 63.8  mean 272.1 ps
                          clkbuf_top_centre     in 63.8  mean 290.8 ps
                          clkbuf_top_north      in 63.9  mean 277.8 ps
                          unit clock gates            mean 248.2 to 284.7 ps

The first full run was stopped in its detailed route, and run 017 was
started again from the clock tree with try 11, which is the stage as
committed.

Before and after
----------------

The table below gives the stage's figures before repair (``4_1_tree``) and
after it (``4_1_cts``), beside release 1.0's at 941 ps.

=====================  ============  ============  ============  ============  ============  ============
Figure                 Release 1.0   Release 1.0   Try 10        Try 10        Try 11        Try 11
                       ``4_1_tree``  ``4_1_cts``   ``4_1_tree``  ``4_1_cts``   ``4_1_tree``  ``4_1_cts``
=====================  ============  ============  ============  ============  ============  ============
Period                 941 ps        941 ps        888 ps        888 ps        888 ps        888 ps
Setup WNS at SS        -22.0 ps      +45.8 ps      +10.6 ps      +30.7 ps      -1.8 ps       +16.5 ps
Hold WNS at SS         -51.9 ps      +15.4 ps      -35.8 ps      +14.7 ps      -46.4 ps      +11.9 ps
Hold WNS at FF         -40.1 ps      +3.7 ps       -27.6 ps      +2.8 ps       -36.4 ps      +3.8 ps
Cells                  63,543        64,242        63,618        64,623        63,603        64,682
Hold buffers           \-            655           \-            963           \-            1,037
=====================  ============  ============  ============  ============  ============  ============

The setup figure of try 11 is lower than try 10's at this stage, where
placement estimates the clock wires, and try 11's tree holds together
once the wires are routed (above). Before repair, try 11's hold census
counted 67 failing ``SI`` pins, 158 flop ``D`` pins and 291 macro inputs
at FF (release 1.0: 55, 123 and 12). The macro inputs fail because the
band trees bring the flops that write the macros closer to the macros'
clocks, which still hang two levels above their nearest leaf as in
release 1.0. The repair placed 1,037 hold buffers (846 on logic, 102 on
``SI`` pins, 92 after another hold buffer), against 655 in release 1.0.
The shift links keep their order by arrival: the median launch-to-capture
skew of the failing ones is -0.4 ps.

Not checked here: routing, extraction and sign-off, which the grade's full
run covers (run 017).
