ECO on the frozen layout: register port, supply straps under the taps, cells beside their pins
=================================================================================================

The register-port change (``reg_ack`` straight from the acknowledge
synchronizer, without the two delay stages) and the grid's current density
under the first tap had to go into one new layout, signed off whole. This
run first laid out the changed RTL anew, which did not route, and then made
the change an ECO on the routed database of the frozen flow (``runs/23``).

A new layout of the changed RTL
-------------------------------

Synthesis of the changed RTL gave a netlist that differs throughout from the
frozen one (120,960 cells against 120,854; every unit's count moved), and its
layouts fared far worse than ``runs/23`` at every stage:

===================================================  =========  =========  ============  ===================
layout                                               placed     tree       global route  faults after first
                                                                                         detailed pass
===================================================  =========  =========  ============  ===================
``runs/23``: frozen netlist, 7 threads               +0.45 ns   +0.17 ns   -0.49 ns      12,030
new netlist, 7 threads, Metal5 pairs 12 rows higher  +0.32 ns   -0.14 ns   -1.29 ns      260,963
new netlist, 4 threads, grid of ``runs/23``          not read   -0.89 ns   not read      not read
new netlist, 4 threads, straps cut under the taps    not read   -0.54 ns   not read      124,287
===================================================  =========  =========  ============  ===================

(Setup as the flow times it at each stage.) At global route the 7-thread
layout missed on the reads of ``g_lb_big_sram[1]`` and the depthwise rows,
and the route stage's repair inserted 2,732 buffers and resized 5,235 cells
(2,274 cells in ``runs/23``), after which global routing still overflowed
by 142,000 tracks; its Metal5 shorts lay over the macros of the south half.
The cell mix per region matched the frozen layout's within a few percent, so
no single cause was found; the runs were stopped in detailed routing.

The ECO
-------

``eco/eco.tcl`` starts from the frozen flow's ``5_close.def``, which the
flow of ``rtl/`` and ``flow/`` rebuilds byte for byte at 7 threads
(``runs/23``), and makes three changes (``doc/flow.rst``):

- Register port (``eco/register_port_ack.patch``): the four loads of
  ``u_reg_bank.ack_delay[1]`` move to ``u_reg_bank.u_sync_ack.q``, and both
  delay registers go; scan chain 0 becomes 2,325 flops long.
- Grid: the VDD core Metal5 strap (y = 1151 um) under the VDD taps at
  x = 808, 1308, 1808 and 2808 um is cut from 10 um before each tap to 10 um
  after it, with eight vias to TopMetal1; under the tap at 2308 um the strap
  already stops at the third macro column. No VSS strap runs under a VSS tap.
- Placement: the eight cells that the frozen ECO round's ``repair_design``
  carried across lb2 and a weight macro go back to their route-stage places
  (``rebuffer37835`` among them, which set the frozen layout's worst path),
  15 hold and slew buffers of the later stages that stood across a macro
  from their pins go beside them (``hold26``, ``hold32`` and ``hold33`` at
  lb2's data inputs among them), and eight port buffers that stood across
  the 1024x64 macros from their port go beside it (``port_buffer_31`` of
  ``scan_in[0]`` among them). Room is made in each row by moving the
  neighbours into the small gaps around the place, by at most 40 um, and
  taking out a decap in the way; 30 cells were placed so and 17 decaps taken
  out. Two hold buffers found no room within 80 um and stayed.

After the route the two address inputs ``A_ADDR[2]`` and ``A_ADDR[4]`` of lb2
were over the slew limit (0.644 ns against 0.595 ns at slow), and each got a
buffer beside the pin. Detailed routing ended with no fault in each of the
two routes, and no net breaks an antenna rule.

=====================================  ==========  =========
flow timing (as sign-off times)        setup (ns)  hold (ns)
=====================================  ==========  =========
``5_close.def`` (``runs/23``)          -0.962      +0.056
after the ECO's first route            +0.094      +0.020
after the pin buffers                  +0.094      +0.017
=====================================  ==========  =========

Checks of the ECO layout
------------------------

A first sign-off without DRC, LVS and the function checks, on the ECO
before it buffered SRAM pins and moved port buffers, failed setup by
0.404 ns on one endpoint, ``scan_in[0]`` to ``u_reset_reg.meta`` (a port
budget path through ``port_buffer_31``, 730 um from its port and its load,
which had also failed in the frozen layout's sign-off, as its second
endpoint), and electrical on the load of one SRAM output (72.8 fF against
64 fF) and the slew at ``A_ADDR[4]`` of lb2 (0.649 ns against 0.595 ns).
The port-buffer moves and the SRAM pin buffers mend these.

Whole sign-off of the ECO layout (``signoff run signoff/bifpn_neck_eco.toml
-j 10 --record``, signoff 1.6d, 5,847 s in DRC): 29 checks pass and ``rtl``
fails, on the same 33 registers of ``u_row_sched`` as in every whole run
since ``runs/17`` (18,643 registers compared). Its ``tool:`` row was added to
``signoff/pending`` after the run had started, so the run ended ``SIGNOFF
FAIL``. A second whole run (``-j 10``, at ``ab283e2``, 5,833 s in DRC), on
the same layout with the row in place, ended ``SIGNOFF OPEN``: 30 checks
pass, ``record`` among them (its 19 figures within 2% of the first run's),
and ``rtl`` is open.

=================================  =========================  =========================
figure                             frozen layout (runs/23)    ECO layout
=================================  =========================  =========================
setup, worst (slow)                -0.858 ns, 2 endpoints     +0.172 ns
hold, worst                        +0.041 ns                  +0.012 ns
electrical                         21 of 37 items             37 of 37 items
static drop, VDD and VSS           0.92%, 0.69%               0.91%, 0.69%
worst current density (own check)  96.1% (VDD TopMetal1)      67.8% (VDD Metal5)
power                              208.0 mW                   208.1 mW
cell area                          2.445 mm2                  2.445 mm2
=================================  =========================  =========================

The worst current density is now in the VDD Metal5 strap of the next pair
above the first tap (x = 732 to 769 um, y = 1227 um, 1.84 mA over
1.36 um); TopMetal1 reads 14.8%. The worst setup path is a read of
``g_lb_big_sram[0]`` (``A_DOUT[11]``), and the worst SRAM input slew is at
lb2's ``A_ADDR[0]`` (0.583 ns against 0.595 ns at slow).

``tools/eqcheck.sh`` proves the ECO's ``6_final.def`` equal to the patched
RTL (178 s); run first, by mistake, against the frozen RTL of
``design.json``, it found the netlists different at ``reg_ack``.
``make scan-sim`` on the ECO layout passes on all eight chains;
``make eco-macro-pin-timing`` on the sign-off's parasitics passes in func
and mbist (setup at the SRAM outputs +0.172 ns at slow, hold at their
inputs +0.267 ns at fast); ``make eco-views`` wrote all six mode and corner
sessions.

The patched register-port bench (``make -C build/eco/src/tests/unit/io
tb_register_port``) passes on the patched RTL (``reg_ack`` at five or six
edges, cycles of 220 to 260 ns) and fails on the frozen RTL (``reg_ack`` at
eight edges, cycles of 300 and 320 ns).

CI: clean clones of ``329bb1f`` (51 minutes) and ``ab283e2`` (43 minutes,
beside a sign-off run) ran ``.ci/run`` with an empty HOME and passed every
gate. Both built the frozen ``5_close.def`` and ``6_final.def`` and the ECO's
``5_eco.def`` and ``6_final.def`` with the same bytes as those signed off. Moving the strap cut into one procedure with the
grid's (``a08878d``) left ``2_floorplan.def`` and ``5_eco.def`` the same
bytes.

Open
----

- Sign-off ``rtl`` (``tool:`` row, as before).
- Utilization of the frozen layout, which the ECO keeps (81.2%).
- CI takes 43 to 51 minutes against an aim of 30.
