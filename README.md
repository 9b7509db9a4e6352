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

The picture shows the routed layout of commit `0f19db3` (`runs/12`), Metal1 to
Metal3: the 24 SRAMs in three columns with channels between them, the
pointwise weights in the north, the partial sums around the central array band,
the line buffers in the south, the logic in the channels and the east strip,
and the keep-out in the north-east corner.

**Status: not signed off.** The RTL is frozen at commit `855638f`, and the flow
runs from a clean checkout through routing, fill and the merged GDS. The layout
is still congested: detailed routing ends at its time limit with router faults
left, so routing, LVS, antennas and the timing that rests on the detours fail.
Utilization misses its target, and the fill is too sparse on Metal2 to Metal5.
The static IR drop and the grid current density are within their limits. Every
miss is listed with its figure in `signoff/pending`.

## Targets

Figures from the commit and run named in each row.

| target | limit | measured | source |
|---|---|---|---|
| layer time | at most 230,000 cycles | 229,213 cycles | bench `workload`, whole sign-off, commit `0f19db3` |
| setup, every mode, slow corner | met | missed: -1.675 ns in `func` and `mbist` (137 endpoints, `fout_tx` read and SRAM paths) | whole sign-off, `runs/12` |
| hold, every mode and corner | met | missed: -0.337 to -0.315 ns (7 to 30 endpoints, `fout_tx` FIFO scan paths); removal -0.032 to -0.069 ns at the `rst_reg_n` synchronizer in `shift` and `capture` | whole sign-off, `runs/12` |
| static IR drop | 1.6% at the measured peak | 0.32% on VDD (3.82 mV), 0.30% on VSS, at 213 mW | whole sign-off, `runs/12` |
| grid current density | under 70% of the LEF DC limit | worst 23.3% (VSS Metal1) | `scripts/current_density.py` on the sign-off IR run |
| antennas | none | 208 nets | whole sign-off, `runs/12` |
| DRC, LVS | clean | LVS: 23 shorts and one open from the unclosed route; DRC: density below the 35% minimum on Metal2 to Metal5 (26.5 to 33.9%), the well deck and five of six extra decks clean, the main deck not finished when the session ended | whole sign-off, `runs/12` |
| router | no violation | 1,422 violations left at the time limit | CI on a clean clone, commit `0f19db3` |
| fill, density | inserted, met | 212,204 fill shapes; density met for Activ, GatPoly, Metal1 and TopMetal1-2, missed on Metal2 to Metal5 | `runs/12` |
| decap | at least 4% of cell area | 6.02% | `make check-layout`, `runs/12` |
| spare cells | 1% of instances, one group within 250 um | 1.03%, 123 groups, worst 201 um, inputs tied | `make check-layout`, `runs/12` |
| die area | within 7 mm2, 1.3:1, fixed at RTL freeze | 6.997 mm2, 3,016 x 2,320 um (the limit; 62% would need 7.67 mm2) | `doc/floorplan.rst` |
| utilization | 62% | 75.5% placed, 80.7% final | CI, commit `0f19db3` |
| keep-out, pin sides, macro orientation, routing layers | as specified | met | `make check-floorplan`, `make check-layout` |
| scan | 8 chains within 1% | 2,322 to 2,323 flops, shift simulation of the final netlist passes | `make scan-chains scan-sim`, `runs/12` |
| memory BIST on the final netlist | passes | passes | sign-off `gatesim`, `runs/12` |
| coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off `coverage`, commit `855638f` |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 15 of 20 | sign-off `mutants`, whole run |
| equivalence, final netlist and RTL | proved | inconclusive at the pointwise dot products; sign-off `equiv` (final against synthesis) passes | CI, `runs/12` |

## What is closed and what is open

Closed:

- Specification, interface and design review (`doc/`), with the review's
  results on the frozen RTL and the routed layout (`doc/design_review.rst`).
- Reference, schedule and cycle models, test cases, unit benches and the
  self-checking testbench with eleven sign-off runs; coverage and mutants in CI.
- RTL frozen at commit `855638f` (`doc/specification.rst`); its synthesis is
  120,778 cells and 1.886 mm2, 12% below the trial netlist (`runs/11`).
- The outline, derived from the placed area of the frozen RTL
  (`doc/floorplan.rst`).
- The flow from synthesis through scan, clock trees, spare cells, routing,
  antenna repair, decap, the ECO stage, fill and the merged GDS, driven by
  `make` and run by CI on a clean clone in about 41 minutes, with gates against
  `signoff/pending`; hand-off views (`make views`) and `make signoff`.
- Own checks of scan chains, shift simulation, decap, spare cells, keep-out,
  utilization, grid current density and SRAM pin timing, each seen to fail on a
  bad input.
- The whole sign-off on the GDS from a clean clone, in every mode at the slow,
  typical and fast corners, with every timing, layout, logic and function
  check done; only DRC and the checks after it were still running at the end
  of the session (`runs/12-first-signoff.rst`).

Open (each with its figure in `signoff/pending`):

- Routing does not close: 1,422 router violations at the time limit, 208
  antenna nets, and the timing, electrical and clock misses that follow from the
  detours. The congestion sits in the column and front-end channels
  (`runs/10`).
- Setup into the parameter SRAM and from the weight SRAM reads, and hold on the
  `fout_tx` FIFO scan paths and the register-port reset synchronizer
  (design review DR-6 and DR-10).
- LVS fails on the shorts of the route. The fill leaves Metal2 to Metal5
  below their minimum density of 35%. The rest of the DRC decks, and the
  sign-off checks `rtl`, `goals` and `record`, had not finished when this
  session ended, so the whole run has no verdict line yet.
- Utilization is 75.5% against 62%; the cells would have to shrink by
  0.415 mm2 more within the 7 mm2 limit (`floorplan.utilization`).
- The proof of the final netlist against the RTL is inconclusive since the area
  cuts (`equivalence.netlist`).
- The spare cells are 1.03% of the instances, with little margin above 1%.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command: model checks; `signoff` lock, design, bench, coverage and mutants; the flow through detailed routing, fill and the GDS; the floorplan, routing, layout and timing gates against `signoff/pending`; the early sign-off check; equivalence of the final netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stages, into `build/flow` |
| `make views` | hand-off views: Liberty at both corners, LEF abstract, SPEF, netlist and SDC, into `build/flow/views` |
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
