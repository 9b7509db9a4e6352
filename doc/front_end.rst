Front end
=========

The front end turns the ``fin_`` stream into depthwise output blocks for the
pointwise array. It runs the row jobs of the schedule one after another, and
it also stores the array's top-down results and pools the bottom-up ones, so
that later jobs can read them. All of it sits in ``row_sched`` with
``resampler``, two ``fusion_swish`` units, ``dw_conv`` and the eight
line-buffer macros.

Structure
---------

We split the front end into two sequencers joined by a small FIFO of fused
words.

The fusion side walks the fusion steps of each job in stream order (segment,
channel group, column). For every step it pops the ``fin_`` beat (``x0``),
reads ``x1`` and ``x2`` from the stores through ``resampler`` and starts one
of the two ``fusion_swish`` units. The units alternate, so a step can start
every 2 cycles although each unit takes a step at most every 4. The fused
word goes into the FIFO (8 words). Words of row 0 are not needed by any
depthwise push, so they are written from the FIFO head straight into window
slot 0 of their node, in a cycle that the emit side leaves free.

The emit side walks the emit steps of each job with row ``j`` >= 1, one every
4 cycles. For column ``c`` it reads rows ``j-2`` and ``j-1`` from the window,
takes the fused word of row ``j`` from the FIFO, pushes the column into
``dw_conv`` and writes the fused word of column ``c-2`` back over row ``j-2``.
``dw_conv`` returns the output pixel ``c-1`` two channels a cycle, which goes
to the array's block buffer.

The fusion side opens every job in key order, checks its conditions and hands
it to the emit side through a queue of two jobs. It is usually a few steps
ahead, and that lead covers the one extra fusion step of segment 0 (17 fused
columns for 16 outputs) and the jobs that only fuse or only output.

Why two fusion units
~~~~~~~~~~~~~~~~~~~~

With one unit the fusion side is exactly as fast as the emit side, so every
fusion-only job (row 0 of each node, 5,760 cycles in all) and every extra
step of segment 0 stops the array, and the cycle model gives 233,474 cycles
a layer. A second unit lets the fusion side run ahead and halves the
fusion-only time, which gives 228,973 (see the results below).

Row jobs
--------

The order is the key order of the specification (``KEY_OFFSET`` in
``rtl/bifpn_pkg.sv``). ``row_sched`` keeps the next job of every node and
picks the smallest key, ties by node index. A job is opened by the fusion side
only when the rows it reads exist and the store slot its results will take is
free:

==============  ==========================================  ============================================
node            reads (job ``j`` < ``H``)                   its results go to (job ``j`` >= 1, row ``j-1``)
==============  ==========================================  ============================================
P6_td           P7_in row ``j/2``                           P6_td store, slot ``(j-1) mod 4``
P5_td           P6_td row ``j/2``                           P5_td store, slot ``(j-1) mod 3``
P4_td           P5_td row ``j/2``                           P4_td store, slot ``(j-1) mod 2``
P3_out          P4_td row ``j/2``                           P4 pool, slot ``((j-1)/2) mod 2``
P4_out          P4_td row ``j``, P4 pool row ``j``          P5 pool
P5_out          P5_td row ``j``, P5 pool row ``j``          P6 pool
P6_out          P6_td row ``j``, P6 pool row ``j``          P7 pool
P7_out          P7_in row ``j``, P7 pool row ``j``          (``fout_`` only)
==============  ==========================================  ============================================

A top-down row exists once the array has written its last word. A pool row
``q`` is complete once both finer rows ``2q`` and ``2q+1`` have been pooled
into it. A top-down row is free again once the finer top-down node has
opened and fused its jobs ``2r`` and ``2r+1`` and the bottom-up node of its
level its job ``r``. A pool row ``q`` is free once its bottom-up node has
fused job ``q``. Only the first (even) finer row of a pool row needs the slot
check, because the odd row accumulates into the same slot.

Rows are counted per node (rows written by the array, jobs fused by the
fusion side), so every condition is a compare of two counters. P7_out takes
no ``fin_`` row: its ``x0`` is P7_in, read from the store like ``x1``, and its
``x1`` is the P7 pool row.

Because the fusion side opens jobs strictly in key order and the slot counts
are derived from that order, a writer always finds its slot free once its
read conditions hold. The slot condition never stops a job with the committed
offsets (the cycle model records no wait on it), and it stays to turn a
changed order with too few slots into a stall instead of a lost row.

Emit steps and the seam
-----------------------

Each emit step is a period of 4 cycles. Window slot ``j mod 2`` holds row
``j-2`` (the top row, written back) and slot ``(j-1) mod 2`` holds row ``j-1``.
The two slots of a node are in different macros, so the top and middle reads
of a column go in the same cycle.

=====  ====================================================  ==================================
cycle  window access decided                                 push into ``dw_conv``
=====  ====================================================  ==================================
p0     first step of a group, segment ``k`` > 0: read
       column ``16k-1``. Last step of a group: read the
       seam word of column ``16k'-1`` of the next group
p1     first step of a group: read column ``16k`` (``k`` >   emit of the previous step's column
       0) or column 0 (``k`` = 0). Last step of a group:
       read the seam word of column ``16k'``
p2     read column ``c`` (``c`` < ``W``), or write fused
       column ``W-1`` (``c`` = ``W``)
p3     write fused column ``c-2`` over row ``j-2``. Last     first step of a group: first halo
       two steps of a segment that is not the last: write    column, or the zero column
       fused column ``c`` to the seam
=====  ====================================================  ==================================

Here ``k'`` is the segment of the next group (``k`` for groups 0 to 6,
``k+1`` after group 7), and the seam reads are made only when ``k'`` > 0.

Every request to a line-buffer macro leaves from a register, so the macro
sees it in the cycle after the decision and the read data is there three
cycles after the decision. The second halo column (or column 0) is pushed in
p0 of the next step and the emit of column ``c`` in its p1, so emits are
exactly 4 cycles apart and the two pushes without emit fall between them. A
step waits in p0 until its fused words are in the FIFO, its group's taps are
loaded and, for the first group of a block, ``blk_free`` is high; p1 to p3
never wait. Column ``W`` is the zero column of the right edge, and row
``H`` (job ``H``) is a zero row with no fused word and no write-back.

Because fused column ``c`` is written two steps late, the last two fused
columns of a group in a segment (``16k+15`` and ``16k+16``) are never written
back in that segment, since rows ``j-2`` and ``j-1`` of those columns are
still needed by the halo of the next segment. They are saved in the seam, and
the first step of the same group in the next segment pushes them as the bottom
row of the two halo columns, with rows ``j-2`` and ``j-1`` read from the
window (not yet overwritten there), and writes them back as columns ``c-2``.

The seam is 16 words (two a group) in words 416 to 431 of the small window
macro of the middle bank, ``u_lb_sram[(j-1) mod 2]``. Each word is written in
p3 of its own step, where the middle bank is free, and both words of the next
group are read in p0 and p1 of the group's last step, which reads nothing from
the window. Only P3_out, P4_td and P4_out have more than one segment, and
their windows are in the big macros, so in practice the seam shares its macro
only with the row-0 writer, which keeps off these cycles. Two registers take
the words as they arrive (in p3 of the last step and in the following cycle),
and the first step loads them into the write-back registers in p1. The p0 read
is made when the step starts, so a wait in p0 does not disturb it.

The tap words of the next group are read into ``dw_conv``'s second register
during the current group.

Line-buffer map
---------------

Words of one row are at ``base + g*W + c`` for channel group ``g`` and
column ``c``. Window slot ``s`` of every node is in macro bank ``s``
(``u_lb_big_sram[s]`` and ``u_lb_sram[s]``). A store with several slots keeps
them one after another from its base. The FIFO and the write-back registers
are flops.

================  ================  =====  =====  ===========================================
macro             content           base   slots  words a slot
================  ================  =====  =====  ===========================================
u_lb_big_sram[s]  P3_out window     0      1      512
u_lb_big_sram[s]  P4_td window      512    1      256
u_lb_big_sram[s]  P4_out window     768    1      256
u_lb_sram[s]      P5_td window      0      1      128
u_lb_sram[s]      P5_out window     128    1      128
u_lb_sram[s]      P6_td window      256    1      64
u_lb_sram[s]      P6_out window     320    1      64
u_lb_sram[s]      P7_out window     384    1      32
u_lb_sram[s]      seam              416    1      16 (two a group)
u_lb_sram[2]      P4_td store       0      2      256
u_lb_sram[3]      P4 pool           0      2      256
u_lb_sram[4]      P5_td store       0      3      128
u_lb_sram[4]      P6 pool           384    1      64
u_lb_sram[4]      P7 pool           448    1      32
u_lb_sram[5]      P5 pool           0      1      128
u_lb_sram[5]      P6_td store       128    4      64
u_lb_sram[5]      P7_in             384    1      128 (4 rows of 32)
================  ================  =====  =====  ===========================================

Words 432 to 511 of ``u_lb_sram[0]`` and ``u_lb_sram[1]`` and 480 to 511 of
``u_lb_sram[4]`` are unused. The slot counts are the fewest for which every
writer of the key order finds its slot free (``required_slots`` in the model).
With the offsets first proposed (P4_out 11, P5_out 46, P6_out 81, P7_out 148)
the P5_td store needs 4 slots and the P5 pool 2, and the stores no longer fit.

Port arbitration
----------------

Each macro takes one access a cycle. The two groups of macros see different
users, so only two cases need arbitration:

- Window banks (``u_lb_big_sram[0..1]``, ``u_lb_sram[0..1]``). The emit side
  uses them in the fixed pattern above, seam included, and never twice in a
  cycle. A row-0 write from the FIFO head waits for a cycle in which its macro
  is not used by the emit side. Bank 1 has no other user, and its big and small
  macros are never used in the same cycle, so one request register drives both
  of them and the enables pick the macro.
- Stores (``u_lb_sram[2..5]``). The array's result words are never stalled, so
  the resampler's writes and pool reads always win. A fusion read that meets
  one waits a cycle, and the fusion step waits with it. The stores are placed
  so that this is rare: the P4_td store and the P4 pool, which the array
  writes in bursts of 128 words while the fusion side reads the other one,
  have a macro each.

A pool row of an even finer row is written without a read. For an odd finer
row the resampler reads the accumulated word when the even pixel of a pair
arrives and writes the maximum three cycles later, in the cycle the read data
arrives, so reads fall in the cycles of even pixels and writes in those of odd
pixels, one access a cycle.

The array must release a block buffer early
-------------------------------------------

The emit side fills a block (two channel groups of a segment) in exactly the
128 cycles that the array takes to use one, so the hand-over between the two
block buffers must not cost cycles. The cycle model assumes that
``pw_array``

- raises ``blk_free`` for a buffer when the compute of the block's last tile
  starts (that tile reads pixel ``p`` in its cycle ``p``, and a new block's
  beats of pixel ``p`` come at least 4 cycles later), and
- fetches the first weight tile of the next block while that block is still
  filling, so that its compute can start two cycles after the block is full.

As committed, ``pw_array`` frees a buffer at the end of the last tile and
fetches the first tile only after the block is full. The model then gives
249,639 cycles.

Cycle model
-----------

``model/cycle_model.py`` steps the front end and the array cycle by cycle. The
fusion and emit sides are state machines that follow the RTL (2-cycle fusion
steps, 4-cycle emit periods, the FIFO, the job queue, parameter and tap
loads). The array takes a full block, computes for 128 cycles and gives its
result words during the last input group (``npx`` words in each 16-cycle output
tile), and the resampler's store accesses are placed at their cycles. It uses
the key order of ``model/schedule.py`` and the offsets in the package, and it
assumes that ``fin_`` and ``fout_`` never stall.

It counts every macro access of every cycle and fails if a macro gets two. It
tracks which row each store slot holds, and fails if a row overwrites a row
that is still to be read, if a fusion read finds another row in its slot or
reads a pool row before it is complete, or if the layer does not finish. It
exits with 1 on any of these and when the layer takes more than 230,000
cycles.

Latencies used (from the committed units where they exist):

=========================  ======
item                       cycles
=========================  ======
``FUSION_LATENCY``         8
``DW_LATENCY``             4
full block to compute      2
first result word after    8
a tile's compute start
parameter word load        3
tap load (9 words)         12
=========================  ======

Results of ``python3 model/cycle_model.py``:

=========================================  =========
item                                       value
=========================================  =========
layer cycles                               228,973
array-bound ideal (436 segments x 512)     223,232
array idle, block not complete             2,790
array idle, fusion-only jobs and lag       2,164
array idle, start                          352
array idle, tap loads                      242
array idle, rows not yet written           158
array idle, other                          39
fused FIFO peak                            8 of 8
store slots used at once                   every store at its slot count
macro accesses in one cycle                at most 1
=========================================  =========

"Block not complete" is the refill after the emit side has waited, mostly
after the fusion-only jobs and after the P6 and P7 rows, whose segments keep
the array busy for 512 cycles with 8 or 4 pixels.

Other settings, same command with options:

=============================================  ================
setting                                        layer cycles
=============================================  ================
one fusion unit (``--fusion-units 1``)         233,474
FIFO of 12 words (``--fifo 12``)               228,941
array as committed (``--block-release 15``     249,639
``--array-start 18``)
offsets first proposed (``--no-fit``           232,640
``--offsets=-65,-30,-11,0,11,46,81,148``)
row-0 writes not kept off the seam             228,973
(``--no-seam-guard``)
=============================================  ================

The offsets were chosen by ``--search``, a coordinate descent that keeps only
offsets whose stores fit. The margin to 230,000 is about 1,000 cycles. Longer
unit latencies take little of it: 4 more cycles of ``DW_LATENCY`` cost 84
cycles a layer, 8 more of the array's result latency 152.

Every check was seen to fail once on a broken setting:

=====================================  ==============================================================
setting                                result
=====================================  ==============================================================
``--no-arbiter``                       ``VIOLATION cycle 19035: lb3 gets 2 accesses``
``--no-slot-check --slots td1=2``      ``VIOLATION cycle 16940: td1 row 2 overwrites live row 0 in slot 0``
``--no-read-check``                    ``VIOLATION cycle 623: td0 row 0 read from slot 0 that holds row None``
``--slots td1=2`` (one slot fewer)     ``VIOLATION cycle 400000: layer did not finish (deadlock or too slow)``
``--fusion-units 1``                   ``FAIL layer cycles 233474 over the limit 230000``
``--seam-in-window``                   ``VIOLATION cycle 2393: big1 gets 2 accesses``
=====================================  ==============================================================

Not modelled: ``fin_`` gaps and ``fout_`` back-pressure, the parameter port
taken by the array's bias reads (a few words a segment), and the P7_in rows
arriving faster than one beat a cycle.

RTL
---

``row_sched`` holds the job order, both sequencers, the FIFO, the seam, the
parameter port, ``dw_conv``, the two ``fusion_swish`` units and the eight
macro wrappers (``g_lb_big_sram[0..1].u_lb_big_sram`` and
``g_lb_sram[0..5].u_lb_sram``). ``resampler`` holds the store side: the
addresses of every store, the pooling pipeline, the P7_in writes and the
grant of the fusion reads against the array's accesses to ``u_lb_sram[2..5]``.

The job order is found in three registered compare rounds over the eight next
keys. After an open the candidate and its conditions are recomputed for four
cycles, which costs nothing because a job takes far longer. Job constants
(width, segments, window place) and the column flags of a step are taken into
registers, so the longest path found by a generic two-input synthesis of
``row_sched`` and ``resampler`` (with ``fusion_swish`` and ``dw_conv`` replaced
by registers) is 27 gates, from the candidate node through its conditions.
That synthesis gave 4,482 flops and 15,235 cells for the two modules, with
the seam still in registers. Neither figure is from the project's synthesis
flow.

In the project's synthesis (``make synth``, this change's synthesis) the
``row_sched`` hierarchy has 5,987 flops, 38,399 cells and 591,517 um2
without macros, against 7,514 flops, 43,781 cells and 695,274 um2 before the
seam moved into the window macros. The largest groups are now the two
depthwise weight sets (1,152 flops), the two fusion units (750), the fused
FIFO (520), the depthwise window and its copy (768) and the resampler's store
requests (292 flops of address and write data).

Ports of ``row_sched``:

=========================  =====  ===================================================
port                       dir    function
=========================  =====  ===================================================
``clk``, ``rst_n``         in     ``clk_core`` and the synchronized core reset
``start``                  in     pulse: clear all state and start the layer
``sched_done``             out    level: all jobs done, FIFO, pipelines and stores idle
``exp_valid``              out    a ``fin_`` row is expected
``exp_node[2:0]``          out    its node code (7 for P7_in)
``exp_row[5:0]``           out    its row
``in_valid``               in     head beat of ``fin_rx``, tag matching
``in_data[63:0]``          in
``in_pop``                 out    head beat taken
``prm_en[1:0]``            out    parameter SRAM ``m`` accessed (bias reads included)
``prm_addr[1:0][8:0]``     out
``prm_rdata[1:0][63:0]``   in     two cycles after ``prm_en``
``bias_en``                in     array's bias read, served the same cycle
``bias_addr[9:0]``         in     bit 9 selects parameter SRAM 1
``bias_rdata[63:0]``       out    two cycles after ``bias_en``
``blk_free``               in     array: a block started now has a buffer
``dw_valid``               out    depthwise output to the array, as in the microarchitecture page
``dw_data[15:0]``          out
``dw_pixel[3:0]``          out
``dw_channel[3:0]``        out
``dw_block_last``          out
``seg_node[2:0]``          out    valid with every beat
``seg_row[5:0]``           out
``seg_index[1:0]``         out
``seg_pixels[4:0]``        out
``seg_row_last``           out
``out_valid``              in     array result word, taken the same cycle
``out_data[63:0]``         in
``out_node[2:0]``          in
``out_row[5:0]``           in
``out_pixel[5:0]``         in
``out_og[2:0]``            in
``bist_en``, ``bist_men``  in     to all eight wrappers
``bist_we``                in
``bist_addr[9:0]``         in
``bist_data``              in
``bist_cmp``               in
``bist_err``               out    OR of the eight wrappers' ``bist_err``
=========================  =====  ===================================================

The parameter SRAMs have no write enable on this side; the top drives ``we``
from ``wgt_load`` while no layer runs. ``sched_done`` is low from reset to the
end of the first layer.

Assertions
~~~~~~~~~~

``row_sched`` and ``resampler`` assert that no window macro is given to the
emit side and the row-0 writer in one cycle, that the array side never needs
a store macro twice and a fusion read or P7_in write is never granted with
it, that a top-down row or pool row starts only in a slot whose old row has
been read by all its jobs, that every fusion read finds its top-down row
written and its pool row complete, that the FIFO neither overflows nor
underflows and has one reader a cycle, that the two fusion units never
deliver together, that the weights of the next job never reach a fusion unit
while a fire is in flight (they go to the units straight from the job
registers), that the big and small macros of bank 1 are never requested in
one cycle, and that a ``fin_`` beat is popped only when offered.

Layer bench
~~~~~~~~~~~

``tests/unit/row_sched`` runs whole layers of ``tests/cases`` through
``row_sched`` and the committed ``pw_array`` and compares every result word
(see its README). Results of ``make -C tests/unit/row_sched``, and of the
other two cases with seed 5:

===================================  ============  ==========  =============
run                                  result words  mismatches  layer cycles
===================================  ============  ==========  =============
layer_a, seeds 1 and 2               43,648        0           229,207
layer_a, ``fin_`` empty 30%          43,648        0           229,901
layer_b, layer_edge                  43,648 each   0           229,207
===================================  ============  ==========  =============

The bench was seen to fail on broken copies of the RTL, built in a scratch
folder:

===============================================  ==================================================
change                                           result
===============================================  ==================================================
seam restores the older column twice             data mismatch at word 128 (P3_out row 0)
flush writes column ``W-2``                      data mismatch at word 777
pool keeps the pair maximum without the read     data mismatch at word 2560 (P4_out row 0)
fusion reads granted against the array           data mismatch at word 2560
jobs opened without the read conditions          ``td_read_complete_a`` fails
equal keys of P3_out and P4_out in the other      ``fin_`` beat 3008 has node 3 row 3, row_sched
order                                             expects node 4 row 0
P5_td store with 2 slots in ``row_sched``        layer stops after 2,048 words (stall), FAILED
jobs opened without the slot condition           passes (see below)
row-0 writer not kept off the emit side          passes (see below)
seam words to the top row's bank                 ``bank1_single_macro_a`` fails
parameter word taken without waiting for the     ``fusion_params_held_a`` fails
read
===============================================  ==================================================

The seam, pool, seam bank and parameter rows were run on the RTL with the
seam in the window macros. The other rows were run on the RTL before that
change and not repeated.

Two changes pass, and both are guards that never act with the committed
offsets. The slot condition is implied by opening in key order (above). The
row-0 writer's arbitration is never needed because every row-0 job follows a
job whose write-back bank or macro differs from the row-0 window, and no
row-0 job of a small window runs while the emit side is in a job with a seam
(the model gives the same count with ``--no-seam-guard``). Both would matter
after a change of ``KEY_OFFSET``, and no test covers that case.

Not checked here: ``fout_`` back-pressure (the bench ties ``out_room`` high),
the BIST pass-through, a ``start`` in mid-layer, and the timing of the
committed array's bias reads against tap loads beyond what the layers show.
