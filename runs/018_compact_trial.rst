.. ==========================================================================
.. 018_compact_trial.rst
.. Trials of the compact floorplan through global route
.. ==========================================================================

018 Compact tile trials
=======================

The compact tile (block specification, section 14) was taken through a
trial at its fixed outline before any clock tree was built. Release 1.1's
patched RTL was synthesized at 941 ps and placed, repaired and scan
stitched with the compact tile's stages, and the trial stage (``make
compact-trial``) then timed the stitched placement and routed it globally.
Three trials ran in the checkout's build folder, one after another, each
from the first stage that its change touched. The figures are the stages'
own.

The trials are listed below.

=====  =======  ===================================================  ======================
Trial  Commit   Change                                               Stages run
=====  =======  ===================================================  ======================
A      491c24d  first floorplan, release 1.0's placement and         all
                global route settings
B      71ecf92  floorplan B                                          from macro placement
C      205d597  placement density 0.55, global route adjustment      from global placement
                0.15 on M4 to M7
=====  =======  ===================================================  ======================

Every trial starts from the same netlist and floorplan stage: 7,916.0 um² of
cells after scan replacement and 6,086.1 um² of macros in the
216.00 x 108.00 um core, a starting utilization of 60.0%. Placed timing
at SS has scan flops, clock gates, 5% OCV and 28 ps of uncertainty in,
with an ideal clock. The band reports count each cell by its centre and
leave out taps, and the columns above and below the two reorder macros
(436 um² of free area) belong to no band.

Trial A
-------

Floorplan A kept release 1.0's arrangement inside the smaller core. The
requested I/O band was cut from release 1.0's 15 um to 11.5 um, which the
row grid raised to 11.93 um, so the bank row ran from y = 13.008 to 55.008 um and the centre
band above it was 54.07 um high. The four bank pairs (16.72 x 42 um banks,
12 um channels) were spaced evenly with five gaps of 6.85 um, and the
reorder macros (8.36 x 28 um) stood either side of a 36 um network channel
at the centre of the core, at y = 69.168 to 97.168 um. The east reorder
macro (x = 127.116 to 135.476 um) stood over bank 4 (x = 112.536 to
129.256 um). Placement used release 1.0's density target of 0.60 and the
global route its adjustment of 0.25 on M2 to M7.

The repaired placement had +80.2 ps at SS, and after scan stitching and the
port buffers:

.. code-block:: text

   trial_placed       setup    73.9  tns       0.0  hold    6.6  slew     1  cap    0  cells  62747  slvt 20.4%  area   8313.0

The worst path ran from address generator 3's register ``_5382_`` to
``g_agu[2].agu/level[2]``. The band report read:

.. code-block:: text

   band           free_um2  cells_um2  density
   io               2576.4     1258.0    48.8%
   gap_0             288.0        0.0     0.0%
   channel_0         504.3      213.1    42.3%
   gap_1             288.9      132.3    45.8%
   channel_1         504.3      233.5    46.3%
   gap_2             286.6      113.4    39.6%
   channel_2         504.3      238.7    47.3%
   gap_3             286.6      130.4    45.5%
   channel_3         504.3      141.8    28.1%
   gap_4             286.6        0.0     0.0%
   centre_west      4414.9     2210.4    50.1%
   network          1948.1     1094.0    56.2%
   centre_east      4412.5     2309.9    52.3%
   bank_band        3454.1     1203.3    34.8%
   centre_band     10775.5     5614.3    52.1%

The outer gaps held no cells, and the placement put four of the six slots
east of the network and two west of it.

The first try of the global route also routed the clock net, 6,305 pins
before any tree, and was stopped after more than ten minutes of overflow
iterations. The trial stage has left out nets of more than 1,000 pins
since then (``-skip_large_fanout_nets 1000``), which is the clock net
alone, because the tree replaces it with short leaf nets on M4 to M7. The
second try ended as follows.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2              444275        205662           46.29%             3 /  0 / 38
   M3              613923        250825           40.86%             0 /  1 /  3
   M4              473918        153285           32.34%             3 /  0 / 55
   M5              513696         92885           18.08%             1 /  4 / 11
   M6              391576         97068           24.79%             7 /  1 / 110
   M7              395957         16664            4.21%             0 /  3 /  4
   ---------------------------------------------------------------------------------------
   Total          2833345        816389           28.81%            14 /  9 / 221

   [INFO GRT-0018] Total wirelength: 596394 um
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The error stopped the stage, so no timing was reported on the global
route. All 124 overflow markers lay at x = 125.7 to 134.8 um and
y = 44.2 to 108.0 um, in the column where the east reorder macro stood
over bank 4, and 204 of the 221 were horizontal. Wires on M2 and M4 could
cross that column only in the I/O band (11.9 um), between the bank top and
the reorder macro (14.2 um) and above the macro (11.9 um), 38 um of the
108 um core height. Both macros' pin edges lay in the same
column as well, bank 4's facing east at x = 129.256 um and the reorder
macro's facing west at x = 127.116 um. The nets named most often in the
markers are bank fill data, the constants, the reorder outputs, the
operand network's ``operands_next`` and the reorder buffers'
``written_data``.

The fix was floorplan B (commit 71ecf92). The outer bank pairs stand flush
with the core's west and east edges, where trial A left the gaps empty, so
the three inner gaps widen to 11.41 um. Each reorder macro is centred over
the channel of an inner pair, channel 1 for the west macro and channel 2
for the east one, so no column of the core is blocked by both a bank and a
reorder macro, and the network channel widens to 48.5 um.

Trial B
-------

Floorplan B placed the banks at x = 1.080, 29.808, 57.942, 86.670,
114.804, 143.532, 171.612 and 200.340 um (each 16.72 um wide, the west
bank of each pair mirrored), and the reorder macros at x = 76.518 to
84.878 um (mirrored) and 133.380 to 141.740 um, at the same heights as in
trial A. The placement and global route settings were trial A's. The
global route now allowed congestion, so that an overflowing trial still
reports its timing.

.. code-block:: text

   3_2_repair         setup    62.6  tns       0.0  hold   12.0  slew  8219  cap    0  cells  62483  slvt 20.5%  area   8292.3
   trial_placed       setup    51.8  tns       0.0  hold    6.6  slew     1  cap    0  cells  62764  slvt 20.4%  area   8313.3

The worst placed path ran from ``g_agu[3].agu/_5382_`` to
``g_agu[0].agu/level[2]``. The band report read:

.. code-block:: text

   band           free_um2  cells_um2  density
   io               2576.4     1250.7    48.5%
   gap_0               0.0        0.0     0.0%
   channel_0         504.3       91.5    18.1%
   gap_1             479.4      242.3    50.6%
   channel_1         504.3      232.7    46.1%
   gap_2             479.4      221.7    46.3%
   channel_2         504.3      224.4    44.5%
   gap_3             477.1      242.0    50.7%
   channel_3         504.3       54.6    10.8%
   gap_4               0.8        0.0     0.0%
   centre_west      4079.1     2035.9    49.9%
   network          2622.6     1447.7    55.2%
   centre_east      4073.8     2026.0    49.7%
   bank_band        3454.1     1309.3    37.9%
   centre_band     10775.5     5509.7    51.1%

The slots now fell three on each side of the network. The global route
ended as follows.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2              445090        210678           47.33%             3 /  0 / 17
   M3              614550        248998           40.52%             1 /  3 /  8
   M4              474476        154373           32.54%             4 /  0 / 54
   M5              514598         94517           18.37%             0 /  4 / 17
   M6              391427         99811           25.50%             4 /  1 / 56
   M7              395957         13897            3.51%             1 /  1 /  4
   ---------------------------------------------------------------------------------------
   Total          2836098        822274           28.99%            13 /  9 / 156

   [INFO GRT-0018] Total wirelength: 600293 um
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO GRT-0303] Global routing runtime = 00:21:31
   trial_groute       setup  -176.5  tns  -23638.2  hold    6.7  slew   454  cap    2  cells  62764  slvt 20.4%  area   8313.3

The overflow fell from 221 to 156, and the markers from 124 to 67, all but
two of them at x = 128 to 136 um. A column of 27 markers (overflow 83)
rose along bank 4's pin edge (x = 131.524 um, the west side of channel 2)
from the bank's top corner to y = 67 um, 22 (overflow 52) gathered about
the south-west corner of the east reorder macro (x = 133.380 um,
y = 69.168 um), where its pin edge begins, and 10 lay further up that edge.
This is the top of channel 2, where the bank returns and fill data that
leave the channel northward meet the reorder buffer's ``written_data`` and
``read_data``, which run west from the macro's pins to the network. Those
nets and the operand network's ``operands_next`` are the ones named most
often in the markers. The overflow stood mainly on M4 and M6 (54 and 56),
while M5 and M7 were 18.4% and 3.5% used. The placement was also densest
there outside the network. The density map of trial B's placed database,
copied before trial C replaced it, gives 61% in the 5.4 um bins under the
east reorder macro (x = 130.7 to 141.5 um, y = 60.5 to 65.9 um), against
51% for the centre band.

Timed on the global route, before any repair and with the ideal clock, the
worst path ran from ``g_agu[3].agu/_5382_`` to
``g_bank[7].bank/request_row[1]`` (-176.5 ps). Bank 7 now stands at the
east edge, and the last buffer of the path drove 46.7 fF of wire to it,
with a slew of 457 ps at the register. The stage then stopped in its map
step (``GUI-0072``, its routing heat map had no data) before it saved its
database, and the map step was replaced by
``compact/scripts/density_map.tcl``, which reads the saved database.

A first full flow on floorplan B, started in a clean clone, built its tree
(``4_1_cts`` setup +34.3 ps, hold +15.4 ps at SS and +1.3 ps at FF) and was
stopped in the overflow iterations of its global route.

The fix was a change of settings, not of floorplan (commit 205d597). The
placed cells fill 48% of the free core, so a density target of 0.55
instead of 0.60 spreads the network channel and the reorder macros'
neighbours. The global route keeps 0.25 of M2 and M3 in reserve, which
take the pin access of every cell, and 0.15 of M4 to M7, which carry no
cell pins. Global placement reads the same adjustments, and the compact
tile's own global route stage uses them after the tree.

Trial C
-------

Trial C kept floorplan B. Global placement ran at a density target of 0.55
with the new adjustments.

.. code-block:: text

   3_2_repair         setup    58.9  tns       0.0  hold   12.3  slew  8217  cap    0  cells  62563  slvt 20.5%  area   8303.1
   trial_placed       setup    48.0  tns       0.0  hold    6.6  slew     4  cap    0  cells  62844  slvt 20.4%  area   8324.1

The worst placed path ran from ``g_agu[3].agu/_5382_`` to
``g_agu[2].agu/level[2]``. The band report read:

.. code-block:: text

   band           free_um2  cells_um2  density
   io               2576.4     1159.9    45.0%
   gap_0               0.0        0.0     0.0%
   channel_0         504.3      216.4    42.9%
   gap_1             479.4      224.5    46.8%
   channel_1         504.3      219.3    43.5%
   gap_2             479.4      207.5    43.3%
   channel_2         504.3      211.1    41.9%
   gap_3             477.1      221.4    46.4%
   channel_3         504.3      172.9    34.3%
   gap_4               0.8        0.0     0.0%
   centre_west      4079.1     2056.8    50.4%
   network          2622.6     1357.8    51.8%
   centre_east      4073.8     2063.1    50.6%
   bank_band        3454.1     1473.1    42.6%
   centre_band     10775.5     5477.7    50.8%

The network channel fell from 55.2% to 51.8%, and the outer channels,
which had held 18% and 11% in trial B, took 43% and 34%.

The global route ended with no overflow after ten extra iterations, in
59 s against trial B's 21.5 minutes.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2              445013        212588           47.77%             0 /  0 /  0
   M3              614550        217640           35.41%             0 /  0 /  0
   M4              528884        139090           26.30%             0 /  0 /  0
   M5              581068         69236           11.92%             0 /  0 /  0
   M6              446188        125303           28.08%             0 /  0 /  0
   M7              452626          9338            2.06%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          3068329        773195           25.20%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 559995 um
   [INFO GRT-0303] Global routing runtime = 00:00:59
   trial_groute       setup     7.1  tns       0.0  hold    6.8  slew    18  cap    0  cells  62844  slvt 20.4%  area   8324.1

The lower adjustment gave M4 to M7 11% to 14% more capacity than in
trial B. The wirelength fell by 6.7%, and the demand on M3, M4 and M5 fell
by 13%, 10% and 27%, while M6 took 26% more. In the density map the bins
under the east reorder macro, at 61% in trial B, came to 55%, and the
fullest bin lay in the network channel at 63.8% (66.0% in trial B).
Timed on the global route, before any repair and with the ideal clock, the
worst path ran from ``g_agu[3].agu/_5382_`` to ``g_agu[2].agu/level[2]``
with +7.1 ps and no negative slack, and 18 slew violations were left for
the full flow's repair. The compact tile's full flow takes floorplan B with
trial C's settings.

Before and after
----------------

The three trials are compared below.

==============================================  ============  ============  ============
Figure                                          Trial A       Trial B       Trial C
==============================================  ============  ============  ============
Floorplan                                       A             B             B
Placement density target                        0.60          0.60          0.55
Global route adjustment, M2 and M3              0.25          0.25          0.25
Global route adjustment, M4 to M7               0.25          0.25          0.15
Setup WNS at SS, ``3_2_repair``                 +80.2 ps      +62.6 ps      +58.9 ps
Setup WNS at SS, ``trial_placed``               +73.9 ps      +51.8 ps      +48.0 ps
Setup TNS at SS, placed                         0             0             0
Cells                                           62,747        62,764        62,844
Cell area                                       8,313.0 um²   8,313.3 um²   8,324.1 um²
Bank band density                               34.8%         37.9%         42.6%
Network channel density                         56.2%         55.2%         51.8%
Centre band density                             52.1%         51.1%         50.8%
Global route overflow                           221           156           0
Overflow on M2                                  38            17            0
Overflow on M4                                  55            54            0
Overflow on M6                                  110           56            0
Overflow markers                                124           67            0
Wirelength                                      596,394 um    600,293 um    559,995 um
Setup WNS at SS on the global route             not reported  -176.5 ps     +7.1 ps
Setup TNS at SS on the global route             not reported  -23,638.2 ps  0
==============================================  ============  ============  ============

Maps
----

``make compact-trial-maps`` draws the pictures below from the trials'
reports. Each overflow marker is a square about its 0.57 um grid cell,
larger with more overflow, dark blue where the overflow is horizontal and
black where it is vertical, over the macros in grey. Trial A's database was
not kept and trial B's trial stage saved none, so their pictures show the
markers over the floorplan only, with trial A's macro boxes written by the
make target as they were placed. Trial C's picture shows the cell density of its placed
database in 5.4 um bins (``compact/scripts/density_map.tcl``), from white
for no cells to full red for 75% of a bin's free area, and would carry its
markers had the route overflowed.

Trial A, overflow 221:

.. image:: ../doc/images/procyon_tile_compact_trial_a.png

Trial B, overflow 156:

.. image:: ../doc/images/procyon_tile_compact_trial_b.png

Trial C, no overflow, with its cell density:

.. image:: ../doc/images/procyon_tile_compact_trial_c.png

Not checked
-----------

The trial routes no clock net, times the placement and the global route
with an ideal clock, and does no repair after the global route, so its
timing on the global route is an estimate before the tree and repair, not
the full flow's figure. No detailed route was run, and the congestion map
is the global router's estimate on 0.57 um grid cells. Trial C changed the
density target and the adjustments together, so their shares in clearing
the overflow were not separated. The band reports leave out the columns
above and below the reorder macros, which the density map covers. Timing
through the macros rests on their typical-only views.
