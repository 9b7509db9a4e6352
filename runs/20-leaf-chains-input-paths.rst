Closing ECO: leaf chains, input paths and clock edges
=====================================================

Run 19's layout left sign-off setup at -0.107 ns on 8 endpoints and 5
register clock pins at 163.81 ps of slew (typical, limit 150 ps). This run
reads why, and changes the closing ECO (``flow/close.tcl``,
``flow/eco_steps.tcl``). Every trial starts from run 19's ``5_eco.def``
(route of ``e220e6e``, ECO round of ``eb2457d``); synthesis, placement, clock
tree, route and the ECO round are unchanged.

What run 19's layout showed
---------------------------

Read in the flow's timer, timed as sign-off times (``flow/setup.tcl``), on
run 19's final layout:

Clock-pin slew
  The five slow pins are the registers ``rdata[52]``, ``[54]``, ``[58]``,
  ``[59]`` and ``[62]`` of ``g_lb_big_sram[0]``, all on the net
  ``close_delay_5_07``: one ``sg13g2_buf_2`` of the skew step drove the five
  registers, 0.269 ns of slew at slow, fed from a leaf net at 0.215 ns.

Weight port
  ``wgt_tdata[1]`` reaches ``u_wgt_load.beat_data[1]`` over 1.9 mm: the port
  at the west edge (y = 2,062 um), its buffer 400 um south, the register at
  x = 1,529 um. The path ran through ``sg13g2_buf_2``, ``sg13g2_buf_1`` and
  two ``sg13g2_inv_2`` with edges up to 0.97 ns (sign-off report of run 19).
  Its register is a port register and keeps its clock.

SRAM reads
  The skew step of run 19 grouped the late registers of a leaf net into one
  chain bounded by the least of them, and dropped a group whose bound was
  under one stage without counting it: of 54 late registers in flow timing,
  13 got chains, and the "0 late registers left" of its log was wrong. The
  read registers of ``g_lb_big_sram[0]`` (``rdata[56]``, flow -0.071 ns after
  the SRAM clock step, hold bound 0.226 ns of its own) stayed as they were
  because a register of the same leaf had less room.

Changes
-------

``flow/eco_steps.tcl``
  - ``delay_late_leaves`` (closing ECO): a chain of ``sg13g2_buf_2`` in
    front of the leaf's own buffer delays every register of the leaf, so
    the leaf buffer still drives their clock pins beside them. The delay
    meets the worst need of the leaf's late registers (stage by stage,
    measured), and stays within the least bound over all the registers of
    the leaf (setup slack of the paths they start less the margin, hold slack
    at the data pin less 0.2 ns). Leaves with port registers or other loads
    keep their clocks. Every leaf left is logged with its reason.
  - ``delay_late_captures`` (the ECO round) now logs the groups that it
    leaves; the round's layout does not change.
  - ``strengthen_input_paths``: the buffers and inverters of an input-port
    path within the setup margin whose output edge is slower than 0.25 ns at
    slow take the x8 cell of their kind.
  - ``legalize_and_route`` takes ``hold_unchanged``: cells that a round did
    not add, resize or move are locked while the others are legalized (all
    are legalized as usual if that fails).

``flow/close.tcl``
  One round: SRAM clocks (as in run 19), leaf chains, the clock-edge step of
  the ECO round (``sharpen_clock_edges``), the input-path step, hold repair,
  legalization with unchanged cells held, incremental route. More rounds can
  be asked for (``CLOSE_ROUNDS``), but trial 20a shows why one is the
  default.

Hand-off views
  The views script (``flow/views.tcl``, ``make views``) was run on the final layout of
  20d, once as committed and once with the constraints' port driving cells
  left out (a trial copy): the Liberty models of both corners came out byte
  for byte the same, so the timing models here carry no driver delay, and the
  views keep the constraints as they are. Each corner is written in a session
  of its own, as before.

Trials
------

Flow figures are the closing stage's own, timed as sign-off times, after its
route and extraction, in the flow's mode (all four modes' paths).

=====  ==============================================================  =======  =======  ================
trial  change                                                          setup    hold     router
=====  ==============================================================  =======  =======  ================
20a    run 19's stage with the clock-edge and input-path steps, two    -0.267   +0.058   0 faults
       rounds: round 1 ended at -0.159 ns; round 2's legalization
       (no cell held) moved ``g_lb_big_sram[0]...rdata[62]`` 367 um,
       whose scan input net ``g_tile[11].current[24]`` was routed
       anew at 816 um (354 before), and its launching register took
       1.30 ns; 14 clock pins over 0.2 ns at slow
20b    one chain per late register, one round: the chain buffers were  -0.204   -0.016   0 faults
       legalized away from their registers where the SRAM outputs                         (25 min)
       crowd the rows; clock pins up to 0.376 ns of slew at slow
20c    20b with the unchanged cells held                               --       --       stopped, 25
                                                                                         faults after
                                                                                         18 min
20d    leaf chains (9 leaves, 10 buffers), clock-edge step (1          -0.212   +0.059   0 faults,
       buffer), input path (3 cells made x8), unchanged cells                            0 antenna nets
       held; 19 late leaves left for their bound; no clock pin over
       0.220 ns at slow
20e    20d with a hold reserve of 0.12 ns: 26 leaves, 27 buffers       -0.391   +0.056   --
       (not read into; dropped)
20f    20d, and where a leaf has no room, its late registers that      -0.147   -0.083   8 faults and 4
       have take a chain of their own (11 more chains): the route                        antenna nets at
       ended at its 30-minute limit; 25 clock pins over 0.2 ns                           the time limit
20g    20d, and the buffers and inverters of every path within the     -0.771   +0.026   10 faults and 10
       margin whose edge is slower than 0.25 ns at slow made x4 (32                      antenna nets at
       cells; -0.093 ns before the route): with the unchanged cells                      the time limit
       held, the resized cells were legalized off their sites;
       23 clock pins over 0.2 ns (a trial copy of the scripts)
=====  ==============================================================  =======  =======  ================

The flow reads setup 0.1 to 0.2 ns below sign-off on the fusion and job-order
registers (run 19), so its -0.212 ns in 20d is not sign-off's figure.

Sign-off on 20d (``signoff run ... --only slack,electrical``, final layout
with metal and Activ fill, layout of commit ``907efa3``'s flow):

=====  ==========  =========  ==========  ======  ==========
trial  setup       TNS        endpoints   hold    electrical
=====  ==========  =========  ==========  ======  ==========
19d    -0.107      -0.234     8           +0.059  passed
20d    -0.097      -0.097     1           +0.060  passed
=====  ==========  =========  ==========  ======  ==========

In 20d, ``wgt_tdata[1]`` to ``beat_data[1]`` has +1.845 ns (was -0.107), the
line-buffer SRAM reads +0.074 ns (``g_lb_big_sram[0]...rdata[56]``) and
+0.100 ns (``g_lb_big_sram[1]...rdata[61]``), the adder tree
``g_lane[4].u_dot.quarter[2][16]`` +0.019 ns. The one miss is
``u_row_sched.g_fusion[0].u_fusion_swish.hold_x1[9]`` from
``u_row_sched.fire_valid[3]``, -0.097 ns: its leaf
(``clknet_leaf_1791_clk_core``, 6 registers) leaves 0.081 ns for a stage,
under the 0.11 ns of one. Run 19 gave this register a chain of its own and
sign-off passed it; 20f's way of doing so for every such leaf broke the route.
A chain for that register alone was not tried.

Whole sign-off of 20d
---------------------

``signoff run signoff/bifpn_neck.toml -j 7 --record`` (version 1.6d) on the
final layout of 20d, which the committed flow builds: the closing ECO of
``907efa3`` rebuilt ``5_close.def`` byte for byte at 8 threads (20d ran at 7),
and again after the refactor of ``c903b05``; a clean-clone CI run of
``c903b05`` (``.ci/run``, empty HOME, 8 threads) rebuilt ``5_route.def``,
``5_eco.def``, ``5_close.def`` and ``6_final.def`` byte for byte, and its
layout, timing and equivalence gates passed against ``signoff/pending``
(the own proof of the final netlist against the RTL passed). The whole
sign-off took 7,863 s.

``SIGNOFF FAIL``: 26 checks passed; ``exceptions`` failed; ``slack`` and
``rtl`` open.

- Passed: lock, design, size, placement, bench, structure, antenna,
  coverage, grid, crossings, equiv, parasitics, electrical, macros, corners,
  gatesim, lvs, power, routing, mutants, constrained, clocks, ir, sdc, drc
  (main deck with every density rule; the SRAMs are black boxes and the extra
  rule decks were not run, as for any design over 10,000 cells) and goals.
- ``clocks``: passed, clock-pin slew 141.6 ps at typical (163.81 ps on run
  19's layout), port skew met.
- ``slack``: open, -0.097 ns on one endpoint (``hold_x1[9]``), as in the
  check alone.
- ``exceptions``: failed on line numbers. The constraints file was edited
  (five lines added near the top, for the view trial above) when the run
  started, and put back to the committed text while it ran; the check
  matched the exceptions that the timing runs had read at the old line
  numbers against the file as it then stood, and found 6 of 16 matching no
  path and one without a reason, all at lines 129 to 147 of the edited
  file. ``signoff run ... --only exceptions`` on the same layout with the
  committed files, untouched during the run: PASS, 3 of 3 items (10
  exceptions, each with its reason and matching paths), 4,440 s.
- ``rtl``: open under its 'tool:' row, but with a new result: 330 of 16,316
  paired registers differ and 2,257 registers on each side have no partner
  (33 of 18,625, all paired, on run 18's final netlist). ``equiv`` proves
  this final netlist equal to the synthesis netlist (``scan_en`` and
  ``test_mode`` at 0), the same synthesis netlist as run 18's; why the
  pairing changed was not read.

Figures of the run: layer time 229,213 cycles, power 213.3 mW, static IR drop
0.32% (3.86 mV), cell area 2.470 mm2, wire 11.39 m; the report's port-skew
figure is 0.607 ns, and every port-skew item (0.5 ns from the mean, by
mode, corner and clock) passed.

Own checks on the same layout: ``make macro-pin-timing`` on the run's
parasitics passes every item (setup at the SRAM outputs +0.071 ns at slow,
``g_lb_big_sram[1]...rdata[58]``; hold at the SRAM inputs +0.090 ns at fast;
setup at the inputs +0.564 ns); ``make scan-sim`` passes (8 chains of 2,325,
no wrong or unknown bit); ``make check-layout`` passes all but utilization
(81.2%); the flow's final timing is -0.221 ns, TNS -2.8 ns, hold +0.059 ns.
