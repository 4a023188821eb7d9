.. ==========================================================================
.. interface.rst
.. Ports, packets, registers and ordering rules
.. ==========================================================================

=====================================
Procyon-CGRA tile: interface
=====================================

The tile runs modulo-scheduled loops on data held in its scratchpad. A host
or the fabric router sends configuration, fill and drain packets on the input
stream, and the tile returns drained words and a completion packet on the
output stream. This document gives everything that is seen at the ports and
in the configuration registers, and is the reference for the testbench and
the Python model.

``NSLOTS`` is the number of compute slots. The RTL accepts 6 to 10, and the
tile is built with ``NSLOTS`` = 6 (Procyon-CGRA block specification, section
1.3). The operand network then has ``16 + NSLOTS`` sources and
``2 * NSLOTS`` operands, which is 22 sources and 12 operands as built. The
rules below are stated in ``NSLOTS``.

1 Ports
=======

Every port is synchronous to the rising edge of ``clk``. The ports are listed
in the table below.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
``clk``            in   1      clock, 941 ps in functional mode
``rst_n``          in   1      synchronous reset, active low (section 8)
``s_axis_tdata``   in   128    input stream data
``s_axis_tvalid``  in   1      input stream valid
``s_axis_tready``  out  1      input stream ready, driven from a register
``s_axis_tlast``   in   1      last beat of an input packet
``s_axis_tdest``   in   1      packet kind, read on the first beat only
``m_axis_tdata``   out  128    output stream data, driven from a register
``m_axis_tvalid``  out  1      output stream valid, driven from a register
``m_axis_tready``  in   1      output stream ready
``m_axis_tlast``   out  1      last beat of an output packet, driven from a
                                register
``m_axis_tdest``   out  1      1 = completion packet, 0 = drain data, driven
                                from a register
``scan_en``        in   1      scan shift enable and clock gate test enable
``scan_in``        in   16     scan chain inputs
``scan_out``       out  16     scan chain outputs
=================  ===  =====  =================================================

Both streams follow the AXI4-Stream handshake. A beat is transferred at a
rising edge where valid and ready are both high. ``m_axis_tvalid`` never
falls, and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tdest`` never
change, until the beat has been transferred. In functional mode ``scan_en``
must be low. Until scan chains are stitched ``scan_out`` is low.

2 Memory
========

The scratchpad holds 2,048 words of 64 bits at word addresses 0 to 2047. All
address arithmetic is modulo 2,048. Words are interleaved over eight banks,
with the bank given by address bits [2:0] and the row by bits [10:3]. Reset
does not change the scratchpad.

A 64-bit word carries four 16-bit lanes. Lane ``l`` is bits
``[16*l+15:16*l]``. Lane values are two's complement Q15 numbers.

3 Input packets
===============

An input packet is one or more beats ending with the beat whose
``s_axis_tlast`` is high. ``s_axis_tdest`` of the first beat selects the
kind: 0 for a fill packet, 1 for a command packet. ``s_axis_tdest`` of the
other beats is ignored.

3.1 Fill packet
---------------

The first beat is the fill header. Every later beat carries two words, written
to consecutive addresses from the header's address on, the low half first.

========  =========  =====================================================
Beat      Bits       Content
========  =========  =====================================================
header    [10:0]     first word address
header    [127:11]   ignored
data      [63:0]     word at the current address
data      [127:64]   word at the current address plus 1
========  =========  =====================================================

A fill packet of only a header writes nothing. Fill beats are accepted while
a loop runs, and their writes share the banks with the loop (section 7).

3.2 Command packets
-------------------

The first beat of a command packet is its header. Bits [3:0] hold the
opcode.

======  =========  ========================================================
Opcode  Command    Header fields
======  =========  ========================================================
1       configure  [4] start: start a loop when the packet ends
2       drain      [26:16] first word address, [43:32] word count (0 to 2048)
other   none       the packet is discarded to its last beat, error bit 0
======  =========  ========================================================

A configure packet carries register writes in the beats after its header,
two writes a beat. A write is 64 bits: bits [63:48] hold the register
address and bits [47:0] the value. The low half of a beat is written before
the high half. Address ``0xFFFF`` is no write and serves as padding. A
configure packet whose header has ``s_axis_tlast`` high writes nothing, and
with start set it runs the loop held in the registers again.

A drain packet is its header alone. Beats that follow a drain header in the
same packet are discarded, and set error bit 5. A word count above 2,048
sets error bit 5, and the drain then returns no words. In both cases bit 5
is carried by that drain's own completion packet. Other bits of a command
header are ignored.

3.3 When a command is taken
---------------------------

A command header waits at the head of the input FIFO, holding every beat
behind it, until all of the following hold:

* no loop is running (the previous loop is done, section 6.7),
* the previous drain has read its last word and its completion packet is in
  the output FIFO,
* every fill word taken from the FIFO so far has been written to its bank.

A command is then taken whole, and the next header is not examined until the
command has ended. A configure packet ends when its last write is done, or,
with start, when the loop has started. A drain ends when its completion
packet is in the output FIFO. Fill beats behind a command header therefore
wait for it, and fill beats ahead of it are written before it acts.

4 Output packets
================

A drain returns its words in address order, two words a beat, the lower
address in bits [63:0], with ``m_axis_tdest`` low. If the count is odd, the
last beat carries zero in bits [127:64]. ``m_axis_tlast`` is high on the last
data beat. The completion packet follows at once as one beat with
``m_axis_tdest`` and ``m_axis_tlast`` high. A drain of zero words returns the
completion packet alone.

The completion packet is given in the table below.

==========  ===========================================================
Bits        Content
==========  ===========================================================
[15:0]      words returned by this drain
[23:16]     error flags raised since the previous completion packet
[31:24]     loops completed since reset, modulo 256
[127:32]    zero
==========  ===========================================================

The error flags are cleared when a completion packet carrying them enters
the output FIFO. The flags are listed in the table below.

===  ==============================================================
Bit  Raised when
===  ==============================================================
0    a command header holds an unknown opcode
1    a register write names an address outside the map
2    a loop start finds II outside 1 to 8, or SC outside 1 to 16
3    a loop start finds an iteration count of zero
4    a write holds an operand source or store slot that does not exist
5    a drain packet has more than one beat, or a count above 2,048
6    a slot result saturated (release 1.1; zero in release 1.0)
7    never (zero)
===  ==============================================================

A write that raises bit 1 or bit 4 is ignored, and the register keeps its
value. A start that raises bit 2 or 3 runs no loop, and the command ends at
once. A flag raised in the cycle that a completion packet enters the output
FIFO is carried by the next completion packet.

Bit 6 is a sticky saturation flag. It is raised by every act whose rounded
result lies outside -32,768 to 32,767, so that the slot returns 32,767 or
-32,768 (section 6.6). The partial sums of an accumulation count as well as
its final result, because each act's result is an operand source that a
store or another slot can take, and the tile does not track which results a
schedule uses. A restart-level-1 accumulation over two iterations whose
first act clips and whose second brings the sum back into range therefore
raises bit 6 although the drained word is exact. A result that reloads
while the accumulator stands still, between acts, between loops and after
reset, is not an act's result and never raises the flag, even when the
accumulator holds an out-of-range value. A loop whose last act saturates,
followed at once by a drain of zero words, carries the flag in that drain's
completion packet. Where an act's operands are undefined (section 6.8),
bit 6 is undefined too.

5 Registers
===========

Every register is written by a configure packet and cannot be read. Reset
clears every register to zero. Registers keep their values from loop to
loop. Unused bits are ignored. The register map is given below, with ``a``
the address generator (0 and 1 for load ports 0 and 1, 2 and 3 for store
ports 0 and 1), ``s`` the slot, ``q`` the store port, ``p`` the phase and
``j`` the operand.

=====================  ===============  ===============================================
Address                Name             Fields
=====================  ===============  ===============================================
``0x000``              ``LOOP_CTRL``    [3:0] II, [12:8] stage count SC (1 to 16)
``0x001``              ``LOOP_COUNT``   [15:0] n0, [31:16] n1, [47:32] n2
``0x008 + k``          ``CONST[k]``     [15:0] constant k, k = 0 to 7
``0x010 + 4a``         ``AGU_BASE``     [10:0] base word address
``0x011 + 4a``         ``AGU_COUNT``    [11:0] c0, [27:16] c1, [43:32] c2
``0x012 + 4a``         ``AGU_STRIDE``   [11:0] d0, [27:16] d1, [43:32] d2, signed
``0x013 + 4a``         ``AGU_ISSUE``    [7:0] issue in phase p, [8+4p+3:8+4p] stage
``0x040 + 16s + p``    ``SLOT_OP``      [0] valid, [4:1] stage, [6:5] restart level
``0x0E0 + 8q + p``     ``STORE_SEL``    [4l+3:4l] slot for lane l, 15 = zero
``0x100 + 32p + j``    ``OPERAND_SEL``  [4:0] source
=====================  ===============  ===============================================

Addresses for a slot ``s`` of ``NSLOTS`` or more, an operand ``j`` of
``2 * NSLOTS`` or more, or a phase above 7, are outside the map. An operand
source of ``16 + NSLOTS`` or more, or a store slot from ``NSLOTS`` to 14,
raises error bit 4. As built, the addresses of slots 6 to 9 (``0x0A0`` to
``0x0DF``) and of operands 12 to 31 are outside the map, and sources 22 to
31 and store slots 6 to 14 raise error bit 4.

The operand network sources are numbered as follows.

===================  ==================================================
Source               Value
===================  ==================================================
0 to 3               lanes 0 to 3 of load port 0's reorder output
4 to 7               lanes 0 to 3 of load port 1's reorder output
8 to 15              ``CONST[0]`` to ``CONST[7]``
16 to 15 + NSLOTS    result of slot 0 to ``NSLOTS - 1``
===================  ==================================================

Operand ``2s`` is operand A of slot ``s`` and operand ``2s + 1`` is its
operand B.

6 Loop execution
================

6.1 Schedule time
-----------------

A loop runs in schedule cycles ``t = 0, 1, 2, ...``. A schedule cycle is a
clock cycle in which the tile advances. The tile stalls, and the schedule
does not move, when a loaded word is late or a request queue is full. Stalls
change no result, and every rule below is stated in schedule cycles.

In schedule cycle ``t`` the phase is ``p = t mod II`` and the interval is
``k = t div II``. The loop has ``N = n0 * n1 * n2`` iterations. Iteration
``i`` has the indices ``(i0, i1, i2)``, with ``i0`` counting fastest, so that
``i = i0 + n0 * (i1 + n1 * i2)``. The schedule runs for
``(N + SC - 1) * II`` schedule cycles.

6.2 Stages
----------

Each entry of an issue, slot or store table has a stage ``s``. The entry of
phase ``p`` acts in schedule cycle ``t`` only when its stage satisfies
``s <= k < s + N``, and it then belongs to iteration ``i = k - s``. An entry
whose stage is ``SC`` or more, or whose phase is ``II`` or more, never acts.

6.3 Address generators
----------------------

Each address generator walks the addresses
``base + j0 * d0 + j1 * d1 + j2 * d2`` (modulo 2,048), with ``j0`` counting
fastest from 0 to ``c0 - 1``, then ``j1`` to ``c1 - 1``, then ``j2`` to
``c2 - 1``, after which it starts again at ``base``. A count of 0 stands for
4,096. Each act of an issue entry takes the next address, and every loop
starts at ``base``. A port may issue in several phases of one interval.

6.4 Loads
---------

A load issued by port ``q`` in schedule cycle ``t`` reads the word at its
address, and the word becomes port ``q``'s reorder output, sources ``4q`` to
``4q + 3``, in schedule cycle ``t + 8``. The reorder output keeps that word
until port ``q``'s next load reaches it.

6.5 Operand network
-------------------

In every schedule cycle ``u``, operand register ``j`` takes the value of
source ``OPERAND_SEL[u mod II][j]`` as it is in cycle ``u``, and shows it in
cycle ``u + 1``.

6.6 Compute slots
-----------------

When slot ``s``'s entry acts in schedule cycle ``u`` for iteration ``i``, the
slot multiplies its operand registers as they are in cycle ``u``:

* ``product = A * B``, a 32-bit signed value,
* ``acc = product`` if the entry restarts, else ``acc + product``, both sign
  extended to 40 bits, modulo 2^40,
* ``result = sat16((acc + 2^14) >> 15)``, with the sum formed in 41 bits, the
  shift arithmetic, and the result saturated to -32,768 and 32,767.

The entry restarts when ``i = 0``, or by its restart level:

=====  ===================================================
Level  Restarts when
=====  ===================================================
0      always (a plain rounded product)
1      ``i0 = 0``
2      ``i0 = 0`` and ``i1 = 0``
3      only at ``i = 0``
=====  ===================================================

The result becomes the slot's source in schedule cycle ``u + 3`` and keeps
its value until the slot's next result.

6.7 Stores
----------

When store port ``q``'s issue entry acts in schedule cycle ``t``, the port
takes the next address of its generator and a word whose lane ``l`` is the
result of slot ``STORE_SEL[t mod II][q]`` lane field ``l`` as it is in cycle
``t``, or zero where the field is 15. The word is written before the loop is
done. Stores of one port to one word are written in issue order.

A loop is done when its last schedule cycle has passed and every load and
store it issued has left the request queues and the bank pipeline. Loop
done increments the loop count in the completion packet.

6.8 Undefined values
--------------------

A reorder output, slot result or operand register that no act of the
running loop has yet written holds an undefined value. The scratchpad word
that a load reads is undefined where section 7 leaves its order free.

7 Requests that meet
====================

The scratchpad banks are single-port, and each takes one request a cycle
from six requesters: the two load ports, the two store ports, the fill
writer and the drain reader. Each bank grants round-robin, so a request that
is waiting at the head of its queue is granted after at most five cycles of waiting, and one
with ``k`` requests ahead of it in its four-entry queue after at most
``6k + 5`` cycles, 23 at most. The outcome where requests meet on one word or resource is given
in the table below.

==============================  ==============================================
Requests                        Outcome
==============================  ==============================================
load and store of one word      in schedule order when their issues are 24 or
                                more schedule cycles apart, else free
two store ports, one word       in schedule order when 24 or more schedule
                                cycles apart, else free
one store port, one word        in issue order
fill and loop access, one word  free
two fills, one word             in stream order, the later fill stays
fill ahead of a command         the fill is written before the command acts
drain and the loop's stores     the drain reads after every store (3.3)
drain and the next loop         the next loop starts after the drain (3.3)
configuration during a loop     waits until the loop is done (3.3)
two loads of one bank           both return, the later one up to 23 cycles
                                late; the tile stalls while a word is late
==============================  ==============================================

The 24-cycle bound is the longest wait in a queue (23 cycles) and one cycle
of the bank pipeline. A load returns its word by schedule cycle ``t + 8``
whenever its bank is free, and a bank conflict costs stall cycles but never
a result.

8 Reset
=======

``rst_n`` is sampled at the rising edge of ``clk``. It must be held low for
at least 4 cycles. A shorter pulse leaves the state undefined.

Reset empties both stream FIFOs, ends any loop, drain or packet in progress,
clears the registers of section 5, the error flags and the loop count, and
discards any beat that was accepted but not yet acted on. It does not change
the scratchpad. A word that an interrupted loop or fill was writing holds
its old value or a value that the loop or fill wrote to it.
``s_axis_tready`` and ``m_axis_tvalid`` are low from the
second cycle after ``rst_n`` is first sampled low until reset has ended
inside the tile. The source must hold ``s_axis_tvalid`` low while ``rst_n``
is low, as AXI4-Stream requires. After ``rst_n`` is sampled high,
``s_axis_tready`` rises within 8 cycles, and a beat offered from the first
cycle on is taken then.

9 Input flow control
====================

``s_axis_tready`` is driven from a register, and each accepted beat passes
an input register before it reaches the input FIFO. The register is set only
when the FIFO has room for every beat that can still arrive: the beats in
the FIFO, the beat in the input register and a beat accepted in the current
cycle are all counted as occupied. No accepted beat is ever lost or
overwritten. ``s_axis_tready`` may be low while the FIFO has free entries.

Drain reads are issued only against free entries of the output FIFO,
counting every read still in the bank pipeline, so a low ``m_axis_tready``
loses no beat.
