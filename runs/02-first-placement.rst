First placement of the full design
==================================

``make place place-timing check-floorplan`` and ``make early`` on the netlist of
``runs/01-first-synthesis.rst`` (commit ``c3c82a1``), with the provisional
outline of 3,016 x 2,320 um. 4 threads; placement took 2 min 35 s.

Placement itself went through. The 21,162 flops became scan flops and were
stitched into eight chains of 2,645 and 2,646 flops, with the 82 register port
flops at the head of chain 0 behind a lockup latch. Timing at the slow corner,
with ideal clocks, the SRAM clock pins 1.2 ns early and wires estimated from the
placement, is met in both functional modes:

=======  ==============  ============  ==================
mode     setup WNS (ns)  setup TNS     hold WNS, fast (ns)
=======  ==============  ============  ==================
func     +0.061          0             +0.050
mbist    +0.061          0             +0.050
=======  ==============  ============  ==================

The worst setup end is a recovery check from the core reset synchronizer
(``u_reset_core.release_n``) to ``u_row_sched.td_rows``, which the clock tree
step rebuffers; the worst data path has +0.097 ns. The worst hold end is the
removal check of ``u_reg_bank.u_sync_ack.q`` from the register port's reset
synchronizer.

The floorplan check fails on utilization and passes everything else (outline,
aspect, area, macros, keep-out, pins, layers and all eight chains):

.. code-block:: text

   FAIL utilization: cells 2.608 mm2 over rows 3.009 mm2 is 86.7%, target 62% within 5 points
   PASS scan_balance: lengths 2645 2645 2646 2645 2645 2645 2646 2645, spread 1 of at most 1% of 2646

The cause is the cell area, 2.61 mm2 once placed against the 1.87 mm2 that
the rows of a 7 mm2 die hold at 62%. A global route of the placed design
(``REPORT_CONGESTION=1`` in ``flow/report.tcl``) shows what that costs:

.. code-block:: text

   Metal2   20.46%   13775 overflowing gcells
   Metal4   38.69%   16161 overflowing gcells
   Total    32.25%   30134 overflowing gcells
   22% of the die asks for more than detailed routing can fill, up to 606% near (57.6, 950.4) um

The worst gcells lie over the parameter SRAMs at the west edge, where the
feature inputs enter the front-end channel and cross the macros on Metal5.
This layout will not route as it stands. It needs either about 0.7 mm2 less
cell area or more than 7 mm2; that decision belongs with the RTL and the
specification, and the outline stays provisional until then.

``signoff run signoff/bifpn_neck.toml --early build/flow/3_place.def`` passed
every check that it runs (lock, sdc 39 of 39, constrained 33 of 33, exceptions
3 of 3) and ended SIGNOFF PARTIAL. An earlier run of the same command, on a
netlist in which two units were still missing, had failed on the scan pins:
they had no delays outside test, a false path to ``scan_out`` matched no path,
a test-mode delay was set on the output ``fin_tready``, and several ports had no
``[[timing.port]]`` entry. The constraints and ``signoff/bifpn_neck.toml`` were
fixed before this run.

The floorplan check was also run once on a copy of the placed DEF with one
flop moved into the keep-out, and failed there as it should:

.. code-block:: text

   FAIL keepout_cells: 1 instances in the keep-out {u_fout_tx.fifo_entry\[22\]\[3\]$_DFFE_PP_}

Not run: clock tree, routing, extraction, IR drop and a whole sign-off run. The
hold figures above rest on ideal clocks and say little yet.
