Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was worked as a
concrete case. A second reading of the plan later added R-1 to R-3. The table
gives the case, its severity, the fix and the test or run that covers it.
Bench runs are those of ``tb/bifpn_neck_tb.sv`` (``+test=NAME``); the cycle
model is ``model/cycle_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - A 16-pixel segment needs 1,024 partial-sum accesses on 2 x 512 port-cycles when the finished sums are drained to a two-channel requantizer, so 96 words must be buffered or the array stalls 96 cycles a segment.
     - The last input group sends its sums straight to an eight-lane ``requant`` and writes nothing back, which leaves 768 accesses.
     - Cycle model port count; assertion in ``psum_buf`` against a second use of a port in one cycle; ``layer_cycles`` in ``workload``.
   * - DR-2
     - high
     - With whole-row release and one P4 pool accumulator, P4_out row 11 waits about 1,150 cycles for P3_out row 25, and the pipeline idles about 640 cycles a P4 row.
     - Row jobs start as soon as the rows they read exist, in a fixed key order, and accumulator slot counts come from the cycle model.
     - Cycle model layer count before the scheduler RTL; ``layer_cycles`` at most 230,000 in ``workload``.
   * - DR-3
     - high
     - Packing P6 or P7 rows into one segment puts a row into the slot that only its own reader frees, so the layer never ends. A DMA that runs ahead overwrites P6 rows before P6_out reads them.
     - P6 and P7 rows are never packed. A job starts only when its slots are free. One fixed row order is followed by the DMA and by ``row_sched``, and ``fin_`` tags are checked.
     - Assertion in ``row_sched`` that no live slot is overwritten; ``tag_error`` reads ``STATUS.ERR_TAG`` back after a beat with a wrong tag.
   * - DR-4
     - medium
     - P5_out in one macro needs 5 accesses in 4 cycles, and 7 while P4_out results pool into the same macro.
     - Windows, top-down stores and accumulators are placed so that no macro sees two accesses in one cycle, the array's result writes included.
     - Cycle model per-macro access count; assertion in ``row_sched`` against two requests to one single-port macro in a cycle.
   * - DR-5
     - high
     - Two swish look-ups a cycle plus biases and depthwise weights need 2.6 to 3.1 accesses a cycle of two parameter SRAMs.
     - Swish is computed in logic (piecewise-linear sigmoid). Depthwise weights are read once per segment and group, and the bias of the output group is held in a register.
     - Unit bench of ``fusion_swish`` over all 256 inputs at each ``fs`` (``tests/unit/datapath``); every output beat of the bench runs, bit exact; ``layer_cycles``.
   * - DR-6
     - high
     - The 1024x64 read misses setup by about 80 ps at slow, and a 0.5 ns early tap does not cover the data hold of about 1.05 ns. The Liberty has no arcs from ``A_BIST_CLK``.
     - Every macro clock pin is on one ungated branch about 1.2 ns ahead of the register clock at slow. ``mbist`` reads are timed by the ``A_CLK`` arcs of the same net, and no macro sits on a port path.
     - Setup and hold of every macro pin in ``func`` and ``mbist`` at slow and fast, placed and routed.
   * - DR-7
     - high
     - Weights or scales written during the last 1,100 cycles of a layer change P7_out.
     - ``wgt_tready`` stays low and SCALE and CTRL writes are refused from START until the last ``fout_`` beat is accepted.
     - ``workload``: a weight block and SCALE and START writes during the tail; ``stalls``: the same during holds of ``fout_``; ``weight_tail``, a longer run outside the sign-off set, holds ``fout_`` at five points of the tail.
   * - DR-8
     - medium
     - A reset of one domain alone leaves the register copies disagreeing, replays a stale write, or acknowledges a request during a core reset.
     - One copy of the configuration, in ``clk_core``. A four-phase handshake that both sides leave on either reset, a flag in ``clk_reg`` set by ``rst_core_n``, and ``STATUS.CFG_LOST``.
     - ``reset_core`` and ``reset_reg``: each reset alone in each phase of a transfer, and a request in the first cycle after each reset ends.
   * - DR-9
     - medium
     - A core reset at beat 200 of a weight block turns beat 201 into a header.
     - A header beat is marked by ``wgt_tuser``, and after a reset the port drops beats until a header.
     - ``reset_core``: core resets at the header, at beat 200 and at the last beat of a block, with the memories checked through a layer.
   * - DR-10
     - medium
     - In scan capture the ``clk_reg`` registers run on ``clk_core`` through the mux, and a handshake path misses hold by about 0.5 ns in a mode that nothing times.
     - A ``capture`` mode in the constraints and in sign-off, with the mux branch balanced against the core tree.
     - ``capture`` setup and hold at slow and fast in sign-off; the scan shift simulation.
   * - DR-11
     - medium
     - The array does not fit a 550 um east column.
     - The array takes a central band between the weight group and the line-buffer group, sized from the first synthesis.
     - Placed congestion map and timing; the floorplan check.
   * - R-1
     - high
     - After a core reset the DMA still holds a beat of the old layer, which either hangs the next layer on a tag error or shifts its data.
     - After START, ``fin_rx`` drops beats until one marked as the first of a layer (``fin_tuser[9]``).
     - ``reset_core``: a beat held across the reset is dropped and the next layer is checked.
   * - R-2
     - high
     - A core reset inside a weight block leaves one memory with mixed weights, and the next layer starts without an error.
     - ``WGT_VALID`` per memory, set only by a complete block and cleared by reset. START is refused while any bit is clear.
     - ``reset_core`` and ``regs``: START is refused with ``ERR_START`` until every memory is reloaded.
   * - R-3
     - medium
     - ``rst_reg_n`` alone while a SCALE write crosses changes the held address and data at a core edge, so part of a register may take the new value.
     - The held address, data and write flag have no reset and stay stable. The core side clears its handshake state on a synchronized copy of the reset.
     - ``reset_reg``: a SCALE register holds the whole old or the whole new value after a reset in each phase of a write.

Results
-------

The results below are from the sign-off runs on the frozen RTL (commit
``855638f``) and on the routed layout of commit ``0f19db3``, built by CI on a
clean clone and judged by one whole sign-off run (``runs/12-first-signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - id
     - result
     - evidence
   * - DR-1
     - met
     - The cycle model passes its port count (228,973 cycles); every bench run passes with the ``psum_buf`` assertion in; ``layer_cycles`` is 229,213.
   * - DR-2
     - met
     - ``layer_cycles`` 229,213 in ``workload``, under the limit of 230,000.
   * - DR-3
     - met
     - ``tag_error`` passes; the assertion against an overwritten live slot never fires in any run.
   * - DR-4
     - met
     - The cycle model's per-macro access count passes; the assertion against two requests to one macro in a cycle never fires.
   * - DR-5
     - met
     - The ``fusion_swish`` unit bench passes over all 256 inputs at each ``fs``; every output beat of the bench runs matches the model.
   * - DR-6
     - met
     - Whole sign-off of the routed layout (runs/16): every SRAM pin meets setup and hold in ``func`` and ``mbist`` at slow, typical and fast, with at least 0.222 ns at each pin. The read paths of the 1024x64 macros are the closest at slow. Two SRAM outputs carried more than their 64 fF load limit there; the ECO round of runs/17 buffers them at their pins, and the whole sign-off of runs/17 finds none over the limit. On the layout of runs/18, whose ECO round gives late registers their clocks later, ``make macro-pin-timing`` on the whole sign-off's parasitics finds the read path of ``g_lb_big_sram[0]`` (``A_DOUT[56]``) 0.180 ns short at slow, the sign-off's worst setup path; hold at the SRAM inputs keeps +0.024 ns at fast. The closing ECO of runs/19 clocks the two large line-buffer SRAMs and two weight SRAMs from the net above their clock leaf, 0.10 to 0.12 ns earlier, where their inputs had 0.84 ns of setup slack or more: that read path is then 0.042 ns short at slow, and hold at the SRAM inputs keeps +0.097 ns at fast (``make macro-pin-timing`` on the parasitics of sign-off ``slack``; the whole sign-off was not run on that layout). The closing ECO of runs/20 clocks the leaves of the late read registers later: on its layout, whose whole sign-off ran, ``make macro-pin-timing`` on that run's parasitics passes every item (setup at the SRAM outputs +0.071 ns at slow, hold at the SRAM inputs +0.090 ns at fast). The second pass of the closing ECO of runs/21 clocks the two large line-buffer SRAMs a further 0.29 ns earlier, where their inputs keep 1.15 and 1.87 ns of setup slack; on that layout, whose whole sign-off ran, ``make macro-pin-timing`` on that run's parasitics passes every item (setup at the SRAM outputs +0.105 ns at slow, hold at the SRAM inputs +0.074 ns at fast, setup at the inputs +0.544 ns), and sign-off ``slack`` passes. Closed for the SRAM pins.
   * - DR-7
     - met
     - ``workload`` and ``stalls`` pass; ``weight_tail`` passed in the area-cut runs outside the sign-off set.
   * - DR-8
     - met
     - ``reset_core``, ``reset_reg`` and ``reset_both`` pass.
   * - DR-9
     - met
     - ``reset_core`` passes, with the memories checked through a layer.
   * - DR-10
     - met
     - Sign-off times ``capture`` at all three corners (runs/16). Setup and hold are met in ``capture`` and ``shift`` everywhere, the closest being hold at fast (+0.0001 ns), and the handshake paths are not among the misses. The scan shift simulation of the final netlist passes on all eight chains.
   * - DR-11
     - open
     - The array band holds ``pw_array`` with the east strip. The route closes with no router fault, antenna or LVS fault, and the floorplan and layout checks pass except utilization (76.8% placed, 81.1% final, runs/13 and runs/15).
   * - R-1, R-2, R-3
     - met
     - ``reset_core``, ``regs`` and ``reset_reg`` pass. The bench also passes on the synthesized and the final netlists from random starts (sign-off ``gatesim``), the memory test included.

The March test of all 24 macros at once draws about twice the functional peak
macro current. The IR-drop limit is set at the functional peak, and the
``mbist`` drop is given as an estimate from a run of its own.
