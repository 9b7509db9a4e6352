Floorplan of bifpn_neck
=======================

The block is a rectangle 1.3 times as wide as high with its 24 SRAMs in three
columns on the west side and a strip of logic along the east edge. The macros
form three groups that follow the data. The pointwise weights are in the north,
the line buffers and parameters in the south, and the pointwise array works in a
band between them, faced by the partial-sum macros. The macro columns stand
130 um apart, and these vertical channels let logic and wires pass between the
horizontal channels without going round by the east strip.
Feature and weight streams enter on the west, results leave on the east, and
the register port, test pins, clocks and resets enter on the south edge below
the east strip.

.. code-block:: text

   north  +--------+-+--------+-+--------+-------+----+
          | pw0 v  | | pw1 v  | | pw2 v  |       |keep|
   wgt_ ->|   wgt_load channel (60 um)   |       |out |
          | pw3 ^  | | pw4 ^  | | pw5 ^  |       +----+
          | pw6 v  | | pw7 v  | | ps5 v  |  east |
          |   read channel (50 um)       | strip |
          | ps0 v  | | ps1 v  | | ps2 v  |       |
          |   pointwise array band       |       |-> fout_
          | ps3 ^  | | ps4 ^  | | prm1 ^ |       |
          | lb4 v  | | lb5 v  | | prm0 v |       |
   fin_ ->|   upper front-end channel    |       |
          | lb2 ^  | | lb3 ^  | | big1 v |       |
          |   lower front-end channel    |       |
          | lb0 ^  | | lb1 ^  | | big0 ^ |       |
   south  +--------+-+--------+-+--------+-------+
                                    reg_, test, clocks

The arrows give the side of each macro's pin edge: ``v`` faces south (R0) and
``^`` faces north (MX). ``ps`` are the partial-sum macros, ``prm`` the parameter
SRAMs, ``lb`` the 512x64 line buffers and ``big`` the 1024x64 line buffers. The
narrow columns between the macro columns are the vertical channels.

Macros
------

Every macro of the kit has its signal pins on Metal2 along its lower edge and
its supply pins as upright Metal4 stripes. We keep every macro in R0 or MX, so
that its pin edge faces a channel and its supply stripes stay upright under the
horizontal Metal5 straps of the grid. Rotated macros would have their supply
stripes parallel to Metal5.

==========================  ====================  =====  ==========  ==============
macro                       size (um)             count  area (mm2)  group
==========================  ====================  =====  ==========  ==============
RM_IHPSG13_1P_512x64        784.48 x 191.34       16     2.402       weights (8), parameters (2), line buffers (6)
RM_IHPSG13_1P_1024x64       784.48 x 336.46       2      0.528       line buffers
RM_IHPSG13_2P_256x32        702.83 x 136.97       6      0.578       partial sums
total                                             24     3.507
==========================  ====================  =====  ==========  ==============

Four single-port macros side by side (3,138 um) are wider than the widest die
that the area limit allows at 1.3:1 (3,017 um for 7 mm2), so the macros stand in
three columns. The first column stands 20 um in from the west edge of the
core, and macros that stand back to back are 10 um apart.

The columns are 130 um apart. Only Metal5 crosses a macro, so every wire between
two horizontal channels must pass a vertical channel or go round by the east
strip. With the 20 um gaps of the first floorplan a global route overflowed most
in the gaps and over the line-buffer rows between the two front-end channels.
The wider channels take their width from the east strip, which is 357 um
wide and still has tracks to spare.

Eight weight macros need three rows. The first two face the ``wgt_load``
channel. The third holds ``pw6`` and ``pw7`` and faces a 50 um read channel,
which carries their read data to the node multiplexer. The slot beside them
takes one partial-sum macro (``ps5``), which also faces the read channel.

The other partial-sum macros stand at the west edge of their columns above and
below the array band, with their pins facing it, so that the partial-sum read
and write data run straight across the band. ``prm1`` completes the lower row.
``requant`` and ``fout_tx`` are not fenced.

The line buffers and ``prm0`` stand in three rows. In the first two columns the
two lower rows face north and the upper row faces south. The two window buffers
(``lb0`` and ``lb1``) thus face the lower front-end channel, and the four
buffers that the resampler stores into (``lb2`` to ``lb5``) face the upper one,
where the resampler and the rest of the front end are placed. With ``lb2`` and
``lb3`` facing south, the resampler's store data for them crossed the row of
``lb2`` in the first vertical channel, which was then the worst place of the
global route (placement trials 0 and 2 below). In the third column both
1024x64 macros and ``prm0`` are stacked with 60 um channels between them. Since
a 1024x64 macro is 145 um taller than a 512x64, the front-end channels of the
first two columns come out 206 um high.

The placement script finds each group by master and instance name
(``*u_pw_sram*``, ``*u_param_sram*``, ``u_row_sched.*`` and
``u_pw_array.u_psum_buf.*``), stops if a group has the wrong count, and puts
every macro on the site and row grid, so that all lie on the manufacturing grid.

Outline
-------

The outline is derived from the placed cell area of the frozen RTL (commit
``855638f``), measured by the CI run of commit ``1b89c25`` on a clean clone:
``3_place.def``, scan flops stitched, before the clock tree.

=====================================================  ============
item                                                   mm2
=====================================================  ============
standard cells after placement                         2.301
rows needed at 62% utilization                         3.711
macros                                                 3.507
core margin, halos, channels without rows,             0.448
blockages and keep-out (measured on this floorplan)
die at 62%                                             7.67
=====================================================  ============

At 1.3:1 that die would be 3,158 x 2,429 um, which is more than the 7 mm2 that
the block may take. The outline is therefore fixed at the limit, 3,016 x
2,320 um (6.997 mm2, 1.3:1), with a 10 um core margin, and its rows hold
3.042 mm2. The placed cells fill 75.7% of them, and the clock tree, hold
buffers and spare cells add more. The utilization target of 62% is not met at
this outline, and the floorplan check reports it. Meeting it within 7 mm2 needs
at most 1.886 mm2 of placed cells, 0.415 mm2 less than today.

Channels and rows
-----------------

From the north edge of the core the stack is: weight row 1, the 60 um
``wgt_load`` channel, weight rows 2 and 3, the 50 um read channel, the upper
partial-sum row, the array band, the lower partial-sum row, the row of
``lb4``, ``lb5`` and ``prm0``, the upper front-end channel, the row of ``lb2``,
``lb3`` and ``big1``, the lower front-end channel, and the bottom row on the
south edge. With the outline above the array band is 335 um high in the first
two columns and 281 um in the third, and it opens into the east strip.

Rows are cut 6 um short of each macro edge, and fill the channels between the
macro columns. West of the first column the core margin and the 20 um channel
form a 30 um strip without rows for wires. Of the nets between the two
front-end channels, about 120 are shorter past the west end of the ``lb2``
row than through the first vertical channel. With the macros flush with the
core edge, the router laid 67 of them in the 10 um die margin, and a third
of its faults gathered there (``runs/22``). Where the vertical channels pass the row of ``lb2``, ``lb3`` and
``big1``, and from the upper partial-sum row up to the top of the second weight
row, they have placement blockages. Most wires between the front-end channels,
and between the ``wgt_load`` channel, the read channel and the band, cross
there, and cells in these stretches would take the Metal2 and Metal4 tracks
that the wires need. Blocking the stretch beside the lower partial-sum row as
well made the route worse, since the vertical channel there then filled with
wires of its own.

The read channel has a soft placement blockage over its whole length. Before
it, ``requant`` spread into the channel and into the vertical channel beside the
upper partial-sum row, where the read data of ``pw6`` and ``pw7`` and the wires
coming down from the ``wgt_load`` channel meet, and most of the router's faults
gathered in that junction (``runs/13``).

The ``wgt_load`` channel has a soft placement blockage from 400 um east of the
core edge to the end of the third column. Six weight macros send their read data
east along it, and global placement had filled it with the buffers of those
wires, whose pins took the tracks that the wires need. The west end stays open
for ``wgt_load`` itself, next to the ``wgt_*`` pins. Since the blockage is soft,
repair and legalization can still put buffers into the channel.

Routing
-------

The floorplan is judged by a global route of the placed design with the layer
adjustments of the routing step (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15). The route may overflow, and the overflow is counted in tracks.

======================================  ========  ========  ========  ========  ========  ==========
floorplan                               Metal2    Metal3    Metal4    Metal5    total     setup WNS
======================================  ========  ========  ========  ========  ========  ==========
20 um gaps, four southern rows          45,894    34,816    43,713    21,110    145,533   +0.204 ns
three 130 um columns (trial 6)          23,723    17,102    12,590    13,371    66,786    +0.406 ns
======================================  ========  ========  ========  ========  ========  ==========

These are floorplan trials 0 and 6 of this change, placed from the same netlist
(2.04 mm2 after synthesis, 2.48 mm2 placed), with the setup slack after
placement in the func mode at the slow corner. That route overflowed over 12%
of the die, worst in the first vertical channel beside the row of ``lb2`` and
``lb3``, in the ``wgt_load`` channel, and in the second vertical channel beside
``prm0``.

Placement trials
~~~~~~~~~~~~~~~~

The placement was then guided one change at a time, from a netlist of
1.887 mm2 after synthesis (about 2.31 mm2 placed, 76% of the rows). Each trial
was placed and globally routed as above, with the placer's seed 1 unless noted.
Slacks are the worst of both corners after placement (setup at the slow corner,
hold at the fast one). Hold was +0.049 ns in every trial. "Congested" is the
share of the die that the router reports above 100%.

=====  ==========================================  ======  ======  ======  ======  ======  =========  =========
trial  change                                      Metal2  Metal3  Metal4  Metal5  total   congested  setup WNS
=====  ==========================================  ======  ======  ======  ======  ======  =========  =========
0      floorplan trial 6, unchanged                20,998  17,332  12,143  13,235  63,708  11.4%      +0.376
1      ``requant`` and ``fout_tx`` fenced east     27,969  20,504  15,508  15,414  79,395  14.4%      +0.186
2      ``lb2`` and ``lb3`` face north              18,441  19,870  10,358  14,401  63,070  11.4%      +0.372
3      2, soft blockage beside ``prm0``            21,930  22,889  11,108  15,348  71,275  12.4%      +0.382
4      2, ``wgt_load`` channel 90 um               21,088  27,303  12,308  16,351  77,050  13.4%      +0.427
5      2, routability-driven (same placement)      18,441  19,870  10,358  14,401  63,070  11.4%      +0.372
6      2, soft blockage in ``wgt_load`` channel    17,182  15,180   8,841  10,401  51,604   8.4%      +0.250
7      6, seed 2                                   16,837  17,196   8,892  12,245  55,170   9.3%      +0.448
8      0, seed 2                                   22,262  17,246  12,461  12,244  64,213  10.8%      +0.415
9      6 with ``lb2`` and ``lb3`` facing south     21,714  13,936  11,711   9,803  57,164   9.7%      +0.447
=====  ==========================================  ======  ======  ======  ======  ======  =========  =========

Trials 0 and 8 show that the seed alone moves the total by about 500 tracks
here, and trials 6 and 7 by about 3,500. The fence of trial 1 was an inclusive
region over the east strip from 200 um below the lower partial-sum row to the
keep-out. It pulled the pointwise array into the band as intended, but the
weight read data then had to reach the band through the vertical channels past
the weight rows, and the route was worse almost everywhere. The pointwise array
is left unfenced in the east strip, where the weight data arrive along the
``wgt_load`` channel and over the weight macros.

Turning ``lb2`` and ``lb3`` north (trial 2) took the worst place, the first
vertical channel beside their row, from 2,148 to 732 tracks in 100 um bins,
with little change in total on its own. Together with the soft blockage it gave
5,560 fewer tracks than the blockage alone (trials 6 and 9). The soft blockage
in the second vertical channel beside ``prm0`` (trial 3) moved the depthwise
datapath out, but the channel overflowed as much from the wires passing through
it, and the upper front-end channel overflowed more. A wider ``wgt_load``
channel (trial 4) drew more cells into it and overflowed more. The placer
already works routability-driven when the routes overflow this much, so the
option changed nothing (trial 5).

Placement trials 10 and 11 repeat trials 6 and 0 from a later netlist
(1.886 mm2 after synthesis, 2.30 mm2 placed), with seed 1:

=====  ==========================================  ======  ======  ======  ======  ======  =========  =========
trial  floorplan                                   Metal2  Metal3  Metal4  Metal5  total   congested  setup WNS
=====  ==========================================  ======  ======  ======  ======  ======  =========  =========
11     floorplan trial 6, unchanged                24,822  17,807  12,784  12,168  67,581  11.3%      +0.493
10     this floorplan                              16,649  13,883   8,006  10,082  48,620   7.9%      +0.419
=====  ==========================================  ======  ======  ======  ======  ======  =========  =========

Trial 10 is the layout of this floorplan. Its floorplan check passes in every
item but utilization (75.7%). The worst places that remain are the
second vertical channel beside ``prm0`` (about 1,350 tracks in each of the two
bins beside that row), where the depthwise datapath and the parameter read data
meet, the first vertical channel beside ``lb4`` (1,052) and beside the weight
rows (863), the ``wgt_load`` channel, and the mouth of the lower front-end
channel at the second vertical channel. The layout has not been routed in
detail.

Keep-out
--------

The 250 x 250 um square in the north-east corner is left to the chip's process
monitor. It has no rows, a hard placement blockage and routing obstructions on
Metal1 to Metal5, and the grid puts no Metal1 to Metal5 there either. No macro
comes near it, since the columns end 122 um west of it.

Pins
----

Each stream's pins stand where its channel meets the edge:

===================================================  =====  ======================================
pins                                                 edge   span
===================================================  =====  ======================================
``wgt_*``                                            west   the ``wgt_load`` channel
``fin_*``                                            west   the upper front-end channel
``fout_*``                                           east   the height of the array band
``reg_*``, test pins, ``clk_*``, ``rst_*``           south  the east strip
===================================================  =====  ======================================

Horizontal pins are on Metal3 and vertical ones on Metal2, two tracks apart at
least.

Power grid
----------

Metal1 rails follow the rows. Metal1 and Metal5 both run horizontally, so the
rails are joined by via stacks to upright TopMetal1 straps, 15 um wide, with a
VDD and a VSS strap every 50 um. Every stack stands in Metal2 to Metal5 tracks,
so it is cut to three cuts across (1.2 um). The straps are offset so that none
of them lies over the last few microns of a row beside a macro halo or the
keep-out, where a stack would not fit.

Horizontal Metal5 straps join the TopMetal1 straps across the rows. They are
1.36 um wide, with a VDD and a VSS strap every 20 rows (75.6 um), each in the
middle of a row, 0.9 um clear of the rails' stacks. Metal5 is the highest
signal layer and the rows are about 80% full, so the straps are kept few. Each
blocks four tracks, and a pair takes 8 of every 180 Metal5 tracks (4.4%). A
strap below 1.4 um wide needs only one cut in a via, which also fits where a
strap ends 1.7 um under a TopMetal1 strap beside a macro. No core strap crosses
the 60 um channel between the two 1024x64 macros, whose 700 pins face it. The
pair that would lie there is cut at the channel's ends, with its vias to
TopMetal1 inside it.

Over every SRAM a macro grid lays Metal5 straps (2.2 um, one pair every 40 um)
across the upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and
joins them to TopMetal1. The first strap stands 20 um above the macro's lower
edge and the last at least 10 um below its upper edge, so that the wires that
reach the pins on either edge keep a band of free Metal5. Over the macros only Metal5 is free for signals, so the
Metal5 straps take about 10% of it there.

Each supply enters at five TopMetal2 taps, 0.5 mm apart on the horizontal
centre line, at x = 808, 1308, 1808, 2308 and 2808 um, VDD 15 um below the line
and VSS 15 um above it. The row stands 300 um east of the die's centre, so that
the last tap lies beside the east strip of the pointwise array (below). A tap
is 120 x 20 um and lands on three TopMetal1 straps of VDD or two of VSS. The
taps are the ``[power]`` sources of
``signoff/bifpn_neck.toml`` and the only TopMetal2 of the block, so the metal
fill alone must bring TopMetal2 to its minimum density. TopMetal1 carries no
signals, and the grid covers 60% of it in every 200 um window.

The static drop was estimated with analyze_power_grid on one trial placement
of the current RTL, fed at the ten taps, at the tool's default activity and
with the technology LEF's resistances. Both grids were laid on the same
placement. The drops below are scaled from the analysis' own total power
(0.70 W at the slow corner) to the 251.7 mW of the sign-off power run, so they
are estimates. The same scale is applied to the worst current in the Metal1
rails and in the rails' via stacks (Via1 to Via4), given against the
technology LEF's limit by ``scripts/current_density.py``. The default activity
weighs the pointwise array far more than the workload does. On a routed layout
of the earlier grid sign-off found a drop of 0.32% and a worst current density
of 23.3% (``runs/12``).

=====================================  ============  ============  ============  ============
Grid                                   VDD drop      VSS drop      Metal1        Via1 to Via4
=====================================  ============  ============  ============  ============
Earlier, TopMetal2 pairs every 250 um  26 mV (2.2%)  30 mV (2.5%)  154%          66%
Taps centred, x = 508 to 2508 um       65 mV (5.4%)  54 mV (4.5%)  963%          318%
Present, taps at x = 808 to 2808 um    21 mV (1.8%)  not read      217%          83%
=====================================  ============  ============  ============  ============

Without TopMetal2 straps, the supply spreads from the taps along TopMetal1 and
across it only through Metal5. With the taps centred, the worst drop lay in
the east strip, in the pointwise array 280 to 340 um east of the last tap. The
strip is fed through the rows and core straps that cross the array band and
the channels of the third column, and spreads the current over its 377 um
width in Metal5 alone. The worst currents lay where those channels meet the
strip (x = 2600 to 2650 um), in the VDD rails and stacks and the Metal5 straps
there; west of x = 2600 um the drop estimate stayed below 21 mV. The present
row, six strap pitches further east, puts the last tap beside the strip and
brings the worst estimates down to the last row of the table (VSS was not read
in that analysis).

No core Metal5 strap runs under a tap of its own supply: the ECO of the
hand-off layout (``eco/eco.tcl``) cuts the VDD strap at y = 1151 um from
10 um before each VDD tap to 10 um after it, with its vias to TopMetal1.
With the strap under the tap, the tap's current went straight into that
strap and the short TopMetal1 link above it, and ``scripts/current_density.py``
read 96.1% of the technology LEF's DC limit in that link and 75.6% in the
strap on the frozen layout (``runs/23``). Without it the tap feeds the
TopMetal1 straps below it, which spread the current to the next strap pairs.

On the hand-off layout (``runs/24``), sign-off's static analysis at the
workload's activity reads a worst drop of 10.9 mV (0.91%) on VDD and 8.3 mV (0.69%) on VSS at 208 mW, within the
specification's 1.6%, and the worst current density is 67.8% of the DC
limit, in the VDD Metal5 strap of the next pair above the first tap
(x = 732 to 769 um, y = 1227 um), against the specification's 70%.
TopMetal1 reads 14.8% and the Metal1 rails 60.8%.
