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

The picture shows the final layout of `runs/22` (flow of `0a4c5f9`),
Metal1 to Metal3: the 24 SRAMs in three columns with channels between them,
the pointwise weights in the north, the partial sums around the central
array band, the line buffers in the south, the logic in the channels and the
east strip, and the keep-out in the north-east corner.

**Status: not signed off; the layout does not close.** The figures are those
of the layout that the flow of `0a4c5f9` built (`runs/22`, `THREADS=7`;
later commits change comments, records and, in `b575f4f`, move a repeated
loop of the ECO stages into one proc). After the closing ECO, 54
router faults and 2 antenna nets are left. Sign-off's `--only slack,electrical`
run on the final layout fails: setup -0.072 ns on 3 endpoints, hold
-0.030 ns on 2, and the slew or load of three repair cells. Sign-off `grid`
and `ir` pass (worst static drop 0.90%, against the specification's 1.6%).
The whole sign-off was not run on this layout, since it would fail on the
router faults. The whole sign-off of `runs/21` (`SIGNOFF OPEN`, 28
checks passed, `rtl` open) was on the earlier RTL and grid and no longer
describes the block.

Changes since `runs/21`, each with its reason in the commit and in `runs/22`:

- `fin_rx` keeps `fin_tready` low from the layer's last input beat until the
  next START, so a source may queue the next layer right behind the last row
  (the workload run queues layer_b so and fails on the earlier RTL).
- `reg_bank` samples `rst_core_n` through a synchronizer, so the core reset
  reaches no register of `clk_reg` but that synchronizer's first stage
  (crossings check), and a STATUS write raised before a core reset ended can
  no longer clear the `CFG_LOST` that the reset set (reset_core run and the
  register-port unit bench).
- The power grid runs on Metal5 and TopMetal1 over the Metal1 rails, and
  TopMetal2 carries only the ten supply taps, on the centre line at x = 808
  to 2808 um.
- `make views` writes the timing models and SDC in the modes func, shift
  and capture, each corner in a session of its own.
- The route stage leaves slew and load repair to the ECO round; every ECO
  route carries on past global-route overflow; the ECO round's second route
  holds the unchanged cells; the closing ECO repairs antennas on the detailed
  routes.
- `eco/supply_taps.tcl`, the ECO that moved the taps of a routed layout, is
  kept in the tree outside the build and CI; it runs on layouts of the flow
  at `1c03d31` (target `supply-taps-eco` of `tools/flow.mk` at `dd9da2e`).

## What is closed and what is open

Closed:

- Specification, interface and design review (`doc/`), with the review's
  results (`doc/design_review.rst`).
- Reference, schedule and cycle models, test cases, unit benches and the
  self-checking testbench with eleven sign-off runs; lock, design, bench,
  coverage and mutants pass on the RTL of this layout (`signoff run --only
  lock,design,bench,coverage,mutants`, runs/22).
- RTL frozen at commit `855638f`, with three later changes, each with its
  failing test or check in `doc/specification.rst`: `fout_tx` (runs/12),
  `fin_rx`, and `reg_bank` with `ctrl_regs` (runs/22).
- The outline, derived from the placed area of the frozen RTL
  (`doc/floorplan.rst`).
- Crossings: the check lists every crossing with a scheme on the floorplan
  netlist of this RTL (`--only crossings`, runs/22).
- The flow from synthesis through scan, clock trees, spare cells, routing,
  antenna repair, decap, the ECO round on extracted wires, the closing ECO
  timed as sign-off times (two passes), metal fill, the merged GDS and its
  Activ fill, driven by `make` and run by CI on a clean clone, with gates
  against `signoff/pending`.
- Own checks of scan chains, shift simulation, decap, spare cells, keep-out,
  utilization, grid current density and SRAM pin timing, each seen to fail on a
  bad input; the own equivalence proof of the final netlist.

Open (each with its figure in `signoff/pending`):

- Routing: detailed routing leaves faults in every routed stage (1,638 after
  the route stage at its time limit, 54 at the end), most of them Metal5
  shorts where more nets than tracks meet, in the 10 um die margin west of
  lb2 and at the pin edge of the upper 1024x64 macro. Global routing puts
  10% of the die over capacity. The trials at global route in `runs/22`
  moved the overflow elsewhere, so the floorplan's channels at those spots
  need room. The ECO round leaves 222 antenna nets, which the closing ECO
  brings down to 2.
- Timing of the final layout: the flow reads setup -0.241 ns on an SRAM
  write path through repair inverters that later routes loaded, and hold
  -0.034 ns from the port `wgt_tdata[20]`. Sign-off reads setup -0.072 ns
  and hold -0.030 ns, and the slew at `hold57/A` and the loads of `hold56`
  and `rebuffer5136` over their limits. The closing ECO does no slew or load
  repair on the nets that it routes again.
- Utilization is 76.7% placed and 81.3% final, against 62%.
- Sign-off `rtl`: listed as a fault of the check (`runs/17` to `runs/22`).
  The equivalence checker's strict proof of the final netlist against the
  RTL stands in.
- The whole sign-off was not run on this layout. A clean-clone CI run of
  `6c7eef0` (same flow, `THREADS=8`, 2 h 27 min) passed all its gates, with
  its own figures: 38 router faults and no antenna net after the closing
  ECO, final setup -0.167 ns as the flow times it, hold met. Later commits
  change comments, the pending list and records, and `b575f4f` moves the
  fill-cell removal of the ECO stages into one proc (checked alone on the
  final layout's database); they were not run through CI before landing.

Run on this layout (`runs/22`): sign-off `grid` and `ir` (pass: worst
static drop 0.83% on VDD and 0.90% on VSS; the own current-density check
reads 63.9% of the limit) and `slack`, `electrical` (fail, above, with rows
in `signoff/pending`); the SRAM pin timing script on those parasitics (fails
setup at the SRAM inputs, -0.040 ns at `A_DIN[10]` of `g_param_sram[0]`,
one of sign-off's three setup misses; the other items pass); `make
check-layout` (all items but utilization pass); `make scan-sim` and `make
equivalence` (both pass); `make views` (all six mode and corner sessions
wrote their files).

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
