Placement with a second repair after legalization
=================================================

The CI run on commit ``ee2fa62`` (a clean clone, ``make ci``) placed the
design with a setup miss of 2.882 ns, TNS 13.4 ns, again at the end of the
``fout_tx`` read multiplexer:

.. code-block:: text

     1    0.199    2.580    2.102    6.076 ^ u_fout_tx._10958_/Y (sg13g2_a22oi_1)
     1    0.071    1.670    2.343    8.419 v u_fout_tx._10962_/Y (sg13g2_nand4_1)
                                    -2.882   slack (VIOLATED)

Run 06 had the same kind of path at -1.007 ns. Weak gates drive 0.2 pF with
slews of 1.7 to 2.6 ns, which repair would never leave behind. The repair in
``flow/place.tcl`` ran before ``detailed_placement``, and legalization in rows
filled to 88% then moved cells far enough to stretch those nets. We added a
second ``repair_design`` and ``repair_timing`` on the legal placement,
followed by one more ``detailed_placement``.

``make place place-timing`` with ``BUILD=build/flow-r07``, from the synthesis
and floorplan of that CI run (the RTL of commit ``08d6573`` is the same), 4 threads, 3 min 57 s:

=====================  =============  =============
figure                 CI, ee2fa62    run 07
=====================  =============  =============
setup WNS, slow        -2.882 ns      +0.276 ns
setup TNS, slow        -13.4 ns       0
hold WNS, fast         +0.049 ns      +0.049 ns
utilization            87.9%          88.2%
=====================  =============  =============

Both ``func`` and ``mbist`` give the same figures. The worst data path now ends
at the read register of a 1024x64 line buffer (``u_row_sched.g_lb_big_sram[0]``),
with the SRAM clock pins still taken 1.3 ns early; the worst end overall is a
recovery check from the core reset synchronizer with +0.639 ns. Clocks are
ideal at this stage. The floorplan check still fails only on utilization.
