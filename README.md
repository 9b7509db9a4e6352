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

The picture shows the final layout of `runs/19`: the route of commit
`e220e6e`, the ECO round of `eb2457d` and the closing ECO of `e7f9cec`,
Metal1 to Metal3. The 24 SRAMs stand in three columns with channels between
them, the pointwise weights in the north, the partial sums around the central
array band, the line buffers in the south, the logic in the channels and the
east strip, and the keep-out in the north-east corner.

**Status: not signed off.** Two layouts carry figures here:

- The layout of `runs/19` (closing ECO of commit `e7f9cec`), the one that
  the committed flow builds. Sign-off's `slack`, `electrical` and `clocks`
  checks were run on it: setup at the slow corner misses by 0.107 ns on 8
  endpoints (TNS -0.234 ns), worst on a weight-port input and the read paths
  of the line-buffer SRAMs; hold (+0.059 ns), recovery and removal are met;
  electrical passes; `clocks` fails on the slew of 5 register clock pins
  (163.81 ps against 150 ps at typical), port skew met. The whole sign-off
  was not run on it.
- The layout of `runs/18` (ECO round of `eb2457d`), on which the whole
  sign-off ran: `SIGNOFF OPEN`, 27 checks passed, `slack` (-0.133 ns) and
  `rtl` open; no DRC (density included), LVS, antenna, routing, electrical or
  clock fault. The closing ECO of `runs/19` changes 215 cells and 141 nets of
  that layout.

The sign-off's check of the final netlist against the RTL finds 33 registers
of the job-order compare rounds different, which is listed as a fault of that
check (`runs/17` to `runs/19`); the own equivalence proof of the final
netlist passes. Utilization misses its target. Every miss is listed with its
figure in `signoff/pending`. The RTL was frozen at `855638f`; one later
change to `fout_tx` has its reason in `doc/specification.rst`.

## Targets

Figures from the commit and run named in each row. "Run 19" is the layout
that the committed flow builds (route of `e220e6e`, ECO round of `eb2457d`,
closing ECO of `e7f9cec`, metal fill and Activ fill), checked with sign-off's
`slack`, `electrical` and `clocks`. "Whole sign-off" is the run of `runs/18`
on the layout before the closing ECO (the route of `e220e6e` and the ECO
round of `eb2457d`), which the clean-clone CI run of `eb2457d` rebuilt byte
for byte; its figures stand for that layout.

| target | limit | measured | source |
|---|---|---|---|
| layer time | at most 230,000 cycles | 229,213 cycles | bench `workload`, whole sign-off `runs/18` |
| setup, every mode, slow corner | met | missed in `func` and `mbist`: -0.107 ns, 8 endpoints, TNS -0.234 ns (weight-port input `wgt_tdata[1]`, line-buffer SRAM reads, one adder tree); recovery met; `shift` and `capture` met | sign-off `slack`, run 19 (was -0.133 ns, 24 endpoints, in the whole sign-off of `runs/18`) |
| hold and removal, every mode and corner | met | met (hold +0.059 ns at worst) | sign-off `slack`, run 19 |
| SRAM pins (setup and hold) | met | setup at the SRAM outputs -0.042 ns at slow (`g_lb_big_sram[0]` `A_DOUT[56]`, the same path as the setup miss; -0.180 ns in `runs/18`); hold at the SRAM inputs +0.097 ns at fast, setup at the inputs +0.629 ns | `make macro-pin-timing` on the parasitics of sign-off `slack`, run 19 |
| port skew | 0.5 ns from the mean | met at every corner | sign-off `clocks`, run 19 |
| slew, capacitance, port buffers | met | slew, capacitance and port buffers met (sign-off `electrical`, run 19); clock-pin slew 163.81 ps at typical against 150 ps on 5 register clock pins (sign-off `clocks`, run 19; met in `runs/18`) | sign-off `electrical` and `clocks`, run 19 |
| static IR drop | 1.6% at the measured peak | passed at 213 mW | whole sign-off, `runs/18` |
| antennas | none | none | whole sign-off, `runs/18`; router's check on run 19: 0 nets |
| DRC, LVS | clean | clean: main deck and every density rule, LVS; the extra rule decks not run | whole sign-off, `runs/18`; not run on run 19 |
| router | no violation | 0 violations, 0 antenna nets, after the ECO round and the closing ECO | `reports/5_eco.checks`, `reports/5_close.checks`, run 19 |
| decap | at least 4% of cell area | 6.00% | `make check-layout`, run 19 |
| spare cells | 1% of instances, one group within 250 um | 1.02%, 123 groups, worst 211 um, inputs tied | `make check-layout`, run 19 |
| die area | within 7 mm2, 1.3:1, fixed at RTL freeze | 6.997 mm2, 3,016 x 2,320 um (the limit; 62% would need 7.67 mm2) | `doc/floorplan.rst` |
| utilization | 62% | 76.8% placed, 81.2% final | CI, commit `4be9826`; `make check-layout`, run 19 |
| keep-out, pin sides, macro orientation, routing layers | as specified | met | `make check-floorplan`, `make check-layout` |
| scan | 8 chains within 1% | 2,325 flops each; shift simulation passed on the final netlist | `make check-floorplan`, `runs/16`; `make scan-sim` on the final layout, `runs/18` |
| memory BIST on the final netlist | passes | passes | sign-off `gatesim`, `runs/18` |
| coverage | 90% of lines and branches | passed | sign-off `coverage`, `runs/18` |
| mutants | 26 of 30, and 14 of 20 in control | passed | sign-off `mutants`, `runs/18` |
| equivalence, final netlist and RTL | proved | sign-off `equiv` (final against synthesis) passes; the own proof of the final netlist against the RTL passes (CI, `eb2457d`); sign-off `rtl` (version 1.6d) finds 33 registers of the job-order compare rounds different, listed as a fault of that check, and again when run anew in run 19 | `runs/18`, `runs/19`, CI |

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
  timed as sign-off times, metal fill, the
  merged GDS and its Activ fill, driven by `make` and run by CI on a clean clone
  (commit `eb2457d` passed, beside a sign-off run; a clean-clone run of
  `a57a5a5` rebuilt `5_route.def`, `5_eco.def` and `5_close.def` of `runs/19`
  byte for byte, and was stopped before its end), with gates against `signoff/pending`; hand-off views
  (`make views`) and `make signoff`.
- A closed route: no router fault and no antenna after the ECO round and the
  closing ECO (run 19); LVS clean and DRC clean with every density rule met
  on the layout of the whole sign-off (`runs/18`).
- Own checks of scan chains, shift simulation, decap, spare cells, keep-out,
  utilization, grid current density and SRAM pin timing, each seen to fail on a
  bad input; the own equivalence proof of the final netlist.
- The whole sign-off in every mode at the slow, typical and fast corners, run
  to its verdict (`runs/18-useful-skew-reset-taps.rst`).
- SRAM output loads, port buffers and port skew, mended by the ECO round
  (`runs/17`).
- Recovery on the core reset, mended by the ECO round's reset taps
  (`runs/18`); clock-pin slew was met there too, and is open again after the
  closing ECO (below).
- The flow times its last stage as sign-off times: the platform's cell views,
  the LEF's via resistance and sign-off's wire corners (`runs/19`). Before,
  the flow read the SRAM read paths 0.17 ns better than sign-off.

Open (each with its figure in `signoff/pending`):

- Setup at slow: -0.107 ns on 8 endpoints (from -0.133 ns in `runs/18`). The
  closing ECO clocks four SRAMs 0.10 to 0.12 ns earlier and late registers
  later. What remains is the weight-port input `wgt_tdata[1]` to
  `u_wgt_load.beat_data[1]` (-0.107 ns), whose register keeps its clock for
  the port budgets, the read paths of the two large line-buffer SRAMs
  (-0.042 ns at worst) and one adder tree (-0.008 ns) (`runs/19`). The own
  SRAM pin check fails on the same SRAM path (-0.042 ns).
- Clock-pin slew on the layout of `runs/19`: 5 register clock pins at
  163.81 ps against 150 ps at typical, after the closing ECO's skew chains,
  which run no clock-edge step after them (`runs/19`).
- The whole sign-off has not been run on the layout of `runs/19`; DRC, LVS,
  antenna, IR, equivalence, gate simulation and the other checks were last
  passed by the layout of `runs/18`.
- Sign-off `rtl`: 33 registers of the job-order compare rounds differ in next
  state. The check's front end keeps element 0 of a one-bit unpacked array in
  the top bit of its vector, and the pairing that follows is taken for a fault
  of the check; the equivalence checker's strict proof stands in. Packing the
  two arrays gave a netlist whose layout did not route (`runs/17`). Version
  1.6d of the check gives the same result (`runs/18`, run again in
  `runs/19`).
- Utilization is 76.8% placed and 81.2% final, against 62%.
- The extra rule decks were left out of the whole run, as a release run does
  above 10,000 cells.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command: model checks; `signoff` lock, design, bench, coverage and mutants; the flow through detailed routing, fill and the GDS; the floorplan, routing, layout and timing gates against `signoff/pending`; the early sign-off check; equivalence of the final netlist with the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `close`, `final`, `gds` | the flow stages, into `build/flow` |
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
