Frozen RTL to GDS on a clean clone, and the first whole sign-off
================================================================

``.ci/run`` ran on clean clones with an empty HOME, first on commit
``1b89c25`` (the frozen RTL of ``855638f`` on the floorplan of run 10) and then
on commit ``0f19db3``, which adds the power grid with wider and denser
TopMetal1 straps and TopMetal2 pairs every 250 um. Both built the flow from
synthesis through detailed routing, fill and the merged GDS with 8 threads, in
33 and 41 minutes. The whole sign-off then ran on the GDS of ``0f19db3`` in
that clone.

Flow figures
------------

===============================  =======================  =======================
figure                           ``1b89c25``              ``0f19db3``
===============================  =======================  =======================
cells after synthesis            120,778                  120,778
placed cells, utilization        2.301 mm2, 75.7%         2.297 mm2, 75.5%
placed setup / hold              +0.419 / +0.049 ns       +0.455 / +0.049 ns
tree latency, skew (slow)        2.37-2.60 ns, 228 ps     2.39-2.51 ns, 114 ps
SRAM branch lead                 1.254 ns                 1.299 ns
setup / hold after the tree      +0.15 / +0.10 ns         +0.19 / +0.10 ns
global-route overflow            51,640                   46,547
router violations left           3,086                    1,422
antenna nets                     197                      216
routed setup / hold (flow)       +0.056 / -0.175 ns       +0.154 / -0.182 ns
final cells, utilization         2.462 mm2, 81.0%         2.455 mm2, 80.7%
decap                            --                       6.02% of the cell area
spare cells                      --                       1,599 in 123 groups, 1.03%, worst reach 201 um
metal fill shapes                --                       212,204
===============================  =======================  =======================

The floorplan of run 10 and the smaller cells took the router from 332,945
violations left (run 09) to 1,422. Detailed routing of ``0f19db3`` stopped at
its limit of 1,800 s with the count still falling. The ECO stage did not run a
round, because router faults were left. Routed timing is the flow's own
extraction, with both corners in one session.

The scan chains of the final layout hold 2,322 to 2,323 flops each, every one
of the 18,577 scan flops on a chain, and the shift simulation of the final
netlist (``make scan-sim``) passed on all eight chains: 2,387 bits compared
per chain, none wrong or unknown.

With ``signoff/pending`` listing the router faults, antenna nets, utilization,
routed hold and the equivalence proof, every CI gate passed on the clone of
``0f19db3``.

The proof of the final netlist against the RTL (``make equivalence``) ends
inconclusive on both layouts, and also on the placed netlist, so the cause
lies before layout: no relation is found for the partial sums of the
pointwise dot products (``u_pw_array.g_lane[0].u_dot.quarter``, 5,000 to
7,000 gates over 65 inputs each). Naming the resets and a budget of 1,500 s
did not change the verdict. On the RTL of ``85f042e`` the same job passed in
3 minutes (run 08). The sign-off command's own ``equiv`` check (final netlist
against synthesis) passes.

Whole sign-off
--------------

``signoff run signoff/bifpn_neck.toml --record`` in the clone of ``0f19db3``,
with the modes ``func``, ``shift``, ``capture`` and ``mbist`` at the slow,
typical and fast corners. Excerpts of its log:

.. code-block:: text

   PASS  lock, design, size, placement, bench, grid, structure, mutants,
         coverage, equiv, crossings, macros, gatesim (22 of 22), corners,
         exceptions, constrained, sdc, power, ir
   FAIL  antenna      208 nets break an antenna rule: scan_in[1] on Metal5 at
                      hold9402/A (ratio 452.65, at most 200.00) ...
   FAIL  parasitics   1 of 154844 loaded nets have no or partial parasitics: net847
   FAIL  electrical   slew/func/slow: 39 pins over; capacitance/func/slow: 65 pins over
   FAIL  slack        setup/func/slow_1p08V_125C: -1.6751 ns, u_fout_tx.read_pointer[1]
                      to u_fout_tx.fout_tdata[59]; 137 of 40774 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.31536 ns, u_fout_tx.fifo_entry[10][60]
                      to u_fout_tx.fifo_entry[11][14]/SCD; 28 endpoints miss
                      removal/shift/fast_1p32V_m40C: -0.068548 ns, rst_reg_n to
                      u_reset_reg.release_n/RESET_B
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.64033 ns (at most 0.5),
                      u_wgt_load.beat_data[38] at 3.852, mean 3.212; 60 of 257 over
   FAIL  lvs          opens: net847 in 2 pieces; shorts: 23
   FAIL  routing      opens: net847; 837 shorts; Metal2 spacing 170, Metal2 shorts 313,
                      Metal5 shorts 778 (mostly signal against the supply straps) ...

DRC had not finished when this record was written, 108 minutes into the run:
the density and well decks were done, five of the six extra decks had passed
with no marker, and the kit's main deck (run in tiles) and one extra deck were
still running. The density deck found 13 markers: the whole-die density of Metal2 (26.48%),
Metal3 (32.68%), Metal4 (33.92%) and Metal5 (32.41%) is below the minimum of
35% (M2.j to M5.j), with eight windows of M2Fil.h and one of M5Fil.h. Activ
(35.11%), GatPoly (17.69%), Metal1 (36.68%), TopMetal1 (58.62%) and TopMetal2
(51.50%) meet their limits. The platform's fill rules are too sparse for these
layers. The checks ``rtl``, ``goals`` and ``record`` had not reported either,
so the run has no verdict line, and ``runs/signoff.csv`` was not written.

Power at the workload's peak window (496 to 1,345 us of the workload run) is
213 mW at the typical corner. The static drop is 3.82 mV (0.32%) on VDD and
3.62 mV (0.30%) on VSS, fed at the five TopMetal2 taps of each rail, within the
limit of 1.6%. The trial layout of run 09, on the earlier grid, dropped 2.73%.
``scripts/current_density.py`` on this run's per-segment currents gives a
worst of 23.3% of the LEF DC limit (VSS Metal1 near x = 2,542 um), against 70%.

The memory test passes on the synthesized and the final netlists (``gatesim``),
and the final netlist is proved equal to the synthesized one (``equiv``).

The routing faults gather in the weight read channel, where the read data of
``pw6`` and ``pw7`` and the ``wgt_load`` writes meet the upper partial-sum row,
and on Metal5, where detoured signals run into the supply straps over the
SRAMs. The antenna, LVS, parasitics and most electrical misses follow from
them. The setup miss in ``fout_tx`` is the 28-entry read multiplexer feeding
the output register, a path the area cut lengthened. The hold misses lie
between FIFO entries that sit behind different clock gates, and the ECO round
that would repair them does not run while router faults are left. The
SRAM-pin timing of design review DR-6 (``make macro-pin-timing`` on this run's
parasitics) misses setup by 1.509 ns into ``g_param_sram[0]`` and by 0.928 ns
from the ``g_pw_sram[3]`` read at slow, and hold by 0.088 ns into a
partial-sum macro at fast.

What comes next, from these lines: a floorplan with a wider weight read
channel or the weight read data kept north of the partial-sum row, and a
detailed route that closes; the ``fout_tx`` read path pipelined (an RTL change
with this report as its reason); the port registers of ``wgt_load`` and
``fin_rx`` clocked nearer the mean; then the ECO round on a clean route.

