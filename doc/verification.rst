.. ==========================================================================
.. verification.rst
.. Testbench runs, checks and their results
.. ==========================================================================

=====================================
Procyon-CGRA tile: verification
=====================================

The tile is verified against the interface specification by a Python
reference model and a self-checking SystemVerilog testbench. The model is
bit-exact and cycle-level in schedule time. It writes the input beats and
every expected output beat of each run into ``tests/cases/``, and the
testbench drives the beats into the RTL, applies output backpressure and
compares every output beat in order. The testbench was written from the
interface specification alone, without reading the RTL.

1 Testbench runs
================

The runs are listed in the table below, each with the findings of the design
review that it covers. All runs pass on the RTL of the commit that the README
names. Together they simulate about 60,000 cycles.

=============================  ===============================================  ============
Run                            Content                                          Findings
=============================  ===============================================  ============
``test=workload``              two II = 1 loops of one schedule, 1,000          throughput
                               iterations apart, every slot busy; prints
                               ``FIGURE ii1_iters_per_cycle``
``test=ii_sweep``              every II from 1 to 8 with stages, a 100-         R14
                               iteration load-multiply-store loop at II = 1,
                               stores and operand selects in every phase,
                               reset values of the tables
``test=conflicts +seed=1``     a fill ahead of a unit-stride load, late words   R1, R7, R11
                               at each lag, stride-8 loads on one bank with
                               the queues full, one port stalling the other
``test=two_loads``             two loads per port per iteration, a loop         R2
                               restarted right behind the previous one
``test=reset``                 reset in a stall, in mid-traffic and at the      R3
                               minimum length of 4 cycles with a beat offered
                               in the first cycle after it
``test=fill_config``           fill then configuration back to back in a loop   R4, R13
                               with contention, a command blocked at the FIFO
                               head under continuous ``s_axis_tvalid``
``test=backpressure +seed=2``  random and long ``m_axis_tready`` lows in        R5
                               drains
``test=store_drain``           contended stores followed by a drain and by a    R6, R12
                               loop that stores to the same region while the
                               drain is held
``test=arith``                 the R10 sequence, rounding and saturation        R10, R15
                               limits, restart levels 0 to 3
``test=config_errors``         every error flag and the tile's recovery         errors
``test=random +seed=3``        random legal programs, fills and drains with     all
                               random gaps and backpressure
=============================  ===============================================  ============

The bench drives its inputs at the falling edge of ``clk``. Verilator 5.046
lets a value written by a nonblocking assignment right after a task's wait
for the rising edge reach the DUT at that same edge, which cost the header
of a packet before the drivers were moved.

2 Other checks
==============

The checks outside the testbench are given in the table below.

=================================  ==============================================  =============
Check                              Content                                         Result
=================================  ==============================================  =============
``make model-test``                70 unit tests of the reference model            pass
``make cases``                     vectors regenerated and compared                no difference
``make fourstate``                 Icarus run of a Verilog-2005 copy of the RTL:   pass
                                   no control output unknown after a 4-cycle
                                   reset
``make fourstate-fault``           the same with the output FIFO level left        fails, as it
                                   unreset                                         must
``make model``                     load-path Murphi models                         pass
``signoff --only bench``           the eleven runs under sign-off                  pass
``signoff --only coverage``        lines and branches of the RTL                   99.7%, 98.7%
``signoff --only mutants``         30 mutants over all modules, 20 in control      29/30, 20/20
=================================  ==============================================  =============

3 Mutants that survive
======================

The draw of seed 1 on the design as built (NSLOTS = 6) leaves the first two
mutants below. The draws of seeds 2 and 3 were run with NSLOTS = 8, before
the slot count was set, and passed with the others. No test can reach any of
them from the ports, for the reasons given.

====================================  =========================================================
Mutant                                Reason
====================================  =========================================================
``pc_drain_reader``, held high word   A drain runs alone on the banks (interface specification,
(``issued_has_high`` stuck at 1)      section 3.3), and the two words of a beat lie in two
                                      banks, so both are always granted at once and the held
                                      path never acts.
``pc_packet_decode``, configuration   The address and data registers of the configuration bus
bus load enable stuck at 1            are read only while its valid flag is set, and then hold
                                      that write's own address and data either way.
``pc_fill_writer``, done flags        The mutant repeats the write of a fill word that was
                                      already written, which changes only bank occupancy.
``pc_fill_writer``, idle stuck at 1   A command already waits for loop done during a loop,
                                      and outside a loop a fill beat is written before the
                                      next header can act.
Reset of one bank or one slot never   The bank pipeline empties within the minimum reset, and
asserted                              a slot result from before a reset is undefined
                                      (interface specification, section 6.8). The four-state
                                      check covers the reset of control state.
``pc_agu``, reset value of a stage    A stage is read only with its issue flag, and both are
                                      written by one ``AGU_ISSUE`` write.
``fakeram_256x64`` write enable of    Only the macro's pins while idle change, which the
an idle bank                          sign-off draw sets aside for kit RAMs.
====================================  =========================================================

Coverage misses the same held drain paths, a decoder branch for an input that
cannot drop in the middle of a beat, and the decoder's default state. Nothing
is excluded from coverage: no pragma in the RTL switches it off, and the
sign-off configuration lists no exclusion. The figures of 99.7% of lines
(631 of 633) and 98.7% of branches (298 of 302) count these misses:

=====================================  =============================================
Miss                                   Reason
=====================================  =============================================
``pc_drain_reader``, lines 126 and     The held-word select of the request
127 (``waiting`` true)                 addresses, the held path of the first
                                       mutant above.
``pc_packet_decode``, line 175         The decoder takes a configuration beat in
(``head_valid`` low)                   two cycles, low word then high word, and
                                       pops it only in ``CONFIGURE_HIGH``, so the
                                       head is still valid there.
``pc_packet_decode``, lines 200 and    The decoder's ``default`` state, which no
201                                    legal state reaches.
=====================================  =============================================

4 Gate level, scan and layout
=============================

The full sign-off run on the routed layout also simulates the bench on the
synthesized and the final netlists (``gatesim``), proves both equal to the
RTL and to each other (``equiv``, ``rtl``), and judges the layout. The own
final checks flush a pattern through every scan chain of the final netlist
in Icarus (``make scan-flush``), and must reject a copy with one chain cut
(``make scan-flush-broken``); they measure the SLVT share, the utilization,
the clock insertion and skew, and hold the final database to the floorplan
(south pin order, macro places, every SE from ``scan_en``), and must reject
a copy with every cell swapped to SLVT.

The same floorplan check traces each chain from its ``scan_in`` port to its
first flop and back from its ``scan_out`` port to its last flop, through
buffers. Each of the 32 end flops must be clocked from ``clk`` through clock
buffers alone (no unit clock gate on the way), must not be a stage of the
reset tree, and must lie within 50 um of its scan pin. ``make
final-floorplan-rejects`` gives chain 0 a first flop under slot 2's clock
gate and expects the check to fail on it.

The hand-off views are checked as they are written: the LEF's pins must
equal the netlist's ports and its size the die, and each hand-off SDC must
give the flow SDC's worst and per-port slacks on the netlist and SPEF.
``make model-check`` times the ports through the Liberty models against the
flat tile at SS and FF in both modes and fails where a model is optimistic
by more than 0.5 ps. ``make model-check-rejects`` uses the SS model at FF
and must see it fail in each mode. ``make lef-check-rejects`` and ``make
sdc-check-rejects`` patch the built LEF and ``func`` SDC with the damage in
``tests/views/bad/`` and must see each check fail with its message. The results of the recorded run are
in the README and in ``runs/``. Timing through the macros rests on their
typical-only Liberty views and is an estimate.


5 Release 1.1: ECO 1
====================

The ECO's patch (``eco/eco1/``) changes the reference model, the vector
generator, the testbench and the vectors as well as the RTL, and make
applies it to a copy in ``build/eco1/src/``. The patched model raises error
flag bit 6 for every act whose rounded result clips (interface
specification, section 4), and its 92 unit tests include 22 on that rule
(``make eco1-model-test``). ``make eco1-cases`` regenerates the patched
vectors and finds them equal to the patched copies. The patched bench has
the eleven runs of release 1.0 and ``test=saturation``, twelve in all, the
most that sign-off allows. CI runs them on the patched RTL
(``make eco1-lock-bench``).

The vectors of the eleven runs differ from release 1.0's only in bit 6 of
completion packets, where loops of random or full-scale data clip. The
counts are given in the table below.

=================  ===================  ================
Run                Completion packets   With bit 6 set
=================  ===================  ================
``arith``          10                   8
``backpressure``   18                   1
``config_errors``  74                   11
``conflicts``      59                   11
``fill_config``    8                    3
``ii_sweep``       51                   14
``random``         58                   28
``reset``          11                   1
``store_drain``    8                    4
``two_loads``      11                   5
``workload``       5                    2
=================  ===================  ================

``test=saturation`` runs 3,034 cycles in labelled steps, given in the table
below.

=========================================  =========================================  =========
Step                                       Content                                    Findings
=========================================  =========================================  =========
every slot high and low                    each of the six slots clips to 32,767 and
                                           to -32,768, and a second drain at once
                                           must be clear
plain product                              -1 x -1 at restart level 0
range edges                                results of exactly 32,767 and -32,768,
                                           and the rounding edge on either side of
                                           each, with no flag
partial sum                                restart level 1, n0 = 2: the first act     E1
                                           leaves 2^30 and clips, the second brings
                                           the sum back; flag set, drained word 1
standing accumulator                       an out-of-range accumulator, then idle
                                           cycles, a loop whose slot never acts, a
                                           slot that acts only from stage 3, and a
                                           reset, each followed by a zero-word drain
                                           with no flag
last act clips                             a zero-word drain at once after a loop     E5
                                           whose last act clips, at II 1 for every
                                           slot, and at II 2 and 8, each followed by
                                           a second zero-word drain that must be
                                           clear
late loads                                 the same with late loads stalling the      E5
                                           cycles before and after the last act
other flags                                bit 6 in one packet with bits 0 and 5
reset in a loop                            reset 0 to 15, 24, 40 and 70 cycles into
                                           a clipping loop, then a drain
=========================================  =========================================  =========

A flag raised in the very cycle that a completion packet is queued cannot be
set up from the ports: a command waits for loop done, and the next command
waits for the completion packet, so no act falls in that cycle. The nearest
case is E5, where the flag is raised one cycle before the packet is queued.
Whether a late load stalls the last cycles is seen at the ports only through
the run's length (34 cycles from configuration to completion against 28
with the loads spread over four banks).

Four faults were planted by hand in a scratch copy of the patched RTL, and
each failed ``test=saturation``: one more register on the flag path (failed
in the E5 steps only), the flag without the accumulator-moved term (failed
in the standing-accumulator steps), only slot 0 ORed into the flag, and the
flag qualified with the stage 1 act instead of stage 2. No committed target
plants them.

On the patched RTL, sign-off's coverage reaches 99.7% of lines (639 of 641)
and 98.7% of branches (300 of 304), with the misses of section 3. Its
mutants of seed 1 are caught 29 of 30 over all modules and 20 of 20 in
control logic. One mutant of that draw lies in the new logic (slot 2's
overflow term stuck at 0 in the flag), and ``test=saturation`` catches it.
The survivor is release 1.0's held drain path of section 3. Seeds 2 and 3
gave 26 of 30 and 19 of 20, and 28 of 30 and 18 of 20; seed 3 drew slot 0's
flag term stuck at 0, which was caught, and no survivor of either lies in
the new logic.

The ECO's sign-off in run 015 ran the twelve runs on the patched RTL, on
the resynthesized patched netlist and on the ECO's final netlist
(``gatesim``, 24 of 24 items), proved the final netlist equal to the
resynthesized one and to the patched RTL with scan held off (``equiv``,
``rtl``), and flushed all 16 chains of the ECO's netlist in its own final
checks.


6 Release 1.2: 1.125 GHz grade
==============================

The grade's sources are release 1.1's patched RTL, model, testbench and
vectors, copied to ``build/g1125/src/``, and its ``design.json`` is
generated from the locked one and release 1.1's design patch with only the
source folder and the clock changed to 0.888 ns (block specification,
section 13.1). ``make g1125-design-check`` compares the generated file with
the patched locked one key by key and holds its run list to the locked
twelve runs. ``make g1125-design-rejects`` runs a generator patched by
``tests/g1125/bad/design_json.patch`` to drop the last run, and passes only
when the check reports that the run list differs. Both run in CI, with
``make g1125-lock-bench``, the twelve runs at 888 ps on the grade's copy
of the RTL under sign-off.

The grade's sign-off in run 017 ran the twelve runs at 888 ps on the
grade's copy of the RTL, on its synthesized netlist and on its final
netlist (``gatesim``, 24 of 24 items), proved the final netlist equal to
the synthesized one and to the RTL with scan held off (``equiv``,
``rtl``), and reached 99.7% of lines and 98.7% of branches, with the misses
of section 3. Its mutants were caught 29 of 30 over all modules and 20 of
20 in control logic, and the survivor is release 1.0's held drain path of
section 3. The grade's own final checks flushed all 16 chains of its final
netlist. No timing patch was made to the RTL, so the grade's RTL is
release 1.1's.

7 ECO 2: fill order
===================

ECO 2 (block specification, section 15) adds one step to ``test=fill_config``
on both source lines, as a patch of the model, the vector generator, the
testbench and the vectors, which make applies to the copies in
``build/eco2/src/``. The run keeps its name and place in the locked run
list. After its release 1.0 steps, 24 pairs of one-beat fill packets follow
the start of an II = 1 loop whose four ports ask bank 0 in every cycle of
its 150-cycle schedule. Each pair has one word of each packet in bank 0 and
is drained at once, and both fill regions are drained again at the end.
The run grows from 3,158 to 19,027 cycles. The steps are given in the table
below.

========================================  ============================================  =========
Step                                      Content                                       Findings
========================================  ============================================  =========
low then high gap N                       the first packet's low word and the second    F1
                                          packet's high word in bank 0, words 1984 and
                                          1985 then 103 and 104 at N = 0, eight words
                                          lower or higher for each later pair
high then low gap N                       the first packet's high word and the second   F1
                                          packet's low word in bank 0
one word low then high gap N,             one bank 0 word written by both packets; the  F1
one word high then low gap N              later value must stay
fill pairs, final drains                  drains of 200 words at 0x700 and 192 at
                                          0x060, which tell a lost word from a late
                                          one
========================================  ============================================  =========

N is 0, 1, 2, 3, 5 or 160 idle cycles between the loop start and the first
packet. The release 1.0 line runs the same records without step labels.
The generator stops if the model drains a pair out of stream order, and a
model unit test covers the same rule (``make eco2-model-test``). ``make
eco2-cases`` regenerates the vectors of both lines and finds them equal to
the patched copies.

On the unrepaired RTL of either line the run fails at its first pair:
cycle 4,033, output beat 410, where the second drain returns the new word
103 and the old contents of word 104. With ``NSLOTS`` = 10 the first failure is at cycle
4,077. Three faults planted by hand in a scratch copy of the repaired RTL
failed the run: the stale low address still selected, the newer half
winning, and grants not qualified by the win terms. No committed target
plants them. On the repaired release 1.0 line, coverage reaches 99.7% of
lines (631 of 633) and 98.7% of branches (298 of 302), and mutants of seed
1 are caught 29 of 30 and 20 of 20. The one mutant of that draw in the new
logic (``fill_high_granted``) is caught, and the survivor is the held drain
path of section 3.
