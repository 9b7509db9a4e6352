Whole sign-off with Activ fill and the SRAM output buffers
==========================================================

The whole sign-off (``signoff run signoff/bifpn_neck.toml -j 8 --record``) ran
on ``build/flow`` of the main checkout: the route of ``e220e6e``, the ECO of
``ce78d0a``, the metal fill of ``flow/fill.json`` and the Activ fill of
``d67a08e`` (run 15e). The clean-clone CI run of ``4be9826`` built the same
``5_eco.def`` and ``6_final.def``, byte for byte, and passed. The sign-off ran
beside that CI run and took 110 minutes to its verdict.

Verdict: ``SIGNOFF FAIL``, with 25 checks passed. ``rtl`` failed, and slack,
clocks and electrical stayed open under their rows in ``signoff/pending``. The
``rtl`` row was added to the list after this run had read it.

=====================  ==========================================================
check                  result
=====================  ==========================================================
DRC                    clean: main and well decks, every metal density rule and
                       the Activ density (37.68% against at least 35%); extra
                       decks not run
slack                  setup -0.977 ns at slow in func and mbist, 39 of 40,821
                       endpoints (TNS -12.16 ns), dot-product adder trees and the
                       depthwise first stage; recovery -0.048 ns on 5 core-reset
                       endpoints; hold and removal met in every mode and corner
clocks                 port skew 0.595 ns at slow on 3 of 280 ``fin_rx`` port
                       registers
electrical             two SRAM outputs over 64 fF at slow (``g_pw_sram[0]``
                       ``A_DOUT[47]`` 70.0 fF, ``g_pw_sram[3]`` ``A_DOUT[17]``
                       68.8 fF); 67 ports without a port buffer
rtl                    33 registers of the job-order compare rounds differ in
                       next state from the RTL; 1,281 undecided, which rest on the
                       random runs
routing, antenna, LVS  clean
ir, power              0.32% on VDD (3.85 mV) at 212 mW
gatesim, bench         pass
coverage, mutants      99.8% lines, 99.7% branches; 28 of 30 and 15 of 20
=====================  ==========================================================

Against run 14, the Activ density now meets its rule and the ``rtl`` check runs
to a result. Setup is 0.185 ns worse, from the ECO of this route (-1.067 ns in
the flow against -0.989 ns in run 14).

The ECO did not mend the SRAM load. ``g_pw_sram[0]`` ``A_DOUT[47]`` read 35 fF
in the flow's extraction before the ECO, so it was not buffered, and the ECO's
reroute then lengthened it. On ``g_pw_sram[3]`` ``A_DOUT[17]`` the ECO's own
repair put a ``sg13g2_buf_1`` between the pin and the new buffer, and the
routed net from the pin still carries 68.8 fF.

With ``[[retimed]]`` gone, ``rtl`` names the 33 registers that it found
different in run 09. A strict register-by-register proof of the equivalence
checker found the same registers equal to the RTL, on the synthesized netlist
and on the final netlist of run 14. Its reference is synthesis's own reading of
the RTL, while ``rtl`` reads the RTL with its own front end, and the bench
passes on the RTL and, in ``gatesim``, on both netlists. The two readings of
the compare rounds in ``rtl/row_sched.sv`` therefore disagree outside the
states that the bench reaches, and which one follows the language is not yet
found.

Not run: the kit's extra rule decks (left out above 10,000 cells, as in a
release run).
