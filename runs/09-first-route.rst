First route of the full design
==============================

The netlist of commit ``85f042e`` (139,946 cells after synthesis) went through
placement and the clock tree again, and then, for the first time, through
``flow/route.tcl``, the ECO stage, fill and the GDS merge, with 8 threads. The
point of the run was to reach a GDS however dirty, to try every stage after
the clock tree, and to see what sign-off says about such a layout.

Clock tree
----------

``make cts`` took 6 min 21 s. The register tree has a latency of 2.37 to
2.60 ns at the slow corner and 228 ps of skew by the tree builder's count. The
SRAM branch led the registers by 0.820 ns before the delay buffers and by
1.275 ns after four ``sg13g2_buf_8`` (planned 1.3 ns). After repair: setup
WNS -0.17 ns, TNS -1.40 ns (slow), hold +0.10 ns (fast), with estimated wires.

Global route
------------

With the layer adjustments of ``flow/route.tcl`` (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15) the global route overflowed badly:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          281660        202075           71.74%             0 / 10 / 46183
   Metal3          455689        340651           74.76%            10 /  0 / 20477
   Metal4          791994        443469           55.99%             0 / 16 / 42521
   Metal5         1694003        753535           44.48%             5 /  0 / 12780
   [WARNING GRT-1285] 3392 nets must cross the edge of the area from (0.0, 345.6) to
   (3016.0, 1828.8) um, but at these settings the router counts 2792 tracks across it

Every SRAM has obstructions on Metal1 to Metal4 over its whole area, so only
Metal5 crosses a macro, and only horizontally. All vertical wiring between the
channel levels went through the two 20 um gaps between the macro columns and
the east strip. The hot spots (congestion report in 100 um bins) were the
lower front-end channel, the ``wgt_load`` channel, the weight read channel and
the two column gaps. The floorplan was reworked after this run
(``runs/10-floorplan-channels.rst``), and the cells were cut
(``runs/11-area-cuts.rst``).

On global-route parasitics setup read -3.78 ns and hold -0.75 ns. Repair took
it to about -0.3 ns and added 2,600 hold buffers.

Detailed route and the stages after it
--------------------------------------

Detailed routing was stopped by its time limit after 1,810 s with 332,945
violations, mostly shorts, rising from 285,572 after the first pass. The ECO
stage, run on that database with a 300 s limit, found setup +0.017 ns and hold
-0.256 ns by extraction that accepted the faults, repaired and routed again,
and stopped with 289,646 violations. Fill (221,121 shapes) and the GDS merge
(82 cells, 315 MB) then ran without error. The stages are usable; the layout
is not.

``flow/route.tcl`` first placed decap only into gaps of four sites or more, and
the filler step stopped on gaps of two sites (DPL-0002). It now fills every gap
and removes the narrow fill cells again before routing. The spare-cell list was
first written before the last legalization, and 1,273 of 2,900 spare cells had
moved since (``spare_list`` of ``scripts/check_layout.tcl`` failed). The spare
cells are now held in place once legal, and the list is written in the final
stage.

Own layout checks on the final DEF
----------------------------------

=====================  =================================================
check                  result
=====================  =================================================
decap                  5.08% of the cell area (13,469 cells), pass
spare cells            2,900 in 116 groups, 1.64% of the cells, pass
spare reach            worst 186 um from a group, pass
spare inputs           all 4,640 tied, pass
utilization            93.7% (2.82 mm2 of cells), fail
keep-out               no cell, row or wire, pass
=====================  =================================================

Sign-off on the dirty layout
----------------------------

``signoff run`` with the layout, logic and timing groups (not the function
checks, routing, DRC or LVS, which could only fail here), from a checkout of
``85f042e`` with this run's files, took 32 minutes:

.. code-block:: text

   FAIL  structure    latch: scan_lockup_0; unread_input: fin_tlast, fin_tuser[10] ... (8)
   FAIL  antenna      159 nets break an antenna rule
   FAIL  rtl          33 of 21795 registers' next states differ from the RTL:
                      u_row_sched.cand_node[0] ... (job-order compare rounds)
   FAIL  parasitics   2 of 175670 loaded nets have no or partial parasitics
   FAIL  slack        setup/func/slow -5.0205 ns, 1366 of 47134 endpoints;
                      hold/func/fast -0.2661 ns, 24 endpoints
   FAIL  ir           drop/VDD 2.7316 % (at most 1.6), drop/VSS 2.5823 %
   FAIL  clocks       port_skew clk_core 0.56149 ns (at most 0.5) at u_fin_rx;
                      slew typ 694.67 ps (at most 150), 38 of 21773 pins
   FAIL  electrical   611 slew and 257 capacitance misses at slow
   PASS  size, placement, grid, equiv, macros, crossings, corners, power,
         exceptions, constrained, sdc
   power_mw=251.67

The slack, electrical, antenna and parasitics misses follow from the detours
and shorts of the unfinished route. Three findings are not about routing and
were acted on:

* ``structure``: the lockup latch and the eight AXI4-Stream inputs that the
  interface defines but the block does not read are now listed under
  ``[[allow]]`` in ``signoff/bifpn_neck.toml``, each with its reason.
* ``rtl``: the registers of the job-order compare rounds, which the flow's own
  equivalence run proves, are listed under ``[[retimed]]``.
* ``ir``: the drop of 2.7% against the limit of 1.6% (at 251.7 mW) needs a
  stronger grid. The TopMetal1 straps carry the current from the centre line
  across the whole height of the die.

Not run here: the function checks (run separately on the same commit), gate
simulation, routing, DRC and LVS.
