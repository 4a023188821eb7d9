.. ==========================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ==========================================================================

=====================================
Procyon-CGRA tile: design review
=====================================

1 Findings
==========

The findings against the architecture of the tile are listed in the table
below, each with its failing case, severity, fix and the test or run that
covers it. Bench runs are named by their plusarg (test=NAME), and the other
checks are described in section 2.

+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| ID    | Severity | Failing case                                   | Fix                                  | Test or run                |
+=======+==========+================================================+======================================+============================+
| R1    | high     | A fill holds bank 3 for a cycle, so load entry | A queue offers only its oldest entry | ``make model``,            |
|       |          | A waits. In the next cycle the queue offers A  | each cycle. A load port then gets at | test=conflicts (a fill     |
|       |          | and B (bank 4) together, both are granted, and | most one grant and one return a      | ahead of a unit-stride     |
|       |          | two words come back in one cycle to one return | cycle.                               | load at II = 1)            |
|       |          | register and one reorder write port. One word  |                                      |                            |
|       |          | is lost and the release waits for it forever.  |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R2    | high     | At II = 2 load port 0 issues in both phases.   | Each load is tagged with the issue   | test=two_loads,            |
|       |          | With the reorder entry chosen by iteration     | count of its port modulo 64, and the | ``make model``             |
|       |          | modulo 64, both words of an iteration land in  | release keeps a matching count.      |                            |
|       |          | one entry and the second overwrites the first  |                                      |                            |
|       |          | before its release.                            |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R3    | high     | Reset arrives while the tile is stalled. The   | Each clock gate is enabled by        | test=reset (in a stall, in |
|       |          | gated units get no clock edge, keep their      | ``advance`` or the reset of its      | mid-traffic, at 4 cycles), |
|       |          | state and wait for a word that does not come,  | unit, ``advance`` is held high in    | ``make fourstate``         |
|       |          | and the tile hangs after reset. At power-up    | reset, and the minimum reset length  |                            |
|       |          | ``advance`` is unknown.                        | of 4 cycles is derived (block        |                            |
|       |          |                                                | specification, section 3).           |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R4    | medium   | During a loop a fill beat is followed at once  | An input FIFO of at least four beats | test=fill_config           |
|       |          | by a configuration beat. The registered        | (four are built) behind a            |                            |
|       |          | ``s_axis_tready`` is still high, and the       | registered ready, and configuration  |                            |
|       |          | configuration beat is accepted with nowhere to | waits at the FIFO head until loop    |                            |
|       |          | wait. A fill beat that waits for its bank      | done.                                |                            |
|       |          | loses the next beat in the same way.           |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R5    | medium   | ``m_axis_tready`` falls while three drain      | An output FIFO, with drain reads     | test=backpressure          |
|       |          | reads are still in the bank pipeline, which    | issued only against free entries and |                            |
|       |          | does not stall. The single output register     | reads in flight counted.             |                            |
|       |          | holds one beat and the others are lost.        |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R6    | medium   | The last stores of a loop wait up to 23 cycles | Loop done needs every AGU finished   | test=store_drain           |
|       |          | in a contended queue. With the loop taken as   | and the queues, bank request         |                            |
|       |          | ended when the AGUs finish, a drain of the     | registers and store lanes empty.     |                            |
|       |          | same words or a load of the next loop          | Configuration, drain and completion  |                            |
|       |          | overtakes them.                                | wait for it.                         |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R7    | medium   | The reorder macro reads entry i and its        | The release drives ``ren_in`` from   | test=conflicts (late words |
|       |          | address moves on to i + 1. A stall then holds  | ``advance``, and the macro model     | at each edge of the        |
|       |          | the output register while the free-running     | holds ``rdata_out`` while ``ren_in`` | release)                   |
|       |          | macro reads i + 1, and iteration i receives    | is low.                              |                            |
|       |          | the word of i + 1.                             |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R8    | medium   | Each bank input needs about 55 ps of hold at   | Channels of 12 um with 0.5 um        | Routed runs 010 to 014 in  |
|       |          | FF (50 ps derated), two to three buffers a     | pin-side halos, HB cells freed for   | runs/ (channel density,    |
|       |          | pin. With HB cells barred and 2 um halos, an 8 | hold repair, and rows kept beside    | hold at FF, hold buffer    |
|       |          | um channel is 77% full before the clock tree   | the reorder macros for their hold    | count)                     |
|       |          | is built.                                      | buffers (block specification,        |                            |
|       |          |                                                | sections 7.2 and 7.3).               |                            |
|       |          |                                                | Since run 013 each macro clock       |                            |
|       |          |                                                | leaves the tree two levels above     |                            |
|       |          |                                                | the nearest leaf, ahead of the       |                            |
|       |          |                                                | flops that write the macro.          |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R9    | medium   | The outside driver ``BUFx2_ASAP7_75t_R`` is an | The driver is ``BUFx2_ASAP7_75t_L``, | ``signoff run --early`` in |
|       |          | RVT cell. The flow reads only LVT and SLVT     | in the locked limits as well.        | CI                         |
|       |          | Liberty, so ``set_driving_cell`` matches       |                                      |                            |
|       |          | nothing and the input budget is timed with an  |                                      |                            |
|       |          | ideal edge.                                    |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R10   | low      | 511 products of (-32768)(-32768), one of       | The rounding add is 41 bits wide.    | ``make model-test``,       |
|       |          | (-32768)(-32767) and one of 128 x 128 leave    |                                      | test=arith                 |
|       |          | the accumulator at 2^39 - 2^14. Adding 2^14 in |                                      |                            |
|       |          | 40 bits wraps negative, and the result         |                                      |                            |
|       |          | saturates to -32768 instead of +32767.         |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R11   | low      | Stride-8 loads put all four entries of a queue | The bound is 6k + 5 cycles for an    | ``make model`` (wait       |
|       |          | on bank 0 while the five other requesters keep | entry with k older entries, 23 at    | bound), test=conflicts     |
|       |          | it busy. The fourth entry waits 23 cycles, not | most.                                | (stride 8)                 |
|       |          | the five first stated.                         |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R12   | high     | Loop A ends and its drain starts, but a low    | A command waits until the previous   | test=store_drain           |
|       |          | ``m_axis_tready`` holds the drain. The         | drain has read its last word and     |                            |
|       |          | configure packet of loop B waits only for loop | queued its completion packet         |                            |
|       |          | done, so B starts and stores into words that   | (interface specification, section    |                            |
|       |          | the drain has not yet read.                    | 3.3).                                |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R13   | high     | The FIFO head is blocked and ``s_axis_tvalid`` | The ready register counts the beat   | test=fill_config           |
|       |          | stays high. The ready register counts only the | in the input register and a beat     |                            |
|       |          | FIFO entries. As the last entries fill, the    | accepted in the current cycle as     |                            |
|       |          | beat in the input register and the beat        | occupied (interface specification,   |                            |
|       |          | accepted in the same cycle find no free entry, | section 9).                          |                            |
|       |          | and a beat is lost.                            |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R14   | high     | The phase tables cannot hold a slot or a store | Each issue, slot and store table     | test=ii_sweep (100         |
|       |          | back until the data of its iteration has       | entry carries a stage and acts only  | iterations at II = 1)      |
|       |          | arrived. With one phase at II = 1, stores      | for the iterations of the loop, in   |                            |
|       |          | issue from the first cycle with meaningless    | intervals stage <= k < stage + N     |                            |
|       |          | data, and the store generator finishes before  | (interface specification, sections   |                            |
|       |          | the last result exists.                        | 6.1 and 6.2).                        |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| R15   | medium   | A two-level loop computes two outputs of 16    | Each slot entry has a restart level, | test=arith,                |
|       |          | taps, each tap adding 1. Nothing starts a new  | carried with the iteration, and      | ``make model-test``        |
|       |          | sum in the accumulator, and the outputs are 16 | every entry restarts at iteration 0  |                            |
|       |          | and 32 instead of 16 and 16.                   | (interface specification, section    |                            |
|       |          |                                                | 6.6).                                |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+

The findings were obtained in three independent readings of the
architecture against the block implementation specification, each aimed at
one kind of failure (normal operation, limits and mode changes, and
budgets), followed by a second reading that worked concrete cases through
the revised architecture. Each finding was shown with its failing case
before the architecture was changed. Later changes to the architecture are
reviewed in the same way and added to this table.

The tile is built with ``NSLOTS`` = 6, inside the range that the
architecture allows (Procyon-CGRA block specification, section 1.3). No
failing case or fix above depends on the slot count, and the bench runs and
model checks in the table are made on the tile as built.


1.1 ECO 1 findings
------------------

The findings against the plan of ECO 1, the saturation flag of release 1.1
(block specification, section 12), are listed in the table below. They
belong to release 1.1 alone, and release 1.0 is built and signed off as
before.

+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| ID    | Severity | Failing case                                   | Fix                                  | Test or run                |
+=======+==========+================================================+======================================+============================+
| E1    | high     | A restart-level-1 accumulation with n0 = 2:    | Every act's result counts, partial   | test=saturation (partial   |
|       |          | the first act leaves 2^30 in the accumulator   | sums included, as a sticky           | sum step), ``make          |
|       |          | (rounded 32,768, so the result clips), the     | saturation flag (interface           | eco1-model-test``          |
|       |          | second brings it back and the final result 1   | specification, section 4, with its   |                            |
|       |          | is exact. The flag reports clipping although   | reason).                             |                            |
|       |          | the drained word is exact, and the plan did    |                                      |                            |
|       |          | not say whether partial sums count.            |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| E2    | high     | The 13 new flops join the chain of the strip   | New flops are assigned to chains by  | ``make eco1-final-checks`` |
|       |          | that holds each. A slot's two new flops sit a  | count: one each to the two chains of | (scan flush of the ECO     |
|       |          | few um apart in one strip, so that chain grows | 512 and to eleven chains of 513,     | netlist, chain ends), the  |
|       |          | from 513 to 515, and the chains of 512 may     | each to the nearest such chain       | chain table in the         |
|       |          | gain none. The scan flush, which accepts 513   | (block specification, section        | integration notes          |
|       |          | or 514 flops at 8,219, fails.                  | 12.3).                               |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| E3    | high     | The ECO's LEF and Liberty are committed beside | The ECO's views are built into       | ``make signoff`` and       |
|       |          | release 1.0's under ``lef/`` and ``lib/``.     | ``build/eco1/views`` and committed   | ``make eco1-signoff`` in   |
|       |          | Release 1.0's ``rebuilt`` check then finds two | under ``eco1/lef`` and               | one checkout, both SIGNOFF |
|       |          | committed LEF files against one built, and     | ``eco1/lib``, named only by the      | PASS (runs/ record of      |
|       |          | fails.                                         | ECO configuration's ``[[rebuilt]]``  | release 1.1)               |
|       |          |                                                | entries.                             |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| E4    | medium   | The ECO repair resizes released cells and      | A resize of a released cell is       | the ECO sign-off's         |
|       |          | locks only cells whose master is unchanged, so | reverted, and every released cell is | ``frozen`` check, with its |
|       |          | a resized driver is shifted by detailed        | locked around every detailed         | figures in the run record  |
|       |          | placement, and ``[frozen]`` placement fails on | placement; any released cell that    | (run 015: 0 resized, 0     |
|       |          | a cell that no exception names.                | still moves or is resized is listed  | moved)                     |
|       |          |                                                | under ``except`` with its reason.    |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| E5    | low      | The zero-word drain right after a loop whose   | The flag path takes no extra         | test=saturation (last act  |
|       |          | last act saturates is carried by the           | register (block specification,       | clips, late loads)         |
|       |          | completion packet with no cycle to spare: the  | section 12.2).                       |                            |
|       |          | flag is set in the cycle before the push. One  |                                      |                            |
|       |          | more register on the flag path loses it to the |                                      |                            |
|       |          | next packet.                                   |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+


1.2 Speed grade findings
------------------------

The findings against the plan of the 1.125 GHz grade of release 1.2
(block specification, section 13) are listed in the table below. They
belong to the grade alone, and releases 1.0 and 1.1 are built and signed
off as before.

+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| ID    | Severity | Failing case                                   | Fix                                  | Test or run                |
+=======+==========+================================================+======================================+============================+
| G1    | high     | The grade's ``design.json`` is release 1.1's   | The grade's ``design.json`` is made  | ``make g1125-design-check``|
|       |          | with the period changed, and points at         | by make from the locked file and     | and ``make                 |
|       |          | release 1.1's sources, so a timing patch of    | release 1.1's design patch, with     | g1125-design-rejects`` (in |
|       |          | the grade is never simulated and equivalence   | only the source folder, period and   | CI); ``bench``, ``equiv``  |
|       |          | is judged against release 1.1's RTL. A run     | target changed (block specification, | and ``rtl`` of the grade's |
|       |          | list moved by hand is not locked, and a hunk   | section 13.1).                       | sign-off read              |
|       |          | could drop ``+test=saturation`` unseen.        |                                      | ``build/g1125/src`` (run   |
|       |          |                                                |                                      | 017)                       |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| G2    | high     | The grade was planned as a drop-in. Its new    | The grade is footprint-compatible    | integration notes, section |
|       |          | tree moves the mean clock arrival at the port  | only. Its timing models are its own, | 11, from the grade's       |
|       |          | registers, so a top balanced for release 1.1   | and the integration notes give its   | sign-off (run 017); model  |
|       |          | clocks them early or late, and outputs signed  | mean arrival at SS, TT and FF beside | check in both modes at     |
|       |          | off against the tile's mean arrival miss hold  | release 1.1's.                       | 888 ps                     |
|       |          | at the top.                                    |                                      |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| G3    | medium   | The floorplan rule of 46% on a larger netlist  | The grade takes release 1.0's die    | sign-off ``goals`` and     |
|       |          | gives a 230th row, a die over the outline goal | and core as fixed figures; its       | ``frozen`` (run 017);      |
|       |          | and moved south pins, and a forced outline     | floorplan check holds them and       | ``make                     |
|       |          | fails the floorplan check's 45 to 46% test.    | reports the starting utilization     | g1125-floorplan-check``    |
|       |          |                                                | (block specification, section 13.4). | and its rejects in CI      |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| G4    | medium   | The hand-off SDC writer, its check and the     | These scripts take each mode's SDC   | the grade's hand-off SDC   |
|       |          | model check read release 1.0's constraints and | and period from make variables that  | at 888 ps with the SDC     |
|       |          | 941 ps, so the top is handed a 1.0625 GHz SDC  | default to release 1.0's.            | check and its reject;      |
|       |          | and nothing times the models at 888 ps.        |                                      | model check at 888 ps;     |
|       |          |                                                |                                      | ``rebuilt`` of releases    |
|       |          |                                                |                                      | 1.0 and 1.1 (run 017)      |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+
| G5    | low      | A project script comparing the grade's LEF     | ``[frozen]`` in the grade's sign-off | the grade's sign-off       |
|       |          | with release 1.1's copies a check that         | configuration, started from release  | ``frozen`` check (run 017) |
|       |          | sign-off's ``[frozen]`` already makes.         | 1.0's pin stage, keeps ports, pins,  |                            |
|       |          |                                                | pin order and outline; no LEF        |                            |
|       |          |                                                | comparison of the project's own.     |                            |
+-------+----------+------------------------------------------------+--------------------------------------+----------------------------+


1.3 Compact tile findings
-------------------------

The findings against the plan of the compact tile of release 1.3 (block
specification, section 14) are listed in the table below. They belong to
the compact tile alone, and releases 1.0, 1.1 and 1.2 are built and signed
off as before. C3 collects three figures of the plan that were corrected.

+-------+----------+--------------------------------------------+--------------------------------------+------------------------------------+
| ID    | Severity | Failing case                               | Fix                                  | Test or run                        |
+=======+==========+============================================+======================================+====================================+
| C1    | high     | The plan put the compact centre band at    | Figures restated from the built      | Trial record (run 018): placed WNS |
|       |          | about 50 by 216 um against 58 by 247 um.   | layout. The I/O band is cut to 11.93 | and TNS at SS, density by band,    |
|       |          | Release 1.0 as built has the I/O band to   | um, and the bank band's channels and | global route overflow and          |
|       |          | 17.33 um and the bank band to 59.33 um, so | gaps take the logic that the data    | congestion map of floorplans A and |
|       |          | its centre band is 65.4 by 247.3 um        | flow puts at the banks. The first    | B; routed sign-off of the compact  |
|       |          | (15,710 um² without the reorder macros).   | run is a trial through global route  | tile (runs 019 and 020)            |
|       |          | Kept at those heights, the compact centre  | at the fixed outline, and a miss is  |                                    |
|       |          | band is 49.75 by 216 um (10,278 um²). The  | met by a new floorplan, never a      |                                    |
|       |          | whole cut falls on the centre, whose       | larger outline (block specification, |                                    |
|       |          | density rises by a factor of about 1.5,    | sections 14.3 and 14.5). Three       |                                    |
|       |          | from about 35% to about 53%, under a       | well-founded floorplans that miss    |                                    |
|       |          | placement density of 0.60, with the        | leave a pending row.                 |                                    |
|       |          | operand network at its middle.             |                                      |                                    |
+-------+----------+--------------------------------------------+--------------------------------------+------------------------------------+
| C2    | medium   | The specification fixes 46% starting       | The outline and a starting           | ``make compact-floorplan-check``   |
|       |          | utilization, and release 1.0's floorplan   | utilization of 60% are the compact   | on the placed database, and ``make |
|       |          | check holds it (45% to 46%). At 216 by 108 | tile's requirement in place of 46%,  | compact-floorplan-check-rejects``  |
|       |          | um the start is 60.0%, so that check fails | with the outline goal locked at      | (outline, pin order, utilization), |
|       |          | by 14 points, and the plan only reported   | 24,032.6 um². Its floorplan check    | both in CI                         |
|       |          | the figure, as the grade did for its 0.2   | holds the die and core to the fixed  |                                    |
|       |          | point difference.                          | figures and the start to 60% within  |                                    |
|       |          |                                            | one point (block specification,      |                                    |
|       |          |                                            | section 14.2).                       |                                    |
+-------+----------+--------------------------------------------+--------------------------------------+------------------------------------+
| C3    | low      | The plan gave the south pin pitch as 0.82  | Figures corrected (block             | pin table of the integration notes |
|       |          | um against 0.94 um. The pin script spreads | specification, section 14.4). Hold   | (section 12.2) against the compact |
|       |          | the 264 pins at 0.768 or 0.816 um on the   | buffers are counted by cause, as in  | tile's LEF; hold census of the     |
|       |          | M5 grid, and release 1.0's pitch is 0.912  | the grade (block specification,      | compact tile's sign-off (runs 019  |
|       |          | um. The plan also cited channel figures (0 | section 14.6).                       | and 020); the 45 rows of the pin   |
|       |          | and 9 hold buffers) from runs 010 and 012, |                                      | table equal the committed LEF      |
|       |          | which had 3,675 hold buffers, not the      |                                      | (run 020)                          |
|       |          | released 800 or the grade's 1,150.         |                                      |                                    |
+-------+----------+--------------------------------------------+--------------------------------------+------------------------------------+



1.4 Faults found after release
------------------------------

Two faults were found in the released tile after release 1.3 and are
listed in the table below with their failing case. Both reach every
release. ECO 2 repairs the first in the RTL and the layouts (block
specification, section 15), and the shift-mode constraints repair the
second.

+-------+----------+--------------------------------------------+--------------------------------------+------------------------------------+
| ID    | Severity | Failing case                               | Fix                                  | Test or run                        |
+=======+==========+============================================+======================================+====================================+
| F1    | high     | A loop at II = 1 keeps bank 0 busy with    | The half on the older beat takes the | test=fill_config, steps "low then  |
|       |          | all four ports. A fill of words 1984 and   | bank and the other waits, grants are | high gap N" and its three sister   |
|       |          | 1985 is followed at once by a fill of 103  | qualified by the win terms, and the  | steps (24 pairs, ECO 2's bench     |
|       |          | and 104. The low half waits for 1984 while | fill and drain row selects by their  | patch); sign-off ``equiv`` of each |
|       |          | the high half, done with 1985, asks for    | half's request (ECO 2)               | ECO 2 layout against the patched   |
|       |          | 104 in the same bank. The bank writes the  |                                      | RTL                                |
|       |          | low word, both halves are marked granted,  |                                      |                                    |
|       |          | and word 104 is never written.             |                                      |                                    |
+-------+----------+--------------------------------------------+--------------------------------------+------------------------------------+
| F2    | high     | The shift SDC held the ``scan_en`` port at | Case analysis holds the scan flops'  | ``check_setup`` in both modes at   |
|       |          | 1, which is also every clock gate's test   | SE pins, not the port. The stage     | every gate check, the hand-off SDC |
|       |          | enable. OpenSTA passes no clock edge       | check, the hand-off SDC check and    | check and the model check, each    |
|       |          | through an ICG whose SE is held at 1, so   | the model check require no           | seen to fail with the old SDC      |
|       |          | the project's own timing checks left about | unconstrained endpoint in ``shift``, | (2,778 endpoints on run 021's      |
|       |          | a third of the flop bits untimed in        | as in ``func``.                      | compact layout)                    |
|       |          | ``shift`` and did not report it.           |                                      |                                    |
+-------+----------+--------------------------------------------+--------------------------------------+------------------------------------+

2 Checks
========

The checks in the table that are not bench runs are listed below.

================================  ===================================================
Check                             Content
================================  ===================================================
``make model``                    Murphi model of the load path
``make model-test``               unit tests of the Python reference model
``make fourstate``                four-state simulation, with no unknown control
                                  output after reset
``signoff run --early``           constraints and taps of the placed design, in CI
``make eco1-model-test``          unit tests of the patched reference model
``make eco1-final-checks``        SLVT share, chain ends, scan flush and model check
                                  on the ECO's layout
``make eco1-signoff``             the ECO's full sign-off and its own final checks
``make g1125-design-check``       the grade's ``design.json`` against the locked one
``make g1125-final-checks``       SLVT share, clock insertion and spread, floorplan
                                  with the fixed outline, chain ends, scan flush,
                                  model, LEF and SDC checks on the grade's layout
``make g1125-signoff``            the grade's full sign-off and its own final checks
``make compact-design-check``     the compact tile's ``design.json`` against the
                                  locked one, in CI
``make compact-floorplan-check``  fixed outline, starting utilization of 60% within
                                  one point, macros, pins and layers on the compact
                                  tile's placed database, with its three rejects
                                  (``make compact-floorplan-check-rejects``), in CI
``make compact-final-checks``     SLVT share, clock insertion and spread (330 and
                                  110 ps at SS), floorplan with the fixed outline,
                                  chain ends, scan flush, model, LEF and SDC checks
                                  on the compact tile's layout
``make compact-signoff``          the compact tile's full sign-off and its own final
                                  checks
runs/                             records of the placed and routed runs
================================  ===================================================
