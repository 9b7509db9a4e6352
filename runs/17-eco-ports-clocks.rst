ECO round: port buffers, SRAM outputs at their pins, port-register clocks
=========================================================================

The whole sign-off of run 16 left four checks open on the route of
``e220e6e``: setup and recovery, port skew on three ``fin_rx`` registers, two
SRAM outputs over 64 fF with 67 ports without a buffer, and ``rtl``. This run
takes the electrical and clock items into the ECO round of ``flow/eco.tcl``,
on the same ``5_route.def``, and looks into ``rtl``. All ECO trials started
from that database; the flow of the main checkout (8 threads) then rebuilt
``5_eco.def`` of each trial byte for byte.

ECO round
---------

=====  ======================================================  ======  =======  =======  ====================
trial  change                                                  router  antenna  setup    SRAM outputs over
                                                               faults  nets     (flow)   85% after the route
=====  ======================================================  ======  =======  =======  ====================
16     round of ``ce78d0a``                                    0       0        -1.064   not read
17a    port buffers, SRAM buffers left to legalization         0       --       -1.132   3, buffers up to
                                                                                         164 um from the pin
17b    17a, SRAM buffers on the nearest row site, held         42      19       -1.054   0
       there, late port clocks moved up the tree
17c    17b, sites of spare cells kept free                     0       0        -1.035   1, buffered in a
                                                                                         second round
17d    17c, every buffer of the failing reset paths taken out  0       0        -1.041   --
17e    17c, a port on a scan pin counts as meeting logic       0       0        -1.048   2, buffered in a
       (commit ``731ebee``)                                                              second round
=====  ======================================================  ======  =======  =======  ====================

In 17a the buffers that an SRAM output got were legalized into the channel
between the west weight macros, which is full, and ended up to 164 um from
their pins (``g_pw_sram[0]`` ``A_DOUT[27]``: pin at x = 324 um, buffer at
488 um, 64.4 fF). The round now puts each such buffer on the row site nearest
its pin and holds it there while legalization moves other cells aside. In 17b
two of those sites lay under spare cells, which are held in place, so the two
cells overlapped and the router was left with 42 faults at those two spots;
17c keeps the sites of held cells free and runs ``check_placement`` after
every legalization.

The 67 ports that meet logic on their nets (the register port, the stream
handshakes, ``test_mode`` and two scan ports) get a ``sg13g2_buf_4`` each,
beside the pin, on the routed layout. The 67 are the ones that run 16 named. In 17c sign-off named one more,
``scan_in[0]``, which reaches the scan pin of a register directly, and 17e
counts a scan pin as logic (68 ports).

The port registers (225 found through buffers and inverters from the stream
ports) have a mean clock arrival of 3.161 ns in the flow. The three
``fin_rx`` registers that run 16 found late sat at the end of a branch with
twelve levels of buffers, 0.43 ns after that mean in the flow. Their clock
pins or their leaf buffer now take the net one level up the tree (three moves),
and the hold repair of the round follows.

17d took out every buffer on the recovery paths of the core reset within the
setup margin (59 buffers against 26), so that ``repair_design`` would rebuild
the reset net. It rebuilt it for slew, not for time: recovery went from
-0.028 ns to -0.702 ns in the flow, and the change was dropped.

The first whole sign-off of 17e was stopped once ``equiv`` had failed: 34
outputs and 76 registers differed from the synthesized netlist, with a loop
through each buffered output port (``reg_ack``, ``wgt_tready``, ``reg_rdata``).
The round had moved each buffered port to a new net and left its old net,
which bears the port's name, on the logic side. The layout was right, but the
written netlist joined the port and the old net of the same name, and so the
buffer's input and output. The round now leaves the port on its own net and
moves the rest of the net to the new one (17f, the layout of the whole
sign-off below).

Setup repair on the routed database did nothing in any trial: every step of
``repair_timing`` was taken back (``-0.991`` before and after), with the same
result when the repair was given a higher price for period or told to close
the ends within reach, and the router's own routed-timing rounds undid their
first round. The setup and recovery misses stay those of the route.

Sign-off
--------

On 17c, ``signoff run --only slack,electrical,clocks`` found no SRAM output
over its limit, one port without a buffer (``scan_in[0]``, on a scan pin) and
a hold miss of 0.015 ns at fast in ``shift`` and ``capture`` from that port;
setup at slow was -0.838 ns and recovery -0.079 ns.

The whole sign-off (``signoff run signoff/bifpn_neck.toml -j 8 --record``)
then ran on ``build/flow`` of commit ``107768c`` (17f, with metal and Activ
fill). The clean-clone CI run of ``107768c`` built the same ``5_eco.def``, byte
for byte, and passed. Verdict: ``SIGNOFF FAIL``, 25 passed, with ``rtl``,
``slack`` and ``clocks`` open under their rows and ``electrical`` failed only
because its row was still listed while every item passed.

===========  ====================================================================
check        result
===========  ====================================================================
electrical   every item passed: no SRAM output over 64 fF, every port buffered
clocks       port skew met at every corner; clock slew 228 ps against 150 ps at
             typical on 18 register clock pins (worst ``u_wgt_load.mem_wdata[11]``)
slack        setup -0.875 ns at slow in ``func`` and ``mbist`` (39 endpoints, TNS
             -10.39 ns), recovery -0.090 ns on 5 core-reset endpoints; hold and
             removal met in every mode and corner
rtl          the same 33 registers, now under a ``tool:`` row
equiv        passed (after the fix of 17f; 17e had failed it)
DRC, LVS     clean, density included; routing and antenna clean
ir, power    passed, 212 mW
bench, gatesim, coverage, mutants  passed
===========  ====================================================================

The clock slew miss is new. It sits where the round moved clock inputs up the
tree, and mending it is open.

rtl: the reading of one-bit unpacked arrays
-------------------------------------------

The check reads the RTL with Yosys's SystemVerilog front end (``read_slang``).
Read the same way, with the options that the check's log shows, ``row_sched``
comes out with ``logic round1_valid [4]`` as a 4-bit vector in which element 0
is bit 3 (``$driver$round1_valid[0]`` drives ``round1_valid [3]``), and the same
holds for ``round2_valid [2]`` and for the multi-bit arrays (``next_job``
element 0 is bits 55 to 49). In that reading element 0 of ``round1_valid``
gets ``!node_finished[0] || !node_finished[1]``, with ``node_finished[0]`` as
``next_job[0] > 8`` and ``node_finished[1]`` as ``next_job[1] > 16``. The final
netlist's register ``u_row_sched.round1_valid[0]`` has exactly that function
of ``next_job[0]`` and ``next_job[1]`` (its cone was read gate by gate). The
33 registers that the check finds apart are ``round1_valid``, whose elements
are not symmetric, and what the compares on ``round1_valid`` and
``round2_valid`` select (``round2_key``, ``round2_node``, ``cand_node``);
``round2_valid`` itself, an OR of a pair, and every multi-bit array pass. This
is what a pairing of the netlist's ``round1_valid[i]`` with bit i of the
vector, element 3 - i, would give. How the check pairs registers was not read,
so that cause is inferred. The strict register-paired proof of the
equivalence checker (``make equivalence``, in CI on the final netlist) passes
and stands in, and the row in ``signoff/pending`` is marked as a fault of the
tool.

Declaring the two arrays as packed vectors (``logic [3:0] round1_valid``,
``logic [1:0] round2_valid``) changes no function but gave another netlist
(120,616 cells against 120,757). Its flow (8 threads) placed at 85%
utilization of the rows reported by the floorplan, but the repair at global
route took setup to -3.27 ns on ``u_row_sched.g_fusion[1].u_fusion_swish``
registers, put in 2,442 buffers (1,806 on ``e220e6e``) and left 19% of the die
over its routing capacity, up to 404% at (72, 562) um on the west edge, against
10% and 226% on ``e220e6e``. Detailed routing began with 127,419 faults
(16,419 on ``e220e6e``) and was stopped. The RTL change is not kept.
