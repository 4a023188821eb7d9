.. ==========================================================================
.. 022_eco2.rst
.. ECO 2 on the layouts of releases 1.0 and 1.3
.. ==========================================================================

022 ECO 2 on the layouts of releases 1.0 and 1.3
================================================

Two faults reach every release. The request crossbar took the fill
writer's two words in flight for the two words of one beat, which lie in
two banks, so a half that was done with the oldest beat and asked for its
word of the next beat in the same bank was granted with the other half and
never written. A loop that holds one bank with all four ports while a fill
follows it shows this at once: ``test=fill_config`` with ECO 2's new step
fails on the released RTL of both source lines at cycle 4,033, where the
second drain returns word 103 and the old contents of word 104.

.. code-block:: text

   BENCH FAIL test=fill_config cycle=4033 output beat 410 in step 'low then high gap 0'
     expected data=711dd5d8fca41dfd6fbafa9c91e3afe1 last=1 dest=0
     seen     data=5f347b8b70882cc46fbafa9c91e3afe1 last=1 dest=0

The second fault was in the ``shift`` SDC, which held the port
``scan_en`` at 1. The port is also the test enable of every unit clock
gate, and OpenSTA passes no clock edge through an ICG whose SE is held at
1, so the project's own OpenSTA checks left the registers behind the gates
without a clock in ``shift``. On run 021's compact layout the stage check
found them:

.. code-block:: text

   old SDC, 6_final, shift:  There are 2778 unconstrained endpoints.
   new SDC, 6_final, shift:  no unconstrained endpoint

Sign-off itself timed them, since its own Liberty copy of the gate drops
that condition (its ``shift`` hold report of run 021 lists
``operand_network/select[67]`` to ``select[32]``, +6.4 ps at FF).

Fix
---

The RTL repair is a patch for each source line (block specification,
section 15): the half on the older beat takes the bank, the grants are
qualified by the win terms, and the fill and drain row selects by their
half's request. The layouts get it by a functional ECO on their final
databases (``make eco2-NAME``), as ECO 1 did. The shift SDC now holds the
scan flops' SE pins, and the stage check, the hand-off SDC check and the
model check require no unconstrained endpoint in ``shift`` as in ``func``.

The first netlist edit moved the crossbar's loads of the two valids and of
address bit 0 to new gates. It was equivalent to the patched RTL, but it
put six gates in front of the bank requests, and the extracted layout read
-214.5 ps of setup at SS (TNS -53,301 ps) on paths from the fill writer's
``low_done`` through the request of bank 6 to its data register:

.. code-block:: text

   3_repair_before setup  -214.5  tns  -53301.2  hold ss 8.2  ff 5.7  cells 65016

The requests need no change, since only the selects and the grants differ
from the released RTL. The edit now splits the decode cone of bit 0, so
that the requests keep their gates and only the selects see the new bit,
and ANDs each grant at its end. With the flip of bit 0 computed from the
late address bits (XNOR, AND4 and XOR in SLVT) the compact layout still
read -18.1 ps on the select path of bank 6, and the repair had only
resizes of released cells to offer, which the stage reverts. Bits 2 and 1
are now compared on the fill writer's entry registers, for each of the
four entry pairs, and the pair is picked by the entry selects, which come
before the address bits. The flip then enters the select decode through
one AO22 after the late bit 0.

Results
-------

The ECO stages ran on two start layouts. The compact tile's was run 021's,
whose build folder was copied into a new one (its stage inputs were
unchanged, and make reran only the synthesis, which gave a byte-identical
netlist). Release 1.0's was built from an empty build folder in a clean
clone, and its final stage read run 014's figures:

.. code-block:: text

   6_final   setup  47.5  tns 0.0  hold ss 13.5  ff 5.0  slew 0  cap 0  cells 64490  slvt 21.0%  area 8567.5

Sign-off's ``equiv`` proved each patched database (before routing) equal
to its line's ECO 2 RTL synthesized with release 1.0's settings, and found
the unedited compact layout different in 588 registers:

.. code-block:: text

   FAIL  equiv  5 of 6 items passed
         fail registers: 588 of 8219 registers' next states differ from the synthesised netlist:
         fill_writer.high_done, fill_writer.high_next_done, fill_writer.low_next_done,
         g_bank[0].bank.request_data[0], g_bank[0].bank.request_data[10] and 583 more

The stage figures are given in the table below (``report_stage`` at SS and
FF, before the repair of each layout).

====================================  ==================  ==================  ==================
Stage                                 Setup WNS (SS)      TNS                 Hold SS / FF
====================================  ==================  ==================  ==================
compact, first edit (valids moved)    -214.5 ps           -53,301.2 ps        +8.2 / +5.7 ps
compact, cone split, late compare     -18.1 ps            -71.0 ps            +7.9 / +5.7 ps
compact, cone split, entry compare    +5.4 ps             0                   +8.0 / +5.7 ps
release 1.0, same edit                -79.5 ps            -1,756.1 ps         +13.2 / +4.6 ps
====================================  ==================  ==================  ==================

On the compact tile the repair found nothing to do, and the layout was
signed off with ``make compact-signoff THREADS=6 SIGNOFF_FLAGS=--record``
after ``make compact-views-update``: **SIGNOFF PASS**, 30 checks passed.
Sign-off's figures against run 021's:

================================  ===================  ===================
Figure                            Run 021              Run 022 (1.3.1)
================================  ===================  ===================
Setup, ``func``, SS / TT / FF     +5.7 / +190.5 /      +5.4 / +189.4 /
                                  +256.2 ps            +255.8 ps
Setup, ``shift``, SS              +1,899.1 ps          +1,326.7 ps
Hold, SS / TT / FF                +8.0 / +8.8 /        +8.0 / +8.8 /
                                  +6.4 ps              +5.7 ps
Cells added, rerouted nets        \-                   52, 150
Timed endpoints                   34,702               34,719
Register spread at SS (own)       123.0 ps             122.2 ps
================================  ===================  ===================

The ``shift`` setup now ends on ``scan_en`` to ``schedule/clock_gate/icg/SE``,
which the old SDC held constant, and the 17 new timed endpoints are the
gates' test enables and the reorder macros' read addresses behind them.
The own final checks passed except the clock spread (122.2 ps against
110 ps, latest register 328.5 ps). ``signoff run
signoff/procyon_tile_compact.toml --release`` then ended in **SIGNOFF
PASS** with 31 checks passed, ``record`` (16 of 16 figures) among them.

On release 1.0's layout the edit has the same form (51 cells), but
``fill_low_valid`` arrives at 587 ps at SS there, and bank 2's select tree
has three buffer levels of 288 ps:

.. code-block:: text

     586.6 v fill_writer/_1886_/Y (NOR2x1_ASAP7_75t_L)          fill_low_valid
     623.7 ^ eco2_fill_low_loses_gate/Y (NAND2x1_ASAP7_75t_L)
     656.5 ^ eco2_fill_select_flip_gate/Y (AND2x2_ASAP7_75t_L)
     712.6 v eco2_fill_low_select_0_gate/Y (AO22x2_ASAP7_75t_SL)
     801.8 ^ eco2_fill_select_5_gate/Y (NOR2x2_ASAP7_75t_SL)
    1090.7 ^ request_xbar/place3763/Y (BUFx5_ASAP7_75t_L)
    1222.3 v g_bank[2].bank/request_data[50]$_DFF_P_/D         -79.5 slack

The repair reached +17.9 ps with six resizes, three of them of released
cells (``fill_writer/_1884_``, ``request_xbar/place3763``,
``request_xbar/place3765``), which the stage reverts, and then stopped:

.. code-block:: text

   [ERROR DPL-0033] detailed placement checks failed.
   (site aligned check: hold7646, hold7647, load_slew7644, load_slew7645)

The stage locks every placed cell that the patch did not add, and so also
the four buffers that the repair had just inserted, which the legalizer
then could not move onto sites. Two fixes follow for the next run: lock
only the cells that stood before the repair, and take the low half's
valid for the flip from the fill writer's level and done registers as the
bank compare already is. Both change the compact tile's ECO as well.

What was not run
----------------

- ECO 2 on release 1.1's layout (``make eco1-signoff``) was not built: its
  ECO 1 stages were stopped in their first route to free memory for the
  two ECO 2 routes. The 1.125 GHz grade has no ECO 2 run yet.
- Release 1.0's ECO 2 was not signed off, and its views were not renewed.
- Mutants and coverage of the release 1.1 line with ECO 2 ran only as part
  of the compact tile's sign-off (29 of 30, 20 of 20; 99.7% of lines).
- The first routed try of the compact tile's final edit was stopped by the
  kernel for memory beside ECO 1's first route in the release 1.0 build
  (about 22 and 24 GB), and was run again.
- The stage and hand-off SDC checks were run with the new SDC on run 021's
  and run 022's compact layouts, and on the placed databases of CI.
  ``.ci/run`` passed on a clean clone of 5551568 with an empty HOME in
  23 min 41 s.
