Placement after the requantizer stage split
===========================================

``make place place-timing check-floorplan`` with ``BUILD=build/flow-r05`` on
commit ``1a35438`` (4 threads, 4 min 12 s from synthesis to the timing
report). The run before it (``runs/04``, commit ``df2b0ca``) missed setup after
placement by 0.934 ns, with 19 ns of TNS, all of it in the scale multiply of
``requant`` (a 25 x 16 multiply and the rounding add in one stage).

We split that stage into two byte products and a sum stage. The layer takes 16
more cycles (the row_sched layer bench gives 229,213 cycles on layer_a), and
``requant`` grows by 570 flops.

===========================  ==============  ==============
figure                       run 04          run 06
===========================  ==============  ==============
cells (synthesis)            137,916         139,643
cell area, synthesis         2.138 mm2       2.173 mm2
setup WNS, slow, func        -0.934 ns       -1.007 ns
setup TNS, slow, func        -19.0 ns        -1.0 ns
failing endpoints            many            1
hold WNS, fast               +0.049 ns       +0.049 ns
utilization                  85.8%           87.9%
===========================  ==============  ==============

The requantizer no longer shows. The one endpoint left is
``u_fout_tx.fout_tuser[0]``, at the end of the 32-entry FIFO's read
multiplexer:

.. code-block:: text

     3    0.205    0.621    0.544    1.819 ^ rebuffer43537/Y (sg13g2_inv_2)
     1    0.199    3.539    2.757    6.287 v u_fout_tx._10564_/Y (sg13g2_nand4_1)
     1    0.169    0.464    1.194    7.481 v rebuffer18463/X (sg13g2_buf_2)
                                    -1.007   slack (VIOLATED)

A ``nand4_1`` drives 0.2 pF with a 3.5 ns slew, which the repair after placement
left in place. The multiplexer itself is about 1 ns of logic, so this is a
buffering miss in crowded rows and not a long path; it is listed in
``signoff/pending`` until the utilization is brought down.

The floorplan check fails only on utilization (87.9% against 62%). The
global placement ended at an overflow of 0.099.
