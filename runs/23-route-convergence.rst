Route convergence: macro blockages in global routing, west channel, cells carried across macros
================================================================================================

The layout of runs/22 did not close: detailed routing left faults in every
routed stage, most of them in the 10 um die margin west of lb2 and at the pin
edge of big1. This run finds why and lays the block out again from the
synthesis of runs/22 (same RTL, 120,854 cells), with ``THREADS=7`` for every
stage.

Global route and the macro blockages
------------------------------------

Global routing cells are 7.2 um square. The route stage counted two of them
(14.4 um) around each macro as blocked, so a 60 um channel between macros kept
less than half of its Metal2 to Metal4 capacity in global routing and the die
margin none. The guides then led wires where detailed routing could not follow
them, and detailed routing did not converge. With one gcell (7.2 um, about the
6 um halo) the guides follow the tracks that detailed routing finds:

============================================  ==========  ===============  =================
route stage, same synthesis                   die over    first detailed   detailed route
                                              capacity    route pass
============================================  ==========  ===============  =================
runs/22 floorplan, two gcells (runs/22)       10%, 11%    35,793           1,638 at 1,800 s
new floorplan, two gcells                     10%         not read         1,985 after 9 min,
                                                                           stopped
new floorplan, one gcell                      6%, 7%      12,961           0 in 180 s
runs/22 floorplan, one gcell                  7%, 12%     94,417           stopped
============================================  ==========  ===============  =================

The two figures of over-capacity are those of the first global route and of
the one after the route stage's repair; they are not comparable between one
and two gcells, since the gcells that count as blocked differ.

New floorplan (``7026eef``): the first macro column stands 20 um in from the
west core edge, so a 30 um strip without rows carries the nets that pass the
lb2 row west of the macros (the router laid 67 of them in the 10 um margin of
runs/22); the SRAM straps stand 20 um from each macro's lower edge, so that
the band at a pin edge keeps 19 um of free Metal5 (9 um before, where the
faults at big1's pin edge lay); the core strap pair that crossed the channel
between the 1024x64 macros is cut at the channel's ends; the TopMetal1 straps
are offset 41 um so that none ends over a stub of rail. The runs/22 floorplan
with one gcell ended its route stage's repair at 12% over capacity and began
detailed routing with 94,417 faults, so both changes are needed.

Cells carried across a macro
----------------------------

With one gcell, the route stage of the new floorplan ended at -1.54 ns of
setup after detailed routing, against +0.075 ns on the global routes after
repair. The setup repair on global routes had carried five cells that lb2's
outputs drive (``u_row_sched._34421_``, ``_34419_``, ``_34407_`` and
``_42326_``, ``u_fin_rx._2325_``) from the row beside its pin edge
(y = 608.58 um) to the rows under the macro (y = 393 to 397 um), 211 um away;
``_34421_``'s input net came out 626 um long. The moves come from the
repair's own legalization: the repair's options that skip cell moves and
placing again did not stop them, and the cells kept their size. The route
stage now puts every cell that the repair carried across a macro back where
it stood before the legalization (six cells; the legalizer then moves none
more than 21 um), and ends at -0.036 ns of setup and -0.093 ns of hold, with
no router fault and no antenna net.

Sign-off's view of that route stage (``signoff run --only slack,electrical
-D layout=5_route``, 640 s): setup -0.150 ns on one endpoint (a read of lb2,
``A_DOUT[25]``), hold -0.154 ns at fast on 65 endpoints (the resampler's
store data into lb2's ``A_DIN``), 31 reset pins of ``requant`` over the slew
limit (3.5 ns), three SRAM outputs over 64 fF, and 33 ports without a buffer,
which the ECO round is there to mend.

The rows of the upper front-end channel beside lb2's pin edge are 93 to 99%
full after the clock tree (bins of 50 um; half the die's bins are over 90%,
against 79% for the whole). In the ECO round, the hold and setup repair
resized 22 cells there (``buf_1`` to delay cells on lb2's input paths,
``buf_2`` to ``buf_4`` or ``buf_8``), and its legalization carried them to the
far side of lb2; the worst path then had an ``a21oi_1`` driving 0.33 pF to
such a buffer (setup -1.13 to -1.23 ns after the round). Placement targets
of 0.80 and 0.85 did not spread these rows (0.80 gave the same placement
as 0.70).

ECO variants from the same route stage:

=======================================================  ==========  =========  ==============================
ECO round                                                setup (ns)  hold (ns)  note
=======================================================  ==========  =========  ==============================
cells that moved over 50 um put back                     -3.456      -0.188     74 put back; legalization then
                                                                                moved 5,910 cells, one 904 um
cells carried across a macro put back                    -2.909      -0.065     30 put back; 5,786 cells moved
none put back, setup repair to 0.15 ns                   -1.232      +0.066     1,199 cells moved
none put back, setup repair to 0 ns                      -1.133      +0.066     1,199 cells moved
=======================================================  ==========  =========  ==============================

(Flow timing on the flow's extraction, after the round's first route.) The
rows held no free or decap site for the resized cells within 60 um of rows
and 100 um along them.

The round of the committed flow (``a85594b``) repairs slew and load only:
port buffers, SRAM output buffers, reset taps, skew chains and
``repair_design``, with no setup or hold repair. It ends at -0.091 ns of
setup and -0.004 ns of hold on the flow's extraction (618 cells new,
resized or moved). Two more variants were tried on its ``repair_design``,
which also carried 16 cells across a macro, ``rebuffer37835`` among them:
putting them back took the round to +0.035 ns, but the first closing pass
then ended at -0.976 ns of setup and -0.132 ns of hold; taking out the
buffers among them (eight of them port buffers) took it to +0.003 ns, and
the first closing pass to -2.578 ns. The closing passes' hold repair met the
same full rows.

Closing ECO
-----------

The closing ECO's ``repair_design`` (``63c8e02``, ``89abb71``) buffered
141 nets in a first trial, among them the core reset's string, which came
out about 30 buffers longer and missed recovery by 6.3 ns after the pass
(0.42 ns of slack before it). It is dropped; the pass still counts slew and
load on its input against the library limits and runs its round where any is
over.

Final layout
------------

The layout of the flow at ``a85594b`` (``make gds final-timing
THREADS=7``), stage by stage. Setup and hold of the route stage and the ECO
round are the flow's, on its typical extraction; those of the closing passes
and the final are timed as sign-off times (``flow/setup.tcl``).

=====================  ==========  =========  =============  ============
stage                  setup (ns)  hold (ns)  router faults  antenna nets
=====================  ==========  =========  =============  ============
route stage            -0.036      -0.093     0              0
ECO round              -0.091      -0.004     0              0
closing pass 1         -0.961      +0.050     0              0
closing pass 2         -0.962      +0.056     0              0
final                  -1.098      +0.058     --             --
=====================  ==========  =========  =============  ============

Detailed routing took 204 s in the route stage and 75, 67, 49 and 7 s in
the later routes. The closing passes start from -0.725 ns: the path from
``u_row_sched.fire_valid[3]`` to ``g_fusion[1].u_fusion_swish.hold_x0[11]``,
where ``u_row_sched._48264_`` (``a21oi_1``) drives 0.30 pF to
``rebuffer37835``, which the ECO round's ``repair_design`` made ``buf_4``
and its legalization carried from the row beside lb2's pin edge to the row
under lb2. The first pass clocked lb2 0.316 ns earlier for its reads, which
took hold at its inputs to -0.276 ns; its hold repair then met hold and
moved 484 cells.

Own checks on the final layout: ``make check-layout`` passes every item but
utilization (cells 2.445 mm2 without fill and decap, 81.2% of the rows;
decap 5.99%; 1,625 spare cells in 125 groups). The placed design fills 77.4%
of the rows (``make check-floorplan``, every other item passes).

Whole sign-off
--------------

``signoff run signoff/bifpn_neck.toml -j 12 --record`` (version 1.6d) on the
final layout, in a checkout of ``a85594b`` whose build holds it:
``SIGNOFF OPEN``, 26 checks pass, and ``slack``, ``electrical`` and ``rtl``
are open, each with its row in ``signoff/pending`` (87 minutes, 5,234 s of
them in DRC with the main deck and every density rule; the kit's extra
rules are off at this size).

- ``slack``: setup -0.858 ns at slow in func and mbist on 2 endpoints
  (TNS -1.261 ns), from ``u_row_sched.fire_valid[3]`` to
  ``g_fusion[1].u_fusion_swish.hold_x0[11]``, through
  ``u_row_sched._48264_`` driving ``rebuffer37835`` under lb2 (above). Hold
  is met at every corner in every mode (+0.041 ns).
- ``electrical``: 21 of 37 items pass. At slow, the load of
  ``u_row_sched._48264_/Y`` (303.3 fF against 300 fF) and the slew at six
  pins of that net and the next, worst ``rebuffer37835/A`` at 3.889 ns
  against 2.507 ns. At typ and fast, the slew at three data inputs of lb2
  (``A_DIN[23]``: 1.001 ns against 0.476 ns at typ, 0.599 ns against
  0.38 ns at fast), driven by buffers that the closing ECO's hold repair
  added and its legalization placed far from the pins: the net from
  ``hold26`` to ``A_DIN[23]`` is 956 um long (141 um before the closing ECO).
- ``rtl``: the same 33 registers apart as in runs/17 to runs/22 (18,645
  paired), so the ``tool:`` row stands.
- ``ir``: worst static drop 11.1 mV (0.92%) on VDD and 8.3 mV (0.69%) on
  VSS at 208 mW; ``grid``, ``antenna``, ``routing``, ``lvs``, ``equiv``,
  ``gatesim``, ``crossings``, ``clocks``, ``corners``, ``parasitics`` and the
  rest pass.

Own checks on the final layout: ``make scan-sim`` passes (4,720 shift
cycles), ``make equivalence`` proves ``6_final.def`` equal to the RTL
(278 s), ``make views`` wrote the six mode and corner sessions, and ``make
macro-pin-timing`` on the sign-off's parasitics passes every item in func and mbist (setup at the SRAM outputs +0.182 ns at slow, hold at their inputs +0.268 ns at fast).
``make current-density`` fails: 96.1% of the technology LEF's DC limit in a
VDD TopMetal1 segment under the first tap, against the project's aim of 70%
(``doc/floorplan.rst``).

CI: a clean clone of ``36d5027`` ran ``.ci/run`` (empty HOME,
``THREADS=7``) in 40 minutes, beside the sign-off run, and passed every
gate; its ``5_route.def`` and ``6_final.def`` are the same bytes as those
of this record. With ``42d070e``, where slew and load alone no longer start
a closing round, both closing passes were run again from this ECO round
(``THREADS=7``): ``5_close1.def`` and ``5_close.def`` came out the same
bytes. A clean clone of ``f812d88`` then ran ``.ci/run`` alone in 32 minutes
and passed every gate, again with the same ``6_final.def``.

Open
----

- Setup -0.858 ns at sign-off (-1.098 ns as the flow times it), and one load
  and nine slews over their limits, all from cells that repairs resized or
  added in the full rows beside lb2's pin edge and that legalization then
  carried far: the upper front-end channel is 93 to 99% full. The channel
  needs room, or the repairs a legalization that keeps a cell on its side of
  the macro.
- Grid current density 96.1% of the DC limit under the first tap.
- Utilization 81.2% against 62%, set by the outline, unchanged.
