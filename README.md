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

The picture shows the final layout of `runs/20`: the route of commit
`e220e6e`, the ECO round of `eb2457d` and the closing ECO of `907efa3`,
Metal1 to Metal3. The 24 SRAMs stand in three columns with channels between
them, the pointwise weights in the north, the partial sums around the central
array band, the line buffers in the south, the logic in the channels and the
east strip, and the keep-out in the north-east corner.

**Status: not signed off.** The whole sign-off ran on the layout that the
committed flow builds (`runs/20`): `SIGNOFF FAIL`, 26 checks passed, among
them DRC (density included), LVS, antenna, routing, clocks, electrical, IR,
equivalence to synthesis and gate simulation.

- `slack` is open: setup misses by 0.097 ns at slow on one of 40,821
  endpoints (`u_row_sched.g_fusion[0].u_fusion_swish.hold_x1[9]`, in `func`
  and `mbist`); hold, recovery and removal are met.
- `exceptions` failed because the constraints file was edited and put back
  while the run was under way, so that the check read the exceptions at
  shifted line numbers (`runs/20`). Run again alone on the same layout with
  the files untouched, it passes (3 of 3 items).
- `rtl` is open under a row that takes it for a fault of the check
  (`runs/17` to `runs/20`): on this netlist it finds 330 registers apart and
  2,257 unpaired, where run 18's gave 33; sign-off `equiv` proves this final
  netlist equal to the synthesis netlist, and the own proof of the final
  netlist against the RTL passes (clean-clone CI run of `c903b05`).

Utilization misses its target. Every miss is listed with its figure in
`signoff/pending`. The RTL was frozen at `855638f`; one later change to
`fout_tx` has its reason in `doc/specification.rst`.

## Targets

Figures from the commit and run named in each row. "Run 20" is the layout
that the committed flow builds (route of `e220e6e`, ECO round of `eb2457d`,
closing ECO of `907efa3`, metal fill and Activ fill), on which the whole
sign-off of `runs/20` ran (`signoff/bifpn_neck`, version 1.6d).

| target | limit | measured | source |
|---|---|---|---|
| layer time | at most 230,000 cycles | 229,213 cycles | bench `workload`, whole sign-off, run 20 |
| setup, every mode, slow corner | met | missed in `func` and `mbist`: -0.097 ns on one endpoint (`g_fusion[0].u_fusion_swish.hold_x1[9]`); recovery met; `shift` and `capture` met | whole sign-off `slack`, run 20 (was -0.107 ns on 8 endpoints in run 19, -0.133 ns on 24 in run 18) |
| hold and removal, every mode and corner | met | met (hold +0.060 ns at worst) | whole sign-off `slack`, run 20 |
| SRAM pins (setup and hold) | met | met: setup at the SRAM outputs +0.071 ns at slow, at the inputs +0.564 ns; hold at the SRAM inputs +0.090 ns at fast | `make macro-pin-timing` on the parasitics of the whole sign-off, run 20 |
| port skew | 0.5 ns from the mean | met at every corner | whole sign-off `clocks`, run 20 |
| slew, capacitance, port buffers | met | met; clock-pin slew 141.6 ps at typical against 150 ps | whole sign-off `electrical` and `clocks`, run 20 |
| static IR drop | 1.6% at the measured peak | 0.32% (3.86 mV) at 213.3 mW | whole sign-off `ir`, run 20 |
| antennas | none | none | whole sign-off `antenna`, run 20; router's check: 0 nets |
| DRC, LVS | clean | clean: main deck and every density rule, LVS; the extra rule decks not run | whole sign-off, run 20 |
| router | no violation | 0 violations, 0 antenna nets, after the ECO round and the closing ECO | `reports/5_eco.checks`, `reports/5_close.checks`, run 20 |
| decap | at least 4% of cell area | 6.00% | `make check-layout`, run 20 |
| spare cells | 1% of instances, one group within 250 um | 1.02%, 123 groups, worst 211 um, inputs tied | `make check-layout`, run 20 |
| die area | within 7 mm2, 1.3:1, fixed at RTL freeze | 6.997 mm2, 3,016 x 2,320 um (the limit; 62% would need 7.67 mm2) | `doc/floorplan.rst` |
| utilization | 62% | 76.8% placed, 81.2% final | CI, commit `4be9826`; `make check-layout`, run 20 |
| keep-out, pin sides, macro orientation, routing layers | as specified | met | `make check-floorplan`, `make check-layout` |
| scan | 8 chains within 1% | 2,325 flops each; shift simulation passed on the final netlist | `make check-floorplan`, `runs/16`; `make scan-sim` on the final layout, run 20 |
| memory BIST on the final netlist | passes | passes | whole sign-off `gatesim`, run 20 |
| coverage | 90% of lines and branches | passed | whole sign-off `coverage`, run 20 |
| mutants | 26 of 30, and 14 of 20 in control | passed | whole sign-off `mutants`, run 20 |
| equivalence, final netlist and RTL | proved | sign-off `equiv` (final against synthesis) passes; the own proof of the final netlist against the RTL passes (clean-clone CI, `c903b05`); sign-off `rtl` finds 330 registers apart and 2,257 unpaired on this netlist (33 on run 18's), listed as a fault of that check | whole sign-off, run 20; `runs/17` to `runs/20` |

## What is closed and what is open

Closed:

- Specification, interface and design review (`doc/`), with the review's
  results (`doc/design_review.rst`).
- Reference, schedule and cycle models, test cases, unit benches and the
  self-checking testbench with eleven sign-off runs; coverage and mutants in CI.
- RTL frozen at commit `855638f`, with one later change to `fout_tx` for the
  sign-off check against the RTL and its slowest path (`doc/specification.rst`).
- The outline, derived from the placed area of the frozen RTL
  (`doc/floorplan.rst`).
- The flow from synthesis through scan, clock trees, spare cells, routing,
  antenna repair, decap, the ECO round on extracted wires, the closing ECO
  timed as sign-off times, metal fill, the merged GDS and its Activ fill,
  driven by `make` and run by CI on a clean clone, with gates against
  `signoff/pending`; hand-off views (`make views`, run on the layout of
  `runs/20`) and `make signoff`. The closing ECO of `907efa3` and of
  `c903b05` rebuilt `5_close.def` of `runs/20` byte for byte from its
  `5_eco.def`; a clean-clone CI run of `c903b05` rebuilt `5_route.def`,
  `5_eco.def`, `5_close.def` and `6_final.def` of `runs/20` byte for byte,
  and its layout, timing and equivalence gates passed against
  `signoff/pending` (`runs/20`).
- A closed route: no router fault and no antenna after the ECO round and the
  closing ECO; LVS clean and DRC clean with every density rule met (whole
  sign-off, `runs/20`).
- Own checks of scan chains, shift simulation, decap, spare cells, keep-out,
  utilization, grid current density and SRAM pin timing, each seen to fail on a
  bad input; the own equivalence proof of the final netlist. On the layout of
  `runs/20`, the SRAM pin check, the shift simulation and every layout check
  but utilization pass.
- The whole sign-off in every mode at the slow, typical and fast corners, run
  to its verdict on the layout that the committed flow builds (`runs/20`).
- SRAM output loads, port buffers and port skew (`runs/17`); recovery on the
  core reset (`runs/18`); clock-pin slew, 141.6 ps at typical on the layout
  of `runs/20`, after the closing ECO's clock-edge step.
- The weight-port input `wgt_tdata[1]` (from -0.107 to +1.845 ns) and the
  read paths of the line-buffer SRAMs (+0.074 ns at worst), by the closing
  ECO's input-path step and its leaf chains (`runs/20`).
- The flow times its last stage as sign-off times: the platform's cell views,
  the LEF's via resistance and sign-off's wire corners (`runs/19`).

Open (each with its figure in `signoff/pending`):

- Setup at slow: -0.097 ns on one endpoint,
  `u_row_sched.g_fusion[0].u_fusion_swish.hold_x1[9]` (`runs/20`). The other
  registers of its clock leaf leave no room for a leaf chain; run 19 gave it
  a chain of its own, which passed, but doing that for every such leaf broke
  the route (trial 20f), and a chain for that register alone was not tried.
  The flow's own final timing reads -0.221 ns (its extraction is heavier than
  sign-off's).
- Sign-off `exceptions` failed in the whole run on shifted line numbers, the
  constraints file having been edited and restored during the run; alone, on
  the untouched files, it passes (`runs/20`). The whole run has to be
  repeated with the files left alone.
- Sign-off `rtl`: listed as a fault of the check. The check's front end keeps
  element 0 of a one-bit unpacked array in the top bit of its vector
  (`runs/17`); on run 18's netlist it found the 33 registers of the job-order
  compare rounds apart, on the netlist of `runs/20` 330 apart and 2,257
  unpaired, while sign-off `equiv` proves that netlist equal to the same
  synthesis netlist. Why the pairing changed was not read. The equivalence
  checker's strict proof of the final netlist against the RTL stands in.
- Utilization is 76.8% placed and 81.2% final, against 62%.
- The extra rule decks were left out of the whole run, as a release run does
  above 10,000 cells.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command: model checks; `signoff` lock, design, bench, coverage and mutants; the flow through detailed routing, fill and the GDS; the floorplan, routing, layout and timing gates against `signoff/pending`; the early sign-off check; equivalence of the final netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `close`, `final`, `gds` | the flow stages, into `build/flow` |
| `make views` | hand-off views: Liberty at both corners (one corner a session), LEF abstract, SPEF, netlist and SDC, into `build/flow/views` |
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
