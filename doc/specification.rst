.. ==========================================================================
.. specification.rst
.. Block specification of the Procyon-CGRA tile
.. ==========================================================================

=========================================
Procyon-CGRA tile: block specification
=========================================

The Procyon-CGRA tile runs modulo-scheduled loops for the reconfigurable DSP
fabric of a 5G baseband SoC, which holds 16 identical tiles. It is one flat
ASAP7 macro with ten SRAM macros on a single clock (``clk``, 941 ps,
1.0625 GHz), built with six compute slots (section 1.3). At an initiation
interval (II) of 1 it completes one loop iteration per cycle, which is six
Q15 multiply-accumulates, two 64-bit loads and two 64-bit stores.

Ports, packets, registers, loop execution and ordering are given in the
Procyon-CGRA interface specification and are not repeated here.

Sections 1 to 11 describe release 1.0. Release 1.1 adds a saturation flag
as an ECO on its layout (section 12). Release 1.2 is a 1.125 GHz speed
grade in the same outline (section 13), and release 1.3 is the compact
tile, release 1.1's function at 941 ps in a smaller outline for the SoC's
cost-down part (section 14).


1 Design
========

1.1 Data flow
-------------

Loops and data arrive on the 128-bit input stream at the south edge. Each
beat passes an input register and the input FIFO to the packet decoder, which
writes the configuration registers over a registered configuration bus and
hands fill beats to the fill writer. The configuration registers are
distributed, and each phase table sits beside the unit that reads it.

During a loop the schedule unit steps the phase and keeps a history of the
iterations in flight. It drives four address generators (AGUs), two for
loads and two for stores. Each AGU walks a three-level affine nest and
pushes its requests in order into a queue of four entries. The request
crossbar gives each of the eight scratchpad banks one request a cycle, chosen
round-robin among six requesters: the two load ports, the two store ports,
the fill writer and the drain reader. Bank outputs pass the return crossbar
to one return register for each load port and are written into the reorder
buffer of that port, which holds each word until its scheduled cycle and
then releases it as four 16-bit lanes.

The operand network at the centre has 22 sources: the eight reorder lanes,
eight constants and the results of the six compute slots. It loads 12
operand registers, two for each slot. Slot results return to the network
and, through the store lanes, reach the two store queues, where each store
word is paired with the address from its store AGU. Results leave the tile
when a drain packet reads a scratchpad region into the output FIFO, which
sends it on the 128-bit output stream followed by a completion packet.

1.2 Units
---------

The units, their instances as built and the cell estimates of the block
implementation specification are given in the table below. The estimates
were made for eight slots, and section 1.3 sets them against trial
synthesis.

=================================  ==========================================  =========  ===============
Unit                               Modules                                     Instances  Cells (8 slots)
=================================  ==========================================  =========  ===============
Compute slots                      ``pc_slot``                                 6          21,000
Schedule and descriptor registers  ``pc_schedule``, phase tables at consumers  1          7,500
Operand network                    ``pc_operand_network``                      1          6,500
Address generators and queues      ``pc_agu``                                  4          4,500
Reorder control                    ``pc_reorder``                              2          4,000
Request and return crossbars       ``pc_request_xbar``, ``pc_return_xbar``,    1 each     4,000
                                   ``pc_store_lanes``
Stream interface                   ``pc_packet_decode``, ``pc_stream_out``,    1 each     1,500
                                   input and output FIFOs
Scratchpad banks                   ``pc_bank``                                 8          macros
Total                                                                                     49,000
=================================  ==========================================  =========  ===============

Clock tree buffers, hold buffers and well taps are placed in addition to
these cells. The macros and clock gates sit behind wrappers:
``pc_sram_256x64`` around ``fakeram_256x64``, ``pc_regfile_64x64`` around
``fakeregfile_64x64`` and ``pc_clock_gate`` around ``ICGx2_ASAP7_75t_L``.
The tile has one clock and a synchronous reset, and contains no
synchronizer.

1.3 Slot count
--------------

The parameter ``NSLOTS`` sets the number of compute slots, and the RTL
accepts 6 to 10. The block implementation specification plans eight slots
and allows 6 to 10 after trial synthesis, with the throughput scaling with
the slot count. Its target is the count whose placed size lies nearest to
50,000 cells. The figures of trial synthesis are given in the table below.
The placed sizes at six and eight slots were measured (runs 007 and 005),
and the size at ten slots is an estimate.

==========  ============  =======  ========  ======================  ===========
``NSLOTS``  Placed cells  Sources  Operands  MACs a cycle at II = 1  Clock gates
==========  ============  =======  ========  ======================  ===========
6           62,349        22       12        6                       15
8           68,400        24       16        8                       17
10          80,000        26       20        10                      19
==========  ============  =======  ========  ======================  ===========

The tile is built with ``NSLOTS`` = 6, which is the smallest count allowed
and the nearest to 50,000 cells. The placed size at eight slots is 40%
above the specification's estimate of 49,000 cells, which was made for that
count. The operand network shrinks with the slots, from 384 select inputs at
eight slots to 264 at six, since it has ``(16 + NSLOTS) * 2 * NSLOTS`` of
them. The eight reorder lanes and the eight constants stay fixed. An II = 1
loop does six multiply-accumulates an iteration, and the throughput goal of
one iteration per cycle at II = 1 is unchanged.


2 Clocking and modes
====================

2.1 Modes
---------

The tile has one clock, ``clk``, and the two modes listed below. Each
mode's SDC sets it by case analysis.

=========  ===========  ====================================  ===========================
Mode       clk period   Held by case analysis                 Use
=========  ===========  ====================================  ===========================
``func``   941 ps       port ``scan_en`` at 0                 functional operation
``shift``  4.0 ns       ``SE`` of every scan flop at 1        scan shift over 16 chains
=========  ===========  ====================================  ===========================

Scan replaces the flip-flops with ``SDFHx*`` cells. These cells have only a
QN output, and the chains therefore invert. The flip-flops are stitched
after placement, in placement order, into 16 chains balanced to within one
flip-flop. In ``shift`` mode ``scan_en`` also opens the clock gates through
their test enable (``SE``). Flip-flops are LVT. Logic is LVT, with SLVT on
critical paths up to 32% of the cells.

The ``shift`` SDC leaves the port ``scan_en`` free. OpenSTA passes no clock
edge through an ``ICGx2_ASAP7_75t_L`` whose ``SE`` is held at 1, so a
constant on the port would leave the registers behind the 15 gates without
a clock (2,778 unconstrained endpoints on the compact tile's routed
layout of run 021). With the scan flops' own ``SE`` pins held instead,
every register is timed in ``shift``, and ``scan_en`` is timed from the port to the gates'
test enables with the ``shift`` input budget. The stage checks, the
hand-off SDC check and the model check must find no unconstrained endpoint
in either mode. The synthesized netlist has no scan flops yet, so there
the ``shift`` SDC holds nothing and times every register on its D input.

No stage of the flow reads the ``shift`` SDC, so the layouts do not depend
on it.

2.2 Clock gates and advance
---------------------------

The schedule-driven units stop together in a stall. They are the AGUs, the
schedule unit, the release side of both reorder buffers, the operand
network, the slots and the store lanes. Each instance of these has a
clock gate, ``9 + NSLOTS`` in all and 15 as built, whose enable is
``advance`` or the reset of the unit and whose test enable is ``scan_en``.
The bank pipeline, both crossbars, the reorder write side, the fill writer,
the drain reader and the stream logic run on the free clock and do not
stall. The configuration tables are also on the free clock, because they
are written only while no loop runs.

``advance`` is a register, computed in the cycle before the one it controls
(section 5.2) and held high during reset. It fans out over about 230 um to
the 15 gate enables and the two reorder read enables.

The clock of the reorder macros is not gated. The release drives the macro read
enable (``ren_in``) from ``advance``, and the macro holds ``rdata_out``
while ``ren_in`` is low. The word being released therefore survives a stall
between the macro read and the reorder output register.

2.3 Clock tree
--------------

The ten macros take ``clk`` from the same tree as the registers, with no
separate macro tree. Each macro path is a single cycle to or from a register
placed next to the macro: bank request register to SRAM, SRAM to return
register, return register to reorder write, and reorder read to reorder
output register. On a common tree, clock tree synthesis balances each macro
clock pin against these registers. A separate macro tree would add the
difference of two insertion delays to these paths, which include the SRAM
output path with the least setup margin (section 9) and macro inputs that
already need 55 ps of hold.


3 Reset
=======

``rst_n`` is synchronous and active low. Its effect at the ports and on the
registers is given in the interface specification, section 8. In short, it
ends any loop, drain or packet, empties both FIFOs, clears the registers,
the error flags and the loop count, and leaves the scratchpad unchanged.
Datapath registers (operand values, products, accumulators, results, store
data and stream data) have no reset.

``rst_n`` is registered at the pin and fans out through two further levels
of registers, one for each region of the floorplan and one for each unit.
The unit register asserts two edges after the pin register, and the unit
takes the reset at the next edge, for as many cycles as ``rst_n`` was low.
The registers of ``s_axis_tready`` and ``m_axis_tvalid`` are held in reset
by all three levels of the tree, from the pin register on. Both are low from
the second cycle after ``rst_n`` is first sampled low until the units leave
reset.

The minimum reset length of 4 cycles follows from the steps in the table
below, counted in edges from the first edge at which ``rst_n`` is sampled
low.

====  ==================  =====================================================
Edge  Step                State after the edge
====  ==================  =====================================================
1     pin register        reset captured at the pin
2     region registers    reset in each region, ``s_axis_tready`` and
                          ``m_axis_tvalid`` low
3     unit registers      reset asserted at every unit, clock gate enables
                          high through their reset term
4     ``advance``         ``advance`` high, control registers clear
4     clock gate latch    gated registers clear on the edge that the gate
                          passes
4     bank pipeline       request queues and bank request registers empty,
                          no valid access in flight
====  ==================  =====================================================

The units take the reset one edge after the tree delivers it, and the last
three steps complete in that edge. The latch of each clock gate takes its
enable in the low phase before edge 4, so a gated unit is reset even when
the reset arrives in a stall, with ``advance`` low. ``advance`` is forced
high at edge 4 and keeps the gates open when the reset term falls. The gated
units therefore start with the rest of the tile. A request granted at edge
3, the last edge before the units see the reset, is captured by its macro at
edge 4. Its valid bit is cleared at the same edge, and its return is
dropped. ``rst_n`` must stay low until the units have taken the reset, so
that the whole tile is in its reset state before the pin releases it. This
takes 4 cycles. A reset tree of another depth changes this figure.

Because the macros have no reset, a store or fill write that a macro
captures at edge 4 is completed. What a word that an interrupted loop or
fill was writing then holds is given in the interface specification,
section 8.
After ``rst_n`` is sampled high, the units leave reset three edges later,
and ``s_axis_tready`` rises within the 8 cycles that the interface
specification allows.


4 Load path
===========

4.1 Pipeline
------------

A load passes the registers below. Edge 0 ends the issue cycle ``t`` and
loads the address into the AGU address register, and edge ``n`` ends cycle
``t + n``.

====  ============================================  ===========================
Edge  Register                                      Placed at
====  ============================================  ===========================
0     AGU address                                   AGU, north of the bank row
1     bank request, after grant and 6:1 select      bank channel
2     SRAM address capture                          bank macro
3     return data, after 8:1 return select          beside the reorder macro
4     reorder write, entry selected by the tag      reorder macro
5     none (reorder slack)
6     reorder read (release)                        reorder macro
7     reorder output, sources ``4q`` to ``4q + 3``  beside the network
8     operand register                              beside the network
====  ============================================  ===========================

The schedule fixes the load latency at 8 cycles from issue to operand
register. The pipeline takes seven register stages and leaves one cycle of
slack between the reorder write and the release. A word written at edge 4
can be read from edge 5 on, and the release reads at edge 6. A return that
is one cycle late and written at edge 5 therefore still meets its release. The
reorder output holds the word from edge 7, which makes it the source of the
port in cycle ``t + 8`` as the interface specification, section 6.4,
requires.

A load that loses one grant uses the slack. Its port then runs one cycle
late, because later entries queue behind it, until a stall or a gap in the
issue lets the queue catch up. A word that is not written by the cycle
before its release stalls the tile.

4.2 Tags and reorder entries
----------------------------

Each load carries the issue count of its port modulo 64 as a 6-bit tag,
which selects its reorder entry. The release keeps a matching count and
reads the entry of that count, because a port releases in issue order and
may issue more than once in an interval. Each entry has a valid bit, set by
the write and cleared by the release. A port issues at most once in
a schedule cycle, its loads are read six edges after issue, and no load
issues during a stall. At most seven loads of a port are therefore between
issue and release, and the 64 entries of the macro leave ample room.


5 Schedule and compute
======================

5.1 Schedule
------------

The schedule unit (``pc_schedule``) holds the phase counter, the iteration
counters and the stage history, and all of them move only in cycles where
``advance`` is high. The phase counts from 0 to II - 1, and the interval
advances when the phase returns to 0. At the start of each interval the
stage history, a set of 16-bit shift registers, shifts by one stage. While
iterations remain, a new iteration enters at stage 0 with its restart flags
(``i0 = 0``, ``i0 = i1 = 0`` and ``i = 0``). Bit ``s`` of the history thus
describes iteration ``k - s``, and an entry of stage ``s`` acts when that
bit is set (interface specification, section 6.2). The history has 16
stages because SC is at most 16.

The unit also provides the phase and history of the next schedule cycle.
Each table (issue flags, slot operations, operand selects and store selects)
is read one cycle ahead with these and registered at its consumer on the
gated clock. No table lookup is therefore in series with the logic that uses
it.

A loop starts when a configure packet with start set ends, and its schedule
runs for ``(N + SC - 1) * II`` schedule cycles. The loop is done when the
schedule has ended and the four request queues, the bank request registers,
the return registers and the store data registers are empty. Commands wait
for loop done as the interface specification, section 3.3, states.

5.2 Stall rule
--------------

``advance`` for the next cycle is low when either of the following holds in
the current cycle:

* a release is due in the next cycle whose word is neither valid in the
  reorder buffer nor held in the return register of its port,
* an issue is due in the next cycle into a request queue with no free entry.

A stall holds the schedule-driven registers. The request queues, the banks,
the return registers and the reorder write side go on, so that late words
arrive and full queues drain. Stalls change no result.

5.3 Operand network
-------------------

The operand selects are read from ``OPERAND_SEL`` one cycle ahead and held
at the network as one-hot registers, 22 bits for each of the 12 operands.
The network path is therefore a source register, a one-hot AND-OR select and
an operand register, in one cycle and with no timing exception.

5.4 Compute slot
----------------

The entry of schedule cycle ``u`` is read from ``SLOT_OP`` in cycle
``u - 1``. The lookup and the three stages of the slot that follow it are given
below. All of them run on the gated clock of the slot.

=====  ======  ============================================  =====================
Stage  Ends    Work                                          Register
=====  ======  ============================================  =====================
0      u - 1   table lookup with the next phase and history  act, restart
1      u       radix-4 Booth partial products, compressed    product sum and carry
               to carry-save
2      u + 1   3:2 with the accumulator, 40-bit              accumulator
               carry-propagate add (product alone on
               restart)
3      u + 2   add 2^14 in 41 bits, shift right 15,          result (source
               saturate to 16 bits                           ``16 + s``)
=====  ======  ============================================  =====================

The result is a source from cycle ``u + 3``. An operand register can take it
at the end of that cycle, four cycles after the operands of the producing
operation were loaded. The 40-bit accumulator holds the sum of 511
full-scale products (2^30 each) without wrapping. The rounding add is one
bit wider because the accumulator can lie within 2^14 of its positive limit.

5.5 Store lanes
---------------

``pc_store_lanes`` loads the data register of each store port at the end
of the issue cycle, with lane ``l`` taken from the slot that ``STORE_SEL``
names, or zero for 15. The store AGU loads its address register at the same
edge, and the two enter the request queue of the port as one entry.


6 Memories
==========

The tile contains the ten macros of the ASAP7 platform listed below.

=================  =====================  =====  =============  ===========  ===============  ===========
Use                Macro                  Count  Size (um)      Area (um²)   Ports            Clk to out
=================  =====================  =====  =============  ===========  ===============  ===========
Scratchpad bank    ``fakeram_256x64``     8      16.72 x 42.00  702.24 each  1RW, no mask     218 ps
Reorder buffer     ``fakeregfile_64x64``  2      8.36 x 28.00   234.08 each  1R1W, bit mask   218 ps
Total                                     10                    6,086
=================  =====================  =====  =============  ===========  ===============  ===========

Both macros have a single typical Liberty view. Sign-off therefore derates
them by 10%, which turns the clock to output into 240 ps at SS and the
50 ps setup and hold of their inputs into 55 ps. Timing through the macros
is an estimate. All signal pins are on the left edge on M4, and M1 to M4 are
blocked over the macros.

Bank ``b`` holds the words whose address bits [2:0] equal ``b``, at the row
given by bits [10:3]. Each access is a full 64-bit word. The kit model of
``fakeram_256x64`` ORs a write into the old word, and the kit model of
``fakeregfile_64x64`` has other ports than its LEF. The project simulates
both macros with models of its own. In ``fakeregfile_64x64`` a read at the
edge of a write to the same entry returns the old word, and ``rdata_out``
holds while ``ren_in`` is low.


7 Floorplan
===========

7.1 Outline
-----------

The core is a 2:1 rectangle with its long edge on the south, facing the
fabric router. Its size follows from the starting utilization of 46%::

    A = (A_cells + 6,086 um²) / 0.46
    W = sqrt(2 * A)
    H = W / 2

Here ``A_cells`` is the cell area of the synthesized netlist after scan
replacement: each flop is counted at the size of its scan twin, which
replaces it before placement. The height is rounded up to a whole number of
row pairs (0.54 um), so that both core edges end on the same rail, and the
width is twice the height. The die adds a margin of 1.08 um on every side.

The outline is fixed at RTL freeze from the frozen netlist (NSLOTS = 6).
The planned column rests on the estimate of about 6,000 um² of cells; the
frozen column is the floorplan stage's own record of the synthesized
netlist (``reports/2_1_floorplan.area``).

=====================================  ==================  ==================
Quantity                               Planned             Frozen
=====================================  ==================  ==================
Cell area after scan replacement       6,000 um²           7,899.0 um²
Macro area                             6,086 um²           6,086.1 um²
A = (cells + macros) / 0.46            26,270 um²          30,402.4 um²
Height sqrt(A / 2), rounded up         115 um              123.66 um (229 rows)
Width, twice the height                229 um              247.32 um
Core area                              26,270 um²          30,583.6 um²
Starting utilization                   46%                 45.7%
Die, core plus 1.08 um a side          \-                  249.48 x 125.82 um
Die area (``die_area_um2``)            \-                  31,389.6 um²
Macro share of the core                23%                 19.9%
=====================================  ==================  ==================

7.2 Bands
---------

The core is divided into three bands, listed below from south to north.

=======  ===========  ==========================================================
Band     Height (um)  Contents
=======  ===========  ==========================================================
I/O      15           stream input and output registers under their pins,
                      packet decoder and output packer at the centre
Banks    42           eight banks in four pairs spaced evenly along the band,
                      each pair around a 12 um channel that holds the bank
                      request registers, grant logic and hold buffers
Centre   58           operand network at the centre, one reorder macro on each
                      side of it, three slots on each side,
                      AGUs between the network and the bank row, schedule
                      registers along the north edge
=======  ===========  ==========================================================

Fill data and bank returns share the bank channels. Fill data routes on M5
and M7 over the banks, and returns leave the channels northward. Rows
between each reorder macro and the network are kept free for its hold
buffers.

7.3 Bank channels
-----------------

The channel width is set by its contents, and above all by the hold buffers
of the macro inputs. Each bank has 74 inputs (``ce_in``, ``we_in``, eight
address and 64 data pins), and each needs 55 ps of hold at FF, which takes
two to three HB cells a pin. The contents of one channel, serving two banks,
are estimated below from the cell sizes of the kit.

==================================================  =====  ===========
Contents                                            Cells  Area (um²)
==================================================  =====  ===========
Bank request registers, about 80 scan flops a bank  160    58
Grant, row select and 3:1 data select               216    34
Hold buffers, 148 inputs at 2.5 HB cells each       370    22
Total                                               746    114
==================================================  =====  ===========

A 12 um channel with a 0.5 um halo on each pin side leaves 11 um by 42 um
(462 um²), which puts the channel at 25% density. If hold repair falls back
to plain buffers, which need about five a pin, the hold buffers grow to
54 um² and the density to 32%. The remaining room is kept for the clock tree
of the 160 registers and for the pin access of 276 macro pins. An 8 um
channel with 2 um halos would leave 168 um² and be 68% to 87% full before
the clock tree is built.

7.4 Macro orientation
---------------------

The macro pins face the logic that they connect to. Orientations are given
in the table below.

====================================  =========  ===========  ================
Macro                                 Instances  Orientation  Pins face
====================================  =========  ===========  ================
West bank of each pair                4          MY           east, channel
East bank of each pair                4          R0           west, channel
Reorder macro west of the network     1          MY           east, network
Reorder macro east of the network     1          R0           west, network
====================================  =========  ===========  ================

Each macro has a halo of 0.5 um on its pin side.

7.5 Pins
--------

Both streams sit on the south edge in the order of the router, with their
input and output byte lanes alternating from the west corner. Bit 0 of each
lane is at its west end. The groups are listed below from west to east, with
``b`` the byte lane.

============  ==========================================================
Groups        Pins
============  ==========================================================
1 to 16       ``s_axis_tdata[8b+7:8b]``, then ``m_axis_tdata[8b+7:8b]``,
              for ``b`` = 0 to 7
17            ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
              ``s_axis_tdest``, ``m_axis_tvalid``, ``m_axis_tready``,
              ``m_axis_tlast``, ``m_axis_tdest``
18 to 33      ``s_axis_tdata[8b+7:8b]``, then ``m_axis_tdata[8b+7:8b]``,
              for ``b`` = 8 to 15
============  ==========================================================

The south edge thus carries 264 pins. ``clk`` sits at the centre of the
north edge, with ``rst_n``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]`` beside it on the same edge.


8 Power grid and IR drop
========================

The grid uses the layers below.

=========  ==================================================================
Layer      Use
=========  ==================================================================
M1, M2     standard cell rails
M5, M6     straps, with M5 straps also over the M4 supply pins of each macro
M7         via stacks and short straps only, where the grid needs them
M8, M9     mesh carrying the VDD and VSS pins of the block
=========  ==================================================================

Because signals route on M1 to M7, M7 carries only as much supply metal as
the vias need. The static drop must stay within 3% of the supply on each
rail. It is judged at the typical corner (0.70 V), which makes the limit 21
mV on VDD and 21 mV on VSS. The macro load, with all macros active in each
cycle, is given in the table below.

================  =====  ==================  ================
Macro             Count  Power (mW)          Current (mA)
================  =====  ==================  ================
Scratchpad bank   8      4.0 each, 32 total  45.7
Reorder buffer    2      2.0 each, 4 total   5.7
Total             10     36                  51.4
================  =====  ==================  ================

Nearly 90% of the macro current is drawn in the bank band, next to the I/O
band. The power of the standard cells is taken from the activity of the
sustained workload run (test=workload) and is not estimated here.


9 Timing budget
===============

At SS (0.63 V, 100 C) with 5% OCV, a cycle between two LVT flip-flops
leaves about 750 ps of logic and wire, as derived below.

=========================================================  ========
Item                                                       ps
=========================================================  ========
Period                                                     941
Clock to output of the launching flip-flop                 -80
Setup of the capturing flip-flop                           -35
Setup uncertainty                                          -28
OCV, 5% of the data path and the unshared clock path       -48
Logic and wire                                             750
=========================================================  ========

The main single-cycle paths and their budgets are listed below. The SRAM
path starts with 240 ps of derated macro clock to output instead of a
flip-flop. The ``advance`` path ends at clock gates, which sit ahead of
their flip-flops in the clock tree and so receive the clock earlier.

===================================  ================================  =========  ==========
Path                                 Logic                             Wire (um)  Budget (ps)
===================================  ================================  =========  ==========
AGU address to bank request          bank decode, grant, 6:1 select    120        750
SRAM output to return register       8:1 return select                 120        600
Network source to operand register   one-hot 22:1 AND-OR               120        750
``advance`` to clock gate enables    buffer tree to 15 gates           230        650
Stream pin to input register         none                              15         500
Output register to stream pin        none                              15         400
===================================  ================================  =========  ==========

The port budgets are set by the fabric router. In ``func`` the inputs
arrive 375 ps and the outputs are required 425 ps after the mean clock
arrival at the port registers, with ``BUFx2_ASAP7_75t_L`` as the outside
driver and 8 fF as the outside load. In ``shift`` each port has 1.6 ns. The
hold uncertainty is 8 ps in both modes, and hold is checked at FF as well as
SS. The operand network is the critical structure of the tile. Its 22
sources come from the reorder macros and slots on both sides of the centre,
and the selects are held to one cycle with no timing exception.


10 Sizes and margins
====================

10.1 Queue wait
---------------

A bank serves six requesters round-robin. A waiting requester is therefore
granted after at most five cycles of waiting. A queue offers only its oldest
entry. An entry with ``k`` older entries therefore waits for each of them to
be granted, at most six cycles each, and then for its own grant::

    wait <= 6k + 5 cycles

For the last entry of a full queue (``k`` = 3) the bound is 23 cycles.

10.2 Ordering bound
-------------------

A request issued at edge 0 reaches its macro at edge 2 when it waits for no
grant, and at edge 25 after the longest wait of 23 cycles. Two accesses to
one word issued at schedule cycles ``tA < tB`` are therefore performed in
issue order when ``tB + 2 > tA + 25``, that is when they are 24 or more
schedule cycles apart. Stalls add clock cycles between issues and only
widen the gap. This is the bound of the interface specification, section 7.

10.3 Input FIFO
---------------

``s_axis_tready`` is a register and acts one cycle after the state that
sets it. When it is set at the end of cycle ``c``, up to three beats can
still need an entry: the beat in the input register, a beat accepted at the
end of cycle ``c`` and a beat accepted at the end of cycle ``c + 1``. The
register is therefore set only when::

    free entries >= 1 + r + a

Here ``r`` is 1 while the input register holds a beat, and ``a`` is 1 when a
beat is accepted in cycle ``c``. An entry freed in cycle ``c`` is not
counted. In a continuous stream ``r`` and ``a`` are both 1, so at least four
entries are needed to keep ``s_axis_tready`` high while the head moves on
in each cycle. The FIFO holds four beats.

10.4 Output FIFO credits
------------------------

Because the bank pipeline does not stall, a drain read must hold its place
in the output FIFO from the moment it is issued. The drain reader issues the
two reads of a beat together and reserves one FIFO entry for the beat at
that time. The entry is released when the beat leaves the FIFO. Reads are
issued only while fewer than eight entries are reserved, and the completion
packet reserves its entry in the same way. A reservation lasts about seven
cycles, from issue through the bank pipeline and the FIFO to the output
register. Eight entries thus let a drain run at one beat a cycle while
``m_axis_tready`` stays high.


11 Exclusions
=============

The tile does not provide the following.

* A cache, coherence or address translation. The scratchpad is addressed by
  word.
* Read-back of registers or an interrupt. The completion packet is the only
  status.
* Ordering of a load and a store to one word less than 24 schedule cycles
  apart, or of a fill and a loop access to one word. The schedule must
  separate them.
* Byte or lane write masks. A scratchpad write is always a full 64-bit word.
* Data-dependent control. Loops are counted nests of up to three levels with
  affine addresses, and there are no branches or predicates.
* Arithmetic other than the Q15 multiply-accumulate of the slots.
* Error detection or correction on the macros.
* A second clock or an asynchronous reset. Both streams and ``rst_n`` must
  be synchronous to ``clk``.


12 ECO 1: saturation flag
=========================

Release 1.1 adds error flag bit 6 of the completion packet, a slot result
saturated since the previous completion packet (Procyon-CGRA interface
specification, section 4). It is made as a functional ECO on release 1.0's
final layout. Release 1.0's RTL, scripts and constraints are unchanged and
still build release 1.0, and every change of the ECO is a patch in
``eco/eco1/`` that make applies to a copy of the sources in the build
folder. Sections 1 to 11 describe release 1.0, and hold for release 1.1
except as stated here.

12.1 Logic
----------

Each slot gets two registers on its gated clock, both cleared by the slot's
reset. They are given in the table below.

=====================  ===========================================================
Register               Content
=====================  ===========================================================
``accumulator_moved``  the stage 2 act of the previous cycle (``product_act``
                       delayed by one cycle): the accumulator moved at the last
                       edge
``saturated``          ``accumulator_moved`` and the stage 3 overflow term: the
                       result register now holds a clipped act result
=====================  ===========================================================

The six ``saturated`` outputs are ORed at the packet decoder into the raised
term of bit 6, which joins the other error flags in ``error_flags[6]``.
Because ``accumulator_moved`` is low whenever the accumulator stands still,
a result that reloads between acts, between loops and after reset never
raises the flag. The output FIFO's bit 22 of each entry takes
``error_flags[6]`` with the completion packet, and the constant that
release 1.0 held there is removed. The ECO adds 13 registers: two in each
slot and ``error_flags[6]``.

12.2 Flag path
--------------

The flag path is one cycle with no timing exception: the slot's
``saturated`` register, a wire of up to about 200 um to the packet decoder,
a 6-input OR, and ``error_flags[6]``. It takes no extra register, because a
loop whose last act saturates, followed at once by a drain of zero words,
raises the flag in the cycle before that drain's completion packet is
queued. One more register would move the flag to the next packet.

12.3 Scan
---------

The 13 new registers become scan flops in ``shift`` mode like the others.
They are assigned to chains by count, so that all 16 chains stay within one
flop of each other: one each to the two chains of 512 flops, and one each
to 11 of the 14 chains of 513, each flop to the nearest such chain with the
total distance kept least. A new flop is stitched between two inner links
of its chain, never at either end, so that every chain still starts and
ends on a free-running flop near its pins (section 2.1). The 8,219 flops
then form five chains of 513 and eleven of 514. The chain table is given in
the integration notes.

12.4 Method
-----------

The patched RTL is synthesized with release 1.0's settings. Every register,
macro input and output port of the new netlist is compared with release
1.0's synthesized netlist by simulating both with the same random values on
each register output, macro output and input port of the same name. The
registers whose next state differs (the 13 new ones and the eight bit-22
FIFO registers) have their fan-in cones copied into the final database:
registers keep their names, and gates and nets get new names. Gates that
then drive nothing are removed. The new cells are legalized with every
released cell locked, and only the nets whose pins changed are rerouted.
Timing is repaired on the extracted layout as in release 1.0. A resize of a
released cell is reverted, and every released cell is locked while the new
cells are legalized, so that no released cell moves or changes its master.
Fill and the GDS follow. Each step is a stage that saves its database in
``build/eco1/``. Where the router leaves a released pin without an access
point (DRT-1231), the stage records that pin's net and make runs the stage
again from its start with the net rerouted as well. The simulation only
selects the cones to copy: the equivalence of the final netlist with the
patched RTL is proved by sign-off.


13 Speed grade 1.125 GHz
========================

Release 1.2 is the tile for the SoC's faster part, which runs the fabric at
1.125 GHz, one step up its 62.5 MHz clock grid. The ``func`` period is
888 ps (1.125 GHz rounded down to the picosecond, as 941 ps is for
1.0625 GHz). The grade has release 1.1's function, saturation flag
included, and is built again from the RTL: synthesis, floorplan, placement,
clock tree, routing and the routed ECO stages. It keeps release 1.1's
outline, pins, pin order and macro placement, so it fits the same place in
the top, but its timing models and clock arrival are its own. Sections 1 to
12 hold for the grade except as stated here. Releases 1.0 and 1.1 are built
and signed off as before.

13.1 Sources and constraints
----------------------------

The grade's sources are release 1.1's patched RTL, model, testbench and
vectors, copied into ``build/g1125/src/``. Its ``design.json`` is made by
make from the locked ``design.json`` and release 1.1's design patch, with
only the source folder and the clock's period and target changed to
0.888 ns, so its run list is the locked one (twelve runs). A check compares
the generated file with the patched locked one key by key, and a generator
patched to drop a run is seen to fail it. The grade's ``func`` constraints
are release 1.0's with the clock period alone changed, made by make with a
check that exactly one line differs. The ``shift`` constraints are release
1.0's.

No timing change was made to the RTL: the grade is release 1.1's RTL
synthesized at 888 ps.

13.2 Timing budget
------------------

At 888 ps, the budget of section 9 leaves about 700 ps of logic and wire
between two LVT flip-flops at SS, as derived below.

=========================================================  ========  ========
Item                                                       941 ps    888 ps
=========================================================  ========  ========
Period                                                     941       888
Clock to output of the launching flip-flop                 -80       -80
Setup of the capturing flip-flop                           -35       -35
Setup uncertainty                                          -28       -28
OCV, 5% of the data path and the unshared clock path       -48       -45
Logic and wire                                             750       700
=========================================================  ========  ========

The port budgets are the fabric router's own delays and stay 375 ps in and
425 ps out, so each port path keeps 53 ps less than at 941 ps. The SRAM
output path keeps about 550 ps and the ``advance`` path to the clock gate
enables about 600 ps. The paths of section 9 take these budgets less 53 ps.

13.3 Clock tree
---------------

The tree is designed from the floorplan rather than left to the tree
builder's single H-tree, which in release 1.0 put the unit clock gates on
its leaves and clocked the gated registers 40 to 65 ps after the
free-running ones. Its levels are given below.

=============  ======================================================================
Level          Content
=============  ======================================================================
Pin buffer     ``clkbuf_pin`` (``BUFx24``) under the clock pin at the centre of the
               north edge, so that the outside driver sees a short wire
Trunk          one wire from the pin buffer to the centre of the register area
               (the mean place of all registers), about 60 um
Branches       one ``BUFx24`` at that centre for each band: the west and east
               halves of the bank band (south edge to the top of the banks), the
               centre band (to the top of the reorder macros) and the north band
Band trees     an H-tree for each band from the tree builder, with its root buffer
               at the centre of the band's registers and leaf clusters of at most
               16 registers within 40 um
Gate branches  ``clkbuf_gates`` (``BUFx24``) beside the pin buffer drives the 15
               unit clock gates, each behind a chain of ``BUFx4`` delay buffers
Macros         each macro clock pin behind a ``BUFx12`` of its own, two levels
               above its nearest leaf (section 2.3)
=============  ======================================================================

The bank band is split in two because it is the widest band and holds the
most registers, so a single tree there was one level deeper than the
others. The trees of the bands still differ in depth, so a band whose
registers come more than 12 ps ahead of the latest band gets ``BUFx4``
delay buffers in front of its root buffer, one at a time. Each gate gets
delay buffers in front of its clock pin until its registers come within
10 ps of the mean arrival of the free-running registers. The gate's own
delay (the gate and its tree, from its clock pin) is measured on the tree
as built.

Every register's clock path shares the pin buffer and the trunk, and the
timing engine credits that shared part through clock reconvergence
pessimism removal. The OCV derates (5% late on the launching clock, 5%
early on the capturing clock) act on the rest, so a path between two
branches pays 10% of the insertion below the trunk, and any skew between
its two registers in full. The targets at SS follow from that.

- Register spread at most 100 ps. The spread runs from the earliest
  register's early (0.95) arrival to the latest register's late (1.05)
  arrival, so it bounds the skew that any path between two registers can
  lose, OCV included. Release 1.0's was 123 ps, and its worst path lost
  50 ps between a late launching register and an early capturing one. The
  grade must find about 10 ps beyond release 1.1's worst path (section
  13.2), and 10 ps more as a margin, so the bound comes down by 20 ps.
- Maximum register insertion at most 340 ps, from release 1.0's 355 ps.
  The unshared part below the branches then stays near release 1.0's
  220 ps, so the OCV charge on a path between branches (10% of it) does
  not grow while the spread falls.

The project's clock script measures both on the final layout
(``make g1125-final-checks``), and the results are given in section 13.5.

Hold buffers are counted by cause, as in release 1.0: before the tree's
repair, ``4_1_tree.hold_census`` counts the failing ``SI`` pins, flop
``D`` pins and macro inputs at FF, and ``4_1_cts.hold`` counts the HB
cells by the pin that each one drives.

13.4 Outline
------------

The outline is release 1.0's, taken as fixed figures (die 249.48 x
125.82 um, core 247.32 x 123.66 um with 1.08 um margins), not derived again
from the grade's netlist with the rule of section 7.1. A new derivation
could round to a 230th row and move every south pin. The grade's
floorplan check holds the die and core to these figures and reports the
starting utilization instead of holding it to 46%.

=====================================  ==================  ==================
Quantity                               Release 1.0         Grade
=====================================  ==================  ==================
Cell area after scan replacement       7,899.0 um²         7,916.0 um²
Macro area                             6,086.1 um²         6,086.1 um²
Core                                   247.32 x 123.66 um  247.32 x 123.66 um
Starting utilization                   45.7%               45.8%
=====================================  ==================  ==================

The grade's netlist is 17 um² larger than release 1.0's, so the rule of
section 7.1 would still give 229 rows, and the fixed outline sits 0.2
points below the 46% of the specification.

13.5 Results
------------

The grade's clock tree on its final layout, as the project's clock script
measures it (``make g1125-final-checks``, run 017), is given below beside
release 1.0's final layout (run 014). Insertion runs from the earliest
register's early arrival to the latest register's late arrival.

=======================================  =============  =============  =========
Figure at SS                             Release 1.0    Grade          Target
=======================================  =============  =============  =========
Earliest register insertion              231.6 ps       204.8 ps       \-
Latest register insertion                354.7 ps       304.5 ps       340 ps
Register spread                          123.1 ps       99.7 ps        100 ps
Macro clock pins                         199.2 to       196.9 to       \-
                                         267.4 ps       262.1 ps
Hold buffers                             800            1,150          \-
=======================================  =============  =============  =========

The spread meets its target by 0.3 ps, so a later change to the tree must
measure it again. The gated groups and the bands come out between 246.7 and
281.5 ps of mean late arrival at SS on the extracted layout, where release
1.0's gated registers came 40 to 65 ps after its free-running ones. The
grade takes 1,150 hold buffers, 350 more than release 1.0, because its band
trees clock the flops that write the macros nearer to the macros' own
clocks: 291 macro inputs missed hold before the tree's repair, against 12
in release 1.0 (run 016).


14 Compact tile
===============

Release 1.3 is the tile for the SoC's cost-down part, which carries the
same 16 tiles at 1.0625 GHz in a smaller fabric. The compact tile has
release 1.1's function, saturation flag included, and is built again from
the RTL at 941 ps in a fixed core of 216.00 x 108.00 um. Its limits are
release 1.1's, with the outline goal of section 14.2. Sections 1 to 12 hold
for the compact tile except as stated here, and its clock tree is the
grade's design of section 13.3. Releases 1.0, 1.1 and 1.2 are built and
signed off as before.

14.1 Sources and constraints
----------------------------

The compact tile's sources are release 1.1's patched RTL, model, testbench
and vectors, copied into ``build/compact/src/``. Its ``design.json`` is
made by make with the grade's generator (section 13.1) from the locked
``design.json`` and release 1.1's design patch. Only the source folder
changes, because the period stays at 0.941 ns, so the run list is the
locked one. ``make compact-design-check`` compares the generated file with
the patched locked one key by key, and ``make compact-design-rejects`` sees
the grade's damaged generator, which drops the saturation run, fail that
comparison.

Synthesis uses release 1.0's settings. Both modes use release 1.0's
constraints unchanged, ``constraints/procyon_tile_func.sdc`` at 941 ps and
``constraints/procyon_tile_shift.sdc``. The compact tile is release 1.1's
RTL synthesized at 941 ps, with no change for timing.

Release 1.0's and the grade's stage scripts run unchanged in the work
folder ``build/compact/run/``, whose ``build/flow`` and ``build/final``
lead to the compact tile's databases. The compact tile has scripts in
``compact/scripts/`` only where the smaller outline needs them. The stages
are listed below.

========================  ===============  ==========================================
Stage                     Script           Reason for a script of the compact tile
========================  ===============  ==========================================
Synthesis                 release 1.0      \-
Floorplan                 compact tile     fixed outline (section 14.2)
Macro placement           compact tile     floorplan B (section 14.3)
Pins, taps, grid, scan    release 1.0      \-
Global placement          compact tile     density and adjustments (section 14.5)
Repair, scan stitching    release 1.0      \-
Clock tree                release 1.2      \-
Global route              compact tile     adjustments (section 14.5)
Detailed route            release 1.0      \-
Routed ECO stages         release 1.2      \-
Final                     release 1.0      \-
Trial global route        compact tile     route before the tree (section 14.3)
========================  ===============  ==========================================

14.2 Outline
------------

The cost-down fabric fixes the compact tile's outline. The core is a 2:1
rectangle of 216.00 x 108.00 um (4,000 sites of 0.054 um by 200 row pairs
of 0.54 um), and the die adds release 1.0's margin of 1.08 um on every
side. The outline is taken as fixed figures and is not derived from the
netlist with the rule of section 7.1. With the compact tile's netlist its
starting utilization is 60.0%. This outline, with a starting utilization of
60%, is the derivative's requirement in place of the 46% of section 7.1.
The outline goal of the compact tile's sign-off is a die area of at most
24,032.6 um² (the die's 24,032.5 um², rounded up).

The compact tile's outline is given below beside release 1.0's. The cell
area is the floorplan stage's own record of the synthesized netlist, with
each flop counted at the size of its scan twin.

=====================================  ==================  ==================
Quantity                               Release 1.0         Compact
=====================================  ==================  ==================
Cell area after scan replacement       7,899.0 um²         7,916.0 um²
Macro area                             6,086.1 um²         6,086.1 um²
Core                                   247.32 x 123.66 um  216.00 x 108.00 um
Core area                              30,583.6 um²        23,328.0 um²
Core area without macros               24,497.5 um²        17,241.9 um²
Starting utilization                   45.7%               60.0%
Macro share of the core                19.9%               26.1%
Die                                    249.48 x 125.82 um  218.16 x 110.16 um
Die area (``die_area_um2``)            31,389.6 um²        24,032.5 um²
=====================================  ==================  ==================

The die is 23.4% smaller than release 1.0's, which saves about 117,700 um²
over the 16 tiles. The same cells have 30% less free core.

``make compact-floorplan-check`` holds the placed database to these
figures. It requires the die at 218.16 x 110.16 um at the origin, the core
at 1.08 um inside it on each side and a starting utilization of 60% within
one point. It keeps release 1.0's tests of macro orientation, channels,
keep-outs, pin edges and order, layers and scan, with the bank row above an
I/O band of at least 11.5 um. ``make compact-floorplan-check-rejects`` sees
it fail on three damaged copies of the placed database: a die one row (0.27
um) taller, two south pins swapped, and a recorded cell area raised to a
starting utilization of 62%. Both targets run in CI.

14.3 Bands and macros
---------------------

The centre band carries the compact tile's main risk. In release 1.0 as
built, the I/O band runs from the core edge to the bank bottoms at 17.33
um, the bank band to 59.33 um, and the centre band above it to the core
top, 65.4 by 247.3 um. Kept at those heights in the compact core, the
centre band would be 49.75 by 216 um, so the whole cut would fall on the
centre. Its logic density would rise by a factor of about 1.5, from about
35% to about 53% before the tree and hold buffers, under a placement
density of 0.60. The centre band holds the operand network with its
one-cycle selects at its middle, the slot pipelines, and the bank returns
that leave the channels northward, so it can least afford the density.
Release 1.0 left its room idle in the I/O band and in the bank band, whose
outer channels were about 3% full.

The compact floorplan therefore trims the I/O band and keeps the bank band
at 42 um, so the height that the I/O band gives up goes to the centre. The
bank band's channels and gaps take the logic that the data flow puts at the
banks (request and return crossbars, AGU output stages, fill and drain). No
placement region is set for it, since the timing-driven placer pulls these
cells to the macro pins. The bands are given below. Free area is the band's
area less its macros.

=======  ================================  ===========  ================================  ===========
Band     Release 1.0, y (height)           Free (um²)   Compact, y (height)               Free (um²)
=======  ================================  ===========  ================================  ===========
I/O      1.08 to 17.33 um (16.25 um)       4,018.5      1.08 to 13.01 um (11.93 um)       2,576.4
Banks    17.33 to 59.33 um (42.00 um)      4,769.5      13.01 to 55.01 um (42.00 um)      3,454.1
Centre   59.33 to 124.74 um (65.41 um)     15,709.5     55.01 to 109.08 um (54.07 um)     11,211.4
=======  ================================  ===========  ================================  ===========

The I/O band is asked for at 11.5 um, and the row grid raises it to 11.93
um: the bank row stands one M4 track above a multiple of 2.16 um, as in
release 1.0, at y = 13.008 um.

The first floorplan (A) kept release 1.0's arrangement within the compact
core. The four bank pairs were spaced evenly with five gaps of 6.85 um, and
the reorder macros stood either side of a 36 um network channel at the
centre of the core. Its trial through global route (run 018) met placed
timing at SS, but the global route overflowed. All 124 overflow markers lay
at x = 125 to 135 um and y = 44 to 108 um, in the column where the east
reorder macro (x = 127.116 to 135.476 um) stood above bank 4 (x = 112.536
to 129.256 um). Horizontal wires on M2 and M4 could cross that column on
only 38 um of the 108 um core height. The two outer gaps held no cells, and
the placement put four of the six slots east of the network and two west of
it.

The compact tile uses floorplan B, which changes two things. The outer
pairs stand flush with the west and east core edges, so the three inner
gaps widen to 11.41 um. Each reorder macro is centred over the channel of
an inner pair (channel 1 for the west macro, channel 2 for the east), so no
column of the core is blocked by both a bank and a reorder macro, and the
network channel between their pin edges widens to 48.5 um. In its trial the
slots fell three on each side of the network, and the overflow dropped from
221 to 156. The remaining 67 markers lay, all but two, at x = 128 to 136
um, at the top of channel 2 and along the foot of the east reorder macro's
pin edge. The nets named most often there are the reorder buffers'
``written_data`` and ``read_data``, the request crossbar, bank fill data
and the operand network's ``operands_next``. Placed timing fell by 22 ps,
and on the global route, before any repair and with an ideal clock, the
worst path ran from AGU 3 to the request row of bank 7, which now stands at
the east edge. The settings of section 14.5 were chosen against the
remaining overflow. The trials are compared below.

==============================================  ===============  ===============
Figure (run 018)                                Trial A          Trial B
==============================================  ===============  ===============
Setup WNS at SS, placed and repaired            +80.2 ps         +62.6 ps
Setup WNS at SS, scan stitched, port buffers    +73.9 ps         +51.8 ps
Setup TNS at SS, placed                         0                0
Setup WNS at SS on the global route             not reported     -176.5 ps
Cells                                           62,747           62,764
Global route overflow                           221              156
Overflow markers                                124              67
Wirelength                                      596,394 um       600,293 um
==============================================  ===============  ===============

Placed timing is taken with scan flops, clock gates, 5% OCV, 28 ps of
uncertainty and an ideal clock. Trial A's router stopped on its congestion,
so no timing was reported on its global route. The cell density of each
part of the floorplan after scan stitching is given below. Cells are
counted by their centres, and the columns above and below the reorder
macros (436 um²) are left out of the centre band's parts.

=============================  ===========  =========  ===========  =========
Part                           Free A       Trial A    Free B       Trial B
                               (um²)                   (um²)
=============================  ===========  =========  ===========  =========
I/O band                       2,576.4      48.8%      2,576.4      48.5%
Gap at the west end            288.0        0.0%       \-           \-
Channel 0                      504.3        42.3%      504.3        18.1%
Gap 1                          288.9        45.8%      479.4        50.6%
Channel 1                      504.3        46.3%      504.3        46.1%
Gap 2                          286.6        39.6%      479.4        46.3%
Channel 2                      504.3        47.3%      504.3        44.5%
Gap 3                          286.6        45.5%      477.1        50.7%
Channel 3                      504.3        28.1%      504.3        10.8%
Gap at the east end            286.6        0.0%       \-           \-
Bank band                      3,454.1      34.8%      3,454.1      37.9%
Centre, west of the network    4,414.9      50.1%      4,079.1      49.9%
Network channel                1,948.1      56.2%      2,622.6      55.2%
Centre, east of the network    4,412.5      52.3%      4,073.8      49.7%
Centre band                    10,775.5     52.1%      10,775.5     51.1%
=============================  ===========  =========  ===========  =========

The centre band came to 51% to 52%, little below the 53% foreseen for
release 1.0's band heights, and the bank band to 35% to 38%. The macros of
floorplan B are placed as below, with x and y as the lower-left and
upper-right corners in um. Each keeps the orientation rule of section 7.4.

=======================================  ====  ===================  ===================  ================
Macro                                    Or.   x (um)               y (um)               Pins face
=======================================  ====  ===================  ===================  ================
``g_bank[0].bank/sram/macro``            MY    1.080 to 17.800      13.008 to 55.008     channel 0
``g_bank[1].bank/sram/macro``            R0    29.808 to 46.528     13.008 to 55.008     channel 0
``g_bank[2].bank/sram/macro``            MY    57.942 to 74.662     13.008 to 55.008     channel 1
``g_bank[3].bank/sram/macro``            R0    86.670 to 103.390    13.008 to 55.008     channel 1
``g_bank[4].bank/sram/macro``            MY    114.804 to 131.524   13.008 to 55.008     channel 2
``g_bank[5].bank/sram/macro``            R0    143.532 to 160.252   13.008 to 55.008     channel 2
``g_bank[6].bank/sram/macro``            MY    171.612 to 188.332   13.008 to 55.008     channel 3
``g_bank[7].bank/sram/macro``            R0    200.340 to 217.060   13.008 to 55.008     channel 3
``g_reorder[0].reorder/buffer/macro``    MY    76.518 to 84.878     69.168 to 97.168     east, network
``g_reorder[1].reorder/buffer/macro``    R0    133.380 to 141.740   69.168 to 97.168     west, network
=======================================  ====  ===================  ===================  ================

The reorder macros stand at the middle of the centre band, 14.16 um above
the bank row and 11.91 um below the core top. The network channel between
their pin edges holds the network and leaves room beside each pin edge for
the reorder macro's hold buffers.

14.4 Pins
---------

Release 1.0's pin script places the pins unchanged, in the order of section
7.5. It spreads the 264 south pins from 5 um to the die width less 5 um and
snaps each to the M5 grid (offset 0.012 um, pitch 0.048 um). On the 218.16
um edge the nominal pitch is (218.16 - 10) / 263 = 0.791 um, so adjacent
pins land 0.768 um apart at 134 places and 0.816 um at 129, where release
1.0's stand 0.912 um apart (0.864 um at eight places). The north pins keep
their pitch of 2.88 um, with ``clk`` at the centre of the edge,
``scan_in[15:0]`` and ``rst_n`` to its west, and ``scan_en`` and
``scan_out[0:15]`` to its east. Every pin is 0.024 x 0.432 um on M5. The
pin spans are given below as pin centres in um from the west edge, and the
integration notes give the place of every group.

===========  =====  ==================  ==================  ==============  ==============
Pins         Count  Release 1.0         Compact             Pitch, 1.0      Pitch, compact
===========  =====  ==================  ==================  ==============  ==============
South edge   264    5.004 to 244.476    5.004 to 213.180    0.864, 0.912    0.768, 0.816
North edge   35     75.804 to 173.676   60.108 to 158.028   2.832 to 2.928  2.880
``clk``      1      124.764             109.068             \-              \-
===========  =====  ==================  ==================  ==============  ==============

Sign-off's frozen check starts from release 1.0's pin stage and keeps the
ports and the pin order on each edge, so the router's lane order and the
north-edge pins are held while their positions scale with the edge.

14.5 Placement and routing settings
-----------------------------------

The placement and global route settings that differ from release 1.0's are
given below. Signals route on M2 to M7 and the clock on M4 to M7, as in
release 1.0.

==========================================  ============  ============
Setting                                     Release 1.0   Compact
==========================================  ============  ============
Global placement density target             0.60          0.55
Global route adjustment, M2 and M3          0.25          0.25
Global route adjustment, M4 to M7           0.25          0.15
==========================================  ============  ============

The placed cells (8,313 um²) fill 48% of the core area without macros. At a
target of 0.60 both trials packed the network channel between the reorder
macros' pin edges to 55% to 56%, the densest part of the core, and in both
the overflow lay beside the east reorder macro. A target of 0.55 spreads
those cells over more of the free core, which has room for them.

Both trials overflowed mainly on M4 and M6, while M5 and M7 stayed under
20% used. M4 to M7 carry no cell pins, so the router keeps less of their
capacity in reserve (0.15), while M2 and M3, which take the pin access of
every cell, keep release 1.0's 0.25. Global placement reads the same
adjustments for its routability estimate, and the compact tile's global
route stage is release 1.0's with these adjustments. The trials' figures by
layer are given below.

=====  ==========  ========  ==========  ========
Layer  Overflow A  Usage A   Overflow B  Usage B
=====  ==========  ========  ==========  ========
M2     38          46.3%     17          47.3%
M3     3           40.9%     8           40.5%
M4     55          32.3%     54          32.5%
M5     11          18.1%     17          18.4%
M6     110         24.8%     56          25.5%
M7     4           4.2%      4           3.5%
Total  221                   156
=====  ==========  ========  ==========  ========

No cell stands in the row that touches a macro's north or south edge. The
rows do not end on the macros' edges: the first row over a bank starts
72 nm above its top edge, and the row under it ends 48 nm below its foot.
In run 019 the router joined a pin in the row over bank 4 with an M3 wire
13 nm from the bank's edge, under the M3 spacing, and neither ECO route
nor the clean-up stage removed that marker. The placement stage therefore
sets a hard placement blockage over each such row, the full width of the
macro, cut around the well taps that stand in it already: 30 strips over
the 20 edges of the 8 banks and 2 reorder macros, 98.2 um² or 0.57% of the
core area without macros (17,241.9 um², run 020's placement).

The trial's global route leaves out nets of more than 1,000 pins, which is
the clock net alone. With the clock net's 6,305 pins before any tree, the
first try ran for over ten minutes in overflow iterations and was stopped.
The tree replaces that net with short leaf nets on M4 to M7. The trial also
allows congestion, so that it ends with a congestion map instead of an
error. The effect of the settings is recorded with the trials (run 018).

14.6 Clock tree
---------------

The tree is the grade's design of section 13.3, built by a copy of the
grade's tree script with the changes listed below. The script finds the
bands from the macros, so in the
compact floorplan the bank band runs from the south edge to the bank tops
at 55.01 um and is split at the middle of the die (x = 109.08 um), the
centre band runs to the tops of the reorder macros at 97.17 um, and the
north band lies above them. The pin buffer stands under ``clk`` at x =
109.07 um.

The first compact layout (run 019), built by the grade's script unchanged,
missed both targets below. Its routed tree showed three causes, each met
by a change in the compact tile's own tree script:

* **Gate feed.** The grade hangs the 15 unit clock gates on one net from a
  second buffer under the pin. Across the compact die that net, routed,
  had 227 to 239 ps of slew at SS at the gates' delay buffers, and the
  gated registers came up to 66 ps after the free-running ones, where the
  tree stage's estimate had them within 28 ps. In the compact tile that
  net is a root for the tree builder too, which buffers it as any other
  branch; its driver stays under the pin.
* **Far gated registers.** The tree builder left four of slot 4's
  registers 103 to 126 um from their leaf buffer. The ECO's leaf split
  gave them a buffer of their own, whose input still saw 110 ps of slew;
  it clocked the latest register of the tile (353.2 ps at SS) and broke
  sign-off's clock slew limit at TT (65.0 ps against 60). A gated register
  more than 45 um from its leaf buffer now gets, with the other far
  registers of that gate within 40 um of it, a clone of its unit's clock
  gate beside it, with the same enable and test enable, clocked from the
  nearest leaf net of the gate feed. Sign-off's equivalence check proves
  clock gates as enables, so a clone needs no exception.
* **Gate balance.** The grade's loop only adds a delay buffer in front of
  an early gate, in steps of 30 to 45 ps at SS with a BUFx4. The compact
  loop also steps a late gate forward (it loses its last delay buffer or,
  with none, moves to the parent net of its feed), steps one gate a feed
  net a pass, since a step on a long feed net moves the other gates on it
  by up to 30 ps, and keeps a step only where it brings the gate nearer
  the free-running registers' mean arrival (tolerance 8 ps).

Hold repair in the tree stage and in the routed ECO stages keeps a setup
margin on the paths that it buffers (20 ps in the tree stage, 10 ps on the
extracted figures of the ECO stages). Release 1.0's repair keeps none; in
run 019 the first ECO's hold buffers on the operand network's select cones
left that path at -84.4 ps of setup once routed.

The compact tile runs at release 1.0's 941 ps, where release 1.0's tree,
with 354.7 ps of latest insertion and 123.1 ps of spread at SS, closed
setup with +47.5 ps. Its targets therefore need not be the grade's, which
were tightened to find time at 888 ps. They are set from what the grade's
design is expected to give in the smaller outline, with a margin. The die
is 87% as wide and 88% as tall as release 1.0's, so the trunk from the pin
buffer to the centre of the register area is about 50 um long against about
60 um in release 1.2, and each band tree spans less. The 8,219 registers
and the leaf clusters of at most 16 registers within 40 um are unchanged,
so the trees keep their depth, and the shorter wires take about 15 ps off
the grade's latest insertion and about 5 ps off its spread. The figures at
SS are given below. Insertion runs from the earliest register's early
(0.95) arrival to the latest register's late (1.05) arrival, as in section
13.3.

==============================  =============  =============  ==========  ========  ========
Figure at SS                    Release 1.0    Release 1.2    Expected    Target    Margin
                                (941 ps)       (888 ps)
==============================  =============  =============  ==========  ========  ========
Latest register insertion       354.7 ps       304.5 ps       290 ps      330 ps    40 ps
Register spread                 123.1 ps       99.7 ps        95 ps       110 ps    15 ps
==============================  =============  =============  ==========  ========  ========

Both targets lie below release 1.0's figures, which signed off at this
period, so a tree that meets them is no worse for setup than release 1.0's.
The margins of about 40 and 15 ps allow for the denser compact placement,
so that a tree built as designed need not meet its targets to a fraction of
a picosecond, as the grade's spread did (by 0.3 ps). ``make
compact-final-checks`` measures both on the final layout with its extracted
parasitics, and reports TT and FF beside them. Hold buffers are counted by
cause as in section 13.3, because the bank band now holds more logic beside
the macro pins.

14.7 Results
------------

The compact tile's clock tree, as the project's clock script measures it
on the extracted final layout (``make compact-final-checks``), is given
below for the first layout (run 019, the grade's tree script), for the
signed-off layout of run 020 (the compact tile's own tree script) and for
its rebuild from an empty build folder (run 021), beside release 1.0's
(run 014) and release 1.2's (run 017).

=============================  ===========  ===========  ===========  ===========  ===========  ========
Figure at SS                   Release 1.0  Release 1.2  Compact      Compact      Compact      Target
                                                         (019)        (020)        (021)
=============================  ===========  ===========  ===========  ===========  ===========  ========
Earliest register insertion    231.6 ps     204.8 ps     210.6 ps     205.7 ps     205.9 ps     \-
Latest register insertion      354.7 ps     304.5 ps     353.2 ps     317.7 ps     328.9 ps     330 ps
Register spread                123.1 ps     99.7 ps      142.6 ps     112.0 ps     123.0 ps     110 ps
Macro clock pins               199.2 to     196.9 to     197.0 to     199.7 to     199.6 to     \-
                               267.4 ps     262.1 ps     250.0 ps     250.5 ps     250.8 ps
Hold buffers                   800          1,150        1,212        1,115        1,114        \-
=============================  ===========  ===========  ===========  ===========  ===========  ========

In run 020 the latest insertion meets its target with 12.3 ps to spare,
and the spread misses its target by 2.0 ps. The tree stage itself was
within both: on the first final layout of run 020, with release 1.0's leaf
split in the ECO, the same tree read 308.3 ps and 102.6 ps. The latest
registers were four of address generator 3, which the ECO's regrouped leaf
split then hung on a buffer at their centre, on a 35 um branch of the
leaf's parent net. Routed, the gated branches' means lay between 246.3 ps
(address generator 3) and 291.7 ps (the operand network) and the
free-running bands' between 251.8 and 283.6 ps, against 246 to 334 ps for
the gates in run 019.

Run 021 built the same tree with the regrouped split's buffer beside its
parent net's pin (section 14.8), which took those four registers to
279 ps. Its global route differed from run 020's, with the same inputs,
and the operand network's registers came to 303.5 ps mean, with seven
leaves below one second-level buffer at 315.8 to 328.9 ps. That buffer's
routed net (19.3 fF of wire, eight leaf buffers) gave its loads 76 to
97 ps of slew at SS, which the routed clock ECO does not judge, since it
splits only leaves. The spread target stays open.

14.8 Routed clock ECO
---------------------

Release 1.0's clock ECO (its first routed ECO stage) splits a leaf whose
slowest clock pin is over 55 ps at SS by moving the half of its sinks
farthest from its buffer to a new buffer at their centre. On the first
final layout of run 020 that put a buffer between two groups of one
centre leaf, twelve constant registers beside the leaf's buffer and four
registers of address generator 3 some 35 um east, and four of its sinks
reached 94.0 ps of clock slew at TT, over sign-off's 60 ps. The compact
ECO keeps release 1.0's rules and regroups each split by place afterwards:
the sinks of the leaf and of its split are cut in two groups by two-means,
started from the two sinks farthest apart; the group nearer the leaf's
buffer stays on it, and the other group moves to the split's buffer. That
buffer is placed beside the pin of the leaf's parent net nearest to its
group and drives the wire out to the group. Placed at the group's centre
(run 020), it hung a branch of about 35 um on the parent net, and the four
registers of address generator 3 that it clocked were the tile's latest at
317.7 ps. Placed beside the parent net's pin (run 021), the same four read
278.7 to 279.0 ps after the first ECO stage. Port-register taps are
unchanged.


15 ECO 2: fill order in the request crossbar
============================================

ECO 2 repairs a fault of the request crossbar that every earlier release
carries. The fill writer retires the two halves of a beat apart, and a half
that is done with the oldest beat requests its word of the next beat. The
crossbar took the two words in flight to be the two words of one beat,
which always lie in two banks. When both halves asked one bank, the bank
took the low half's row and data, and both halves were marked granted, so
the high half's word was never written. Where only the high half asked, the
bank's fill select still compared the low half's address without its
valid, and could rewrite the low half's earlier word in place of the high
word. Both cases need a loop that holds one bank while a fill's other half
moves on to the next beat. The drain reader's row select had the same unqualified form, but its two
halves always ask two banks.

ECO 2 is made as a functional ECO on the final layout of each
configuration, as ECO 1 was (section 12). Each source line has its own
patch set, ``eco/eco2/base/`` on release 1.0's sources and ``eco/eco2/`` on
release 1.1's patched copy, which the grade and the compact tile also
build. make applies them to copies in ``build/eco2/src/``. Sections 1 to 14
hold except as stated here.

15.1 Logic
----------

The fill writer gains one output, ``high_older``, which is its ``low_done``
flag. Halves that ask one bank are on two beats, and exactly one of them is
done with the oldest beat, so ``high_older`` tells which half is older. The
crossbar forms the terms below, and the half on the older beat takes the
bank while the other waits.

====================  ========================================================
Term                  Definition
====================  ========================================================
``fill_same_bank``    both halves valid, with equal address bits [2:0]
``fill_low_wins``     low half valid, and not (``fill_same_bank`` and
                      ``high_older``)
``fill_high_wins``    high half valid, and not (``fill_same_bank`` and
                      not ``high_older``)
====================  ========================================================

A bank takes the low half's row and data only where ``fill_low_wins`` is
high and the low address is in that bank, and the high half's otherwise.
Each grant is qualified by its half's win term in place of its valid. The
drain row select and the drain tag's high bit are qualified by the low
half's request to that bank. No register is added, and the bank's request
terms are unchanged.

15.2 Netlist edit
-----------------

In the synthesized layout the crossbar decodes each half's bank from its
address bits [2:0], and the same decode gates feed the bank requests, the
grants and the row and data selects. The edit leaves the requests on
their gates, so that the request path to the bank arbiters keeps its
timing, gates each grant at its end, and gives the selects a low address whose bit 0 is flipped
where the low half does not win and its bank is the high half's. That bank
then selects the high half. The new gates are given in the table below.

==================================  =====================================================
New net                             Function
==================================  =====================================================
``eco2_fill_entry_equal_LH``        bits 2 and 1 of entry L's ``address`` and entry H's
                                    ``next_address`` equal, for each of the four entry
                                    pairs (XNOR2 and AND2 on the registers' QN)
``eco2_fill_low_entry``,            the entry selects, ``low_pointer`` XOR ``low_done``
``eco2_fill_high_entry``            and ``high_pointer`` XOR ``high_done``
``eco2_fill_upper_bits_equal``      the pair of the two selects (three AO22)
``eco2_fill_low_loses``             low half not valid, or high half valid with
                                    ``low_done`` high (the high half is older)
``eco2_fill_select_flip``           the upper bits equal and the low half loses
``eco2_fill_low_select_0``          the inverse of ``fill_high_address[0]`` where the
                                    flip is high, ``fill_low_address[0]`` where it is
                                    not (AO22, SLVT)
``eco2_fill_low_granted``,          each grant ANDed with the inverse of "same bank and
``eco2_fill_high_granted``          the other half older", with bit 0 compared on the
                                    address nets
``eco2_drain_low_select_0``         ``drain_low_address[0]`` where the low half is
                                    valid, the inverse of ``drain_high_address[0]``
                                    where it is not
==================================  =====================================================

Where bits 2 and 1 are equal and the low half loses, the new bit 0 is the
inverse of the high half's, so it differs from the high half's bank, and
it equals the low half's own bit 0 unless the two banks are equal. The
address bits reach the crossbar late, through the fill writer's entry
selects, so the compare of bits 2 and 1 is taken from the entry registers,
and the flip enters the select path through one AO22 after bit 0. The
grants are late as well, and their gates come at the end.

The decode cone of address bit 0 is then split by what each gate feeds. A
gate whose inputs are only decode nets belongs to the decode, and a gate
with other inputs, such as a mux cell with data inputs or a request AND
with the valid, is a consumer. Each consumer is classed by the named nets
that it reaches, ``bank_fill_row``, ``bank_fill_data``, ``bank_drain_row``
and ``bank_drain_high`` as a select, and the fill or drain bits of
``bank_request`` and the grants as a request. A decode gate that feeds
only selects is moved to the new bit 0, and one that feeds both is copied
for the selects. A consumer that reaches both, or neither, stops the edit.
On the compact tile's layout the fill cone has 43 gates on bit 0, of
which 7 are copied, and the drain cone 21, of which 8 are copied. The edit
adds 52 cells there.

The crossbar then computes exactly the patched RTL's requests and grants,
and the patched row, data and tag selects at every bank that has a fill or
drain request. At a bank with no such request a select may differ, but the
bank's request register takes the fill or drain row, data and tag only
through its fill or drain grant, so every register's next state is that of
the patched RTL. Sign-off's equivalence check proves this against the
patched RTL, synthesized with release 1.0's settings, and finds 588
registers of the unedited layout different (the bank request registers
and four fill writer flags).

The new gates are placed at the centre of their pins and legalized with
every cell of the start layout locked. The stages follow ECO 1's: the
changed nets are routed in an incremental global and detailed route,
timing is repaired on the extracted layout, and fill, extraction and the
GDS follow. The repair may resize a start cell only where the larger cell
fits at the same origin on sites that no other start cell takes (a change
of threshold voltage always fits); any other resize of a start cell is
reverted. Its own buffers are then legalized with every start cell locked,
so no start cell moves. Each stage saves its
database in ``build/eco2/NAME/``, and a start pin left without an access
point (DRT-1231) is rerouted with its net on a second try, as in ECO 1.

15.3 Results
------------

ECO 2 was run on the compact tile's layout of run 021 (run 022), and on
release 1.0's layout, release 1.1's and the grade's, each rebuilt from
its stages (run 023). The figures are given in the table below, from the
flow's own reports (``report_stage`` at SS and FF) and from sign-off.

==============================  ===============  ===============  ===============  ===============
Figure                          Release 1.0      Release 1.1      Grade            Compact tile
==============================  ===============  ===============  ===============  ===============
Decode gates on fill bit 0      46, 7 copied     46, 7 copied     44, 7 copied     43, 7 copied
Decode gates on drain bit 0     19, 7 copied     19, 7 copied     21, 8 copied     21, 8 copied
Cells added by the patch        51               51               52               52
Setup at SS after the route     -79.5 ps         -81.4 ps         -52.5 ps         +5.4 ps
Released cells resized          3                3                6                0
Cells added by the repair       4                1                7                0
Setup at SS, final              +12.0 ps         +1.4 ps          +5.9 ps          +5.4 ps
Hold at SS and FF, final        +13.5, +4.9 ps   +13.1, +5.0 ps   +19.5, +5.2 ps   +8.0, +5.7 ps
Sign-off                        SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
==============================  ===============  ===============  ===============  ===============

The setup figures are the flow's at SS (941 ps, 888 ps for the grade);
sign-off's equal them to 0.1 ps.

On the compact tile the repair found nothing to do. On release 1.0's
layout the fill writer's ``fill_low_valid`` arrives at 587 ps at SS,
later than on the compact tile, and bank 2's select tree has three buffer
levels (288 ps), so the four gates of the flip after the valid put the
fill select path 79.5 ps over after the route. The repair fixed it with
six resizes, three of them of released cells, each of which fit at its
place (``fill_writer/_1884_``, ``request_xbar/place3763`` and
``request_xbar/place3765``), and two slew and two hold buffers.
On release 1.1's layout the same three cells were resized and one hold
buffer added, and the final setup margin is 1.4 ps. On the grade's
layout, at 888 ps, the path was 52.5 ps over; the repair resized six
released cells in place (among them ``fill_writer/_1886_``, which drives
``fill_low_valid``, and bank 2's data OR gate ``_0796_``), added six
buffers and one cloned gate, and swapped the inputs of one gate. Its
first try stopped in the setup repair's buffer removal move (RSZ-0074,
no tree from the global routes of a select buffer's net); the repair now
leaves buffer removal out, since a released buffer may not be removed.
