.. ==========================================================================
.. integration.rst
.. Integration notes for the tile as a hard macro
.. ==========================================================================

=====================================
Procyon-CGRA tile: integration notes
=====================================

The Procyon-CGRA tile is delivered to chip integration as a hard macro, and
the SoC places 16 identical copies of it in its DSP fabric. Each copy is one
flat ASAP7 block with its own clock tree, power grid and scan chains, signed
off on its own against the port budgets of section 6.

The measured figures come from run 014, release 1.0 (``runs/014_release_1_0.rst``),
and every such figure stands in a table column marked with the run number
(014), so that a later run can replace the column. Section 10 gives what
release 1.1 (run 015) changes, section 11 the 1.125 GHz grade of release
1.2 (run 017), and section 12 the compact tile of release 1.3, which has
an outline and pin positions of its own. Section 13 gives ECO 2, which
releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1 carry into each of these layouts.


1 Macro
=======

1.1 Outline and orientation
---------------------------

The tile is a rectangle of 249.48 x 125.82 um (31,389.6 um²) with its origin
at the lower-left corner. The core, which holds every cell, macro and
internal wire, is inset by 1.08 um on each side and measures 247.32 x
123.66 um. The outline was fixed at RTL freeze and does not change between
runs.

The tile is built in R0, with both streams on the south edge, facing the
fabric router, and ``clk``, ``rst_n`` and the scan ports on the north edge.
The east and west edges carry no pin. The tile can be mirrored or rotated by
180 degrees, which keeps every pin and strap on a layer of its preferred
direction but reverses the edge or the bit order that the router expects.
It cannot be rotated by 90 degrees, since its pins on M5 and its supply
straps on M8 and M9 would then run against the preferred direction of their
layers.

1.2 Signal pins
---------------

All 299 signal pins are on M5, each 0.024 um wide and reaching 0.432 um
into the tile from the outline. The pins of the south edge stand 0.912 um
apart (0.864 um at eight places), and those of the north edge 2.880 um
apart (2.832 to 2.928 um). Every signal pin connects to a single buffer
inside the tile (an input, hold or output buffer), and ``clk`` drives the
two root buffers of the clock tree.

The south edge holds the pins below, from west to east. Positions are pin
centres in R0, in um from the west edge, and bit numbers rise from west to
east within each group.

=========================  ===  =====  ==========  ==========
South pins                 Dir  Count  West (014)  East (014)
=========================  ===  =====  ==========  ==========
``s_axis_tdata[7:0]``      in   8      5.004       11.388
``m_axis_tdata[7:0]``      out  8      12.300      18.636
``s_axis_tdata[15:8]``     in   8      19.548      25.932
``m_axis_tdata[15:8]``     out  8      26.844      33.228
``s_axis_tdata[23:16]``    in   8      34.140      40.524
``m_axis_tdata[23:16]``    out  8      41.436      47.820
``s_axis_tdata[31:24]``    in   8      48.684      55.068
``m_axis_tdata[31:24]``    out  8      55.980      62.364
``s_axis_tdata[39:32]``    in   8      63.276      69.660
``m_axis_tdata[39:32]``    out  8      70.572      76.956
``s_axis_tdata[47:40]``    in   8      77.868      84.204
``m_axis_tdata[47:40]``    out  8      85.116      91.500
``s_axis_tdata[55:48]``    in   8      92.412      98.796
``m_axis_tdata[55:48]``    out  8      99.708      106.092
``s_axis_tdata[63:56]``    in   8      107.004     113.340
``m_axis_tdata[63:56]``    out  8      114.252     120.636
``s_axis_tvalid``          in   1      121.548
``s_axis_tready``          out  1      122.460
``s_axis_tlast``           in   1      123.372
``s_axis_tdest``           in   1      124.284
``m_axis_tvalid``          out  1      125.196
``m_axis_tready``          in   1      126.108
``m_axis_tlast``           out  1      127.020
``m_axis_tdest``           out  1      127.932
``s_axis_tdata[71:64]``    in   8      128.844     135.228
``m_axis_tdata[71:64]``    out  8      136.140     142.476
``s_axis_tdata[79:72]``    in   8      143.388     149.772
``m_axis_tdata[79:72]``    out  8      150.684     157.068
``s_axis_tdata[87:80]``    in   8      157.980     164.364
``m_axis_tdata[87:80]``    out  8      165.276     171.612
``s_axis_tdata[95:88]``    in   8      172.524     178.908
``m_axis_tdata[95:88]``    out  8      179.820     186.204
``s_axis_tdata[103:96]``   in   8      187.116     193.500
``m_axis_tdata[103:96]``   out  8      194.412     200.796
``s_axis_tdata[111:104]``  in   8      201.660     208.044
``m_axis_tdata[111:104]``  out  8      208.956     215.340
``s_axis_tdata[119:112]``  in   8      216.252     222.636
``m_axis_tdata[119:112]``  out  8      223.548     229.932
``s_axis_tdata[127:120]``  in   8      230.844     237.180
``m_axis_tdata[127:120]``  out  8      238.092     244.476
=========================  ===  =====  ==========  ==========

The north edge holds the pins below, in the same form. Note that
``scan_in`` runs from bit 15 at its west end down to bit 0, and
``scan_out`` from bit 0 up to bit 15, so chain ``i`` enters and leaves at
about the same distance from ``clk``.

=========================  ===  =====  ==========  ==========
North pins                 Dir  Count  West (014)  East (014)
=========================  ===  =====  ==========  ==========
``scan_in[15:0]``          in   16     75.804      118.956
``rst_n``                  in   1      121.836
``clk``                    in   1      124.764
``scan_en``                in   1      127.596
``scan_out[0:15]``         out  16     130.524     173.676
=========================  ===  =====  ==========  ==========

1.3 Routing over the tile and keep-out
--------------------------------------

Signal wires inside the tile use M2 to M7 over the whole core. Below the M8
and M9 straps of section 2.1 the supply has rails on M1 and M2, straps on
M5 and M6, and via stacks and short straps on M7. The top must route no
signal over the tile. Over the outline it places only the part of its power
grid that joins the tile's straps, and the Pad layer above M9, which the
tile does not use.

Within the 1.08 um margin between core and outline the tile has metal only
along the north and south edges, where the pin wires on M2 to M7 come to
within 0.14 um of the outline. The east and west margins are empty, and
top-level cells and wires can abut those edges at the spacing rules of the
kit alone. Along the north and south edges the top must keep its own metal
on M2 to M7 at least one minimum spacing outside the outline, and leave the
M5 track in front of each pin free for its connection.


2 Supply
========

2.1 Supply pins
---------------

``VDD`` and ``VSS`` leave the tile as the straps of its top mesh, and every
strap is a pin of its net. The straps are listed below, with their centres
in R0.

=====  =====  ==========  ======  =========  =============  =========  ===================
Net    Layer  Direction   Straps  Width      First centre   Pitch      Span
=====  =====  ==========  ======  =========  =============  =========  ===================
VDD    M9     vertical    12      1.60 um    x = 8.28 um    21.60 um   y = 1.071 to 124.749
VSS    M9     vertical    12      1.60 um    x = 5.08 um    21.60 um   y = 1.071 to 124.749
VDD    M8     horizontal  6       1.60 um    y = 8.40 um    21.60 um   x = 1.08 to 248.40
VSS    M8     horizontal  6       1.60 um    y = 3.00 um    21.60 um   x = 1.08 to 248.40
=====  =====  ==========  ======  =========  =============  =========  ===================

The top's grid joins the tile on M9. Each of the 24 M9 straps must be tied
to the top's grid along its length, either by the top's own M9 straps
continued across the tile at the same positions, or by vias from a grid
above. Where the top continues its M9 straps, the tile is placed with its
own straps on the top's 21.6 um grid. The M8 straps are pins as well, but
the tile's IR analysis did not feed them, and a top that reaches the tile
only on M8 leaves section 2.2 without a basis.

2.2 Static IR drop
------------------

Sign-off analysed the static drop of the tile alone, at TT (0.70 V), with
the power of every instance taken from the sustained workload run
(``test=workload`` in ``func`` mode). The sources were ideal, each net held
at its supply over the full area of its 12 M9 pin shapes. The drops found
are given below.

====  ===========================  =================================  =============  =========================
Rail  Worst drop (014)             Place (014)                        Limit          Left for the top (014)
====  ===========================  =================================  =============  =========================
VDD   2.22% (15.5 mV)              east reorder macro, (147.0, 93.9)  3% (21.0 mV)   0.78% (5.5 mV)
VSS   2.31% (16.1 mV)              east reorder macro, (147.0, 93.9)  3% (21.0 mV)   0.69% (4.9 mV)
====  ===========================  =================================  =============  =========================

The limit of 3% per rail (block implementation specification) covers the
whole path from the supply of the SoC to the cells, and the drops of the
levels add. The top must therefore hold the drop of its own grid, at the
tile's M9 straps and with every tile drawing its current, to the last
column.

The analysis assumed the load below. Macro power is an estimate (section
9).

==================================  ======================  ==================================================
Load                                Power (014)             Basis
==================================  ======================  ==================================================
Tile, TT, ``test=workload``         101.5 mW (145 mA)       power of every instance, sign-off ``power``
Scratchpad bank macro, each of 8    7.0 mW                  Liberty 3.0 mW plus the specification's 4 mW
Reorder macro, each of 2            7.9 mW                  Liberty 5.9 mW plus the specification's 2 mW
All macros                          72.0 mW
Clock network                       9.0 mW
==================================  ======================  ==================================================


3 Clock
=======

``clk`` enters at the centre of the north edge and drives a tree of 8,216
clock pins: the 8,206 registers and the ten macros, with 15 clock gates on
its branches. The insertion delays from the pin are given below. The mean
arrival at the registers is the reference from which the port budgets of
section 6 count.

======  ===================  ========================  ================================
Corner  Mean arrival (014)   Register range (014)      Port registers, from mean (014)
======  ===================  ========================  ================================
SS      264.8 ps             231.6 to 354.7 ps         12.9 ps at most
TT      196.7 ps             169.7 to 268.5 ps         11.8 ps at most
FF      158.6 ps             134.4 to 219.9 ps         13.1 ps at most
======  ===================  ========================  ================================

The top balances the tile as a single clock sink whose insertion delay is
the mean arrival of each corner, against the router registers that
exchange data with it. Skew left between the two comes out of the port
budgets, which hold for the mean arrival only. The 310 registers on port
paths lie within the spread of the last column and need no balancing of
their own. The register range runs from the early (0.95) to the late
(1.05) derated arrival. The macros' clocks come ahead of the registers'
on purpose (199.2 to 267.4 ps at SS), for the macros' 50 ps of input
hold. The insertion delays were computed with ``BUFx2_ASAP7_75t_L``
driving the pin, and a slower edge at the pin lengthens them.


4 Reset
=======

``rst_n`` is synchronous to ``clk`` and active low. The tile contains no
synchronizer, and the top must deliver ``rst_n`` synchronized to the clock
of the tile. It is timed with the input budget of section 6. The pin is
registered at once and reaches the units through two further register
levels. ``rst_n`` must be held low for at least 4 cycles (block
specification, section 3).

Reset ends any loop, drain or packet, empties both stream FIFOs, and clears
the configuration registers, the error flags and the loop count. The
scratchpad keeps its contents, and the datapath registers have no reset. The behaviour at the
stream ports during and after reset is given in the interface
specification, section 8.


5 Modes and scan
================

5.1 Modes
---------

The tile has the two modes below, each set by case analysis in its SDC.

=========  ===========  ====================================  ===================================
Mode       clk period   Held by case analysis                 Use
=========  ===========  ====================================  ===================================
``func``   941 ps       port ``scan_en`` at 0                 functional operation and capture
``shift``  4.0 ns       ``SE`` of every scan flop at 1        scan shift at 250 MHz
=========  ===========  ====================================  ===================================

These two ``set_case_analysis`` commands are the only timing exceptions of
the tile. Sign-off counted 2 exceptions and no excepted endpoint in run
014. No path is false or multicycle, and the top needs no exception inside
the tile beyond its own mode settings. In ``shift`` mode ``scan_en`` also
opens every clock gate through its test enable.

The ``shift`` SDC holds the scan flops' ``SE`` pins rather than the port,
because the port is also the test enable of the 15 unit clock gates, and
OpenSTA passes no clock edge through a gate whose ``SE`` is held at 1. With
the port free, every register is timed in ``shift``, and ``scan_en`` is
timed from the port to the gates' test enables with the 1.6 ns input
budget of section 6. OpenSTA on the compact tile's routed layout and SPEF
of run 021 gives the figures below, with the 2,778 endpoints that a
constant on the port left unconstrained (1,942 ``SI`` and 824 ``D`` pins
of gated registers, and 12 read addresses of the reorder macros).

=====================================  ==============  ==============
Figure (``shift``)                     SS              FF
=====================================  ==============  ==============
Setup, worst                           1,326.9 ps      1,705.6 ps
Hold, worst                            8.0 ps          6.4 ps
Setup, worst at a gated ``SI``         3,649.8 ps      3,814.1 ps
Hold, worst at a gated ``SI``          24.2 ps         6.4 ps
Unconstrained endpoints                0               0
=====================================  ==============  ==============

The worst setup path runs from ``scan_en`` to the test enable of a clock
gate. The sign-off command's timing checks on the same layout with this SDC
passed, with 1,327.5 and 1,706.9 ps of setup and 8.0 and 6.4 ps of hold in
``shift`` at SS and FF, 2 exceptions and no unconstrained endpoint.

5.2 Scan chains
---------------

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops are
SDFH cells with only a QN output, and every flop inverts its scan data. A
chain of 513 flops returns the complement of the pattern shifted in, and a
chain of 512 returns it unchanged. Each chain starts and ends on the flop
nearest its scan pins that is clocked straight from ``clk`` (no clock gate
and no reset tree stage), and its other flops come from one of sixteen
strips of the core, in order of falling clock arrival on the built tree.
The order follows the placement and the tree, and changes with every build,
so test patterns must be generated from the delivered netlist. The chain
lengths are given below.

=====  =================  ==================  ===========
Chain  Input              Output              Flops (014)
=====  =================  ==================  ===========
0      ``scan_in[0]``     ``scan_out[0]``     512
1      ``scan_in[1]``     ``scan_out[1]``     513
2      ``scan_in[2]``     ``scan_out[2]``     513
3      ``scan_in[3]``     ``scan_out[3]``     513
4      ``scan_in[4]``     ``scan_out[4]``     513
5      ``scan_in[5]``     ``scan_out[5]``     513
6      ``scan_in[6]``     ``scan_out[6]``     513
7      ``scan_in[7]``     ``scan_out[7]``     513
8      ``scan_in[8]``     ``scan_out[8]``     512
9      ``scan_in[9]``     ``scan_out[9]``     513
10     ``scan_in[10]``    ``scan_out[10]``    513
11     ``scan_in[11]``    ``scan_out[11]``    513
12     ``scan_in[12]``    ``scan_out[12]``    513
13     ``scan_in[13]``    ``scan_out[13]``    513
14     ``scan_in[14]``    ``scan_out[14]``    513
15     ``scan_in[15]``    ``scan_out[15]``    513
=====  =================  ==================  ===========


6 Port budgets
==============

The tile was signed off against the port budgets below, which the fabric
router sets (block implementation specification). Every delay counts from
the mean clock arrival at the tile's registers (section 3), with
``BUFx2_ASAP7_75t_L`` as the outside driver and 8 fF as the outside load on
every port.

=======  ============================================  ================  =================
Mode     Ports                                         Input max / min   Output max / min
=======  ============================================  ================  =================
func     ``s_axis_tdata``, ``s_axis_tvalid``,          375 / 0 ps
         ``s_axis_tlast``, ``s_axis_tdest``,
         ``m_axis_tready``
func     ``m_axis_tdata``, ``m_axis_tvalid``,                            425 / 0 ps
         ``m_axis_tlast``, ``m_axis_tdest``,
         ``s_axis_tready``
func     ``rst_n``, ``scan_en``, ``scan_in``           375 / 0 ps
func     ``scan_out``                                                    425 / 0 ps
shift    every input but ``clk``                       1.6 / 0 ns
shift    every output                                                    1.6 / 0 ns
=======  ============================================  ================  =================

In ``func`` mode the top's share is therefore 375 ps from the clock edge at
its launching register to a tile input, and 425 ps from a tile output to the
setup of its capturing register, each including its clock skew to the mean
arrival. Hold was checked with outside delays of 0 ps, so data from the top
must not change before the mean clock arrival at the tile.


7 Views
=======

``make views`` writes the views below from the final database into
``build/views/``, and ``make signoff`` builds them before it runs sign-off.
The LEF and the three Liberty files are also committed under ``lef/`` and
``lib/``, and sign-off's ``rebuilt`` check holds the committed copies equal
to a fresh build (``make views views-update`` renews them).

============================  ==================================  ==========================
View                          File in ``build/views/``            Corners or modes
============================  ==================================  ==========================
Layout (GDS)                  ``procyon_tile.gds``                none
Abstract (LEF)                ``procyon_tile.lef``                none
Timing model (Liberty)        ``procyon_tile_SS.lib``             SS
Timing model (Liberty)        ``procyon_tile_TT.lib``             TT
Timing model (Liberty)        ``procyon_tile_FF.lib``             FF
Netlist                       ``procyon_tile.v``                  none
Parasitics (SPEF)             ``procyon_tile.spef``               SS, TT and FF
Hand-off constraints (SDC)    ``procyon_tile_func.sdc``           ``func``
Hand-off constraints (SDC)    ``procyon_tile_shift.sdc``          ``shift``
============================  ==================================  ==========================

The abstract gives the outline as its size, every signal pin at its place
on M5, the supply straps on M8 and M9 as pins, and one obstruction on each
layer from M1 to M9 (and on the threshold-voltage implant layers) that spans
the core's width and the full height of the die. Its pins equal the netlist's ports, and
the target fails otherwise.

Each Liberty model is written in an OpenROAD session of its own, with only
its corner's libraries and the extracted SPEF loaded, from
``constraints/handoff/procyon_tile_model.sdc``. That file sets the clock
alone, with no driving cell, so that no driver delay enters the arcs. The
slew of ``BUFx2_ASAP7_75t_L`` at each input is measured in a separate
session and set as the input transition. The models merge both modes, so
``scan_en`` and ``scan_in`` keep their arcs. Setup and hold values contain
the tile's own OCV (5%, 10% on the macros), since a top cannot derate a
timing check. Each output has a late and an early clock-to-output arc, both
nominal, which take the top's cell derate. The early arc carries
``sdf_cond : "early"`` because OpenSTA merges two timing groups of the same
pins and role. The area is the die's.

Input setup and the early clock-to-output arcs carry a 6 ps guard for the
clock pin (section 8).

The netlist is written without fill, tap and decap cells. ASAP7 has one set
of RC rules, so one SPEF serves every corner. The hand-off SDCs are the
flow's constraints with the port budgets written out against the mean
clock arrival of the registers on port paths, and they source no file. They
are read back in OpenSTA on the netlist and SPEF, where they must leave no
endpoint unconstrained in either mode, and their worst slacks and per-port
slacks must equal those of the flow's SDC.

Each mode's flow SDC and clock period come from make variables, which
default to release 1.0's: ``VIEWS_SDC_func`` and ``VIEWS_SDC_shift`` name
``constraints/procyon_tile_func.sdc`` and ``constraints/procyon_tile_shift.sdc``,
and ``VIEWS_PERIOD_func`` and ``VIEWS_PERIOD_shift`` give 941 and 4,000 ps.
The 1.125 GHz grade passes its own (section 11). The SDC writer and its
check fail where the clock period of the SDC differs from the variable, and
the model check reads the same variables.

Both checks of the views are seen to fail on damaged copies. ``make
lef-check-rejects`` patches the built abstract with
``tests/views/bad/procyon_tile_lef.patch``, which moves ``s_axis_tvalid``
2 um in from the south edge and drops ``scan_out[7]``, and passes only when
the abstract's checks report that the pin does not reach the die edge and
that the port has no LEF pin. ``make sdc-check-rejects`` patches the built
``func`` SDC with ``tests/views/bad/procyon_tile_func_sdc.patch``, which
loosens the input stream budget from 375 to 300 ps, and passes only when
the SDC check finds those ports' slacks differing from the flow's. Both
damage the built file rather than keep a whole copy, so that they serve any
views folder, and ``make final-checks`` runs them with the model check.

The kit provides no GDS for ``fakeram_256x64`` and ``fakeregfile_64x64``,
so the tile's GDS holds the ten macros as empty cells, and the top's merge
must supply their layout.


8 Model against flat timing
===========================

``make model-check`` times each port of the tile through its Liberty model,
as the one instance of a top with the port budgets of section 6, the
``BUFx2_ASAP7_75t_L`` driver and the 8 fF load. It compares the slack of
every interface check with the flat tile on its SPEF at the same corner, in
both modes at SS and FF. The flat tile is read with the flow's SDC of the
mode, and the top is given that mode's period, budgets and ``scan_en``
value. One model serves both modes, since it was written with ``scan_en``
free. A difference is the model's slack less the flat slack, so a positive
one is optimistic. The check fails where the model is optimistic by more
than 0.5 ps or pessimistic by more than 12 ps. ``make model-check-rejects``
uses the SS model in the FF comparison and must see it fail on output hold
in each mode.

In ``shift`` mode the same 149 input and 148 output checks are timed as in
``func``, and every difference equals the one at the same corner in
``func``. The arcs of the model do not depend on the period, and both modes
check hold against a minimum budget of 0 ps. Setup slacks in ``shift`` are
about 1.8 ns larger, and hold slacks move by a few ps only, because each
mode counts its budgets from its own register nearest the mean clock
arrival.

``scan_en`` is a 150th input check in ``shift``, where both sides leave it
free. The flat tile times it to the test enables of the clock gates alone,
since the ``shift`` SDC holds the scan flops' ``SE`` pins, while the
model's ``scan_en`` arcs also come from those pins. The check therefore
holds ``scan_en`` in ``shift`` to the optimistic limit only. On the compact
tile's layout of run 021 the model was pessimistic there by 421.3 ps in setup
and 232.0 ps in hold at SS (model hold slack -49.9 ps), and by 260.8 and
150.7 ps at FF. A top that times ``scan_en`` in ``shift`` through the model
sees these arcs.

The differences on the layout of run 014, by port group and check, are
given below.

======  ======  ======  =====  ==========  ===========  ======================
Corner  Ports   Check   Count  Worst flat  Worst model  Difference (ps)
======  ======  ======  =====  ==========  ===========  ======================
SS      input   setup   149    70.2        69.1         -1.1
SS      input   hold    149    37.3        34.1         -3.3 to -3.2
SS      output  setup   148    279.5       276.1        -3.6 to -3.4
SS      output  hold    148    93.3        92.3         -1.2 to -0.9
FF      input   setup   149    253.1       250.6        -2.5
FF      input   hold    149    16.8        13.7         -3.1
FF      output  setup   148    380.7       377.5        -3.2 to -3.0
FF      output  hold    148    45.1        42.6         -2.6 to -2.4
======  ======  ======  =====  ==========  ===========  ======================

Worst slacks are in ps. ``scan_en`` has setup and hold arcs in the model
alone, since flat timing in ``func`` holds it by case analysis. The model
is never optimistic, and is at most 3.6 ps pessimistic.

Without a guard, every difference was the same shift of the clock. The
model's clock arrived 3.8 ps (FF) to 5.2 ps (SS) later than the flat
tile's, so input setup and output hold read optimistic by that much and
the other two checks pessimistic (run 012). The ``clk`` port's net holds
about 11 fF of wire, which flat timing sees as an RC line behind the driver
and the model as one lumped pin load on it. A model fitted to the
``BUFx2_ASAP7_75t_L`` driver would close the gap for that driver alone, so
the models keep the lumped load and carry a 6 ps guard on input setup and
on the early clock-to-output arcs instead, and are pessimistic on every
check. With the driver delay in the arcs (a driving cell on ``clk`` in the
model's SDC), the model was about 40 ps off at SS, and without the tile's
OCV in the checks its setup and hold values were 16 to 30 ps optimistic.
Both are removed as described in section 7.


9 Estimates
===========

The figures below rest on estimates and are to be read as such.

================================  ==================================================  ==============================
Figure                            Estimate                                            Affects
================================  ==================================================  ==============================
Timing through the ten macros     typical-only Liberty of both macros, derated by     macro paths in the tile, and
                                  10% (0.90 early, 1.10 late) at every corner         the timing models of section 7
Macro power                       Liberty power of the macros plus the                tile power, IR drop
                                  specification's stated 4 mW a bank and 2 mW a
                                  reorder macro
Power of the cells                activity of a zero-delay simulation of              tile power, IR drop
                                  ``test=workload``, without glitches
================================  ==================================================  ==============================

The DRC deck of sign-off judges 65 of the tile's 325 windows in a draw.
Its draw on the layout of run 014 found no marker, nor did three draws on
the layout of run 012, and windows that no draw reached are not judged.


10 Release 1.1
==============

Release 1.1 is release 1.0's layout with ECO 1, the saturation flag (block
specification, section 12). The macro's outline, pins, pin order, supply
and keep-out are those of release 1.0, and so are the port budgets, modes
and reset. This section gives what changes for the top, with figures from
run 015 (``runs/015_release_1_1.rst``).

10.1 Completion packet
----------------------

Bit 22 of the completion packet, error flag bit 6, is set when a slot
result saturated since the previous completion packet (interface
specification, section 4). Release 1.0 returns zero there. No other bit of
either stream changes, and software that ignores bit 6 sees no difference.

10.2 Scan chains
----------------

The 13 new scan flops join 13 chains, one each, so that the chains hold
8,219 flops, five of 513 and eleven of 514. A chain of 513 returns the
complement of the pattern shifted in, and a chain of 514 returns it
unchanged, so chains 4 to 7 and 9 to 15 no longer invert. Each chain still
starts and ends on the same free-running flop as in release 1.0. The
chain lengths are given below.

=====  ============  ============  ================================================
Chain  Flops (014)   Flops (015)   New flop
=====  ============  ============  ================================================
0      512           513           ``g_slot[2].slot/saturated``
1      513           513
2      513           513
3      513           513
4      513           514           ``g_slot[5].slot/accumulator_moved``
5      513           514           ``g_slot[2].slot/accumulator_moved``
6      513           514           ``packet_decode/error_flags[6]``
7      513           514           ``g_slot[0].slot/accumulator_moved``
8      512           513           ``g_slot[0].slot/saturated``
9      513           514           ``g_slot[1].slot/saturated``
10     513           514           ``g_slot[1].slot/accumulator_moved``
11     513           514           ``g_slot[4].slot/accumulator_moved``
12     513           514           ``g_slot[3].slot/saturated``
13     513           514           ``g_slot[3].slot/accumulator_moved``
14     513           514           ``g_slot[4].slot/saturated``
15     513           514           ``g_slot[5].slot/saturated``
=====  ============  ============  ================================================

Test patterns must be generated from release 1.1's netlist.

10.3 Views
----------

``make eco1-views`` builds the views of this line from its final
database, now that of ECO 2 on ECO 1's layout (release 1.1.1, section 13),
into ``build/eco1/views/``, with the same scripts and checks as release
1.0's. Its LEF and Liberty are committed under ``eco1/lef/`` and
``eco1/lib/`` and named only by the line's sign-off configuration, so that
``lef/`` and ``lib/`` keep release 1.0.1's views and each release's
``rebuilt`` check finds exactly its own.

10.4 Figures
------------

The figures of section 3, 6 and 8 that moved are given below.

==================================  ==============  ==============
Figure                              Release 1.0     Release 1.1
                                    (014)           (015)
==================================  ==============  ==============
Registers on ``clk``                8,206           8,219
Clock pins                          8,216           8,229
Mean register arrival, SS           264.8 ps        265.2 ps
Mean register arrival, TT           196.7 ps        197.0 ps
Mean register arrival, FF           158.6 ps        158.9 ps
Port registers from mean, SS        12.9 ps         13.1 ps
Clock-pin slew at TT                36.7 ps         56.3 ps
Setup WNS at SS, ``func``           +47.5 ps        +43.4 ps
Hold WNS at FF                      +5.0 ps         +5.1 ps
Power at TT                         101.5 mW        101.6 mW
Static IR drop, worst rail          2.31%           2.31%
==================================  ==============  ==============

The port budgets of section 6 are unchanged, and so are the macro's pins,
so the LEF of release 1.1 equals release 1.0's. The model check of release
1.1's Liberty models against its flat layout passed in both modes at SS and
FF (run 015).


11 Release 1.2: 1.125 GHz grade
===============================

The 1.125 GHz grade runs ``clk`` at 888 ps in ``func`` and keeps release
1.1's function, outline, pins, pin order and macro placement, so it takes
the same place in the top. It is rebuilt from the RTL with a clock tree of
its own (block specification, section 13), so its clock arrival and timing
models differ from release 1.1's, and the top must be balanced and timed
with the grade's own views.

11.1 Views
----------

``make g1125-views`` builds the grade's views from its final database, now
that of ECO 2 on the grade's layout (release 1.2.1, section 13), into
``build/g1125/views/``, with release 1.0's scripts, the grade's ``func``
SDC and a period of 888 ps (section 7). The LEF and Liberty are committed
under ``g1125/lef/`` and ``g1125/lib/`` and named only by the grade's
sign-off configuration, so that each release's ``rebuilt`` check finds
exactly its own. The hand-off ``func`` SDC clocks ``clk`` at 888 ps with
the fabric router's unchanged budgets of 375 ps in and 425 ps out.

11.2 Clock
----------

The grade's tree is built by band from a buffer under the clock pin
(block specification, section 13.3), so its insertion differs from release
1.1's. The top must balance the grade's ``clk`` to the mean arrival at its
port registers given below, as sign-off measured it (run 017), and not to
release 1.1's. The grade's arrival is 15.5 ps earlier at SS and 1.2 ps
later at FF, and its port registers spread wider about the mean (44.4 ps
allowed at 888 ps).

======  ==========================  ==========================  ==============================
Corner  Mean arrival, grade (017)   Mean arrival, 1.1 (015)     Port registers from mean (017)
======  ==========================  ==========================  ==============================
SS      249.7 ps                    265.2 ps                    25.9 ps at most
TT      192.6 ps                    197.0 ps                    19.8 ps at most
FF      160.1 ps                    158.9 ps                    17.0 ps at most
======  ==========================  ==========================  ==============================

The port budgets of section 6 hold unchanged at 888 ps, since they are the
fabric router's own delays, and they count from these arrivals. A top
balanced for release 1.1 clocks the grade's port registers by the
difference of the two columns early or late, which comes out of those
budgets and out of the hold margin at the top.

11.3 Figures
------------

The figures of the grade that differ from release 1.1's are given below.

==================================  ==============  ==============
Figure                              Release 1.1     Release 1.2
                                    (015)           (017)
==================================  ==============  ==============
Period in ``func``                  941 ps          888 ps
Registers on ``clk``                8,219           8,219
Clock pins                          8,229           8,229
Clock-pin slew at TT                56.3 ps         45.1 ps
Setup WNS at SS, ``func``           +43.4 ps        +7.0 ps
Setup WNS at TT, ``func``           +190.2 ps       +144.7 ps
Hold WNS at FF                      +5.1 ps         +5.2 ps
Power at TT                         101.6 mW        107.5 mW
Static IR drop, worst rail          2.31%           2.45%
Cells                               64,882          64,918
==================================  ==============  ==============

The grade's scan chains are stitched again by place, so their members
differ from release 1.1's. Its 8,219 flops form five chains of 513 (chains
0, 3, 6, 9 and 12) and eleven of 514, each ending on free-running flops at
its pins, and all 16 flush (run 017).

The LEF of the grade equals release 1.1's, byte for byte, so the macro
fits the same place in the top. Its Liberty models carry the grade's own
timing at 888 ps, and the model check passed against the grade's flat
layout in both modes at SS and FF (run 017). The macro power for the IR
analysis is 4.24 mW a bank and 2.12 mW a reorder macro, scaled with the
clock.


12 Release 1.3: compact tile
============================

Release 1.3 is the compact tile for the SoC's cost-down part, which runs
the fabric at 1.0625 GHz in a smaller area. It has release 1.1's function,
saturation flag included, and is rebuilt from the RTL at 941 ps in a fixed
outline that is 23.4% smaller than release 1.0's (block specification,
section 14). Its ports, pin order, pin edges, pin layer and shape, port
budgets, modes and reset are those of releases 1.0 and 1.1. Its outline,
pin positions, supply straps, clock arrival and timing models are its own,
so it does not take the place of releases 1.0 to 1.2 in a top, and the top
must be floorplanned and timed with the compact tile's views.

12.1 Outline and supply
-----------------------

The tile is a rectangle of 218.16 x 110.16 um (24,032.5 um²) with its
origin at the lower-left corner. The core is inset by 1.08 um on each side
and measures 216.00 x 108.00 um. Orientation, routing over the tile and
keep-out are as in sections 1.1 and 1.3.

The power grid is release 1.0's, with the same layers, widths, first
centres and pitch, so the smaller die holds fewer straps. The straps are
listed below, with their centres in R0. Each of the 20 M9 straps must be
tied to the top's grid along its length, as in section 2.1.

=====  =====  ==========  ======  =========  =============  =========  ===================
Net    Layer  Direction   Straps  Width      First centre   Pitch      Span
=====  =====  ==========  ======  =========  =============  =========  ===================
VDD    M9     vertical    10      1.60 um    x = 8.28 um    21.60 um   y = 1.071 to 109.089
VSS    M9     vertical    10      1.60 um    x = 5.08 um    21.60 um   y = 1.071 to 109.089
VDD    M8     horizontal  5       1.60 um    y = 8.40 um    21.60 um   x = 1.08 to 217.08
VSS    M8     horizontal  5       1.60 um    y = 3.00 um    21.60 um   x = 1.08 to 217.08
=====  =====  ==========  ======  =========  =============  =========  ===================

12.2 Signal pins
----------------

The 299 signal pins keep the edges, order, layer (M5) and shape
(0.024 x 0.432 um) of section 1.2. Release 1.0's pin script spreads the
264 south pins over the shorter edge, from 5 um to the die width less
5 um, and snaps each to the M5 grid, so adjacent pins stand 0.768 or
0.816 um apart instead of 0.912 um. The north pins keep their pitch of
2.880 um about ``clk`` at the centre of the edge. The positions follow from
the die width and the pin script alone and are the same in every build.

The south edge holds the pins below, from west to east. Positions are pin
centres in R0, in um from the west edge, and bit numbers rise from west to
east within each group.

=========================  ===  =====  ==========  ==========  ===============
South pins                 Dir  Count  West        East        Pitch
=========================  ===  =====  ==========  ==========  ===============
``s_axis_tdata[7:0]``      in   8      5.004       10.524      0.768, 0.816
``m_axis_tdata[7:0]``      out  8      11.340      16.860      0.768, 0.816
``s_axis_tdata[15:8]``     in   8      17.676      23.196      0.768, 0.816
``m_axis_tdata[15:8]``     out  8      24.012      29.532      0.768, 0.816
``s_axis_tdata[23:16]``    in   8      30.348      35.868      0.768, 0.816
``m_axis_tdata[23:16]``    out  8      36.636      42.204      0.768, 0.816
``s_axis_tdata[31:24]``    in   8      42.972      48.540      0.768, 0.816
``m_axis_tdata[31:24]``    out  8      49.308      54.876      0.768, 0.816
``s_axis_tdata[39:32]``    in   8      55.644      61.212      0.768, 0.816
``m_axis_tdata[39:32]``    out  8      61.980      67.548      0.768, 0.816
``s_axis_tdata[47:40]``    in   8      68.316      73.836      0.768, 0.816
``m_axis_tdata[47:40]``    out  8      74.652      80.172      0.768, 0.816
``s_axis_tdata[55:48]``    in   8      80.988      86.508      0.768, 0.816
``m_axis_tdata[55:48]``    out  8      87.324      92.844      0.768, 0.816
``s_axis_tdata[63:56]``    in   8      93.660      99.180      0.768, 0.816
``m_axis_tdata[63:56]``    out  8      99.996      105.516     0.768, 0.816
``s_axis_tvalid``          in   1      106.332                 \-
``s_axis_tready``          out  1      107.100                 \-
``s_axis_tlast``           in   1      107.916                 \-
``s_axis_tdest``           in   1      108.684                 \-
``m_axis_tvalid``          out  1      109.452                 \-
``m_axis_tready``          in   1      110.268                 \-
``m_axis_tlast``           out  1      111.036                 \-
``m_axis_tdest``           out  1      111.852                 \-
``s_axis_tdata[71:64]``    in   8      112.620     118.188     0.768, 0.816
``m_axis_tdata[71:64]``    out  8      118.956     124.524     0.768, 0.816
``s_axis_tdata[79:72]``    in   8      125.292     130.860     0.768, 0.816
``m_axis_tdata[79:72]``    out  8      131.628     137.196     0.768, 0.816
``s_axis_tdata[87:80]``    in   8      137.964     143.532     0.768, 0.816
``m_axis_tdata[87:80]``    out  8      144.300     149.820     0.768, 0.816
``s_axis_tdata[95:88]``    in   8      150.636     156.156     0.768, 0.816
``m_axis_tdata[95:88]``    out  8      156.972     162.492     0.768, 0.816
``s_axis_tdata[103:96]``   in   8      163.308     168.828     0.768, 0.816
``m_axis_tdata[103:96]``   out  8      169.644     175.164     0.768, 0.816
``s_axis_tdata[111:104]``  in   8      175.980     181.500     0.768, 0.816
``m_axis_tdata[111:104]``  out  8      182.316     187.836     0.768, 0.816
``s_axis_tdata[119:112]``  in   8      188.604     194.172     0.768, 0.816
``m_axis_tdata[119:112]``  out  8      194.940     200.508     0.768, 0.816
``s_axis_tdata[127:120]``  in   8      201.276     206.844     0.768, 0.816
``m_axis_tdata[127:120]``  out  8      207.612     213.180     0.768, 0.816
=========================  ===  =====  ==========  ==========  ===============

The north edge holds the pins below, in the same form. As in release 1.0,
``scan_in`` runs from bit 15 at its west end down to bit 0, and
``scan_out`` from bit 0 up to bit 15.

=========================  ===  =====  ==========  ==========  ===============
North pins                 Dir  Count  West        East        Pitch
=========================  ===  =====  ==========  ==========  ===============
``scan_in[15:0]``          in   16     60.108      103.308     2.880
``rst_n``                  in   1      106.188                 \-
``clk``                    in   1      109.068                 \-
``scan_en``                in   1      111.948                 \-
``scan_out[0:15]``         out  16     114.828     158.028     2.880
=========================  ===  =====  ==========  ==========  ===============

12.3 Views
----------

``make compact-views`` builds the compact tile's views from its final
database into ``build/compact/views/``, with release 1.0's scripts and
checks (section 7). The LEF and the Liberty models at SS, TT and FF are
committed under ``compact/lef/`` and ``compact/lib/`` (release 1.3.1, run
022, from ECO 2's final database), named
only by the compact tile's sign-off configuration, so that each release's
``rebuilt`` check finds exactly its own. They are the compact tile's own views. The
abstract has the compact outline, pin positions and straps, and the models
carry the compact tile's timing, so neither can stand in for the views of
releases 1.0 to 1.2, nor theirs for the compact tile's.

The hand-off SDCs are made from release 1.0's constraints at 941 ps in
``func`` and 4.0 ns in ``shift``, with the port budgets of section 6. The
make variables of section 7 keep their defaults for the compact tile. The
model check compares the compact tile's models with its
flat layout in both modes at SS and FF, and passed on run 020's layout.
The LEF check's reject uses a damaged copy of the compact abstract of its
own, since the compact pins stand elsewhere than release 1.0's.

12.4 Clock
----------

The compact tile's tree is the 1.125 GHz grade's design, built by band from
a buffer under the clock pin (block specification, sections 13.3 and 14.6),
so its insertion differs from release 1.1's. The top must balance the
compact tile's ``clk`` to the mean arrival at its port registers given
below, as sign-off measured it (run 020), and not to release 1.1's. The
compact tile's arrival is 14.2 ps earlier at SS, 4.7 ps earlier at TT and
0.1 ps later at FF.

======  ============================  ==========================  ================================
Corner  Mean arrival, compact (020)   Mean arrival, 1.1 (015)     Port registers from mean (020)
======  ============================  ==========================  ================================
SS      251.0 ps                      265.2 ps                    19.1 ps at most
TT      192.3 ps                      197.0 ps                    13.3 ps at most
FF      159.0 ps                      158.9 ps                    11.2 ps at most
======  ============================  ==========================  ================================

The port budgets of section 6 hold unchanged and count from these
arrivals. The scan chains are stitched again by place in the compact
layout, so test patterns must be generated from the compact tile's
netlist.


13 ECO 2: releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1
=================================================

Releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1 are the layouts of releases 1.0,
1.1, 1.2 and of the compact tile (run 021) with ECO 2, the fill order
repair (block specification, section 15). Each keeps the outline, pins,
pin order, supply, keep-out, scan chains, port budgets, modes and reset of
its start layout, since the ECO adds gates and buffers and moves no cell,
so each is a drop-in for the release it replaces. Their LEF and Liberty
under ``lef/`` and ``lib/``, ``eco1/``, ``g1125/`` and ``compact/`` replace
those releases' views, and the top takes its timing from them.

At the ports the repair changes one behaviour. Two fill words in flight
that fall in one bank are written in stream order, the older first, so of
two fills of one word the later value stays, and no accepted fill word is
lost beside a running loop. The half on the newer beat waits for a later
grant of that bank.
