Closing ECO: sizes for the slow cells of late paths
===================================================

Run 20's layout left sign-off setup at -0.097 ns on one endpoint, the fusion
register ``u_row_sched.g_fusion[0].u_fusion_swish.hold_x1[9]``. This run
reads why, and adds a step to the closing ECO (``flow/close.tcl``,
``flow/eco_steps.tcl``). Every trial starts from run 20's ``5_eco.def``
(route of ``e220e6e``, ECO round of ``eb2457d``); synthesis, placement, clock
tree, route and the ECO round are unchanged.

What run 20's layout showed
---------------------------

Read in the flow's timer with sign-off's own parasitics of run 20
(``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` of the
whole run), the path to ``hold_x1[9]`` reads -0.096 ns, as sign-off's
-0.097 ns. Its last stages:

==================================  ========  ========  ========
cell                                load pF   edge ns   delay ns
==================================  ========  ========  ========
``u_row_sched._42131_`` o21ai_1     0.04      0.62      0.32
``rebuffer45598`` inv_1             0.08      0.51      0.70
``rebuffer45599`` inv_2             0.15      0.53      0.65
``u_row_sched._42132_`` a21o_1      0.00      0.07      0.31
==================================  ========  ========  ========

The two inverters of an earlier repair drive about 1.3 mm of wire between
the job-order logic and the register. In the same timer, with those
parasitics, ``rebuffer45598`` as inv_2 gives the endpoint +0.177 ns, as
inv_4 +0.321 ns, and both inverters as inv_4 +0.520 ns (the wires as they
are). The register's leaf (``clknet_leaf_1791_clk_core``, 6 registers)
leaves 0.081 ns for a leaf chain, less than one stage.

The rows of the fusion and dot-product logic have no free site: the closing
ECO removes the filler cells, and in the row of ``rebuffer45598`` 590 cells
stand between spare cells (fixed) with one free site (0.48 um) among them.
Legalization then carries some cell to the nearest free sites, however far:
in a probe it moved an inverter made x4 by 334 um.

Changes
-------

``flow/eco_steps.tcl``: ``strengthen_late_paths`` (closing ECO only)
  Each buffer or inverter on a path within the setup margin (0.05 ns), whose
  output edge is slower than 0.4 ns at slow and whose endpoint is still
  within the margin, is tried at every larger size of its kind up to x8 for
  which its row makes room; it keeps the size that gives the endpoint the
  most setup slack (the smaller of two within 0.01 ns), if that gains
  0.2 ns or more and the design's worst setup slack does not fall. Room: the
  cell grows to the right, or keeps its right edge and grows to the left,
  and the cells on that side shift along the row by the growth up to the
  first free sites or decap cells (at most 40 cells, no fixed cell or macro
  in the way); decap cells under the new spans are removed.

``flow/close.tcl``
  The step runs after the SRAM clocks and before the leaf chains, so that a
  leaf whose late registers the sizes mend takes no chain (``bc47d3f``).
  The stage then runs in two passes (``b0c71f4``): the first from
  ``5_eco.def`` to ``5_close1.def``, the second from there to
  ``5_close.def`` (``CLOSE_PASS``, ``CLOSE_INPUT``, ``CLOSE_OUTPUT``; the
  second pass names its chains ``close2_delay``). The second pass reads the
  first one's routed and extracted layout and mends what its route moved
  (below). ``tools/flow.mk`` runs both; the CI gate reads the route checks
  of both.

Trials
------

Flow figures are the closing stage's own, timed as sign-off times, after its
route and extraction.

=====  ==============================================================  =======  =======  ================
trial  change                                                          setup    hold     router
=====  ==============================================================  =======  =======  ================
21a    sizes chosen in the timer, legalization places them (16 cells)  -0.251   +0.058   0 faults
       (trial copy): legalization moved ``u_pw_array._051207_``, the
       neighbour of an inverter made x4, by 172 um, and the path of
       ``g_lane[3].u_dot.quarter[2][16]`` fell from -0.005 to -0.251
       ns; 151 unchanged cells moved, most during hold repair
21b    sizes only where the new cell fits within 25 um on free sites   --       --       stopped
       or decap cells: 4 of 17 fitted, not the two inverters of
       ``hold_x1[9]``
21c    the same within 100 um: the inverters of ``hold_x1[9]`` still   --       --       stopped
       found no room
21d    within 10 um, else legalization, and only gains of 0.2 ns or    -0.138   +0.058   7 faults, 6
       more (8 cells): ``_074374_`` moved 65 um; the faults lie in                       antenna nets at
       one spot of the dot-product lanes                                                 the time limit
21e    room by shifting cells along the row, no limit on their number  --       --       stopped
       (169 and 112 cells shifted for two cells; 3 cells without
       room for x8 left to legalization)
21f    room by shifting at most 40 cells, sizes without room not       -0.132   +0.058   0 faults,
       tried (committed, ``bc47d3f``): 6 cells made larger, the                          0 antenna nets
       largest shift 21 cells; ``rebuffer45598`` made inv_2 (7 cells                     (17.7 min)
       shifted); 116 cells of unchanged size moved, none by more
       than 3.84 um; the clock buffer that the clock-edge step made
       x8 was carried 356 um, as in run 20
21g    a second pass of the committed stage on 21f's ``5_close.def``   -0.134   +0.055   0 faults,
       (trial copy that differs from ``b0c71f4``'s second pass only in                   0 antenna nets
       how it is called): the SRAM clock step moved the clocks of
       ``g_lb_big_sram[0]`` and ``[1]`` from
       ``clknet_6_8__f_clk_core_macro`` to
       ``clknet_5_4_0_clk_core_macro``, about 0.29 ns earlier (their
       inputs keep 1.15 and 1.87 ns); ``max_cap50718`` made x8 (15
       cells shifted); one leaf chain; 66 cells new, resized or moved
=====  ==============================================================  =======  =======  ================

Sign-off on trial layouts (``signoff run ... --only slack,electrical``, final
layout with metal and Activ fill):

=====  ==========  =========  ==========  ======  ==========
trial  setup       TNS        endpoints   hold    electrical
=====  ==========  =========  ==========  ======  ==========
20d    -0.097      -0.097     1           +0.060  passed
21a    -0.081      -0.180     4           +0.051  passed
21f    -0.024      -0.072     4           +0.059  passed
21g    +0.013      0          0           +0.056  passed
=====  ==========  =========  ==========  ======  ==========

On 21g the slack check failed only its pending item: with no setup miss
left, the row ``bifpn_neck:slack`` had to go, and it was removed.

In 21f ``hold_x1[9]`` passes. The four misses are line-buffer SRAM reads,
``g_lb_big_sram[0]...rdata[61]`` (-0.024 ns), ``[55]``, ``[34]`` and
``g_lb_big_sram[1]...rdata[58]``, which passed in 20d (+0.07 ns). Their data
arrive as in 20d (10.25 ns); their capture clock arrives 0.11 ns earlier.
The difference builds up at ``clkbuf_8_61_0_clk_core`` (0.33 ns against
0.40 ns), whose input net ``clknet_7_29_0_clk_core`` was routed again in
both runs (no cell on it moved or changed: the router's repair of nearby
wires took it up), shorter in 21f. In the flow's timer these registers read
-0.007 ns at the start of the stage, well within the margin after the SRAM
clock step, and -0.033 ns at its end.

Sign-off ``rtl`` again
----------------------

``signoff run ... --only rtl`` on run 20's final layout, alone (1,041 s):
the check pairs 18,625 registers and finds the same 33 apart as on run 18's
netlist, not the 330 apart and 2,257 unpaired of run 20's whole run. In the
whole run of 21g (below) it again finds 330 of 16,318 paired registers apart
and 2,257 unpaired on each side. So the check gives the larger count in a
whole run and the smaller alone; why it pairs fewer in a whole run was not
read. The 'tool:' row stays, with both results.

Whole sign-off of 21g
---------------------

``signoff run signoff/bifpn_neck.toml -j 7 --record`` (version 1.6d) on the
final layout of 21g, in a checkout of ``05912c1`` of its own, whose files no
one touched during the run. The committed flow builds this layout: a
clean-clone CI run of ``05912c1`` (``.ci/run``, empty HOME, 8 threads)
rebuilt ``5_eco.def``, ``5_close1.def`` (equal to 21f's ``5_close.def``),
``5_close.def`` and ``6_final.def`` byte for byte, and its layout, timing and equivalence gates passed against
``signoff/pending`` (the own proof of the final netlist against the RTL
passed in 149 s); the CI run took 94 minutes beside the sign-off.

The whole sign-off took 7,918 s. ``SIGNOFF OPEN``: 28 checks passed and
one is open, ``rtl``; frozen, rebuilt, levels, faults and record do not
apply.

- Passed: lock, design, size, placement, bench, structure, antenna,
  coverage, grid, crossings, equiv, parasitics, gatesim, electrical, macros,
  corners, slack, exceptions, constrained, clocks, sdc, lvs, routing,
  mutants, power, ir, drc (main deck with every density rule; the SRAMs are
  black boxes and the extra rule decks were not run, as for any design over
  10,000 cells) and goals.
- ``slack``: 84 of 84 items; setup +0.013 ns at slow in func and mbist, hold
  +0.056 ns at fast, on 166,186 timed endpoints.
- ``exceptions``: 3 of 3 items, with the files untouched (run 20's whole run
  had failed it on an edited constraints file).
- ``clocks``: 26 of 26 items, clock-pin slew 118.952 ps (141.6 ps in run 20).
- ``rtl``: open under its 'tool:' row: 330 of 16,318 paired registers apart
  and 2,257 unpaired on each side, as in run 20's whole run; ``equiv``
  proves the final netlist equal to the synthesis netlist.

Figures of the run: layer time 229,213 cycles, power 213.26 mW, static IR
drop 0.32% (3.86 mV), cell area 2.470 mm2, wire 11.38 m, 0 router and 0 DRC
violations; the report's port-skew figure is 0.607 ns, and every port-skew
item passed.

Own checks on the same layout: ``make macro-pin-timing``'s script on the
run's parasitics passes every item (setup at the SRAM outputs +0.105 ns at
slow, ``g_pw_sram[0]...rdata[13]``; hold at the SRAM inputs +0.074 ns at
fast, ``g_lb_sram[2]...A_DIN[26]``; setup at the inputs +0.544 ns);
``make scan-sim`` passes (8 chains of 2,325, no wrong or unknown bit); the
layout check passes all but utilization (81.2%, cells 2.470 mm2); the flow's
final timing is -0.136 ns, TNS -0.5 ns, hold +0.055 ns (func and mbist).
The hand-off views were written again from this layout, one corner a
session.
