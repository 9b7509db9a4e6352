# bifpn_neck

`bifpn_neck` is the layer-fused BiFPN neck engine of a smart-camera detection
ASIC, in IHP SG13G2 at 130 MHz. It computes one BiFPN layer of 64 channels in
INT8 over the pyramid levels P3 (64 x 64) to P7 (4 x 4) of a 512 x 512 frame:
eight nodes of weighted fusion, swish, 3 x 3 depthwise and 1 x 1 pointwise
convolution with requantization, evaluated row by row in one interleaved pass.
Features stream in and out on 64-bit AXI4-Stream ports, weights load over a
third, and a request/acknowledge register port on its own clock controls the
block. The design holds 24 SRAM macros and about 121,000 cells after synthesis.

![routed layout](doc/layout.png)

The picture shows the hand-off layout (`build/eco`, `runs/24`), Metal1 to
Metal3: the 24 SRAMs in three columns with channels between them, the
pointwise weights in the north, the partial sums around the central array
band, the line buffers in the south, the logic in the channels and the east
strip, and the keep-out in the north-east corner.

**Status: not signed off (`SIGNOFF OPEN`).** The whole sign-off of the
hand-off layout passes every check but `rtl`, a listed fault of the check
(below). The hand-off
layout is the frozen layout of `runs/23` (flow of `rtl/` and `flow/`,
`THREADS=7`) changed by the ECO of `eco/` (`runs/24`): the register port
takes its acknowledge straight from the synchronizer
(`eco/register_port_ack.patch`, applied by `make` to a copy of `rtl/`, `tb/`
and `tests/`), no core Metal5 strap runs under a supply tap, and the cells
that the frozen flow's repairs left across a macro from the pins they serve
stand beside them again. Its own configuration,
`signoff/bifpn_neck_eco.toml`, signs it off against the patched RTL and
holds its ports, pins, outline and logic to the frozen database. Figures are
from the layout that the flow and the ECO of `ab283e2` build with
`THREADS=7` (the same bytes as at `fd76dad`, where the ECO was first run).
`eco/supply_taps.tcl`, an earlier ECO that moved the taps of a routed
layout, stays in the tree outside the build and CI; it runs on layouts of
the flow at `1c03d31` (target `supply-taps-eco` of `tools/flow.mk` at
`dd9da2e`).

## Targets and results

Every figure is from the hand-off layout (`runs/24`), the whole sign-off of
it (`signoff run signoff/bifpn_neck_eco.toml`, signoff 1.6d) or the own
checks named; the target is the specification's.

| item | target | result | from |
|---|---|---|---|
| clock `clk_core` | 130 MHz (7.692 ns) | setup +0.172 ns at slow | sign-off `slack`, runs/24 |
| hold | met in every mode and corner | +0.012 ns | sign-off `slack`, runs/24 |
| layer cycles | at most 230,000 | 229,213 | sign-off `bench`, runs/24 |
| static IR drop | at most 1.6% | 0.91% VDD, 0.69% VSS at 208 mW | sign-off `ir`, runs/24 |
| grid current density | under 70% of the LEF DC limit | 67.8% (VDD Metal5) | `make eco-current-density`, runs/24 |
| DRC, LVS, antenna, routing | clean | pass | sign-off, runs/24 |
| slew, load, fanout | within the library limits | pass | sign-off `electrical`, runs/24 |
| die area | at most 7 mm2, 1.3:1 | 6.997 mm2, 3,016 x 2,320 um | `make check-floorplan`, runs/23 |
| utilization | 62% within 5 points | 77.4% placed, 81.2% final (open) | `make check-floorplan` (runs/23), `make eco-check-layout` (runs/24) |
| cells after synthesis | about 100,000 | 120,960 (patched RTL) | synthesis, runs/24 |
| equivalence with the RTL | proved | pass (178 s) | `make eco-equivalence`, runs/24 |
| scan shift | every chain | pass, 8 chains of 2,325 to 2,328 flops | `make scan-sim`, runs/24 |

## What is closed and what is open

Closed:

- Specification, interface and design review (`doc/`), with the review's
  results (`doc/design_review.rst`).
- Reference, schedule and cycle models, test cases, unit benches and the
  self-checking testbench with eleven sign-off runs; lock, design, bench,
  coverage, mutants and gatesim pass in the whole sign-off of the hand-off
  layout (`runs/24`).
- RTL frozen at commit `855638f`, with three later changes in `rtl/` and one
  ECO in `eco/`, each with its failing test or check in
  `doc/specification.rst`: `fout_tx` (runs/12), `fin_rx`, `reg_bank` with
  `ctrl_regs` (runs/22), and the register port's acknowledge
  (`eco/register_port_ack.patch`, runs/24).
- The outline, derived from the placed area of the frozen RTL
  (`doc/floorplan.rst`).
- Timing: setup and hold met in every mode and corner at sign-off, with
  slew and load within the library's limits (`runs/24`).
- Grid: static drop and current density within the specification
  (`runs/24`).
- Routing: no router fault and no antenna net in any routed stage of the
  frozen flow (`runs/23`) or the ECO (`runs/24`).
- The frozen flow from synthesis through scan, clock trees, spare cells,
  routing, antenna repair, decap, the ECO round on extracted wires, the
  closing ECO timed as sign-off times (two passes), metal fill, the merged
  GDS and its Activ fill, and the ECO on its routed database, driven by
  `make` and run by CI on a clean clone, with gates against
  `signoff/pending`. The frozen layout (`5_close.def`, `6_final.def`) and the
  ECO layout (`5_eco.def`, `6_final.def`) rebuild byte for byte at
  `THREADS=7`.
- Own checks of scan chains, shift simulation, decap, spare cells, keep-out,
  utilization, grid current density and SRAM pin timing, each seen to fail on a
  bad input; the own equivalence proof of each final netlist.

Open (each with its figure in `signoff/pending`):

- Utilization is 77.4% placed and 81.2% final, against 62%.
- Sign-off `rtl`: listed as a fault of the check (`runs/17` to `runs/24`).
  The equivalence checker's strict proof of the final netlist against the
  RTL stands in.
- The frozen layout itself (`make signoff-frozen`) keeps the misses of
  `runs/23` (setup -0.858 ns, slews and one load, current density 96.1%),
  which the ECO mends; its rows in `signoff/pending` stay for it.
- CI takes 43 to 51 minutes on a clean clone, against an aim of 30: the
  frozen flow takes 32, and the ECO's synthesis, layout, checks and
  equivalence proof the rest.

Whole sign-off of the hand-off layout (`signoff run signoff/bifpn_neck_eco.toml
-j 10 --record`, signoff 1.6d, 97 minutes of DRC): 29 checks pass, among them
bench, coverage, mutants, gatesim, equiv, frozen, crossings, slack (setup
+0.172 ns, hold +0.012 ns), electrical, power (208.1 mW), ir, grid, routing,
antenna, drc (main deck with every density rule; the kit's extra rules are
off at this size) and lvs. `rtl` fails on the same 33 registers as on every
layout since `runs/17`; its `tool:` row was added to `signoff/pending` after
the run had started, so the run ended `SIGNOFF FAIL` where the row makes it
`SIGNOFF OPEN`. A second whole run on the same layout, at `ab283e2` with
the row in place, ended `SIGNOFF OPEN`: 30 checks pass (the same 29 and
`record`, whose 19 figures agree with the first run's), and `rtl` is open on
its row. Own checks on the hand-off layout: `make
eco-check-layout` (all items but utilization pass), `make scan-sim` (pass),
`make eco-equivalence` (pass, 178 s), `make eco-macro-pin-timing` on the
sign-off's parasitics (pass; setup at the SRAM outputs +0.172 ns at slow,
hold at their inputs +0.267 ns at fast), `make eco-current-density` (pass,
67.8%) and `make eco-views` (all six mode and corner sessions wrote their
files). Clean clones of `329bb1f` (51 minutes) and `ab283e2` (43 minutes,
beside a sign-off run) ran `.ci/run` with an empty HOME and passed every
gate, each with the frozen `5_close.def` and `6_final.def` and the ECO's
`5_eco.def` and `6_final.def` the same bytes as those signed off.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command: model checks; `signoff` lock, design, bench, coverage and mutants of the frozen design, and lock, design and bench of the ECO; the frozen flow through detailed routing, fill and the GDS, then the ECO layout; the floorplan, routing, layout and timing gates of both against `signoff/pending`; the early sign-off check; equivalence of both final netlists with their RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `close`, `final`, `gds` | the frozen flow's stages, into `build/flow` (`eco` is its ECO round on extracted wires, `close` its closing ECO in two passes, `5_close1.def` and `5_close.def`) |
| `make eco-src`, `eco-synth`, `eco-layout`, `eco-timing` | the ECO of `eco/`: the patched copy of `rtl/`, `tb/` and `tests/` (`build/eco/src`), its synthesis, the changed layout with fill and GDS (`build/eco`), and its timing |
| `make views`, `make eco-views` | hand-off views of the frozen or the ECO layout: Liberty of func, shift and capture at both corners (one mode and corner a session), their SDC, LEF abstract, SPEF and netlist, into `build/flow/views` or `build/eco/views` |
| `make signoff` | the whole sign-off of the ECO layout (`signoff/bifpn_neck_eco.toml`), then the project's own layout, current-density, scan, SRAM pin and equivalence checks of it; `make signoff-frozen` does the same for the frozen layout |
| `make check-floorplan`, `make check-layout` | the floorplan, scan, decap, spare-cell, utilization and keep-out targets |
| `make scan-chains`, `make scan-sim` | chain report and four-state shift simulation of a layout (`DEF=...`) |
| `make equivalence`, `make eco-equivalence` | the last netlist of the frozen flow proved equal to `rtl/`, or the ECO's final netlist to the patched copy |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `make -C tests/unit/<unit>` | unit benches (`datapath`, `io`, `pw_array`, `row_sched`, `wrappers`); `make -C build/eco/src/tests/unit/io` runs the patched register-port bench on the patched RTL |

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, which also says which tool runs each
step. The IHP SG13G2 PDK is read from `$PDK_ROOT` and the flow platform from
`$FLOW_HOME`. `build/` is created by the flow. The spare-cell list of the
hand-off is `build/eco/spare_cells.txt`, written by the ECO's fill stage.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the frozen design, one module per file |
| `eco/` | the ECO on the frozen layout: RTL and bench patch, layout scripts, the design description that its sign-off reads; `eco/supply_taps.tcl`, an earlier ECO that later layouts no longer need |
| `tb/` | top-level testbench, four-state check and scan shift testbench |
| `model/` | reference model, schedule and cycle model |
| `tests/cases/` | test cases written by the model, with their generator |
| `tests/unit/` | unit benches |
| `flow/` | constraints and layout scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, layout, scan and current-density checks, CI gate, GDS merge, layout picture |
| `signoff/` | sign-off configurations of the frozen and the ECO layout with their shared settings, the specification's locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, floorplan, clocking, test and unit pages |
