Clock tree with buffered lead
=============================

The whole flow rebuilt from synthesis on commit ``df2b0ca`` (137,916 cells,
21,201 registers, 2.14 mm2 of cells after synthesis), with ``scan_en`` back at no
input delay in the flow mode and buffers in place of the delay cell that set the
SRAM clock lead (``runs/03-first-clock-tree.rst``). The clock tree step was then
run a second time on the same placement with the planned lead raised from 1.2 to
1.3 ns. Timing is from ``flow/report.tcl``: placement wires, setup at the slow
corner, hold at the fast corner.

==========================  ============  ============  ============  =====================
stage                       setup WNS     setup TNS     hold WNS      note
==========================  ============  ============  ============  =====================
placement                   -0.934 ns     -19.0 ns      +0.049 ns     ideal clocks
clock tree, lead 1.169 ns   -0.042 ns     -0.2 ns       +0.086 ns     5 lead buffers
clock tree, lead 1.264 ns   +0.050 ns     0             +0.080 ns     6 lead buffers
==========================  ============  ============  ============  =====================

The figures hold for func and mbist alike. At placement the worst paths ran
through the requantizer's multiplier, from ``u_pw_array.u_requant.biased_scale[2]``
to ``u_pw_array.u_requant.scaled[2][36]``, and placement's own repair left them
0.93 ns short, against the target of -0.38 ns that ``runs/02-first-placement.rst``
met on the earlier netlist. The repair after the clock tree closed them.

Each ``sg13g2_buf_8`` ahead of the register tree moved the lead by about 0.1 ns:

.. code-block:: text

   cts: SRAM branch leads by 0.600 ns before delay buffers
   cts: SRAM branch leads by 1.169 ns with 5 delay buffers
   cts: SRAM branch leads by 1.264 ns with 6 delay buffers

With 1.169 ns the 1024x64 line buffers' reads into their ``rdata`` registers
missed by up to 0.042 ns. These two macros stand in the third column, where the
register tree arrives later than its mean, so the lead as measured between the
means of the two trees overstates what they get. With 1.264 ns the same paths
are the worst in the design at +0.050 ns, and the hold of the SRAM inputs is met
(the worst hold end is an input port, ``fin_tdata[17]``, at +0.080 ns). The plan in
``doc/clocking.rst`` now asks for 1.3 ns.

The clock tree step took 4 min 28 s in the second run. Rebuilding every stage
from synthesis had taken 12 min 25 s.

The floorplan check on this placement passes everything but utilization:

.. code-block:: text

   FAIL utilization: cells 2.582 mm2 over rows 3.009 mm2 is 85.8%, target 62% within 5 points
   PASS scan_balance: lengths 2650 2650 2650 2650 2651 2650 2650 2650, spread 1 of at most 1% of 2651
   PASS scan_coverage: 21201 of 21201 scan flops on the chains

``signoff run --only crossings -D layout=3_place.run04`` (a copy of this
placement) passed 11 of 11 items, after the core reset's hold counter in
``reg_bank`` was listed as its own case and the entry for ``mbist_en``, which
case analysis holds in every mode, was dropped.

``signoff run --early`` on the same placement passed again after the change to
``scan_en`` (sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3) and ended
SIGNOFF PARTIAL.

Not run: routing, extraction, sign-off timing. The congestion of
``runs/02-first-placement.rst`` still stands, since the utilization is the same.
