Scan test of bifpn_neck
=======================

Every register of bifpn_neck is a scan flop on one of eight chains. The layout
flow swaps the flops for their scan versions after the floorplan and stitches
them after the first global placement, in placement order (``doc/flow.rst``).
The register port flops, which run on the output of ``u_clock_mux``, lead
chain 0 behind a lockup latch. Each chain ends in a buffer on its ``scan_out``
pin.

=================  =====  =======================================================
port               dir    use
=================  =====  =======================================================
``test_mode``      in     1 for shift and capture, static in a test
``scan_en``        in     1 in shift, 0 in capture, drives ``SCE`` of every flop
``scan_in[7:0]``   in     first flop of each chain (``SCD``)
``scan_out[7:0]``  out    last flop of each chain, through a buffer
=================  =====  =======================================================

Shift
-----

In shift ``test_mode`` and ``scan_en`` are 1, ``mbist_en`` is 0 and both resets
are held released. ``clk_core`` runs at 40 ns. With ``test_mode`` at 1 the
clock mux hands ``clk_core`` to the register port flops, the reset
synchronizers pass the reset pins straight through, and every clock gate is
held open. The tester changes ``scan_in`` after the falling edge and strobes
``scan_out`` before the rising edge. A bit applied before rising edge ``n``
reaches ``scan_out`` after edge ``n + L - 1``, where ``L`` is the number of
flops in the chain. The lockup latch is open while its clock is low, so it
adds half a cycle of hold margin and no shift.

Chain report
------------

``make scan-chains DEF=layout.def`` runs ``scripts/scan_chains.tcl`` in
OpenROAD. It follows each chain from ``scan_in`` through the ``SCD`` pins and
lockup latches to ``scan_out``, looking through the buffers and inverters that
repair adds, and fails when

* a chain ends anywhere but its own ``scan_out``, forks or meets a flop twice,
* a scan flop is on no chain,
* ``scan_en`` misses the ``SCE`` pin of a scan flop,
* two neighbours on a chain have different clock sources and no lockup latch
  between them,
* a chain length differs from the mean by more than 1%.

It writes the chain order to ``build/scan/chains.txt`` (one line per chain,
then one line per flop or latch, with the inversion parity at its input) and a
netlist of the layout, without supply pins, for the shift simulation.

On the placed layout (``3_place.def`` of the layout flow, sha256
``f77b15c7...``), ``make scan-chains`` gave:

=====  =====  ======  ===========================
chain  flops  lockup  clock sources
=====  =====  ======  ===========================
0      2721   1       ``u_clock_mux``, ``clk_core``
1      2722   0       ``clk_core``
2      2721   0       ``clk_core``
3      2722   0       ``clk_core``
4      2721   0       ``clk_core``
5      2722   0       ``clk_core``
6      2721   0       ``clk_core``
7      2722   0       ``clk_core``
=====  =====  ======  ===========================

That is 21,772 scan flops, a mean of 2721.5 and at most 0.018% from it, and no
chain inverts. The clock tree layout of the same flow run (``4_cts.def``,
sha256 ``deac22b9...``) gave the same chains in the same order.

Shift simulation
----------------

``make scan-sim`` simulates the netlist in four states with the kit's cell and
SRAM models, without timing (``tb/scan_shift_tb.sv``, run by
``tools/scan_sim.sh``). Every register starts unknown, and the SRAMs are never
written, so their outputs may stay unknown without affecting shift. A
pseudo-random pattern of
``L_max + 64`` bits goes into all eight chains at once, and the testbench
checks that

* from shift ``L`` on, each ``scan_out`` gives the pattern bit by bit and is
  never unknown, for the length ``L`` that the chain report gives,
* once the pattern is in, flop ``n`` of each chain, in the report's order,
  holds the bit applied ``n`` shifts earlier,
* the ``RESET_B`` pin of every flop and latch on a chain stays at 1.

``SCAN_NETLIST`` points the simulation at another netlist, such as the final
one. The chain report must then come from the same layout. On the placed layout
the run took 5508 shifts (220 us of simulated time) and about 30 s, and all
2786 bits of every chain came out right, the first known bit of each chain at
exactly shift ``L``. The clock tree netlist passed the same way.

Not covered
-----------

The simulation has no delays, so shift timing (hold across the clock tree and
the lockup latch) rests on static timing of the ``shift`` mode. Capture, the
test patterns and their fault coverage are not generated or simulated yet.
