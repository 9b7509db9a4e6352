Whole sign-off on the closed route
==================================

The whole sign-off (``signoff run signoff/bifpn_neck.toml -j 8 --record``) ran
on ``build/flow`` of the main checkout, built with 8 threads from commit
``e220e6e`` and the metal fill of ``flow/fill.json``. Up to ``5_eco.def`` that
build is byte for byte the one of the clean-clone CI run of ``e220e6e``
(run 13c); only the fill differs. It took 87 minutes to its verdict. An earlier
whole run on the layout of ``0f19db3`` was stopped by the kernel's
out-of-memory killer while other flow runs shared the machine, and is not
counted.

Verdict: ``SIGNOFF FAIL``, with 20 checks passed. Four checks failed only
because their rows in ``signoff/pending`` were stale (routing, antenna, LVS,
parasitics: "nothing fails under the pending row"), and these rows are now
removed. ``rtl`` ended with an error. DRC, slack, clocks and electrical were
open.

=====================  ==========================================================
check                  result
=====================  ==========================================================
routing, LVS           clean (stale rows only)
antenna, parasitics    clean (stale rows only)
DRC                    main and well decks clean; every metal density rule met;
                       global Activ density under 35% (AFil.g); extra decks not run
slack                  setup -0.792 ns at slow in func and mbist, 37 of 40,821
                       endpoints (TNS -8.7 ns), dot-product adder trees; recovery
                       -0.051 ns on 5 core-reset endpoints; every hold and removal
                       check met in all modes and corners; shift and capture met
clocks                 port skew 0.595 ns at slow on 3 of 280 ``fin_rx`` port
                       registers, met at typical and fast
electrical             one SRAM output pin 70.7 fF against 64 fF at slow; 67 ports
                       without a port buffer
rtl                    error: random cycles never move what the ``[[retimed]]``
                       registers feed (``u_row_sched.cand_ready``)
ir, power              0.32% on VDD (3.85 mV) at 212 mW
gatesim, bench         pass (memory BIST on the final netlist)
coverage, mutants      99.8% lines, 99.7% branches; 28 of 30 and 15 of 20
=====================  ==========================================================

Against run 12, the removal misses of shift and capture are gone (the flow now
keeps 0.6 ns on the resets to their synchronizers), so are the hold misses on
the ``fout_tx`` scan paths (the ECO round repairs hold on extracted wires), and
the ``rtl`` check now reads the RTL since ``fout_tx`` has no memory arrays left.
The figures of this run are in ``runs/signoff.csv``.

Not run: the kit's extra rule decks (left out, as a release run does above
10,000 cells). Not mended: the setup and recovery misses, the port skew, the
port buffers, the SRAM pin load and the Activ density.
