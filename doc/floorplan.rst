Floorplan of bifpn_neck
=======================

The block is a rectangle 1.3 times as wide as high with its 24 SRAMs in three
columns on the west side and a strip of logic along the east edge. The macros
form three groups that follow the data. The pointwise weights are in the north,
the line buffers and parameters in the south, and the pointwise array works in a
band between them, faced by the six partial-sum macros from both sides. Feature
and weight streams enter on the west, results leave on the east, and the
register port, test pins, clocks and resets enter on the south edge below the
east strip.

.. code-block:: text

   north  +--------+--------+--------+---------+----+
          | pw0 v  | pw1 v  | pw2 v  |         |keep|
          |   wgt_load channel (100 um)        |out |
   wgt_ ->| pw3 ^  | pw4 ^  | pw5 ^  |         +----+
          | pw6 v  | pw7 v  | logic  |  east   |
          |   weight read channel (60 um)      |  strip  |
          | ps0 v  | ps1 v  | ps2 v  | requant |
          |   pointwise array band             | fout_tx |-> fout_
          | ps3 ^  | ps4 ^  | ps5 ^  |         |
          | prm0 v | prm1 v | logic  |         |
   fin_ ->|   front-end channel (100 um)       |         |
          | lb4 ^  | lb5 ^  | big1 v |         |
          | lb2 v  | lb3 v  |   front end      |
          |   front-end channel (100 um)       |         |
          | lb0 ^  | lb1 ^  | big0 ^ | reg_bank, tests  |
   south  +--------+--------+--------+---------+
                                      reg_, test, clocks

The arrows give the side of each macro's pin edge: ``v`` faces south (R0) and
``^`` faces north (MX). ``ps`` are the partial-sum macros, ``prm`` the parameter
SRAMs, ``lb`` the 512x64 line buffers and ``big`` the 1024x64 line buffers.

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
three columns 20 um apart, flush with the west edge of the core. Pairs of rows
face one channel: the upper weight rows face the ``wgt_load`` channel, and in
the south each channel is faced by a row above and a row below. The two 1024x64
macros take the third column of the south group, where their height equals
almost two rows. Macros that stand back to back are 10 um apart.

Eight weight macros need three rows. The third row holds ``pw6`` and ``pw7`` and
faces a 60 um channel above the partial-sum row, which carries their read data
to the node multiplexer. The slot beside them, and the slot above ``big1`` in the
south, are left to logic.

The six partial-sum macros are centred in the three columns above and below the
array band, with their pins facing it, so that the 384 bits of partial-sum read
and write data run straight across the band. ``requant`` and ``fout_tx`` are not
fenced; the placer puts them at the east end of the band next to the
``fout_`` pins.

The placement script finds each group by master and instance name
(``*u_pw_sram*``, ``*u_param_sram*``, ``u_row_sched.*`` and
``u_pw_array.u_psum_buf.*``), stops if a group has the wrong count, and puts
every macro on the site and row grid, so that all lie on the manufacturing grid.

Outline
-------

The outline comes from the first synthesis of the full RTL (commit ``c3c82a1``,
``runs/01-first-synthesis.rst``). It is provisional until the RTL is frozen.

=====================================================  ============
item                                                   mm2
=====================================================  ============
standard cells after synthesis                         2.136
scan flops (21,162 at 14.5 um2 more each)              0.307
placement repair and scan buffers (measured)           0.165
cells to place                                         2.608
rows needed at 62% utilization                         4.21
macros                                                 3.507
core margin, halos, gaps and keep-out (measured)       0.48
die at 62%                                             about 8.2
=====================================================  ============

This is more than the 7 mm2 that the block may take, so the outline is set at
the limit for now: 3,016 x 2,320 um (6.997 mm2), with a 10 um core margin. The
rows then hold 3.009 mm2, and the placed cells fill 86.7% of them. The
utilization target of 62% is not met at this outline, and the floorplan check
reports it. Meeting it within 7 mm2 needs about 0.74 mm2 less placed cell area
(1.87 mm2 to place, about 1.4 mm2 after synthesis before scan).

Channels and rows
-----------------

From the north edge of the core the stack is: weight row 1, the 100 um
``wgt_load`` channel, weight rows 2 and 3, the 60 um read channel, the upper
partial-sum row, the array band, the lower partial-sum row, the parameter row,
a 100 um front-end channel, two line-buffer rows, a second 100 um front-end
channel, and the last line-buffer row on the south edge. With the outline above
the array band is 290 um high and 2,370 um long, and the east strip is 575 um
wide over the whole height.

Rows are cut 6 um short of each macro edge and across the whole gap between
columns, since 20 um slivers between macros only gather cells that cannot be
routed out.

Keep-out
--------

The 250 x 250 um square in the north-east corner is left to the chip's process
monitor. It has no rows, a hard placement blockage and routing obstructions on
Metal1 to Metal5, and the grid puts no Metal1 to Metal5 there either. No macro
comes near it, since the columns end 600 um short of the east edge.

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
rails are joined by via stacks to upright TopMetal1 straps (6 um wide, one pair
every 100 um). Over every SRAM a macro grid lays Metal5 straps (2.2 um, one pair
every 40 um) across the upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and joins them to TopMetal1. A VDD and a VSS strap of TopMetal2, 20 um
wide, run along the horizontal centre line (VDD 15 um below it, VSS 15 um
above), and each supply enters there through five taps 0.5 mm apart, at x =
508, 1008, 1508, 2008 and 2508 um. These taps are the ``[power]`` sources of
``signoff/bifpn_neck.toml``. Signals use Metal1 to Metal5 only, and over the
macros only Metal5 is free for them, so the Metal5 straps take 11% of it there.

The grid's static drop has not been computed yet.
