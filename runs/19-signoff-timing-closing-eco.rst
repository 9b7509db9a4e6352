Closing ECO timed as sign-off times
===================================

Run 18 left setup at -0.133 ns (sign-off, slow corner, ``func`` and
``mbist``), worst on the read paths of the line-buffer SRAMs, which the flow
had read at +0.04 ns. This run finds why the flow and sign-off read the same
layout differently, and adds a closing ECO stage that times the routed
database as sign-off does. Synthesis, floorplan, placement, clock tree, route
and the ECO round are those of run 18; the new stage starts from its
``5_eco.def``.

Where the flow and sign-off part
--------------------------------

The final layout of run 18 (``build/flow/6_final.def`` of commit
``eb2457d``) was timed in the flow's timer at the slow corner alone, in
``func``, with the flow's constraints, once on sign-off's own parasitics
(``parasitics/slow_1p08V_125C.spef`` of the whole sign-off) and once on the
flow's extraction, under each of the settings below. Sign-off read this layout
at -0.133 ns worst, TNS -1.90 ns, 24 failing endpoints. Three endpoints are
followed: the SRAM read ``g_lb_big_sram[0]...rdata[56]`` (sign-off -0.133),
the adder tree ``g_lane[4].u_dot.quarter[2][16]`` (-0.005) and the weight
port register ``u_wgt_load.beat_data[1]`` (-0.092).

======  ====================  ===========================  ======  =======  =========  =======  ========
probe   cell views            parasitics                   worst   TNS      SRAM read  adder    weight
                                                                                       tree     port
======  ====================  ===========================  ======  =======  =========  =======  ========
a       kit                   flow, typical (the flow of   -0.46   -13.35   +0.009     -0.46    -0.31
                              run 18)
b       kit                   sign-off's                   -0.29   -9.27    -0.183     -0.29    -0.25
c       platform              sign-off's                   -0.16   -2.11    -0.136     -0.01    -0.16
d       platform              flow, x1.12, setRC vias      -0.33   -1.41    +0.050     -0.17    -0.33
e       platform              flow, x1.12, LEF vias        -0.36   -5.50    -0.145     -0.16    -0.36
sign-   platform              sign-off's                   -0.133  -1.90    -0.133     -0.005   -0.092
off
======  ====================  ===========================  ======  =======  =========  =======  ========

(The flow's timer in ``func`` here times no scan-enable paths; probes a, b and
e found at least 40 failing endpoints, c found 27.)

Three causes were found:

Cell views
  Sign-off times the standard cells with the flow platform's Liberty. The flow
  read the kit's own copy, a later revision whose tables differ for 11 cells,
  among them the scan flip-flops ``sg13g2_sdfrbp_1`` and ``_2`` (constraint,
  delay and transition tables, by up to 23%), ``sg13g2_dfrbpq_1``,
  ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1`` and ``sg13g2_nor4_2``. On sign-off's
  parasitics, the platform's views (c) come within 0.01 to 0.07 ns of
  sign-off on the three endpoints; the kit's (b) read up to 0.29 ns apart.
  The SRAM views of the platform have the same tables as the kit's, but give
  the output load limit as "6.4e-14" in a library whose unit is the
  picofarad; the flow keeps the kit's SRAM views.

Wire corners
  Sign-off times the slow corner with maximum RC and the fast corner with
  minimum RC: its SPEF of the slow corner has ``*C_UNIT 1.12 PF``, the fast
  one 0.88, the typical one 1. The flow read one typical extraction at both
  corners.

Via resistance
  The platform's wire estimates (``setRC.tcl``) write their figures into the
  technology layers of the database, and give each via a tenth of the LEF's
  resistance (2 against 20 ohm a cut on Via1 to Via4). The extraction reads
  the database, so the flow's clock nets, which climb through many vias,
  came out fast: the SRAM clock pin of the read path arrived at 2.02 ns in d
  and 2.37 ns in e, against 2.33 ns in sign-off.

What remains between e and sign-off is the extractor: on the same layout the
flow's gives a net 2% (nets over 30 fF, median) to 18% (nets under 2 fF)
more capacitance than sign-off's (156,715 nets compared, 4.7% in total), so
the flow reads setup on the safe side, by 0.01 to 0.27 ns on the three
endpoints.

Changes
-------

``flow/setup.tcl``
  A script that sets ``signoff_timing`` before it sources this file times as
  sign-off does: the standard cells by the platform's Liberty, the extraction
  with the LEF's layer figures (put back for the time of the extraction; the
  estimates keep ``setRC.tcl``'s), and each loaded corner reading a copy of
  the SPEF whose capacitance unit is scaled by 1.12 (slow) or 0.88 (fast).
  The copy fails when the typical file has no ``*C_UNIT`` line (tried on a
  file without one). The stages up to the ECO round keep the kit's views and
  one typical extraction, on which they closed; trials 19a and 19b below show
  why.

``flow/close.tcl`` (new stage, ``5_close.def``, between the ECO round and the fill)
  Reads ``5_eco.def`` timed as sign-off times, with margins of 0.05 ns for
  setup and hold, and

  - clocks an SRAM whose read paths miss the margin from the net above its
    clock leaf (``advance_sram_clocks``), which saves the leaf buffer and its
    wire, where the setup slack at its inputs exceeds that gain by the margin
    and the net above has room under the fanout limit of 8; every clock pin
    of the SRAM on that leaf moves;
  - runs the skew step of the ECO round (chains named ``close_delay_*``);
  - repairs hold, legalizes and routes again only the nets of new and moved
    cells.

``flow/eco_steps.tcl``
  The steps of the ECO round, moved out of ``flow/eco.tcl`` so that both
  stages use them; the round itself is unchanged.

Reports of routed stages (``flow/report.tcl``), the hand-off views and the
SRAM pin check time as sign-off times.

Trials
------

==========  ==============================================================  =========  ======  ============
trial       change                                                          setup      hold    router
                                                                            (flow)             faults
==========  ==============================================================  =========  ======  ============
19a         whole flow from placement on the platform's cell views and      -1.722     --      --
            the scaled extraction: the route stage's repair at global       (global
            route ended at -1.72 ns over 686 endpoints (with the kit's      route)
            views: -1.17 ns over 75); stopped before detailed routing
19b         ECO round from ``5_route.def`` timed as sign-off, setup         -0.975     0.032   43 after the
            margin 0.05 ns, design repair before the skew step, skew        (first             first route
            step again after the first route: 61 SRAM outputs buffered,     route)             (30 min)
            69 chain buffers taken off, the setup repair taken back
            (RSZ-9930); the first route ended at its 30-minute limit
            with 43 faults; stopped in the second route
19c         closing ECO with the skew step alone (8 chains of one stage)    -0.190     0.053   0
19d         19c with earlier SRAM clocks: four SRAMs                        -0.159     0.058   0
            (``g_lb_big_sram[0]`` and ``[1]``, ``g_pw_sram[0]`` and
            ``[6]``) clocked 0.10 to 0.12 ns earlier, their inputs
            keeping 0.84 to 1.86 ns of setup slack
==========  ==============================================================  =========  ======  ============

The flow figures of 19b to 19d are in the flow's own mode (``scan_en`` free,
all four modes' paths at the core period) and on the layout before the metal
fill.

Sign-off on 19c and 19d (``--only slack,electrical``), on the final layout
with metal and Activ fill:

=====  ==========  =========  ==========  ======  ==========
trial  setup       TNS        endpoints   hold    electrical
=====  ==========  =========  ==========  ======  ==========
18e    -0.133      -1.90      24          +0.028  passed
19c    -0.189      -2.66      34          +0.046  passed
19d    -0.107      -0.234     8           +0.059  passed
=====  ==========  =========  ==========  ======  ==========

In 19c every read path of the line-buffer SRAMs came out about 0.05 ns worse
than in 18e, although the skew step gave none of their registers a chain: the
paths that those registers start had too little slack for one stage. The
cause was not found. 19d took the same SRAMs' clocks 0.10 to 0.12 ns earlier,
and their read paths came within 0.042 ns.

What 19d leaves (sign-off, slow, ``func`` and ``mbist``):

==================================================================  =======
endpoint                                                            setup
==================================================================  =======
``u_wgt_load.beat_data[1]`` from the port ``wgt_tdata[1]``          -0.107
``g_lb_big_sram[0].u_lb_big_sram.rdata[56]``                        -0.042
``g_lb_big_sram[1].u_lb_big_sram.rdata[61]``, ``[59]``, ``[63]``    -0.021 to -0.023
``u_pw_array.g_lane[4].u_dot.quarter[2][16]``                       -0.008
``g_lb_big_sram[1]...rdata[60]``, ``g_lb_big_sram[0]...rdata[63]``  -0.005 to -0.007
==================================================================  =======

The weight-port register is a port register, which keeps its clock (the port
budgets count from the mean arrival of the port registers), and the step does
not touch its input path. The SRAM reads would need their SRAMs another level
up the macro tree, whose next net (``clknet_5_4_0_clk_core_macro``) already
carries 581 fF at 205 ps of slew; that was not tried.

Verification of 19d
-------------------

The layout (route of ``e220e6e``, ECO round of ``eb2457d``, closing ECO of
``e7f9cec``, fill) was checked with ``signoff run ... --only
slack,electrical`` and ``--only clocks``, ``make check-layout`` and the SRAM
pin check on the sign-off's parasitics; the whole sign-off was not run on it
in this run, so the checks that a whole run makes beyond these (DRC, LVS,
antenna, equivalence, gate simulation, IR and the rest) were last passed by
the layout of run 18, and stand unverified for this one.

Sign-off ``clocks`` (``--only clocks``, 2,364 s): FAIL, 22 of 26 items
passed. Port skew is met at every corner. Clock-pin slew at typical is
163.81 ps against 150 ps on 5 of 18,601 register clock pins, worst
``u_row_sched.g_lb_big_sram[0].u_lb_big_sram.rdata[58]``, in every mode. The
ECO round of run 18 had no such pin; the closing ECO adds skew chains of
``sg13g2_buf_2`` and runs no clock-edge step (``sharpen_clock_edges``) after
them, which is the likely cause; which net drives those pins was not read.
The miss is listed in ``signoff/pending``.

``make macro-pin-timing`` on the parasitics of the ``slack`` check (run by
its OpenROAD commands with ``DEF`` and ``SPEF`` of this layout): setup at the
SRAM outputs fails at slow by 0.042 ns in ``func`` and ``mbist``
(``g_lb_big_sram[0]`` ``A_DOUT[56]``, the path that sign-off's slack names),
from -0.180 ns on the layout of run 18; setup at the SRAM inputs keeps
+0.629 ns at slow, hold at the inputs +0.097 ns at fast (from +0.024 ns), and
hold at the outputs passes.

``make check-layout``: every item passes but utilization (cells 2.470 mm2
over 3.042 mm2 of rows, 81.2%).

Sign-off ``rtl`` was run again (version 1.6d, same netlist): the same 33
registers differ, under the ``tool:`` row.

Weaknesses seen and left
------------------------

- A skew chain can exceed its bound: the stages stop when the next one, at an
  estimated 0.11 ns, would pass the bound, but a stage of ``sg13g2_buf_2``
  added up to 0.15 ns (19c: 0.138 ns against a bound of 0.112 ns). The bound
  keeps the setup margin and 0.2 ns of hold in hand, which covered it here.
- The closing ECO reads the layout before the metal fill; sign-off reads it
  after.
- The flow's extractor reads more capacitance than sign-off's, so the flow's
  final setup (-0.189 ns) stays below sign-off's (-0.107 ns); the margins are
  not tuned to that gap.
- The SRAM clock step moves one level up the macro tree at most.
- The closing ECO runs no clock-edge step after its skew chains; five
  register clock pins miss the slew limit (above).
- The refactored ECO round (``flow/eco_steps.tcl``) and the closing ECO
  after the ``load_routed_stage`` refactor were not run on their own; a
  clean-clone CI run of ``a57a5a5`` (8 threads) rebuilt ``5_route.def``,
  ``5_eco.def`` and ``5_close.def`` byte for byte against the layout checked
  here (whose closing ECO ran at 6 threads). That CI run was stopped before
  its end, so its gates, fill, GDS and equivalence were not seen.
