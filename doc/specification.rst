Specification of bifpn_neck
===========================

The block computes one BiFPN layer of 64 channels in INT8 over the pyramid
levels P3 (64 x 64) to P7 (4 x 4) of a 512 x 512 frame. Its eight nodes are
evaluated row by row in one interleaved pass, so the intermediate nodes never
leave the block. Ports, registers, tags and memory layouts are in
``interface.rst``; this page gives the function bit by bit, the schedule, the
memories, the pipeline, clocking and test.

Function
--------

Nodes and inputs
~~~~~~~~~~~~~~~~

======  ==========  ==============================================  ======
index   node        inputs x0, x1, x2                               pixels
======  ==========  ==============================================  ======
0       P6_td       P6_in, up(P7_in)                                64
1       P5_td       P5_in, up(P6_td)                                256
2       P4_td       P4_in, up(P5_td)                                1,024
3       P3_out      P3_in, up(P4_td)                                4,096
4       P4_out      P4_in, P4_td, pool(P3_out)                      1,024
5       P5_out      P5_in, P5_td, pool(P4_out)                      256
6       P6_out      P6_in, P6_td, pool(P5_out)                      64
7       P7_out      P7_in, pool(P6_out)                             16
======  ==========  ==============================================  ======

``up(X)[r][c] = X[r/2][c/2]`` (nearest, integer division) and
``pool(X)[r][c]`` is the maximum of ``X[2r+a][2c+b]`` over ``a, b`` in {0, 1}.
Each node computes, for each pixel and channel, in this order:

1. Fusion. ``t = w0*x0 + w1*x1 (+ w2*x2)`` with the node's unsigned 8-bit
   weights (the host normalizes them, 128 stands for 1.0), and
   ``y = sat8((t + 64) >>> 7)``.
2. Swish. ``s = clamp(y * 2^(6-fs) + 128, 0, 256)`` with the node's swish
   shift ``fs`` (0 to 6), then ``z = (y*s + 128) >>> 8``. This is
   ``y * sigmoid(y / 2^fs)`` with the piecewise-linear sigmoid
   ``clamp(u/4 + 1/2, 0, 1)``; ``z`` always lies in -64 to 127.
3. Depthwise 3 x 3. ``a = sum over dy, dx in {-1, 0, 1} of k[c][3(dy+1)+(dx+1)] * z[r+dy][x+dx]``,
   with ``z`` zero outside the image (zero padding), and
   ``d = sat8((a + rnd(ds)) >>> ds)`` with the node's depthwise shift ``ds``
   (0 to 15).
4. Pointwise 1 x 1. ``p[o] = sum over i of W[o][i] * d[i]``, 64 by 64, in 24-bit
   partial sums (the largest magnitude is 2^20, so nothing wraps).
5. Requantization. ``v = (p[o] + bias[o]) * scale`` (bias signed 16-bit,
   scale unsigned 16-bit, from ``SCALE[n]``), then
   ``q = sat8((v + rnd(sh)) >>> sh)`` with the node's shift ``sh`` (0 to 31).

Here ``sat8`` saturates to -128..127, ``>>>`` is an arithmetic shift (rounding
toward minus infinity), and ``rnd(n)`` is ``2^(n-1)`` for ``n`` > 0 and 0 for
``n`` = 0. ``q`` is the node's output. ``model/bifpn_ref.py`` is the reference
model of all of this.

Throughput
~~~~~~~~~~

The block retires one 64-channel pixel of one node every 32 cycles. A layer
has 6,800 node-pixels, or 217,600 cycles; rows of P6 and P7 are shorter than a
16-pixel segment and still take a whole array pass, which adds 5,632 cycles.
The limit is 230,000 cycles a layer (1.77 ms), which leaves about 6,800 cycles
for pipeline fill and node switches. Four streams at 30 frames/s and three
layers a frame need 360 layers/s, 64% of the block's time.

Schedule
--------

Row jobs
~~~~~~~~

The front end works in row jobs. Row job ``j`` of node ``n`` (``j`` = 0 to
``H``, where ``H`` is the node's height) fuses row ``j`` of the node (when
``j < H``) and computes the depthwise and pointwise output of row ``j-1``
(when ``j`` >= 1). Job 0 only fuses and job ``H`` only outputs, with a zero row
below. Each job of nodes 0 to 6 with ``j < H`` takes one input row, row ``j``
of the node's level, from ``fin_``; jobs of P7_out read P7_in from its store.

The row jobs of all nodes follow one fixed order. Each job has the key
``key(n, j) = j * 2^(level-1) + offset[n]``, where ``level`` is 3 to 7 (so a
P3 row counts 4, a P4 row 8 and so on, in units of one P3 segment). Jobs
run in increasing key; equal keys go in increasing node index. The four P7_in
rows come before all jobs. The offsets are fixed constants of the design,
chosen with the cycle model so that a job seldom waits for the rows it reads:

========  ========
node      offset
========  ========
P6_td     -65
P5_td     -30
P4_td     -11
P3_out    0
P4_out    12
P5_out    29
P6_out    70
P7_out    140
========  ========

``model/schedule.py`` generates the order and the input row order from these
constants; ``row_sched`` computes the same order in hardware by comparing the
keys of each node's next job. A job waits until every row that it reads has
been written by the array and its window slot is free.

Column steps
~~~~~~~~~~~~

Within a row job the front end walks column steps ``c`` = 0 to ``W`` of each
channel group. A step fuses column ``c`` of row ``j`` and outputs depthwise
pixel ``c-1`` of row ``j-1``, so fusion runs one column ahead of the
depthwise window. Steps are grouped in segments: segment ``k`` holds steps
``16k+1`` to ``16k+16`` (segment 0 also step 0), and produces the output
pixels ``16k`` to ``16k+15`` (or up to ``W-1``). Within a segment the order is
channel group ``g`` = 0 to 7, then step, then channel pair (4 cycles a step,
2 channels a cycle). Input beats on ``fin_`` follow the same order.

Memories
--------

====================  ==================================  =====  ===============================================
instance              macro                               count  content
====================  ==================================  =====  ===============================================
``u_pw_sram``         RM_IHPSG13_1P_512x64_c2_bm_bist     8      pointwise weights, one node each
``u_param_sram``      RM_IHPSG13_1P_512x64_c2_bm_bist     2      depthwise weights, biases, fusion parameters
line buffers          RM_IHPSG13_1P_512x64_c2_bm_bist     6      fused windows, top-down rows, accumulators
line buffers          RM_IHPSG13_1P_1024x64_c2_bm_bist    2      fused windows, top-down rows, accumulators
partial sums          RM_IHPSG13_2P_256x32_c2_bm_bist     6      32 bits each of one 192-bit partial-sum word
====================  ==================================  =====  ===============================================

Line buffers
~~~~~~~~~~~~

Every node has a fused window of two row slots. Row job ``j`` reads fused rows
``j-2`` (slot ``j mod 2``) and ``j-1`` (slot ``(j-1) mod 2``) at column ``c``
and writes fused row ``j`` over row ``j-2`` at column ``c-2``, once that
column is no longer read. The depthwise unit keeps the last three columns of
all three rows in registers. At the end of each (segment, group) the two
newest fused columns, which are not yet written back, are saved in a seam
store and read back at the start of the next segment of the same group.

The other stores hold the top-down outputs that later jobs read (P7_in, the
P6_td, P5_td and P4_td rows, each kept until the bottom-up node of its level
has read it) and the pool accumulators of P4 to P7 (the max-pool of the finer
bottom-up node's output, accumulated in place by the resampler). Slot counts
and the placement of each store in the eight macros are given in the table
``Line-buffer map`` below, and the cycle model checks them: no store
overflows, no live slot is overwritten, and no macro port is used twice in a
cycle.

Line-buffer map
~~~~~~~~~~~~~~~

The map is given in ``front_end.rst`` (section Line-buffer map). It holds the
P4_td rows in 2 slots, the P5_td rows in 3, the P6_td rows in 4, two P4 pool
rows and one pool row each of P5, P6 and P7, which ``model/cycle_model.py``
shows to be enough for the key order above.

Pipeline
--------

Front end
~~~~~~~~~

``row_sched`` issues row jobs, generates the line-buffer addresses, fetches the
fusion inputs through ``resampler`` (``x0`` from ``fin_rx``, ``x1`` and ``x2``
from the stores), and runs the window reads, write-backs and seam. Two
``fusion_swish`` units take steps in turn, each turning three input words into
one fused word (8 channels), so the fusion side can run ahead of the
depthwise side by up to eight fused words. This lead absorbs the fusion-only
jobs (row 0 of each node) and the extra fused column of segment 0, which
would otherwise stop the array. ``dw_conv`` takes the three column words of
rows ``j-2``, ``j-1`` and ``j`` and emits output pixel ``c-1`` two channels a
cycle. The depthwise weights of a channel group (9 words) are read once per
segment and group into a register. ``doc/front_end.rst`` has the details and
the cycle model's figures.

Pointwise array and partial sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pw_array`` collects the depthwise output into a double-buffered input block
of 16 pixels by 16 channels (one input group ``ig``). For each ``ig`` and each
of 8 output groups ``og`` it holds one 16 x 8 weight tile for 16 cycles and
takes one pixel a cycle; 16-input adder trees give 8 partial sums of 24 bits
a cycle. The next tile (16 words) loads from the node's weight SRAM during
those 16 cycles. A segment therefore takes 512 cycles, whatever its width.

``psum_buf`` holds the partial sums in six two-port macros that form one
192-bit word (8 x 24 bits), in two halves of 128 words (``og*16 + pixel``)
used by alternate segments. Input group 0 writes, groups 1 and 2 read on port
A and write on port B, and group 3 only reads and sends the sums straight to
``requant``, which works on eight lanes at once. The read, add and write-back
takes at most 4 cycles, with a bypass for a word written in the last 4 cycles.

``requant`` adds the bias, multiplies by the node's scale, rounds, shifts and
saturates, and emits one 64-bit word (8 channels of one pixel) a cycle during
each last input group. Each word goes to ``fout_tx`` (nodes 3 to 7), to a
top-down store (nodes 0 to 2) and to the pool accumulator of the next coarser
level (nodes 3 to 6). The array issues an output tile only when ``fout_tx``
has room for all of it, so back-pressure stops the array between tiles.

Clocks, resets and modes
------------------------

(see ``interface.rst`` for the reset rules; the clock tree, the macro clock
branch and the modes are derived in ``doc/clocking.rst``)

Test
----

Every register is a scan flop in one of eight chains stitched in placement
order. ``mbist_ctrl`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0) on all 24 macros at once through their BIST ports, with
the data background 0 and all-ones, and compares every read.

RTL freeze
----------

The RTL is frozen at commit ``855638f``. Its synthesis gives 120,778 cells,
18,577 flip-flops and 1.886 mm2 of standard cells, and the layer takes 229,213
cycles. From this commit on, a change to ``rtl/`` needs a reason from a
sign-off or flow report, a design review finding or a failing test, and the
commit that makes it names that reason. The outline that follows from the
frozen RTL is derived in ``doc/floorplan.rst``: 3,016 x 2,320 um, the 7 mm2
limit, since the cells at 62% utilization would need 7.67 mm2.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``fout_tx`` keeps each FIFO entry and tile tag in a register of its own
       generate block instead of an array, and its read position as a one-hot
       ring, so the output multiplexer is an AND-OR of registered selects.
       Synthesis gives 120,733 cells, 18,600 flip-flops and 1.885 mm2, and the
       layer still takes 229,213 cycles.
     - The sign-off check of the final netlist against the RTL could not read
       the RTL (``$mem_v2`` cells of the two arrays, written by 28 and 4 gated
       clocks, which no memory mapping takes), and the slowest path at slow
       was the read pointer's decode into that multiplexer, -1.675 ns to
       ``fout_tdata`` (whole sign-off, runs/12).
   * - ``fin_rx`` counts the beats that the layer still needs and keeps
       ``fin_tready`` low once the beats it holds cover them, until the next
       START.
     - The workload run with the next layer's beats queued right behind the
       last input row failed: the block took five of them, the first beat of
       the next layer among them, and that layer never gave a result after
       its START.
   * - ``reg_bank`` samples ``rst_core_n`` through a synchronizer instead of a
       flag that the reset set at once, drops ``xfer_req`` while the core is
       in reset and marks a request from before the reset end as stale;
       ``ctrl_regs`` does not let a stale write clear ``CFG_LOST``. With both
       changes synthesis gives 120,854 cells, 18,620 flip-flops and
       1.890 mm2, and the layer still takes 229,212 cycles.
     - A STATUS write held across a core reset cleared the ``CFG_LOST`` that
       the reset set (reset_core run, core reset at each ``clk_core`` cycle of
       the write), and the crossings check listed ``rst_core_n`` reaching
       ``u_reg_bank.core_hold`` and through it ``reg_ack``, the held fields
       and ``reg_rdata``, which could load part of a transfer.
   * - ECO (``eco/register_port_ack.patch``, not in ``rtl/``): ``reg_bank``
       takes the acknowledge straight from its synchronizer, without the two
       delay registers behind it. The frozen layout is changed by
       ``eco/eco.tcl`` and signed off with ``signoff/bifpn_neck_eco.toml``;
       synthesis of the patched RTL gives 120,960 cells and 18,618 flip-flops.
     - The unit bench of the register port, checking the transfer time that
       this document gave before the delay registers came in (``reg_ack``
       five to seven ``clk_reg`` edges after ``reg_req``, the four-phase
       cycle in 220 to 260 ns), failed on every transfer: ``reg_ack`` rose at
       the seventh or eighth edge and cycles took 300 or 320 ns.
