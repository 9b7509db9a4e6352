Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was worked as a
concrete case. A second reading of the plan later added R-1 to R-3. The table
gives the case, its severity, the fix and the test or run that covers it.
Bench runs are those of ``tb/bifpn_neck_tb.sv`` (``+test=NAME``); the cycle
model is ``model/cycle_model.py``.

=====  ========  ===========================================================  ============================================================  ==========================================================
id     severity  failing case                                                 fix                                                           test or run
=====  ========  ===========================================================  ============================================================  ==========================================================
DR-1   high      A 16-pixel segment needs 1,024 partial-sum accesses on       The last input group sends its sums straight to an eight-lane  Cycle model port count; SVA in ``psum_buf`` against a
                 2 x 512 port-cycles when the finished sums are drained to a   ``requant`` and writes nothing back, which leaves 768          second use of a port in one cycle; ``layer_cycles`` in
                 two-channel requantizer, so 96 words must be buffered or the  accesses.                                                      ``workload``.
                 array stalls 96 cycles a segment.
DR-2   high      With whole-row release and one P4 pool accumulator, P4_out   Row jobs issue as soon as the rows they read exist, by a       Cycle model layer count before the scheduler RTL;
                 row 11 waits about 1,150 cycles for P3_out row 25 and the    fixed key order; accumulator slot counts come from the cycle  ``layer_cycles`` at most 230,000 in ``workload``.
                 pipeline idles about 640 cycles a P4 row.                    model.
DR-3   high      Packing P6 or P7 rows into one segment puts a row into the   P6 and P7 rows are never packed; a job starts only when its   SVA in ``row_sched`` that no live slot is overwritten;
                 slot that only its own reader frees, and the layer never     slots are free; one fixed row order is followed by the DMA     ``tag_error`` reads ``STATUS.ERR_TAG`` back after a beat
                 ends; a DMA that runs ahead overwrites P6 rows before P6_out and by ``row_sched``, and ``fin_`` tags are checked.            with a wrong tag.
                 reads them.
DR-4   medium    P5_out in one macro needs 5 accesses in 4 cycles, 7 while    Each window, top-down store and accumulator is placed so no   Cycle model per-macro access count; SVA in ``row_sched``
                 P4_out results pool into the same macro.                     macro sees two accesses in one cycle, the array's result      against two requests to one single-port macro in a cycle.
                                                                              writes included.
DR-5   high      Two swish look-ups a cycle plus biases and depthwise weights  Swish is computed in logic (piecewise-linear sigmoid);         Unit bench of ``fusion_swish`` over all 256 inputs at each
                 need 2.6 to 3.1 accesses a cycle of two parameter SRAMs.      depthwise weights are read once per segment and group; the    ``fs`` against ``tests/cases/swish``; ``layer_cycles``.
                                                                              bias of the output group is held in a register.
DR-6   high      The 1024x64 read misses setup by about 80 ps at slow, and a  Every macro clock pin is on one ungated branch about 1.2 ns   Setup and hold of every macro pin in ``func`` and ``mbist``
                 0.5 ns early tap does not cover the data hold of about       ahead of the register clock at slow; ``mbist`` reads are      at slow and fast, placed and routed.
                 1.05 ns; the Liberty has no arcs from ``A_BIST_CLK``.         timed by the ``A_CLK`` arcs of the same net; no macro on a
                                                                              port path.
DR-7   high      Weights or scales written during the last 1,100 cycles of a  ``wgt_tready`` stays low and SCALE and CTRL writes are         ``weight_tail``: a weight beat and a SCALE write in several
                 layer change P7_out.                                         refused from START until the last ``fout_`` beat.             phases of the tail with ``fout_`` stalled.
DR-8   medium    A reset of one domain alone leaves the register copies       One copy of the configuration, in ``clk_core``; a four-phase  ``reset_core`` and ``reset_reg``: each reset alone in each
                 disagreeing, replays a stale write or acknowledges a request  handshake that both sides leave on either reset; a flag in     phase of a transfer, and a request in the first cycle
                 during a core reset.                                         ``clk_reg`` set by ``rst_core_n``; ``STATUS.CFG_LOST``.         after each reset ends.
DR-9   medium    A core reset at beat 200 of a weight block turns beat 201    A header beat is marked by ``wgt_tuser`` and the port drops   ``reset_core``: core resets at the header, beat 200 and the
                 into a header.                                               beats after a reset until a header.                           last beat of a block, memories checked through a layer.
DR-10  medium    In scan capture the ``clk_reg`` registers run on ``clk_core``  A ``capture`` mode in the constraints and in sign-off, with   ``capture`` setup and hold at slow and fast in sign-off;
                 through the mux and a handshake path misses hold by about     the mux branch balanced against the core tree.                 the scan shift simulation.
                 0.5 ns in a mode that nothing times.
DR-11  medium    The array does not fit a 550 um east column.                 The array takes a central band between the weight group and  Placed congestion map and timing; the floorplan check of
                                                                              the line-buffer group, sized from the first synthesis.        region utilization.
R-1    high      After a core reset the DMA still holds a beat of the old     After START, ``fin_rx`` drops beats until one marked as the   ``reset_core``: a beat held across the reset is dropped
                 layer, which either hangs the next layer on a tag error or   first of a layer (``fin_tuser[9]``).                          and the next layer is checked.
                 shifts its data by some beats.
R-2    high      A core reset inside a weight block leaves one memory with    ``WGT_VALID`` per memory, set only by a complete block and    ``reset_core`` and ``regs``: START is refused with
                 mixed weights, and the next layer starts without an error.   cleared by reset; START is refused while any bit is clear.    ``ERR_START`` until every memory is reloaded.
R-3    medium    ``rst_reg_n`` alone while a SCALE write crosses changes the  The held address, data and write flag have no reset and stay  ``reset_reg``: a SCALE register holds the whole old or the
                 held address and data at a core edge, so part of a register  stable; the core side clears its handshake state on a         whole new value after a reset in each phase of a write.
                 may take the new value.                                      synchronized copy of the reset.
=====  ========  ===========================================================  ============================================================  ==========================================================

The March test of all 24 macros at once draws about twice the functional peak
macro current. The IR-drop limit is set at the functional peak, and the
``mbist`` drop is given as an estimate from a run of its own.
