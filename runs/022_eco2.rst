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

@RESULTS@

What was not run
----------------

@NOTRUN@
