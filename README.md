# bifpn_neck

`bifpn_neck` is the layer-fused BiFPN neck engine of a smart-camera detection
ASIC, in IHP SG13G2 at 130 MHz. It computes one BiFPN layer of 64 channels in
INT8 over the pyramid levels P3 (64 x 64) to P7 (4 x 4) of a 512 x 512 frame:
eight nodes of weighted fusion, swish, 3 x 3 depthwise and 1 x 1 pointwise
convolution with requantization, evaluated row by row in one interleaved pass.
Features stream in and out on 64-bit AXI4-Stream ports, weights load over a
third, and a request/acknowledge register port on its own clock controls the
block. The design holds 24 SRAM macros and about 140,000 cells.

![placed layout](doc/layout.png)

The picture is the placed design of commit `08d6573` (`runs/07`): the 24 SRAMs
in three columns with the weights in the north, the partial sums around the
central band and the line buffers in the south, the logic rows in between and
in the east strip, and the keep-out in the north-east corner.

**Status: not signed off.** The RTL, the testbench and the flow up to
placement run at full size, and placed timing is met with ideal clocks. The
block misses its utilization target, and routing, the whole sign-off run and
the hand-off views are still to come.

## Targets

Figures from the commit and run named in each row.

| target | limit | measured | source |
|---|---|---|---|
| layer time | at most 230,000 cycles | 229,219 cycles | `signoff --only bench`, run `workload`, commit `f510903` |
| placed setup, slow, `func` and `mbist` (ideal clocks) | WNS at least -0.38 ns, 0 at sign-off | +0.276 ns, TNS 0 | `runs/07`, commit `08d6573` |
| placed hold, fast | at least 0 | +0.049 ns | `runs/07` |
| die area | within 7 mm2, 1.3:1 | 6.997 mm2, 3,016 x 2,320 um (provisional) | `runs/07` |
| utilization | 62% | 88.2% (cells 2.65 mm2 after scan) | `runs/07` |
| keep-out 250 x 250 um, north-east | no cells, no Metal1 to Metal5 | met | floorplan check, `runs/07` |
| pin sides | west `fin_` and `wgt_`, east `fout_`, south others | met | floorplan check, `runs/07` |
| scan | 8 chains within 1% | 2,721 to 2,722 flops (spread 1) | floorplan check, `runs/07` |
| equivalence of the placed netlist with the RTL | proved | proved (scan held off) | `make ci` on a clean clone, `runs/08`, commit `6e2fb7e` |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 15 of 20 | `signoff --only mutants`, commit `f510903` |
| memory BIST, RTL | passes | passes, 20,488 cycles | bench `mbist`, commit `f510903` |
| memory BIST, final netlist | passes | not run | |
| IR drop, current density, antennas, fill, decap, spare cells, DRC, LVS | see `signoff/bifpn_neck.limits.toml` | not run (no routed layout yet) | |

The cycle model (`model/cycle_model.py`) gives 228,979 cycles a layer for the
same schedule.

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`,
  `doc/microarchitecture.rst`) and the design review table
  (`doc/design_review.rst`).
- Bit-exact reference model, schedule and test cases (`model/`,
  `tests/cases/`), and the cycle model of the schedule and the line buffers.
- Full RTL of every unit at full size, with `PW_OUT` = 8, and the self-checking
  testbench (`tb/`), whose nine runs pass (`FIGURE layer_cycles 229219`).
- Four-state reset check of the control outputs (`tools/xcheck.sh`).
- Constraints by mode (`func`, `shift`, `capture`, `mbist`), synthesis,
  floorplan, power grid, scan insertion and stitching, and placement, driven by
  `make`, with placed setup and hold met at the slow and fast corners in
  `func` and `mbist` (ideal clocks).
- Equivalence of the placed netlist with the RTL, and the early sign-off check
  of the constraints, both in CI.

Open (each with its figure in `signoff/pending`):

- The cells do not fit the 62% utilization target inside 7 mm2 (87.9%). The
  flip-flops of `pw_array`, `row_sched` and `fout_tx` are the largest share
  (`runs/01`).
- Nine mutants survive (`tb/README.rst`), within the bars.
- A first clock tree exists (`runs/03`, `runs/04`) but is not yet in CI.
- Routing, antenna repair, fill, decap and spare cells, GDS, the hand-off views
  and a whole sign-off run (the next issue).
- Coverage is not yet in CI, and the RTL is not frozen.

## Using the repository

| command | does |
|---|---|
| `make ci` | the test command: model checks, `signoff` function checks with mutants, synthesis and placement, the floorplan and timing gates against `signoff/pending`, the early sign-off check and equivalence |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages, into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `make -C tests/unit/<unit>` | unit benches (`datapath`, `io`, `pw_array`, `row_sched`, `wrappers`) |

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, which also says which tool runs each
step. The IHP SG13G2 PDK is read from `$PDK_ROOT` and the flow platform from
`$FLOW_HOME`. `build/` is created by the flow.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and four-state check |
| `model/` | reference model, schedule and cycle model |
| `tests/cases/` | test cases written by the model, with their generator |
| `tests/unit/` | unit benches |
| `flow/` | constraints and layout scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | floorplan check, CI gate, layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, floorplan, clocking and unit pages |
