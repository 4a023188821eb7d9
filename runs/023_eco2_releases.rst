.. ==========================================================================
.. 023_eco2_releases.rst
.. ECO 2 on the layouts of releases 1.0, 1.1 and 1.2
.. ==========================================================================

023 ECO 2 on the layouts of releases 1.0, 1.1 and 1.2
=====================================================

Run 022 carried ECO 2 (block specification, section 15) into the compact
tile only (release 1.3.1). This run carries it into the other three
configurations: release 1.0's layout, release 1.1's (ECO 1 on release
1.0's), and the 1.125 GHz grade's.

Release 1.0
-----------

Run 022 left ECO 2 on release 1.0's layout at -79.5 ps of setup at SS
after its route, and its repair stage stopped on DPL-0033. The stage
reverted every resize of a released cell, and then locked every placed
cell that the patch had not added, the repair's own four new buffers
among them, so the legalizer could not move those onto sites.

The repair stage now keeps a resize of a released cell where the larger
cell fits at the same origin on sites that no other released cell takes,
and locks only the cells that stood before the repair (c4e578e). The bank
compare and the low half's valid stay as in run 022, so the patch itself
is unchanged.

The run reused run 022's build folder, in which release 1.0's stages and
ECO 2's patch and first route were up to date, so make ran the repair and
final stages only. The repair fixed one slew violation with two buffers,
resized six cells, three of them released ones, all of which fit in place,
and added two hold buffers:

.. code-block:: text

   3_repair_before setup -79.5  tns -1756.1  hold ss 13.2  ff 4.6  cells 64541
   resize of released cell fill_writer/_1884_ from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L kept in place
   resize of released cell request_xbar/place3763 from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL kept in place
   resize of released cell request_xbar/place3765 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL kept in place
   nets to reroute: 13
   6_final         setup  12.0  tns     0.0  hold ss 13.5  ff 4.9  cells 64545

A first try of this stage, with the resizes still reverted, was stopped in
its detailed route once a repair-only trial on a copy of the database had
shown +17.9 ps with the resizes kept. A second trial that marked the
released cells dont_touch ahead of the repair stopped in the repair
(RSZ-3006) and was not pursued.

``make views-update`` and then ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` ended in **SIGNOFF PASS** with 31 checks passed,
and the own final checks passed. Sign-off's figures against release 1.0's
(run 014):

================================  ===================  ===================
Figure                            Release 1.0          Release 1.0 with
                                  (run 014)            ECO 2 (run 023)
================================  ===================  ===================
Setup, ``func``, SS / TT / FF     +47.5 / +190.8 /     +12.0 / +191.1 /
                                  +253.1 ps            +252.5 ps
Setup, ``shift``, SS              +1.90 ns             +1,399.6 ps
Hold, SS / TT / FF                +13.5 / +9.5 /       +13.5 / +9.5 /
                                  +5.0 ps              +4.9 ps
Cells added, resized, moved       \-                   55, 3, 0
Rerouted nets                     \-                   166
Timed endpoints                   34,646               34,661
Clock-pin slew at TT, port skew   36.7 ps, 12.9 ps     36.7 ps, 13.5 ps
IR drop (worst rail)              2.31%                2.31%
Power at TT                       101.5 mW             101.5 mW
================================  ===================  ===================

The ``shift`` setup is with the repaired SDC of run 022, whose worst path
runs from ``scan_en`` to a clock gate's test enable.

The grade (release 1.2)
-----------------------

Sign-off of the grade now judges ECO 2's layout (build/eco2/g1125/final)
against the ECO 2 copy of release 1.1's sources, with the ECO line's
synthesis for ``equiv``. ``[frozen]`` starts from the grade's own final
layout and keeps ports, pins, pin order, outline and placement, with ECO
2's goals. Since frozen no longer starts from release 1.0's pin stage,
the grade's own final checks gained a pin check (``scripts/compare_pins.py``):
the signal ports, every pin shape, the die and the core of the signed-off
layout must equal release 1.0's pin stage. Tried on three inputs, it
reported release 1.0's final layout equal, 262 ports of the compact tile
different, and the swapped pair on the grade's damaged pin copy, which the
final checks now require it to reject.

The grade's stages were built in a new clone at cd697a7 from a copy of a
CI build folder of 5551568, whose stages up to the placement repair had
the same inputs, so make began at the scan stage. The first ECO stage
stopped twice on a pin without an access point and routed clean on its
third try, as in run 017. The final stage read run 017's figures exactly:

.. code-block:: text

   6_final   setup 7.0  tns 0.0  hold ss 19.0  ff 5.2  slew 0  cap 0  cells 64918  slvt 20.0%  area 8631.1

ECO 2's patch added 52 cells (fill cone 44 gates, 7 copied; drain cone 21,
8 copied). After the route the fill select path of bank 2 read -52.5 ps
at 888 ps, with bank 2's data OR gate ``_0796_`` driving 16.6 fF:

.. code-block:: text

     523.0 v fill_writer/_1886_/Y (NOR2x1_ASAP7_75t_L)          fill_low_valid
     742.4 ^ eco2_fill_select_5_gate/Y (NOR2x2_ASAP7_75t_SL)
     962.7 ^ request_xbar/place4262/Y (BUFx5_ASAP7_75t_L)
    1124.5 v g_bank[2].bank/_0796_/Y (OR3x1_ASAP7_75t_SL)
    1138.1 v g_bank[2].bank/request_data[46]$_DFF_P_/D           -52.5 slack

The first repair stopped in the setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'request_xbar/place4264/Y'
   and net 'request_xbar/net4264' at grid (152475, 52725): found route to 1 pins, expected 71

A repair-only trial without the incremental global route crashed in the
same move (``GlobalRouter::getPinGridPositions`` under
``UnbufferMove``). A trial with buffer removal left out reached +6.3 ps,
and the repair stage now runs so (305eca3). The stage then resized six
released cells in place, added six buffers and one cloned gate, swapped
one gate's inputs and rerouted 24 nets:

.. code-block:: text

   6_final   setup 5.9  tns 0.0  hold ss 19.5  ff 5.2  slew 0  cap 0  cells 64977  slvt 20.0%  area 8637.7

``make g1125-views-update`` and ``make g1125-signoff THREADS=6
SIGNOFF_FLAGS=--record`` ended in **SIGNOFF PASS** with 30 checks passed.
The own final checks passed (pins equal to release 1.0's pin stage, SLVT
share, floorplan and chain ends, scan flush, model check) but the clock
spread:

.. code-block:: text

   registers_min_SS          204.4 ps
   registers_max_SS          304.4 ps
   registers_spread_SS       100.0 ps
   FAIL: register spread 100.0 ps at SS is over 100 ps

Run 017 read 204.8 to 304.5 ps (99.7 ps). The ECO adds no clock cell; the
spread is over its target by less than 0.05 ps and stands in
``tb/pending``.

=================================  ===================  ===================
Figure                             Release 1.2          Release 1.2.1
                                   (run 017)            (run 023)
=================================  ===================  ===================
Setup, ``func``, SS / TT / FF      +7.0 / +144.7 /      +5.9 / +144.8 /
                                   +197.4 ps            +197.4 ps
Setup, ``shift``, SS               +1.92 ns             +1,398.9 ps
Hold, SS / TT / FF                 +19.0 / +11.8 /      +19.5 / +11.8 /
                                   +5.2 ps              +5.2 ps
Cells added, resized, moved        \-                   59, 6, 0
Rerouted nets                      \-                   180
Timed endpoints                    34,698               34,713
Clock-pin slew at TT               45.1 ps              45.1 ps
IR drop (worst rail)               2.45%                2.45%
Power at TT                        107.5 mW             107.5 mW
=================================  ===================  ===================

Release 1.1
-----------

ECO 1's stages were built in the same build folder as release 1.0's, on
its final layout, and read run 015's figures. The first route took one
try more for a pin without an access point:

.. code-block:: text

   ACCESS RETRY: no access point on g_slot\[2\].slot/product_sum\[19\]$_DFF_P_/D, net g_slot\[2\].slot/level4\[59\] added
   6_final   setup 43.4  tns 0.0  hold ss 13.3  ff 5.1  slew 0  cap 0  cells 64882  slvt 21.2%  area 8607.1

ECO 2's patch added 51 cells, as on release 1.0's layout, and the route
left the fill select path of bank 2 at -81.4 ps. The repair stage (at
305eca3) resized the same three released cells in place and added one
hold buffer; its first try was stopped by the kernel for memory in its
detailed route, beside the grade's repair route and a sign-off run, and
was run again:

.. code-block:: text

   3_repair_before setup -81.4  tns -1868.2  hold ss 13.2  ff 4.7  cells 64933
   6_final         setup   1.4  tns     0.0  hold ss 13.1  ff 5.0  cells 64934

The repair reached +6.3 ps before its reroute of 8 nets, and the final
margin is 1.4 ps. ``make eco1-views-update`` and ``make eco1-signoff
THREADS=6 SIGNOFF_FLAGS=--record`` ended in **SIGNOFF PASS** with 30
checks passed, and the own final checks passed.

================================  ===================  ===================
Figure                            Release 1.1          Release 1.1.1
                                  (run 015)            (run 023)
================================  ===================  ===================
Setup, ``func``, SS / TT / FF     +43.4 / +190.2 /     +1.4 / +190.3 /
                                  +252.5 ps            +251.7 ps
Setup, ``shift``, SS              +1.90 ns             +1,396.7 ps
Hold, SS / TT / FF                +13.3 / +9.4 /       +13.1 / +9.3 /
                                  +5.1 ps              +5.0 ps
From release 1.0's layout:        411, 19, 0, 0        463, 19, 3, 0
added, removed, resized, moved
Rerouted nets                     840                  973
Timed endpoints                   34,698               34,713
Clock-pin slew at TT              56.3 ps              56.3 ps
IR drop (worst rail)              2.31%                2.31%
Power at TT                       101.6 mW             101.6 mW
================================  ===================  ===================

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 305eca3, with an empty build folder and
HOME, passed in 17 min 4 s (1,024 s) beside the sign-off runs. The
commits after it add views, sign-off figures and documents, and change no
input of CI. Before it, the grade's bench (``make g1125-lock-bench``, 15
of 15) and its early sign-off (``make g1125-early``) were run on the new
configuration in a scratch clone.

Release 1.3.1
-------------

The repair stage of ba9197d (both changes of this run) was rerun on run
022's routed compact database. It found no setup or hold violation, kept
and reverted no resize, locked the same 65,002 cells, rerouted no net,
and wrote a database byte-identical to run 022's (sha256 e7a25aa0...), so
release 1.3.1's later stages and layout are what the present scripts
build. Its log differs from run 022's only in the move sequence, which no
longer lists ``UnbufferMove``.

Release 1.0.1 with the present repair stage
--------------------------------------------

Release 1.0.1's repair stage ran at c4e578e, before buffer removal was
left out. The stage of 305eca3 was rerun with 4 threads on a copy of
release 1.0.1's routed ECO database (``2_route``) in a scratch folder. Its
repair made the same moves, its detailed route went through the same
violation counts, and it wrote a database byte-identical to release
1.0.1's ``3_repair`` (sha256 d1dc49f0...), so ``make signoff`` at the
present commit builds release 1.0.1's layout.

Release runs
------------

Each ``--record`` run's views and ``runs/signoff.csv`` rows were committed
as the release commit, and ``signoff run ... --release`` was run in a
clone whose tree equalled it:

=========  ==========  ====================================  =========================
Release    Commit      ``--record`` run                      ``--release`` run
=========  ==========  ====================================  =========================
1.0.1      695fa61     SIGNOFF PASS, 31 passed               SIGNOFF PASS, 32 passed,
                                                             ``record`` 16 of 16
1.1.1      ba9197d     SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed,
                                                             ``record`` 16 of 16
1.2.1      4367d41     SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed,
                                                             ``record`` 16 of 16
=========  ==========  ====================================  =========================

The first ``--release`` run of release 1.0.1 was stopped by the kernel for
memory beside two detailed routes, and was run again.

What was not run
----------------

- The grade's picture (``doc/images/procyon_tile_1125.png``) was not
  redrawn from release 1.2.1's layout.
- No stage of this run started from an empty build folder: release 1.0's
  and ECO 1's stages reused run 022's build folder, and the grade's began
  from a CI build's placement. Each start layout read its release's
  figures exactly.
- The grade's register spread target (100 ps at SS) is missed by less than
  0.05 ps on release 1.2.1; no clock ECO was tried.
