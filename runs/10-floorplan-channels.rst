Floorplan channels for vertical wiring
======================================

Run 09 showed that every vertical wire between the channel levels had to pass
through the two 20 um gaps between the macro columns or through the east
strip, since the SRAMs block Metal1 to Metal4 over their whole area. The macro
columns, channels and pins were reworked in ``flow/floorplan.tcl`` and judged by
a global route of the placed design (``3_place.def``, the flow's layer
adjustments, congestion allowed), one change at a time. Every trial used the
same netlist (2.04 mm2 after synthesis, about 2.48 mm2 placed), 4 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total
     - congested (peak)
     - WNS (ns)
     - util
   * - 0
     - floorplan of run 09
     - 45,894
     - 34,816
     - 43,713
     - 21,110
     - 145,533
     - 34% (1057%)
     - +0.204
     - 82.6%
   * - 1
     - column gaps 90 um with rows, partial-sum macros flush west
     - 51,892
     - 30,662
     - 36,886
     - 16,277
     - 135,717
     - 25% (633%)
     - +0.482
     - 82.0%
   * - 2
     - wgt_load channel 60 um, read 40, front-end channels 130
     - 44,694
     - 16,216
     - 29,326
     - 9,811
     - 100,047
     - 20% (474%)
     - +0.333
     - 81.5%
   * - 3
     - read channel 50 um (pin-edge check), column gaps 130
     - 41,439
     - 23,182
     - 22,389
     - 13,603
     - 100,613
     - 16% (342%)
     - +0.561
     - 81.9%
   * - 4
     - front-end channels 160 um
     - 39,269
     - 24,254
     - 21,553
     - 13,398
     - 98,474
     - 15% (315%)
     - +0.550
     - 81.5%
   * - 5
     - south in three rows, front-end channels one macro row apart, prm1 into the lower partial-sum row, ps5 north
     - 35,294
     - 16,826
     - 19,209
     - 11,119
     - 82,448
     - 15% (261%)
     - +0.469
     - 81.6%
   * - 6
     - placement blockages in the column channels beside the lb2, lb3, big1 row and weight rows 2 and 3
     - 23,723
     - 17,102
     - 12,590
     - 13,371
     - 66,786
     - 12% (285%)
     - +0.406
     - 81.5%
   * - 7
     - more blockages beside lb4, lb5, prm0 and the partial-sum row
     - 24,881
     - 21,318
     - 14,119
     - 15,085
     - 75,403
     - 15% (235%)
     - +0.323
     - 81.6%
   * - 8
     - trial 6 with a 90 um wgt_load channel
     - 28,128
     - 24,888
     - 14,649
     - 16,583
     - 84,248
     - 15% (270%)
     - +0.476
     - 81.6%

Overflow is in tracks, WNS is setup at the slow corner in ``func`` after
placement, and hold stayed at +0.049 to +0.050 ns throughout. Trials 7 and 8
only moved the congestion into the channel concerned, so trial 6 was kept. A
fresh rebuild of trial 6 gave the same figures.

Trial 6 halves the overflow of run 09's floorplan but does not remove it: the
worst places left are the column channel beside lb2 and lb3, where the front
end crosses between its two channels, the ``wgt_load`` channel, and the column
channel beside prm0. The placer still spreads ``pw_array`` over the whole east
strip and puts ``fout_tx`` at the west end of the array band. The outline, the
keep-out, the pin sides and the grid are unchanged, and the floorplan check
passes but for utilization.

Placement guidance
------------------

A second series of trials started from trial 6 with the netlist after the area
cuts (``runs/11-area-cuts.rst``, 1.887 mm2 after synthesis, about 2.31 mm2
placed), where trial 6 gave 63,708 tracks of overflow. Its worst spot was the
first column channel beside ``lb2``, where the resampler's write data crossed
from the upper front-end channel to ``lb2`` and ``lb3``.

=====  ======================================================  =======  =========  ========
trial  change                                                  total    congested  WNS (ns)
=====  ======================================================  =======  =========  ========
0      trial 6 above                                           63,708   11.4%      +0.376
1      fence: ``requant`` and ``fout_tx`` in the east strip     79,395   14.4%      +0.186
2      ``lb2`` and ``lb3`` face north                          63,070   11.4%      +0.372
3      2 and a soft blockage in the channel beside ``prm0``    71,275   12.4%      +0.382
4      2 and a 90 um ``wgt_load`` channel                      77,050   13.4%      +0.427
6      2 and a soft blockage over the ``wgt_load`` channel     51,604   8.4%       +0.250
7      6 with placement seed 2                                 55,170   9.3%       +0.448
10     6 on the final netlist                                  48,620   7.9%       +0.419
=====  ======================================================  =======  =========  ========

The fence pulled ``pw_array`` into the band but sent the weight read data down
the column channels, so no fence is kept. With all four buffers that the
resampler writes (``lb2`` to ``lb5``) facing the upper front-end channel, the
worst spot fell from 2,148 to 732 tracks a bin. The soft blockage keeps the
``wgt_load`` channel free of the buffers of the weight read data, which had
filled it, and still lets repair place cells there. Seed changes moved the
total by 500 to 3,500 tracks. Trial 10 is the floorplan of the flow: 48,620
tracks of overflow (Metal2 16,649, Metal3 13,883, Metal4 8,006, Metal5 10,082),
utilization 75.7%, hold +0.049 ns. The worst spots left are the second column
channel beside ``prm0``, where the depthwise datapath meets the parameter read
data, the first column channel beside ``lb4`` and the weight rows, and the
``wgt_load`` channel.
