Register copies against the worst fan-outs, and why they were taken back
=========================================================================

The whole sign-off of run 14 missed setup at slow on two fan-outs and recovery
on the core reset:

* ``u_pw_array.act`` to the quarter sums of all eight lanes, -0.792 ns. Each
  activation bit drives 64 partial-product rows across the array, and its
  buffer tree took 1.8 ns of the period.
* ``u_dw_conv.read_pair`` to ``s1_rows``, -0.446 ns. The pair count drives 288
  operand selects of the depthwise products.
* ``u_reset_core.release_n`` to ``u_fout_tx.fout_tuser``, -0.051 ns, through
  a chain of about 35 repair buffers to the 759 registers with an asynchronous
  reset.

Commit ``f019fde`` gave each pair of lanes its own activation register, each
depthwise lane and row its own pair count, and each core unit a reset register
one edge behind the synchronizer. The bench passed (229,212 layer cycles), so
did the unit benches, and synthesis gave 121,772 cells, 19,003 flops and
1.915 mm2. None of the three paths was among the worst after the clock tree.
The layout of that netlist, however, never routed, and the commit was
reverted in ``0ddf23c``.

Four flows on the new netlist
-----------------------------

All four were stopped once detailed routing was seen to diverge. The flow of
``e220e6e`` on the old netlist starts detailed routing at 16,419 faults and
closes at 0 (run 13c).

=====  =================================  =============  =====================  ==============
run    change on top of the copies        global route   after the GR repair    router faults
=====  =================================  =============  =====================  ==============
15a    port buffers in placement          81,687         25% over, 835%         264,564, then
                                          (13% over)     at (2290, 317)         323,007
15b    15a, SRAM clock lead 1.6 ns        52,063         21% over, 514%         160,700, then
                                          (10% over)     at (14, 562)           1,367,976
15c    15b, no setup repair at GR         52,063         20% over, 765%         197,308
                                                         at (14, 562)
15d    no port buffers, lead 1.3 ns,      61,209         26% over, 977%         219,882
       no setup repair at GR, 8 threads   (11% over)     at (14, 403)
=====  =================================  =============  =====================  ==============

Overflow is in tracks. Percentages give the share of the die over its routing
capacity and the worst gcell.

In 15a the setup repair after the clock tree could not close the 1024x64 read
paths (-0.195 ns). It took out 5,265 buffers, put in 6,530 and resized 15,571
cells, and the channel between the two 1024x64 macros reached four times its
capacity. Global routes on the placements alone did not show this. The
placement of 15a gave 50,919 tracks, that of ``e220e6e`` 47,169, the copies
without port buffers 54,201, and without the activation copies 42,881. On the
trees, the same comparison gave 78,890 against 50,502. A lead of 1.6 ns (15b)
gave the read paths 0.3 ns and kept the channel clear, but the repair at
global route then crowded the west edge of the line-buffer macros. It did the
same without its setup step (15c), and without port buffers (15d). In 15d the
hold repair at global route put in about 1,260 buffers, against 414 on the old
netlist, and took setup to -5.6 ns on ``u_dw_conv.shadow_taps`` while it moved
cells aside.

Why the repair at global route crowds the west edge on this netlist and not
on the old one was not found. The flow changes of 15a to 15d are not kept.

Layout taken forward
--------------------

The layout is that of ``e220e6e`` up to ``5_route.def``, byte for byte the one
the clean-clone CI run built (run 13c), with the ECO of ``ce78d0a``. That ECO
buffers every SRAM output whose extracted load is over 85% of the macro's
64 fF, since ``repair_design`` leaves the nets of macro pins alone. Run 14 found
one such pin at 70.7 fF.

.. code-block:: text

   eco: before setup -1.120 ns, hold -0.591 ns
   eco: 38 SRAM outputs above 85% of their load limit
   eco: 26 buffers taken off the failing paths
   eco: 425 cells new, resized or moved, 301 nets routed again
   eco: after setup -1.064 ns, hold 0.064 ns
   PASS router_drc: 0 violations left by detailed routing
   PASS antenna: 0 nets break an antenna rule

The ECO route went from 16 faults to 0. Setup is 0.075 ns worse than the ECO of
run 13c, and hold is the same. The Activ fill of ``d67a08e`` runs on its GDS.
The whole sign-off of this layout is run 16.

Open: the setup misses of run 14, the recovery miss, and the port buffers.
