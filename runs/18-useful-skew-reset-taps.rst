ECO round: useful skew, reset taps and clock edges
==================================================

Run 17 left setup (-0.875 ns at slow on 39 endpoints), recovery (-0.090 ns
on 5 core-reset endpoints) and clock slew (228 ps against 150 ps at typical on
18 register clock pins) open on the route of ``e220e6e``. This run adds three
steps to the ECO round of ``flow/eco.tcl``. The synthesis, placement, clock
tree and route are unchanged: the flow rebuilt ``5_route.def`` on a new
machine from the committed files (8 threads), and every trial below started
from it.

What the failing paths left room for
------------------------------------

The routed database (``5_route.def``, flow extraction) was read endpoint by
endpoint. Every register that missed setup started paths with 1.2 to 5.2 ns of
slack, and had 0.5 to 0.9 ns of hold slack at its data pin:

==============================================  ======  ===========  ========
endpoint (data pin)                             setup   slack of     hold at
                                                        paths ahead  the pin
==============================================  ======  ===========  ========
``u_pw_array.g_lane[4].u_dot.quarter[2][16]``   -1.120  2.973        0.645
``u_pw_array.g_lane[3].u_dot.quarter[2][16]``   -0.782  3.304        0.735
``u_row_sched.u_dw_conv.s1_rows[1][0][14]``     -0.631  4.222        0.755
``u_pw_array.g_lane[4].u_dot.quarter[2][11]``   -0.296  1.212        0.882
==============================================  ======  ===========  ========

These registers can take their clock later (useful skew), as far as hold at
their data pin allows.

The three steps
---------------

Useful skew (``delay_late_captures``)
  A register whose setup slack is under the setup margin (0.15 ns) gets a
  chain of ``sg13g2_buf_2`` behind its leaf net. The registers of one leaf
  that miss share one chain. Each stage adds about 0.1 ns at slow, and the
  stages stop at what the miss needs plus 0.05 ns. The delay never exceeds the
  slack of the paths that the register starts less the margin, nor its hold
  slack at the data pin less 0.2 ns. Port registers keep their clocks. Hold on
  the scan inputs of these registers is repaired afterwards. In commit
  ``eb2457d`` the step runs in the first round only, before its route. (This
  paragraph first described the settings of the unfinished trial 18g below;
  it was corrected in run 19.)

Reset taps (``tap_late_resets``)
  A reset pin within the setup margin of a recovery miss gets a
  ``sg13g2_buf_8`` of its own. The buffer stands beside the first buffer of
  the pin's reset string that has room for one more load, and takes its input
  from that buffer. ``repair_design`` then buffers the new net.

Clock edges (``sharpen_clock_edges``)
  After the first route, a leaf buffer whose register pins are slower than
  200 ps at slow (the flow's corner; sign-off's limit is 150 ps at typical) is
  made one size stronger, and so is the buffer ahead of it if its input is
  slow too. Chain buffers that drive a slow leaf are made stronger as well.

Trials
------

==========  ==========================================================  =========  ======  ======  =======
trial       change                                                      setup      hold    router  antenna
                                                                        (flow)             faults  nets
==========  ==========================================================  =========  ======  ======  =======
18-route    route of the committed files on the new machine             -1.120     -0.591  0       --
18-eco      ECO round of run 17 (commit ``107768c``) on that route      -1.069     0.064   0       0
18a         ``repair_clock_tree -useful_skew 1.3 -max_slew 0.13``       -1.069     0.064   --      --
            on 18-eco: round undone by the tool (DPL-0002)
18b         ``repair_routed_timing -all_gains`` on 18-eco: no round     -1.069     0.064   --      --
            kept
18c         skew chains bounded by the slack ahead only (11 stages at   -1.156     -1.500  --      --
            most): hold fails at the data pins, stopped in routing      (1st route)
18d         chains also bounded by hold (reserve 0.2 ns), reset taps    --         --      --      --
            beside the endpoints: 556 reset pins miss recovery by up
            to 2.0 ns, stopped
18e         reset tap beside the tap's driver, clock edges after the    -0.260     0.065   0       0
            route
18f         18e, hold reserve 0.1 ns, skew chains keep their cells      (stopped)  --      --      --
            (stopped for 18g after its first route)
18g         18f, SRAM read margin of 0.25 ns, skew step and hold        (stopped)  --      24 at   --
            repair again on the routed wires: 76 chains of 179                             14 min
            buffers; the first route still had 24 faults after 14
            minutes, and the trial was stopped to leave time for the
            whole sign-off of 18e
==========  ==========================================================  =========  ======  ======  =======

In 18c each chain stopped at the slack of the paths ahead. Hold at the data
pins of the delayed registers then failed at the slow corner, by up to
1.06 ns after repair. The delay takes its full size from hold there, and
padding the short paths would have cost the long ones. Since then the delay
is also bounded by the hold slack at the data pin.

In 18d the tap buffer stood at the reset pins, far from the tap. The tap net
then carried the long wire, and its own far end slowed the rest of the reset
tree that it feeds. The buffer now stands beside the tap's driver.

Sign-off of 18e (``--only slack,electrical,clocks``)
----------------------------------------------------

Run on the final layout of 18e (metal fill and Activ fill), with the ECO
round of commit ``eb2457d``:

===========  =================================================================
check        result
===========  =================================================================
electrical   every item passed
clocks       every item passed: clock-pin slew within 150 ps at typical, port
             skew met at every corner; its pending row was then still listed
             and is removed in ``eb2457d``
slack        setup -0.133 ns at slow in ``func`` and ``mbist``, 24 of 40,821
             endpoints, TNS -1.90 ns; recovery, hold and removal met (hold
             +0.028 ns at worst)
===========  =================================================================

The worst path now runs from the SRAM ``u_row_sched.g_lb_big_sram[0]``
(``A_DOUT[56]``, 7.79 ns from its clock at 59 fF) to the register
``rdata[56]``. The flow read that path at +0.04 ns, above the skew step's
margin of 0.15 ns when the step ran (before the round's route), so its
register kept its clock. Sign-off reads SRAM read paths 0.17 ns slower than
the flow does. 18g gave such registers a larger margin and ran the step again
on the routed wires, but did not finish.

Whole sign-off
--------------

``signoff run signoff/bifpn_neck.toml -j 8 --record`` (version 1.6d) ran on
``build/flow`` of commit ``eb2457d`` (18e with metal and Activ fill). The
clean-clone CI run of ``eb2457d`` passed and built the same ``5_eco.def`` and
``6_final.def``, byte for byte. Verdict: ``SIGNOFF OPEN``, 27 passed, with ``slack`` and ``rtl`` open under
their rows in ``signoff/pending``; nothing failed outside that list.

===========  ====================================================================
check        result
===========  ====================================================================
slack        setup -0.133 ns at slow in ``func`` and ``mbist`` (24 endpoints,
             TNS -1.90 ns); recovery, removal and hold met; open
clocks       every item passed
electrical   every item passed
rtl          the same 33 registers as in run 17, under the ``tool:`` row; this
             version first reads the RTL with ``read_verilog``, which stops on
             ``rtl/bifpn_pkg.sv``, and then with ``read_slang``
equiv        passed: the reset taps and skew chains keep the function
DRC, LVS     clean: main deck with density, LVS; the kit's extra rules not run
             (over 10,000 cells)
others       lock, design, size, bench, placement, structure, antenna,
             coverage, grid, crossings, parasitics, macros, gatesim, corners,
             power, ir, routing, exceptions, constrained, sdc, mutants passed
===========  ====================================================================

Own checks on the same layout: ``make check-layout`` passes every item but
utilization (81.2%); the scan shift simulation of the final netlist passes on
all eight chains; ``make macro-pin-timing`` on the whole sign-off's
parasitics fails setup at the SRAM outputs by 0.180 ns at slow, on the path
that sign-off's slack names, and passes the rest (hold at the SRAM inputs
+0.024 ns at fast).

Weaknesses seen and left
------------------------

- The skew step reads hold at the data pin alone; hold at the scan input of a
  delayed register is left to the hold repair that follows, and that repair
  runs only in the first round.
- The skew step bounds each chain by the flow's hold slack. Sign-off's
  fast-corner extraction reads about 12% less wire than the flow's, so the
  reserve of 0.2 ns also covers that difference; it was not measured apart.
- The second round of the SRAM output buffers warns ``pin
  'sram_output_buffer_38/A' not found``: the tool added a suffix to that
  buffer's name, so its input net did not get ``dont_touch``. The layout is
  correct (sign-off finds no SRAM output over its limit), but the step does not
  protect that net as its comment says.
- The useful skew is built in the ECO round, on the routed database. The
  clock tree builder and the repairs before it do not know about it.
