Route closure, extracted routed timing and the supply vias
==========================================================

The whole sign-off of run 12 left the route open (1,422 router violations at
the 1,800 s limit, 837 shorts at sign-off) and measured -1.675 ns of setup where
the flow had reported +0.154 ns. Both had a cause in the flow, and both were
found and mended in this run. All figures are from the flow on commit
``8bb8ded`` and its successors in ``build/flow``, with 8 threads, and the
placement trials with 4.

Routed timing without wires
---------------------------

The timer of the layout tool uses an extraction only once it is written to
SPEF and read back. ``flow/report.tcl``, ``flow/eco.tcl`` and ``flow/views.tcl``
called ``extract_parasitics`` alone, so every routed figure of runs 09 to 12
was timed on pin loads. Read back, the same final layout of run 12 gives:

=====================================  ==================  ==================
figure (6_final of run 12, slow)       extraction unread   extraction read
=====================================  ==================  ==================
wire load of ``clknet_0_clk_core``     0.00 pF             0.15 pF
setup WNS                              +0.15 ns            -1.22 ns
hold WNS                               -0.18 ns            -0.25 ns
=====================================  ==================  ==================

``extract_routed`` in ``flow/setup.tcl`` now writes and reads the SPEF for
every routed stage, the ECO round and the views.

Floorplan: the read channel
---------------------------

The router faults of run 12 sat mostly in one 200 um square where the read
channel under ``pw6`` and ``pw7`` meets the first vertical channel
(x 600 to 800 um, y 1,600 to 1,800 um: 850 of the 1,422). A placement map by
unit showed ``requant`` filling that junction and the vertical channel beside
the upper partial-sum row, where the weight read data cross. Each trial was
placed from the netlist of ``8bb8ded`` and routed globally with the flow's
layer adjustments:

=====  ===============================================================  ========  ==========
trial  change                                                           overflow  congested
=====  ===============================================================  ========  ==========
T5     floorplan of run 12                                              52,788    9.2%
T1     vertical-channel blockages carried down past the upper
       partial-sum row                                                  50,877    8.0%
T2     T1 and ``fout_tx`` in a region by the ``fout_`` pins             61,003    10.5%
T4     soft placement blockage over the read channel                    42,107    6.5%
T3     T1 and T4                                                        40,809    6.4%
=====  ===============================================================  ========  ==========

T3 is the floorplan of the flow. With it, detailed routing reached 0
violations after 10 iterations in about 6 minutes, against 1,422 left after
30 minutes in run 12. An inclusive region for the resampler's store registers
in the upper front-end channel was tried as well: legalization treated it as a
fence, moved cells up to 517 um and left placed setup at -3.12 ns, so it was
dropped.

Supply vias at the macro edges
------------------------------

After the antenna repair the router was left with 111 violations, all on the
supplies: 85 cut spacing and 23 cut shorts on TopVia1 and 3 spacing faults on
Metal5, every one at a macro's east edge under a TopMetal1 strap (x 1,634 and
2,631 um). There an SRAM strap on Metal5 runs under the TopMetal1 strap to its
far side, and a rail's via stack beside the macro lands on or next to it, so
the two grids' TopMetal1 vias overlap. Dropping ``-grid_over_boundary`` from
the SRAM grid changed nothing. ``flow/pdn.tcl`` now takes out the 25 rail
stacks that lie within 0.5 um of an SRAM strap's via.

ECO round on extracted wires
----------------------------

The ECO stage now runs whenever setup or hold misses on the extracted wires.
On the first closed route (run 13a, placement and tree repaired with no setup
margin) it found -3.03 ns at ``u_row_sched.u_resampler.store_wdata[2]``, one of
eight store registers that placement had put below the ``lb2`` row, whose wire
to the upper front-end channel went round the macro (217 fF on a
``sg13g2_nand2_1``). Hold was repaired in full (+0.077 ns), setup not. With a
setup margin of 0.3 ns at placement and after the tree (run 13b) the routed
worst path fell to -1.09 ns, and the round took it to -0.99 ns. With the old
cells locked, the round's repair found no room for its buffers, so it now lets
legalization move them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (CI, ``0f19db3``)
     - run 13a
     - run 13b
     - run 13c (CI, ``e220e6e``)
   * - placed setup / hold
     - +0.455 / +0.049 ns
     - +0.27 / +0.049 ns
     - +0.45 / +0.049 ns
     - +0.451 / +0.049 ns
   * - placed utilization
     - 75.5%
     - --
     - 76.8%
     - 76.8%
   * - overflow after the tree and repair
     - 46,547
     - 41,603
     - --
     - 49,613
   * - router violations left
     - 1,422 (time limit)
     - 111 (supply vias)
     - 111 (supply vias)
     - 0
   * - antenna nets after routing
     - 216
     - 0
     - 0
     - 0
   * - routed setup / hold, extracted
     - -1.22 / -0.25 ns (read back afterwards)
     - -3.03 / 0.00 ns
     - -1.09 / -0.59 ns
     - -1.12 / -0.59 ns
   * - after the ECO round, setup / hold
     - no round
     - -2.99 / +0.077 ns
     - -0.99 / +0.074 ns
     - -0.989 / +0.066 ns
   * - final utilization
     - 80.7%
     - --
     - --
     - 81.1%
   * - flow time, synthesis to GDS
     - 41 min (CI)
     - 18 min
     - 26 min
     - 32 min (CI, all of ``make ci``)

Run 13c is ``.ci/run`` on a clean clone of ``e220e6e``: the rail stacks are
taken out after placement, in the route stage, so its placement is that of
run 13b (the same cell area to the um2; the placed utilization of 13b is
taken from 13c). With the stacks taken out in the floorplan instead, the placement's
repair gave different results (it weighs the rails' drop), and detailed
routing met a new crowded spot in the upper front-end channel (12,545
violations after 5 iterations), so that run was stopped. Every CI gate passed
on run 13c with ``signoff/pending`` of that commit, and the shift simulation of
its final netlist passed on all eight chains (2,325 flops each, 2,389 bits
compared, none wrong or unknown).

The setup misses left after the round are of two kinds. The adder trees of the
pointwise dot products, the depthwise first stage and the requantization
multiplier have about 35 cells between registers, and come out up to 1 ns
slower routed than placed. The recovery paths of the core reset reach the far
corners through a chain of about 40 repair buffers, which costs up to 0.41 ns.
Neither is mended by the flow yet.
