Register port, feature input, grid on Metal5 and TopMetal1, views by mode
=========================================================================

Five faults of the landed block (``2855990``) are mended together: three in
the RTL (``fin_rx``, ``reg_bank``, ``ctrl_regs``) and two in the flow (the
constraint mode of the hand-off views, and a power grid with TopMetal2
straps across the block). The RTL changes need a new synthesis and the grid
a new floorplan, so the block is laid out anew from synthesis rather than by
an ECO on run 21's database. The layout of this record is that of the flow
at ``0a4c5f9`` (``make gds final-timing THREADS=7``): synthesis to the ECO
round as built by ``22b671b``, whose stages up to there are the same, and the
closing ECO and finish of ``0a4c5f9``. It does not close.

RTL and tests
-------------

Each RTL change has a test that fails on the landed RTL:

==========================================================  ==================================
test or check, landed RTL                                   mended RTL
==========================================================  ==================================
workload run, layer_b queued right behind layer_a's last    layer_b runs whole from its own
row: five beats of layer_b taken during layer_a's tail,     first beat, every output beat
its first beat among them; watchdog at 700,001 cycles       checked
reset_core run, STATUS write of 0x7E and 0x04 with a core   STATUS reads exactly CFG_LOST after
reset at each of 32 ``clk_core`` cycles, and writes         each, and a write raised ten
raised during the reset: 42 cases read CFG_LOST clear       ``clk_reg`` edges later clears it
``tb_register_port`` (unit bench), 100 reset phases of      8 seeds pass; ``reg_ack`` 7 edges
STATUS writes, writes raised in or held through a reset:    after ``reg_req`` in 46% and 8 in
every seed fails (3,469 to 3,545 failures)                  54% of 23,515 transfers
crossings with the ``core_hold`` entry removed: FAIL,       PASS: ``rst_core_n`` reaches only
``rst_core_n`` reaches ``u_reg_bank.core_hold`` and,        the first stage of
through it, ``reg_ack`` and 74 more                         ``u_reg_bank.u_sync_core_reset``
                                                            in ``clk_reg``
==========================================================  ==================================

The crossings runs used ``signoff run ... --only crossings -D
layout=2_floorplan`` on a floorplan of each RTL. On the RTL of this layout,
``signoff run --only lock,design,bench,coverage,mutants`` passes (5 of 5;
eleven bench runs; ``mutants`` 28 of 30 caught, 15 of 20 in control logic,
no survivor in ``fin_rx``, ``reg_bank`` or ``ctrl_regs``). Synthesis gives
120,854 cells, 18,620 flip-flops and 1.890 mm2 (120,733, 18,600 and
1.885 mm2 before).

``rtl``, run again on this RTL (``--only rtl -D layout=3_place``, 643 s):
18,645 registers paired, the same 33 apart as in runs/17 to runs/21
(``cand_node``, ``round1_valid``, ``round2_key`` and the rest), so the
``tool:`` row stands.

Grid
----

``flow/pdn.tcl`` keeps the Metal1 rails and the TopMetal1 straps, adds
horizontal Metal5 straps in the core (1.36 um, a VDD/VSS pair every 20 rows,
4.4% of the Metal5 tracks) and leaves on TopMetal2 only the ten taps of the
``[power]`` sources, 120 x 20 um each, at x = 808 to 2808 um.

The scaled power analysis on a trial placement (doc/floorplan.rst) put the
worst drop and rail current of the centred row of taps (x = 508 to 2508 um)
in the east strip, fed only through Metal5 from the last tap 300 um away:
rail current 9.6 times the technology limit, against 2.2 times with the row
300 um east (the earlier grid read 1.5 times there and 23% at sign-off). The
row is therefore drawn 300 um east, and the layout is built from the
floorplan with it. The supply-tap ECO that moved the taps of a routed layout
(``eco/supply_taps.tcl``) stays in the tree, unused.

Route
-----

The first routes of the new netlist, on the earlier machine, failed:

=================================================  ===========  ===============
route stage                                         die over     detailed route
                                                    capacity
=================================================  ===========  ===============
run 21's flow, landed RTL (trial)                   10%          16,419, then 762
                                                                 after 4 passes
run 21's flow, new RTL, earlier grid (trial)        25%          stopped
run 21's flow, new RTL, new grid                    20%          156,199, then
                                                                 1,224,519
no repair_design in the route stage                 12%          43,637, then 559
                                                                 at the time limit
=================================================  ===========  ===============

With the new netlist, ``repair_design`` on global-route parasitics buffered
3,297 nets (1,801 on the landed netlist), 1,257 of them judged too near their
limits for what routing may add; its buffers, legalized into the full rows,
took the worst setup slack from +0.03 to -4.19 ns, and the route after it
spread the overflow over a fifth of the die. The route stage now leaves slew
and load to the ECO round on extracted wires. In the ECO round, legalizing
the second round's stronger clock buffers with every cell free moved 4,354
cells and rerouted 6,326 nets, and detailed routing then left 14,337 faults
and -9.4 ns of setup; that round now holds the unchanged cells, as the
closing ECO does.

On this machine (15 cores), route stages of the same synthesis and placement:

====================================  ==========  =============  =================
route stage (THREADS)                  die over    setup, hold    detailed route
                                       capacity    after          at 1800 s
====================================  ==========  =============  =================
taps centred, ``e752702`` (8)          10%, 12%    -0.93, -0.04   1,259
taps 300 um east, ``22b671b`` (7)      10%, 11%    -0.17, +0.01   1,638
same, detailed route given 4,200 s     10%, 11%    --             1,024 at 3,060 s,
(8, trial)                                                        stopped
====================================  ==========  =============  =================

The two figures of overflow are those of the first global route and of the
one after the route stage's repair.

Where the faults lie
--------------------

A reading of the centred route's router report and DEF (1,259 faults) found
three quarters of them in five spots that the floorplan and placement make;
3 lie within 2 um of a Metal5 core strap, 142 within 2 um of any supply
shape (86 at rail via stacks):

- 366 in the 10 um die margin west of the first macro column beside lb2
  (x < 10 um, y 401 to 616 um), which global routing gives no capacity but
  detailed routing uses as a vertical channel: 67 nets join the lower
  front-end channel to the upper one around 40 ``u_fin_rx`` cells that
  placement put in the lower channel;
- 217 in the first vertical channel where it passes the lb2 row;
- 210 at the pin edges of the two 1024x64 macros, in the 60 um channel
  between them (171 on Metal5);
- 91 at the junction of the read channel with ps0 and pw6, and 54 at the
  pin edge of prm0.

Over the SRAMs only Metal5 is free, and only 5.9% of its free track there is
used: the limit is reaching Metal5 at the pin edges, not the tops. The core
straps take about 3 of 19 horizontal tracks in the global-route cells that
hold one.

Global-route trials from the same synthesis (taps east) judged fixes:

================================================  ==========  ==================
trial (first global route)                        die over    overflow, tracks
================================================  ==========  ==================
flow of ``22b671b``                               10%         56,547
Metal5 over each macro adjusted by 0.45           11%         69,261
routing obstructed in the west margin beside      18%         108,487
the first column, placement kept out of the
big0/big1 channel
routing obstructed in the west margin alone       13%         61,544
``u_fin_rx`` held in a region of the upper        31%         177,220
front-end channel by its pins (setup -1.55 ns
after placement)
south-row channels 90 um instead of 60 (array     13%         68,439
band 222 um high instead of 282)
================================================  ==========  ==================

None was taken into the flow: each raised the overflow that global routing
sees. The margin obstruction makes global routing see what detailed routing
meets, but its route stage began detailed routing with 57,104 faults (43,328
without it) and had 189,031 after the second pass, when it was stopped. The
spots lie where the floorplan brings many pins to a narrow channel; a
placement constraint or blockage there moves the wires to another channel,
and the floorplan's channels themselves are what the next layout must change.

ECO round and closing ECO
-------------------------

Stages of the layout, the ECO round on the flow's extraction and the closing
ECO timed as sign-off times (``flow/setup.tcl``):

====================================  ==========  =========  =============  ============
stage                                 setup (ns)  hold (ns)  router faults  antenna nets
====================================  ==========  =========  =============  ============
route stage                           -0.17       +0.01      1,638          218
ECO round                             +0.045      -0.054     75             222
closing pass 1, ``22b671b``           -0.145      +0.057     65             222
closing pass 2, ``22b671b``           -0.353      -0.020     60             222
final, ``22b671b``                    -0.667      -0.021     60             --
closing pass 1 with antenna repair    -0.132      +0.054     61             4
closing pass 2 with antenna repair    -0.179      -0.034     54             2
final, ``0a4c5f9``                    -0.241      -0.034     54             --
====================================  ==========  =========  =============  ============

Detailed routing of the ECO round ended on its own (not at the time limit)
with 91 faults, 83 of them Metal5 shorts where more nets than tracks meet:
at x = 3 to 19 um beside lb2 and at big1's pin edge (x = 1940 to 2030 um,
y = 411 to 416 um). Later routes leave the same spots. The route stage put
diodes for 4 of the 42 nets that global routing found over an antenna
ratio; on the detailed routes 218 nets broke one. The closing ECO now
repairs antennas on the detailed routes, up to three rounds of
``repair_antennas`` and ``detailed_route`` (a trial on pass 1 of
``22b671b`` left 4 nets and 48 faults); with it the passes end at 4 and 2
nets.

Final timing, func and mbist alike (``6_final.timing``): the worst setup path
runs from ``u_wgt_load.mem_wdata[10]`` to ``A_DIN`` of ``g_param_sram[0]``,
whose clock the first closing pass had taken 0.125 ns earlier for its reads
(0.691 ns of input slack then), through repair inverters that the later
routes loaded; in ``22b671b``'s final the same path had an ``inv_1`` driving
0.42 pF (slew 2.6 ns). The closing ECO does no slew or load repair on the
nets that it routes again. The worst hold path runs from the port
``wgt_tdata[20]`` to ``u_wgt_load.beat_data[20]`` (-0.034 ns). Two outputs
drive more than their load limit (``hold56`` 0.38 pF, ``rebuffer5136``
0.34 pF, limit 0.30 pF).

Own checks on the final layout: ``make check-layout`` passes all items but
utilization (cells 2.473 mm2, 81.3% of the rows; decap 5.97%, 1,586 spare
cells in 122 groups); ``make scan-chains``: 18,620 scan flops on 8 chains of
2,327 or 2,328. ``make views`` wrote all files of the six mode and corner
sessions. Sign-off on this layout: ``signoff run --only grid`` passes (7 of 7);
``--only slack,electrical`` fails both (signoff 1.6d, 919 s): setup
-0.072 ns at slow in func and mbist on 3 endpoints (TNS -0.123 ns, worst
``u_pw_array.g_tile[0].current[1]`` to ``g_lane[0].u_dot.quarter[0][13]``),
hold -0.030 ns at fast in every mode on 2 endpoints (``u_wgt_load.beat_data[8]``
to the scan input of ``mem_wdata[6]``), and 25 of 37 electrical items, on the
slew at ``hold57/A`` (2.509 ns against 2.507) and the loads of ``hold56``
(375.6 fF) and ``rebuffer5136`` (308.3 fF) against 300 fF. ``--only grid,ir`` passes both (``ir`` 2,251 s,
static, at the workload's activity, 216 mW): worst drop 9.94 mV (0.83%) on
VDD and 10.9 mV (0.90%) on VSS. ``scripts/current_density.py`` on that
analysis passes: worst 63.9% of the DC limit, in a VSS Metal5 core strap
beside the first tap.
The SRAM pin timing script on the parasitics of that slack run fails one
item in func and mbist alike: setup at the SRAM inputs, -0.040 ns at slow at
``A_DIN[10]`` of ``g_param_sram[0]``, the write path that the flow reads at
-0.241 ns and sign-off's slack check at -0.040 ns, the second of its three
failing endpoints;
every other item passes (outputs +0.062 ns at slow, input hold +0.215 ns at
fast). ``make equivalence`` proves ``6_final.def`` equal to the RTL (178 s);
``make scan-sim`` passes (4,720 shift cycles).

Open
----

- Router faults in every routed stage (54 at the end), in the spots above;
  the floorplan's channels there need room for the wires that meet in them.
- Setup -0.241 ns and hold -0.034 ns at the end, as timed by the flow; the
  closing ECO needs a slew and load repair of the nets it routes again.
- Utilization 81.3% against 62%, set by the outline, unchanged.
- The whole sign-off was not run on this layout.
