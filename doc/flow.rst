Implementation flow of bifpn_neck
=================================

``make`` takes the frozen RTL in ``rtl/`` through synthesis, floorplan, placement,
clock tree synthesis, routing, the ECO stages, fill and the GDS merge, one stage
at a time, and then applies the ECO of ``eco/`` to that routed layout (below). Each stage starts from the DEF that
the stage before it wrote, so a change to one script reruns that stage and the
ones after it. All results go to ``build/flow`` (a link to
``/var/cache/bifpn_build``), and nothing there is committed. The tools behind
each stage are named in ``tools/README.rst``.

Targets
-------

=======================  ======================================  ==========================================
target                   writes                                  what it does
=======================  ======================================  ==========================================
``synth``                ``build/flow/synth/bifpn_neck.v``       synthesis at the slow corner, flat netlist;
                                                                 ``units.rpt`` counts cells by unit
``floorplan``            ``build/flow/2_floorplan.def``          outline, macros, keep-out, pins, scan flops,
                                                                 power grid
``place``                ``build/flow/3_place.def``              placement, scan stitching, repair
``place-timing``         ``build/flow/reports/3_place.timing``   setup (slow) and hold (fast) in func and mbist
``cts-timing``           ``build/flow/reports/4_cts.timing``     the same after the clock tree
``check-floorplan``      ``build/flow/check_floorplan.log``      floorplan and scan check of the placed design
``early``                ``build/signoff/early``                 ``signoff run --early`` on the placed DEF
``cts``                  ``build/flow/4_cts.def``                register tree, SRAM clock branch, repair
``route``                ``build/flow/5_route.def``              spare cells, global route and repair, antenna
                                                                 diodes, decap, detailed route (time limit)
``eco``                  ``build/flow/5_eco.def``                timing ECO on the extracted routed database,
                                                                 when setup or hold misses
``close``                ``build/flow/5_close.def``              closing ECO, timed as sign-off times, in two
                                                                 passes (``5_close1.def``, then
                                                                 ``5_close.def``): earlier SRAM clocks, sizes
                                                                 for slow cells of late paths, leaf chains,
                                                                 clock edges, input paths, hold repair
``final``                ``build/flow/6_final.def``              metal fill, final netlist, spare-cell list
``gds``                  ``build/flow/bifpn_neck.gds``           the final DEF merged with the kit's layouts,
                                                                 Activ fill
``final-timing``         ``build/flow/reports/6_final.timing``   extracted setup and hold of the final layout
``check-layout``         ``build/flow/check_layout.log``         decap, spare cells, utilization, keep-out
``views``                ``build/flow/views/``                   Liberty of each mode at slow and fast, SDC
                                                                 of each mode, LEF, SPEF, netlist
``eco-src``              ``build/eco/src``                       ``rtl/``, ``tb/`` and ``tests/`` with the
                                                                 patches of ``eco/`` applied
``eco-synth``            ``build/eco/synth/bifpn_neck.v``        synthesis of the patched RTL, the netlist
                                                                 that sign-off proves the ECO layout against
``eco-layout``           ``build/eco/bifpn_neck.gds``            the ECO on ``5_close.def`` (``5_eco.def``),
                                                                 metal fill (``6_final.def``), GDS
``eco-timing``           ``build/eco/reports/6_final.timing``    extracted setup and hold of the ECO layout
``signoff``              ``build/signoff/bifpn_neck_eco``        the whole sign-off of the ECO layout and the
                                                                 own checks of it (layout, current density,
                                                                 scan, SRAM pins, equivalence)
``signoff-frozen``       ``build/signoff/bifpn_neck``            the same for the frozen layout
``macro-pin-timing``     ``build/flow/macro_pin_timing.*.log``   setup and hold at the SRAM pins, on the
                                                                 parasitics of the whole sign-off run
``clean``                                                        removes ``build/flow``
=======================  ======================================  ==========================================

``check-floorplan`` and ``early`` exit with 1 when a check fails. Any target
can be run from a clean checkout, and builds what it needs.

Every routed stage times the layout on its own extraction, which
``extract_routed`` in ``flow/setup.tcl`` writes to SPEF and reads back, since
the timer sees no extracted wires before that. The ECO round runs when setup
or hold misses on those wires by more than a margin (0.15 ns of setup and
0.05 ns of hold, for the 12% of wire capacitance that sign-off adds at slow and
takes off at fast). It repairs slew and load, not setup or hold: in the full
rows beside lb2's pin edge its setup and hold repair resized 22 cells, which
the repair's legalization carried to the far side of the macro, and setup
then missed by 1.1 ns (``runs/23``). Setup and hold are left to the closing
ECO, which legalizes with the unchanged cells held.

The route stage inserts the spare cells, routes globally, repairs setup and
hold on the global routes, and routes globally again from the start before
detailed routing. Global routing counts one gcell (7.2 um) around each macro
as blocked, so that the 60 um channels between macros and the die margin keep
their Metal2 to Metal4 capacity and the guides agree with the tracks that
detailed routing finds there (``runs/23``). Cells that the repair on
global routes carries across a macro go back to where they stood and are
legalized there, since the repair's own legalization carried cells that an
SRAM output drives from beside the pin edge to the far side of the macro,
600 um of wire from the pin (``runs/23``).

The stages up to the ECO round time the standard cells with the kit's
Liberty and read one typical extraction at both corners. Sign-off times with
the flow platform's Liberty (a different revision, whose tables differ for 11
cells), extracts with the technology LEF's via resistance (the platform's
``setRC.tcl`` writes a tenth of it into the database) and scales wire
capacitance by 1.12 at slow and 0.88 at fast. A script that sets
``signoff_timing`` before it sources ``flow/setup.tcl`` times the same way:
the closing ECO (``flow/close.tcl``), the reports of routed stages, the
hand-off views and the SRAM pin check (``runs/19``). The closing ECO clocks
an SRAM whose read paths miss from the net above its clock leaf, where the
setup slack at its inputs leaves room; gives a slow buffer or inverter of a
late path the larger size that serves its endpoint best where its row makes
room by shifting a few cells; puts a chain of buffers in front of
the leaf buffer of registers that still miss, where every register of the
leaf leaves room in the paths it starts and in hold at its data pin; gives
clock buffers that drive slow edges a stronger cell, and the buffers of
input-port paths that miss the x8 cell; repairs hold; legalizes the new and
changed cells with the others held in place, and routes again only the nets
of new and moved cells (``runs/20``). The stage runs twice, the second pass
on the first one's routed layout, to mend what that route moved
(``runs/21``).

The ECO round, for its part, takes the buffers off the failing paths, so that
``repair_design`` buffers those nets afresh as trees, and legalizes, and routes again the nets of every cell that is new, resized or
moved. It also runs when an SRAM output carries more than 85% of the macro's
64 fF limit, because ``repair_design`` leaves the nets of macro pins alone. Each
such output gets a ``sg13g2_buf_4`` on the row site nearest its pin, held there
while legalization moves other cells aside, and the net from the pin to it is
kept from later repairs. Left to legalization alone, the full channel between
the west weight macros put such buffers up to 160 um from their pins. Once the
round is routed and extracted, the SRAM outputs and the register clock pins
are read again, and a second short round buffers any output that the new
wires took over 85% and gives clock buffers that drive slow edges a stronger
cell; it legalizes with the unchanged cells held in place, as the closing ECO
does, and all cells free only where that fails or leaves cells overlapping
(runs/22, runs/23).

The round also gives a ``sg13g2_buf_4`` beside its pin to every port that
meets logic on its net (67 ports, among them ``reg_addr``, ``reg_wdata``,
``reg_rdata`` and the stream handshakes). Buffers, inverters, delay cells,
registers, macros and diodes on a port's net are not counted as logic. Buffering
the ports in placement had left a layout that did not route (runs/15), so the
round adds them on the routed layout, where only their own nets are routed
again.

The port budgets are set against the mean clock arrival of the port
registers, and each of them must stay within 0.5 ns of it. Before its repair
the round takes the registers that a stream port reaches through buffers and
inverters alone, and any whose clock comes more than 0.3 ns after their mean
is clocked from one buffer higher up the tree, or its leaf buffer is, where
the fanout limit of 8 allows. The hold repair that follows covers the paths of
the moved branches.

``make equivalence`` proves the placed netlist (``3_place.def``, scan flops
stitched) equal to the RTL of ``design.json``, with ``scan_en`` and
``test_mode`` held at 0 and ``scan_out`` left out of the comparison. Both
clocks are compared, but glitches and clock crossings are not checked, and an
x of the RTL may take any value. It passes only on a finished proof: about
3 min with 4 threads (2 min 40 s of it the proof, the rest the reference and
hints), within a wall budget of ``EQ_BUDGET`` = 420 s; ``EQ_SOURCE`` names
another DEF or netlist. A placed netlist with one gate changed failed it.

Variables
---------

=================  ===========================  ============================================
variable           default                      use
=================  ===========================  ============================================
``BUILD``          ``build/flow``               build folder
``THREADS``        4                            threads of every tool
``RTL_FILES``      ``rtl/bifpn_pkg.sv`` first,  sources of synthesis
                   then ``rtl/*.sv``
``SYNTH_NETLIST``  ``$(BUILD)/synth/...``       netlist that the floorplan reads
``REPORT_MODES``   ``func mbist``               modes of ``place-timing``
``VIEW_MODES``     ``func shift capture``       modes of ``views`` (func is always made)
=================  ===========================  ============================================

Run times
---------

Measured on this machine with 4 threads on the full design (about 137,000
cells after synthesis, commits ``c3c82a1`` and ``df2b0ca``):

===============================  ======================================
stage                            wall time
===============================  ======================================
synth                            21 s
floorplan                        5 s
place                            2 min 30 s
cts                              8 to 9 min, 7 of them in timing repair
place-timing, cts-timing         about 1 min per mode
check-floorplan                  30 s
early                            about 4 min
===============================  ======================================

Rebuilding every stage from synthesis with ``make cts-timing`` took
12 min 25 s. With 8 threads on the frozen RTL (commit ``0f19db3``), CI on a
clean clone ran ``make ci`` in 41 minutes: placement about 3 minutes, the
clock tree about 5, global route and repair about 6, detailed routing up to its
limit of ``ROUTE_TIME_LIMIT`` = 1,800 s, and fill and the GDS about 2. The whole
sign-off run on that layout had reached DRC after 54 minutes, and its DRC
decks were still running 90 minutes in.

Design description
------------------

The flow's part of ``design.json`` is:

.. code-block:: json

   "platform": "ihp-sg13g2",
   "flow": {"config": "Makefile", "sdc": ["flow/bifpn_neck.sdc"]}

``signoff/bifpn_neck.toml`` names the synthesized netlist, the final DEF
(``build/flow/6_final.def``) and the GDS (``build/flow/bifpn_neck.gds``), the
four modes on the one constraints file, the three kit SRAMs, the supply taps,
the inserted scan and the crossings of the register port.

ECO on the frozen layout
------------------------

A change after the layout is made as an ECO on the frozen flow's routed
database, so that ``rtl/`` and ``flow/`` rebuild that database unchanged. The
RTL and test changes are patches in ``eco/`` (``eco/register_port_ack.patch``),
which ``make eco-src`` applies to a copy of ``rtl/``, ``tb/`` and ``tests/`` in
``build/eco/src``; the ECO's own sign-off configuration,
``signoff/bifpn_neck_eco.toml``, reads that copy through ``eco/design.json``,
the synthesis of the copy as its reference netlist, and the ECO layout, and
its ``[frozen]`` table holds the ports, pins, outline and logic to the closing
ECO's database, but for ``u_reg_bank``.

``eco/eco.tcl`` starts from ``build/flow/5_close.def`` and makes three changes:

- Register port: the loads of the second acknowledge delay register move to
  the acknowledge synchronizer's output, both delay registers go, and the
  scan chain runs from the synchronizer straight to the register after them.
  The ECO netlist is proved equal to the patched RTL (``make
  eco-equivalence``).
- Grid: the core Metal5 strap of each supply that runs under a tap of that
  supply is cut from 10 um before the tap to 10 um after it, with its vias
  to TopMetal1, so that the tap feeds the TopMetal1 straps below it and they
  spread the current (``doc/floorplan.rst``).
- Placement: cells that the frozen ECO round carried across a macro go back
  to where the route stage had them, new cells of the later stages that
  stand over 100 um from the pins they serve and across a macro from them go
  beside those pins, and port buffers across a macro from their port go
  beside it. Each takes its place with room made in its row: the neighbours
  move aside into the small gaps around it, by at most 40 um, and a decap in
  the way is taken out (``eco/room.tcl``). Rows up to five above or below are
  tried, which never crosses a macro.

The nets of new, moved and changed cells are routed again. Once extracted,
SRAM pins over the library's slew or load limit get a ``sg13g2_buf_4``
beside them, placed the same way, and their nets are routed again. Antenna
repair, filler cells and the metal fill of ``flow/finish.tcl`` follow. The
ECO layout is timed as sign-off times (``signoff_timing``).

Stages
------

Synthesis reads the slow Liberty of the cells and the SRAMs and the kit's LEF
views, so that wire loads come from the layers. Registers keep their names and
polarity for the sign-off checks, the clock gates of the RTL stay, and scan
flops, delay cells and latches are kept out so that the scan swap later finds
plain flops only.

The floorplan is derived in ``doc/floorplan.rst``. The scan swap runs right
after the pins are placed and before the grid. Every flop becomes the scan flop
of the same size with its enable on ``scan_en``.

Placement is timing driven. After the first global placement the scan flops
are stitched into eight chains in placement order: eight slabs of equal flop
count from south to north, each walked in columns 100 um wide, up and down in
turn. A flop whose output feeds only the data input of another flop of the
same clock stays next to it, so a synchronizer's two stages follow each other
and no chain ends on a first stage. The register port flops lead chain 0,
behind a lockup latch (``sg13g2_dllrq_1``) on their own clock. Each chain ends
in a buffer that drives its ``scan_out`` pin. An incremental placement, design
repair (which buffers ``scan_en`` and the resets) and setup repair follow.

Until the clock tree is built, timing takes the SRAM clock pins as 1.3 ns early
(``doc/clocking.rst``).

Metal fill
----------

``flow/finish.tcl`` fills Metal1 to TopMetal2 with ``density_fill`` and our
rules in ``flow/fill.json``. The tool does not see the routing blockages of the
keep-out, so it is called on two rectangles that leave the keep-out out (west
of it over the whole height, and below it), 1 um clear of the keep-out and
0.5 um inside the die edge. The core margin is filled too, because Metal2 needs
that area. ``density_fill`` leaves the SRAMs free on Metal1 to Metal4, and only
Metal5 and the top metals take fill over them. Shapes are given as width
across the preferred direction and height along it, and the tool places them
in the order of the file, so each list runs from the largest shape to the
smallest.

The kit's rules and the values we designed to:

==================================  =================  ===================================
rule                                kit                fill.json
==================================  =================  ===================================
MFil.a1, min. filler width          1.00 um            1.1 um
MFil.a2, max. filler width          5.00 um            5 um
MFil.b, min. filler space           0.42 um            0.44 um (Metal2, Metal3),
                                                       0.6 um (Metal1, Metal4), 1.0 um
                                                       (Metal5)
MFil.c, min. space to Metal(n)      0.42 um            0.45 um (Metal2), 0.5 um (Metal3),
                                                       1.0 um (Metal1, Metal4, Metal5)
M1.j to M5.k, global density        35% to 60%         see the results below
MFil.h and MFil.k, any 800 um       25% to 75%         see the results below
window
TM1Fil.a, a1 and TM2Fil.a, a1       5 to 10 um wide    5 x 5, 5 x 10 and 10 x 10 um
TM1Fil.b, TM2Fil.b, filler space    3.0 um             3.5 um (TopMetal1), 5.0 um
                                                       (TopMetal2)
TM1Fil.c, TM2Fil.c, space to metal  3.0 um             3.5 um
TM1.c, TM1.d and TM2.c, TM2.d       25% to 70%         see the results below
==================================  =================  ===================================

The SRAMs cover half of the 7.0 mm2 die, so the global minimum on Metal2 to
Metal4 must come from the other half. On the routed layout there, Metal2 is
mostly upright wires on the 0.48 um tracks, with gaps between them too narrow
for the platform's 5 x 2 um shapes 1.0 um clear of metal. That fill brought
Metal2 from 25.6% to 26.5% only. We measured the area left to fill on each
layer as the die without the keep-out (and without the SRAMs on Metal1 to
Metal4), less the drawn metal grown by 0.42 um, keeping only places at least 1
um wide. It is 8.5% of the die on Metal1, 15.1% on Metal2, 9.7% on Metal3,
19.2% on Metal4 and 50.9% on Metal5. Metal2 needs 9.4% of the die in fill to
reach 35%, which is most of what it has, so its fill has to sit in the gaps
between wires. For example, a gap between two wires five tracks apart is 5 x
0.48 - 0.2 = 2.2 um wide, and leaves 1.3 um for fill at 0.45 um from both, room
for a 1.1 um shape. Metal2 and Metal3 therefore take 61 shapes, every width of
{1.1, 1.4, 1.6, 2, 2.4, 2.7, 3, 3.5, 4, 4.5, 5} um with every height of {1.1,
1.25, 1.5, 1.75, 2, 2.5, 3, 3.5, 4, 4.5, 5} um that is not smaller than it.
Their spaces are kept close to the rules. In trials on the same layout, 0.5 um
to metal took Metal2 from 35.5% to 33.6%, 0.48 um between fills took it to
33.9%, and 0.42 um for both gave 35.3%. Metal1, Metal4 and Metal5 have room to
spare, so they take a list of 20 shapes from 1.1 x 1.1 um to 5 x 5 um, 1.0 um
from metal. The wider space there adds less capacitance to the signal wires,
and on Metal5 it also keeps the fill over the SRAMs well under the window
maximum.

Results on the routed layout that the whole sign-off judged (``5_eco.def`` of
the CI run on ``fb5b53a``), measured with the density deck of the kit:

===========  ===============  ==============  ====================
layer        platform fill    our fill        rule
===========  ===============  ==============  ====================
Metal1       36.68%           39.58%          35% to 60%
Metal2       26.48%           35.51%          35% to 60%
Metal3       32.68%           37.49%          35% to 60%
Metal4       33.92%           38.46%          35% to 60%
Metal5       32.41%           41.56%          35% to 60%
TopMetal1    58.62%           59.20%          25% to 70%
TopMetal2    51.50%           49.73%          25% to 70%
===========  ===============  ==============  ====================

The deck found no violation, so every 800 um window also passed MFil.h and
MFil.k. With the platform's fill, M2Fil.h had failed in eight windows and
M5Fil.h in one. The fill tables of the main deck (MFil.a2, MFil.c and the top
metal rules) were clean on the whole die. The extra deck (with MFil.a1, MFil.b,
TM1Fil.a and TM1Fil.b) was run on five windows of 80 to 250 um, over logic, a
channel, an SRAM, the die edge and the corner of the keep-out. It reported fill
only where the window cut a shape. In the same windows the metal tables of the
main deck, which check drawn metal only, found nothing but cut wires, one
Metal2 spacing fault of the route (at 832.2, 629.8 um) and Metal1 widths inside
an SRAM, and the last two are in the layout without our fill as well. Metal2
meets its minimum by 0.5 points only, and a later route can move that. With
these rules ``finish.tcl`` took 25 s and 32 s in two runs (15 s and 20 s of it
in ``density_fill``), and the GDS merge 22 s, with 4 threads.

Activ fill
----------

The standard cells and SRAMs alone give 34.98% Activ, just under the kit's
global minimum, so the ``gds`` target runs ``scripts/activ_fill.py`` on the
merged GDS. It adds plain boxes on the Activ filler datatype (1/22) to the top
cell, where no cell is placed: the core margin at the die edge, the macro halos
and the channels between macros. The boxes keep 2.0 um from the box that holds
the front-end layers of each placed cell (Activ, GatPoly, Cont, nSD, pSD,
TRANS, SalBlock, NWell, nBuLay and PWell:block). They also keep 2.0 um from the
keep-out of the process monitor, which the script reads as the routing
blockages of the DEF, and 1.0 um from the die edge.

==================================  =================  ===================================
rule                                kit                activ_fill.py
==================================  =================  ===================================
AFil.a, max. filler width           5.00 um            4.0 um
AFil.a1, min. filler width          1.00 um            2.0 um
AFil.b, min. filler space           0.42 um            1.2 um
AFil.c1, min. space to Activ        0.42 um            2.0 um from the cell box
AFil.c, space to Cont, GatPoly      1.10 um            2.0 um from the cell box
AFil.d, space to NWell, nBuLay      1.00 um            2.0 um from the cell box
AFil.e, min. space to TRANS         1.00 um            2.0 um from the cell box
AFil.i, min. space to PWell:block   1.50 um            2.0 um from the cell box
AFil.g and AFil.g1, global          35% to 55%         see below
AFil.g2 and AFil.g3, 800 um window  25% to 65%         see below
==================================  =================  ===================================

The large tile is 4 x 4 um, 1 um under the maximum width, on a 5.2 um pitch.
The 1.2 um between tiles meets both values that the kit gives for AFil.b (0.42
um in the extra deck, 1.0 um in its table of rule values), and the tiles cover
59% of any open area they fit in. Where a large tile no longer fits, 2 x 2 um tiles on a 3.2 um pitch fill what is left, 1.2 um clear of the
large ones. The cell box contains the cell outline and the NWell that reaches
past it, so 2.0 um from it meets the largest spacing rule (1.5 um to
PWell:block) with 0.5 um to spare.

Note that the kit's LVS deck reads the filler datatype into Activ too. A fill
box without pSD, GatPoly, Cont or NWell forms no device and joins no net,
which the clearances above ensure.

On the layout of the whole sign-off run (``build/flow`` from ``e220e6e``, run
14), the script placed 17,756 boxes (9,775 large and 7,981 small) with
188,324 um2, 2.69% of the die, about 30,000 um2 of it in the core margin. The
density deck of the kit, run alone on the GDS before and after the fill,
reported:

===========  ==============  ==============  ====================
layer        before          after           rule
===========  ==============  ==============  ====================
Activ        34.98%          37.68%          35% to 55%
GatPoly      17.48%          17.48%          at least 15%
===========  ==============  ==============  ====================

Before the fill it reported AFil.g only. After it, the deck found no violation,
so every 800 um window also met AFil.g2 and AFil.g3. The deck prints no window
figures, so the margin to the window limits is not known. The Activ filler
table of the main deck (AFil.c, AFil.c1, AFil.d, AFil.e and AFil.j) was clean on the whole filled die. The extra deck's AFil.a,
AFil.a1, AFil.b and AFil.i read only the fill and PWell:block, which the layout
does not use, so they were run on a copy that holds the fill alone, and were
clean. The script took 15 s to 21 s and 0.56 GB, and the whole ``gds`` target
34 s.

Layout checks
-------------

The sign-off command judges placement, the grid, routing, antennas and the
static drop. The specification's targets that it does not measure are held by
two scripts of ours on the final DEF. Each prints one ``PASS`` or ``FAIL`` line
per item with its figure, which ``scripts/ci_gate.py`` reads like the floorplan
check.

``scripts/check_layout.tcl`` runs in OpenROAD with ``CHECK_DEF`` and ``BUILD``
set, as the floorplan check does. Spare cells are the instances named
``spare_<group>_<index>``, the tie cells of each group included, and the flow
lists them in ``spare_cells.txt`` of the build folder, one line each with
instance, master and the lower left corner of the placed cell in um. A spare
cell that an ECO puts to use must leave the list and lose its name, or the
checks count it as a spare with an input driven by logic.

=============================  ===================================================================
item                           rule
=============================  ===================================================================
``decap``                      ``sg13g2_decap_*`` cells have at least 4% of the area of all other
                               standard cells, fill cells left out
``spare_count``                spare cells are at least 1% of the logic, tie and spare cells
                               (fill, decap, antenna and tap cells are not counted)
``spare_distance``             every logic and tie cell has its centre within 250 um of the mean
                               centre of a spare group
``spare_ties``                 every input of a spare cell is on a supply net or on a net that only
                               tie cells drive
``spare_list``                 the list and the DEF name the same cells, masters and corners
``utilization``                standard cells over the rows, within 5 points of 62%, as on the
                               floorplan
``keepout_*``                  the keep-out of the floorplan check, and no regular or special wire
                               or via on Metal1 to Metal5 in the north-east square
=============================  ===================================================================

``scripts/current_density.py DEF FOLDER`` reads ``NET.current.csv`` of every
supply net from the folder that the sign-off IR run writes, and gives the worst
resistor of each layer as a share of the technology LEF's ``DCCURRENTDENSITY``
(mA per um of width, or per cut). It fails at 70% or more, and on a missing
file, column or limit. The CSV gives only nodes and currents, so the script
finds the shapes in the DEF and the LEFs. A wire segment takes the narrower side
of the narrowest supply shape that holds it, which errs on the high side, and a
via's current is taken as shared evenly by its cuts. Resistors that lie wholly
inside the cells' own supply pins are counted and left out.
On the layout of commit ``e220e6e`` the whole sign-off of ``runs/14`` found every
metal density rule met with these rules. Only the global Activ density
(AFil.g, 35%) misses, since the flow places no Activ fill.

Hand-off views
--------------

``make views`` writes what chip integration takes from the final layout into
``build/flow/views``. Each timing model is written in a session that loads
one corner alone, since with both corners loaded the fast model got the slow
clock-to-output times. The session reads the constraints in one sign-off mode
(``VIEW_MODE``, which the SDC gets as ``SIGNOFF_MODE``), so that every model
and SDC describes a mode that sign-off judges, and times the layout as
sign-off does (platform Liberty, the LEF's via resistance, wire capacitance
scaled by 1.12 at slow and 0.88 at fast). The func sessions extract the layout
and write the abstract and the netlist, and the other modes read that
extraction back. The rule empties the folder first, so that no mode reads the
extraction of an earlier layout.

=================================  =======  =======  ==============================================
file                               mode     corner   use in chip integration
=================================  =======  =======  ==============================================
``bifpn_neck_func_slow.lib``       func     slow     setup between chip logic and the stream,
                                                     register and memory test ports
``bifpn_neck_func_fast.lib``       func     fast     hold of the same paths
``bifpn_neck_shift_slow.lib``      shift    slow     setup of scan shift, with ``scan_in``,
                                                     ``scan_out`` and every other pin at the scan
                                                     timing (40 ns clocks)
``bifpn_neck_shift_fast.lib``      shift    fast     hold of scan shift, where the chip's chains
                                                     join the block's
``bifpn_neck_capture_slow.lib``    capture  slow     setup of the capture cycle
``bifpn_neck_capture_fast.lib``    capture  fast     hold of the capture cycle
``bifpn_neck_func.sdc``,           one      both     the block's clocks, case analysis, port
``bifpn_neck_shift.sdc``,          each              budgets and exceptions as the timer holds
``bifpn_neck_capture.sdc``                           them, for timing the block alone or flat
``bifpn_neck.lef``                 all      all      abstract for placement and routing
``bifpn_neck.v``                   all      all      netlist for flat timing and simulation
``bifpn_neck.slow.spef``,          all      slow,    parasitics for flat timing, with sign-off's
``bifpn_neck.fast.spef``                    fast     capacitance scale
``bifpn_neck.spef``                all      typical  the extraction itself
=================================  =======  =======  ==============================================

Capture has views of its own because the chip times its capture cycle in a
mode of its own, with ``scan_en`` at 0, and the constraints of that mode differ
from shift's in that value. The models differ too, though the kit's scan flops
check their data and scan inputs whatever ``scan_en`` is, so both carry the
functional port checks. On the placed trial layout the two models differed on
133 output pins. The mbist mode has no views by default. It keeps the
clocks and port budgets of func, and ``mbist_en``, which the tester holds for
the whole run, is a constant in both modes and reaches only a synchronizer,
so the func models give its port timing. ``VIEW_MODES="func shift capture
mbist"`` adds them. The timing model leaves out exceptions with ``-through``
or ``-to``, and the tool says so. In func these are the bounds between the two
clocks, so the model can be tighter than the SDC on paths between them.

The rule was run on the final layout of runs/23, whose setup and
electrical misses are in ``signoff/pending``: all six sessions finished and
wrote every file of the table. Views of a layout that signs off have not
been written yet.
