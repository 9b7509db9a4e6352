Clocking of bifpn_neck
======================

The block has two clocks. ``clk_core`` (7.692 ns) clocks every register of the
datapath and all 24 SRAMs. ``clk_reg`` (20 ns) clocks only ``reg_bank``, the
register port side of the handshake, through ``u_clock_mux``. Both enter on the
south edge, east of the macro columns. In test mode the mux hands ``clk_core``
to the register port side, so one 40 ns clock reaches every register in shift
and capture.

Modes
-----

All modes are read from ``flow/bifpn_neck.sdc``. The sign-off tool sets
``SIGNOFF_MODE``; the layout flow reads the file without it and gets the
functional clocks with ``scan_en`` left free, so that shift paths are timed and
repaired for hold at the same time as the data paths.

=========  ===========  =========  ==========  ===========  =========================================
mode       test_mode    scan_en    mbist_en    clk_core     clk_reg
=========  ===========  =========  ==========  ===========  =========================================
func       0            0          0           7.692 ns     20 ns
mbist      0            0          1           7.692 ns     20 ns
shift      1            1          0           40 ns        40 ns, blocked at the mux; the domain runs on clk_core
capture    1            0          0           40 ns        as shift
flow       0            free       0           7.692 ns     20 ns
=========  ===========  =========  ==========  ===========  =========================================

Every clock has 0.23 ns of setup and 0.05 ns of hold uncertainty, and cells and
nets are derated by 5% early and late. Port budgets are the specification's
limits, counted from the mean clock arrival at the registers through the
sign-off helper ``at_mean_arrival``. In shift and capture every pin gets the
scan timing (20 ns of the 40 ns period), because the tester drives and strobes
all of them then.

The register handshake is bounded, not cut. Paths between ``clk_core`` and
``clk_reg`` get ``set_max_delay -ignore_clock_latency`` of one core period and
no hold check. Each transfer is a four-phase handshake through two-flop
synchronizers (``u_ctrl_regs.u_sync_request`` and ``u_reg_bank.u_sync_ack``),
and the address and data registers hold still from before the request until the
acknowledge, so one core period keeps the data well ahead of the synchronized
request. In capture both sides run on ``clk_core`` and these paths are ordinary
single-cycle paths, timed for setup and hold. The resets get a 5 ns bound to
their synchronizers' first stages in the functional modes. In test mode the
synchronizers are bypassed and the resets are timed like any other tester input.

SRAM clock branch
-----------------

All SRAM clock pins (``A_CLK``, ``A_BIST_CLK``, ``B_CLK`` and ``B_BIST_CLK``,
60 pins on 24 macros) sit on one ungated branch, ``clk_core_macro``, that
arrives about 1.3 ns before the register clock at the slow corner. The branch is
needed for the read data. Every SRAM read is captured by the wrapper's
``rdata`` register in the next cycle, and at the slow corner the clock-to-output
of the macros takes most of a period.

The figures below are read from the kit's Liberty files
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``) over their whole tables,
clock slew 8 to 595 ps and load 0.8 to 64 fF. The values in brackets are at a
clock slew of 0.1 ns and 10 fF, which is about what the layout gives.

=========================  ======================  ======================
macro                      clock to A_DOUT, slow   clock to A_DOUT, fast
=========================  ======================  ======================
RM_IHPSG13_1P_512x64       6.42 to 6.73 (6.48) ns  2.35 to 2.48 ns
RM_IHPSG13_1P_1024x64      7.27 to 7.58 (7.35) ns  2.67 to 2.80 ns
RM_IHPSG13_2P_256x32       5.26 to 5.57 ns         1.91 to 2.03 ns
=========================  ======================  ======================

The read path of a 1024x64 macro, launched at the macro clock and captured one
period later at the register clock, has this slack at the slow corner::

  slack = 7.692 - 0.23 - setup - 1.05 * t_cq - wire + lead
        = 7.692 - 0.23 - 0.15 - 1.05 * 7.35 - 0.10 + lead
        = lead - 0.51 ns

With the tables' worst clock-to-output (7.58 ns) it is ``lead - 0.75 ns``. So
the branch must lead by at least 0.75 ns, and 1.2 ns would leave 0.45 ns for
wire and the spread of the register tree. In the first full clock tree
(``runs/04-clock-tree-buffers.rst``) a lead of 1.17 ns, measured between the
means of the two trees, still left the 1024x64 read paths 0.04 ns short, since
the macros of the third column sit far from the mean of both trees. The plan
is therefore 1.3 ns. With the same lead the read paths of the
512x64 and two-port macros have about 1.6 ns and 2.8 ns of slack.

The lead also covers the hold time of the macros' data and mask inputs, which
are launched from registers on the later tree. The hold tables (rows by clock
slew, columns by data slew) give:

======================  ============================  ============================
input                   hold, slow                    hold, fast
======================  ============================  ============================
A_DIN, A_BM, B_DIN      1.05 ns at sharp edges,       0.41 ns at sharp edges,
                        0.99 ns at 0.1 ns slews,      0.37 ns at 0.07 ns slews,
                        1.22 ns at most               0.48 ns at most
A_ADDR, B_ADDR          0.85 ns at sharp edges,       0.34 ns at sharp edges,
                        1.38 ns at most               0.64 ns at most
======================  ============================  ============================

At the slow corner the hold slack is ``lead + t_cq,reg - hold - 0.05``, about
``1.3 + 0.30 - 1.05 - 0.05 = 0.50`` ns. At the fast corner the lead shrinks with
the tree to roughly 0.6 ns, and ``0.6 + 0.12 - 0.41 - 0.05`` leaves about
0.25 ns. The flow repairs hold with a margin of 0.1 ns on top.

On the write side the lead costs setup time. A register-to-macro path has
``7.692 - 1.3 - 0.85 - 0.23 - t_cq`` (about 5 ns) for its logic and wire, with
the worst setup of the enables (0.85 ns) counted.

The kit's Liberty has no arcs from ``A_BIST_CLK``. Because ``A_BIST_CLK`` and
``A_CLK`` share one net, the memory test's reads are timed by the ``A_CLK`` arcs
in the ``mbist`` mode.

Building the branch
-------------------

The tree builder ignores latencies set on pins, so ``flow/cts.tcl`` builds the
branch itself:

1. The SRAM clock pins are moved from ``clk_core`` to a new net,
   ``clk_core_macro``.
2. The register tree is built on ``clk_core`` with leaf clusters of eight
   (the kit's fan-out limit) and a skew bound of 0.15 ns.
3. A ``sg13g2_buf_16`` tap on the clock port drives ``clk_core_macro``, and
   a tree is built on that net alone.
4. The lead is measured at the slow corner as the mean register arrival (the
   same measure as the port budgets) less the mean arrival at the SRAM pins.
   Buffers (``sg13g2_buf_8``) go between the port and the register tree, one at
   a time, until the lead reaches 1.25 ns. A delay cell in that place drives
   all the roots of the tree and added 0.74 ns in one step, which is too coarse. The clock mux input
   moves behind them too, so the register port domain keeps its place against
   the core tree in test mode. The step stops with an error if the lead ends
   outside 1.25 to 1.6 ns.

Until the tree exists, placement times the SRAM clock pins with a latency of
-1.3 ns, so that the read paths are placed for the branch that they will get.
