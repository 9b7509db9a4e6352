First clock tree of the full design
===================================

``make cts`` on the netlist of ``runs/01-first-synthesis.rst`` (commit
``c3c82a1``), placed again after the constraint fixes of
``runs/02-first-placement.rst`` (setup slack +0.037 ns at placement), followed
by ``flow/report.tcl`` in func and mbist on the result.
Timing uses propagated clocks and wires estimated from the placement, at the
slow corner for setup and the fast corner for hold.

The register tree reached 21,202 sinks through 4,298 leaf buffers, with a
latency of 2.34 to 2.46 ns and 125 ps of skew by the tree builder's count. The
SRAM branch has 38 leaf buffers for its 60 pins and a latency of 1.35 to
1.42 ns. Before any delay the branch led the registers by 0.748 ns. One
``sg13g2_dlygate4sd1_1`` ahead of the register tree took it to 1.491 ns, inside
the window of 1.15 to 1.5 ns that the step accepts but 0.29 ns over the plan. The
delay cell drives all the roots of the register tree, so its delay was far
longer than its Liberty's smallest figures suggested. The step now adds
``sg13g2_buf_8`` buffers instead, in finer steps; that version had not finished
when this record was written.

=======  ============  ============  ==================
mode     setup WNS     setup TNS     hold WNS, fast
=======  ============  ============  ==================
func     -0.724 ns     -15.9 ns      +0.078 ns
mbist    -0.724 ns     -15.9 ns      +0.078 ns
=======  ============  ============  ==================

The misses are all inside the pointwise array, from the activation register of
the input block through the product and adder tree of the lanes:

.. code-block:: text

   u_pw_array.act[79]  ->  u_pw_array.g_lane[0].u_dot.quarter[2][16]   -0.724
   u_pw_array.compute_count[3]  ->  u_pw_array.act[78]                 -0.709
   u_pw_array.act[79]  ->  u_pw_array.g_lane[7].u_dot.quarter[2][16]   -0.679

Each activation bit feeds all eight lanes across the band, and the rows there
are 87% full (``runs/02-first-placement.rst``), so the repair found little room:
it reported 704 hold fixes that wanted cells in packed rows, and stopped with
124 ends missing. The in-flow figure after repair was -0.72 ns as well. The
SRAM read paths, which the branch exists for, are not among the misses.

While the step ran with ``scan_en`` at a 3.5 ns input delay in the flow mode,
its tree to the register port's flops became the worst path (-0.694 ns). In
every sign-off mode ``scan_en`` is held by case analysis, and in the flow mode
it now has no input delay, as at first.

Not run: routing, extraction and sign-off timing. These figures come from
placement wires and are estimates.
