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

The picture shows the final layout of `runs/23` (flow of `a85594b`),
Metal1 to Metal3: the 24 SRAMs in three columns with channels between them,
the pointwise weights in the north, the partial sums around the central
array band, the line buffers in the south, the logic in the channels and the
east strip, and the keep-out in the north-east corner.

**Status: not signed off (`SIGNOFF OPEN`).** The figures are those of the layout
that the flow of `a85594b` builds with `THREADS=7` (`runs/23`; later commits
change the thread count of CI, records, documents and the pending list, and in `42d070e` when the closing ECO starts a round, which leaves this layout's closing passes the same bytes, checked by running them again). Every routed stage
ends with no router fault and no antenna net. Setup misses by 0.858 ns at
sign-off on two endpoints, behind one buffer that the ECO round's repair
carried across lb2, and one load and a few slews are over their limits
(below). Hold is met in every mode and corner.

Changes since `runs/22`, each with its reason in the commit and in `runs/23`:

- Global routing counts one gcell (7.2 um) around each macro as blocked
  instead of two, so that the 60 um channels and the die margin keep their
  capacity and the guides agree with detailed routing, which now ends with
  no fault in 3 to 4 minutes (1,638 faults at the 1,800 s limit before).
- Floorplan: the macro columns stand 20 um in from the west core edge; the
  SRAM straps leave 20 um of Metal5 free above each macro's lower edge; no
  core strap crosses the channel between the 1024x64 macros.
- The route stage puts back every cell that its repair's legalization
  carried across a macro (six, which it had moved from beside lb2's pin edge
  to the far side of the macro).
- The ECO round repairs slew and load only, and the closing ECO no longer
  calls `repair_design`: in the full rows beside lb2 their repairs resized
  cells that legalization then carried across the macro.
- The layout tool's own options stand in `tools/pnr_options.tcl`; CI builds
  with `THREADS=7`.

The RTL and flow mends that `runs/22` records stand: `fin_rx` closes `fin_tready` after the layer's last input beat;
`reg_bank` samples `rst_core_n` through a synchronizer and a STATUS write
raised before a core reset ended no longer clears `CFG_LOST`; views and SDC
are written by mode (func, shift, capture); the grid runs on Metal5 and
TopMetal1 over the Metal1 rails, with TopMetal2 only at the ten supply
taps. `eco/supply_taps.tcl`, the ECO that moved the taps of a routed layout,
is kept in the tree outside the build and CI; it runs on layouts of the
flow at `1c03d31` (target `supply-taps-eco` of `tools/flow.mk` at
`dd9da2e`).

## Targets and results

Every figure is from the layout of the flow at `a85594b` (`runs/23`,
`THREADS=7`), the whole sign-off run on it (signoff 1.6d) or the own checks
named; the target is the specification's.

| item | target | result | from |
|---|---|---|---|
| clock `clk_core` | 130 MHz (7.692 ns) | setup -0.858 ns at slow on 2 endpoints (open) | sign-off `slack`, runs/23 |
| hold | met in every mode and corner | +0.041 ns | sign-off `slack`, runs/23 |
| layer cycles | at most 230,000 | 229,212 | sign-off `bench`, runs/23 |
| static IR drop | at most 1.6% | 0.92% VDD, 0.69% VSS at 208 mW | sign-off `ir`, runs/23 |
| DRC, LVS, antenna, routing | clean | pass | sign-off, runs/23 |
| slew, load, fanout | within the library limits | 1 load and 9 slews over (open) | sign-off `electrical`, runs/23 |
| die area | at most 7 mm2, 1.3:1 | 6.997 mm2, 3,016 x 2,320 um | `make check-floorplan`, runs/23 |
| utilization | 62% within 5 points | 77.4% placed, 81.2% final (open) | `make check-floorplan`, `make check-layout`, runs/23 |
| grid current density | at most 70% of the DC limit (project's aim) | 96.1% (open) | `make current-density`, runs/23 |
| cells after synthesis | about 100,000 | 120,854 | synthesis, runs/22 and runs/23 |
| equivalence with the RTL | proved | pass (278 s) | `make equivalence`, runs/23 |
| scan shift | every chain | pass, 8 chains of 2,327 or 2,328 flops | `make scan-sim`, runs/23 |

## What is closed and what is open

Closed:

- Specification, interface and design review (`doc/`), with the review's
  results (`doc/design_review.rst`).
- Reference, schedule and cycle models, test cases, unit benches and the
  self-checking testbench with eleven sign-off runs; lock, design, bench,
  coverage, mutants and gatesim pass in the whole sign-off of `runs/23`.
- RTL frozen at commit `855638f`, with three later changes, each with its
  failing test or check in `doc/specification.rst`: `fout_tx` (runs/12),
  `fin_rx`, and `reg_bank` with `ctrl_regs` (runs/22).
- The outline, derived from the placed area of the frozen RTL
  (`doc/floorplan.rst`).
- Routing: no router fault and no antenna net in any routed stage
  (`runs/23`).
- The flow from synthesis through scan, clock trees, spare cells, routing,
  antenna repair, decap, the ECO round on extracted wires, the closing ECO
  timed as sign-off times (two passes), metal fill, the merged GDS and its
  Activ fill, driven by `make` and run by CI on a clean clone, with gates
  against `signoff/pending`.
- Own checks of scan chains, shift simulation, decap, spare cells, keep-out,
  utilization, grid current density and SRAM pin timing, each seen to fail on a
  bad input; the own equivalence proof of the final netlist.

Open (each with its figure in `signoff/pending`):

- Timing of the final layout: setup -0.858 ns at sign-off on two endpoints
  (-1.098 ns as the flow times it), from `u_row_sched.fire_valid[3]` to a
  fusion register, through a gate that drives 0.30 pF to a buffer that the
  ECO round's `repair_design` resized and its legalization carried from the
  full row beside lb2's pin edge to the far side of lb2. Sign-off
  `electrical` fails on that net's load (303 fF against 300) and slews, and
  on the slew at three data inputs of lb2 at typ and fast, whose hold
  buffers the closing ECO's legalization placed far away. The rows of the
  upper front-end channel are 93 to 99% full; the channel needs room, or the
  repairs a legalization that keeps a cell on its side of the macro.
- Grid current density: `make current-density` reads 96.1% of the
  technology LEF's DC limit in a TopMetal1 segment under the first tap,
  against the project's aim of 70% (63.9% on the layout of `runs/22`); the
  static drop passes (0.92%).
- Utilization is 77.4% placed and 81.2% final, against 62%.
- Sign-off `rtl`: listed as a fault of the check (`runs/17` to `runs/23`).
  The equivalence checker's strict proof of the final netlist against the
  RTL stands in.

Whole sign-off of the final layout (`runs/23`, signoff 1.6d, `-j 12`):
`SIGNOFF OPEN`, 26 checks pass (DRC with the main deck and every density rule, the kit's extra rules being off at this size; LVS, antenna, routing, grid, IR with a worst static drop of 0.92% at 208 mW, equivalence, gate-level simulation, crossings, clocks, corners and the rest); open: `slack` and `electrical` (above) and `rtl` (the check's fault), each with its row in `signoff/pending`. Own checks on it: `make check-layout` (all items
but utilization pass), `make scan-sim` and `make equivalence` (pass), `make
macro-pin-timing` on the sign-off's parasitics (pass, setup at the SRAM outputs +0.182 ns at slow, hold at their inputs +0.268 ns at fast),
`make views` (all six mode and corner sessions wrote their files) and `make
current-density` (fails, above). Clean clones of `36d5027` (beside the
sign-off run, 40 minutes) and `f812d88` (alone, 32 minutes) ran `.ci/run`
with an empty HOME and passed every gate, each with the same `6_final.def`
bytes.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command: model checks; `signoff` lock, design, bench, coverage and mutants; the flow through detailed routing, fill and the GDS; the floorplan, routing, layout and timing gates against `signoff/pending`; the early sign-off check; equivalence of the final netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `close`, `final`, `gds` | the flow stages, into `build/flow` (`close` in two passes, `5_close1.def` and `5_close.def`) |
| `make views` | hand-off views: Liberty of func, shift and capture at both corners (one mode and corner a session), their SDC, LEF abstract, SPEF and netlist, into `build/flow/views` |
| `make signoff` | the whole sign-off on the final layout, then the project's own layout, current-density and scan checks |
| `make check-floorplan`, `make check-layout` | the floorplan, scan, decap, spare-cell, utilization and keep-out targets |
| `make scan-chains`, `make scan-sim` | chain report and four-state shift simulation of a layout (`DEF=...`) |
| `make equivalence` | the last netlist of the flow proved equal to the RTL |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `make -C tests/unit/<unit>` | unit benches (`datapath`, `io`, `pw_array`, `row_sched`, `wrappers`) |

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, which also says which tool runs each
step. The IHP SG13G2 PDK is read from `$PDK_ROOT` and the flow platform from
`$FLOW_HOME`. `build/` is created by the flow. The spare-cell list of the
hand-off is `build/flow/spare_cells.txt`, written by the final stage.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state check and scan shift testbench |
| `model/` | reference model, schedule and cycle model |
| `tests/cases/` | test cases written by the model, with their generator |
| `tests/unit/` | unit benches |
| `flow/` | constraints and layout scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan, layout, scan and current-density checks, CI gate, GDS merge, layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, floorplan, clocking, test and unit pages |
