Pointwise array
===============

``pw_array`` turns the depthwise output into the node's result words. It
collects one input group (16 channels of up to 16 pixels) into a block buffer,
runs the eight weight tiles of that group against it, accumulates the lane sums
of the four input groups in ``psum_buf`` and requantizes the last group's sums
in ``requant``. The lanes are eight ``pw_dot_product`` instances of 16
multipliers each. The unit runs a fixed 16-cycle rhythm per tile, so a segment
takes 512 cycles whatever its width. A tile waits only before its last weight
read, and nothing is stalled after that.

Tile schedule
-------------

A tile is launched when the first beat of the block it reads is in the input
register and the weight port is free (the previous tile's 16 reads are done).
Its last weight read waits until the block is complete (the last beat may be in
the input register in that cycle) and, for the last input group of nodes 3 to
7, until ``out_room`` is high. So the first tile of a block is fetched while
the block fills and starts right after its last beat. Tiles of one block run
over ``og`` 0 to 7, and the blocks alternate between the two buffers in arrival
order. Taking the launch cycle as ``L`` and a last read without wait:

==============  ================================================================
cycle           step
==============  ================================================================
``L``           launch decision (from registers)
``L+1..L+16``   weight reads ``k`` = 0 to 15, word ``(ig*8+og)*16+k``
``L+3..L+17``   words 0 to 14 land in the next tile
``L+16``        last read, once the block is complete and, if needed, ``out_room``
``L+17``        ``out_issue`` for a last-group tile
``L+18``        word 15 and the next tile load the current tile; pixel 0 selected;
                bias word 0 requested (last group only)
``L+19``        bias word 1 requested (last group only)
``L+18+p``      pixel ``p`` selected from the block buffer
``+1``          products and quarter sums; partial-sum read on port A
``+2``          lane sums
``+3``          partial-sum add (the macro data arrives now)
``+4``          write back on port B (groups 0 to 2), or bias add in ``requant``
``+5``          scale multiply and rounding constant
``+6``          shift and saturation
``+7``          ``out_valid`` (last group only)
==============  ================================================================

A wait before the last read shifts all later steps. The next launch can
follow in the cycle of the last read, so back-to-back tiles keep the weight
port busy every cycle, including from one block to the next and across
segments and nodes. Pixels at or above ``seg_pixels`` still take their cycle
but make no partial-sum access and no output.

Latencies
~~~~~~~~~

=====================================================  ==========
from                                                   cycles
=====================================================  ==========
``out_issue`` to the tile's first result word          9
first to last result word of a tile                    ``seg_pixels - 1``
last beat of a block to its first pixel select         3
last beat of the last block of a segment to its first  10
result word, with the array free
=====================================================  ==========

The bench checks the first of these on every tile.

Block buffers and ``blk_free``
------------------------------

Each beat is registered and then written into one 16-bit cell of the buffer
being filled. ``blk_free`` is high when the buffer that the next block will use
is free, so the front end may start a block in any cycle where it is high,
including the cycle after the last beat of the previous block. It is a register
loaded from the next state, so it costs no cycle. A buffer is freed when its
``og`` 7 tile starts, and ``blk_free`` rises in the next cycle. The tile then
selects pixel ``p`` in cycle ``p`` of its run, while a block started at once
writes pixel ``p`` from cycle ``4p+2`` on (``4p+12`` behind ``row_sched``), so
no cell is overwritten before it is read. Assertions check that no beat lands
in a full buffer, that no beat is written into a buffer at a pixel its running
tile has not yet selected, and that no tile starts on an incomplete block.
Segment fields are taken from every beat, one cycle ahead of the input
register, so the first tile can be fetched before the block is complete.

Partial sums
------------

``psum_buf`` keeps one 192-bit word per ``(half, og, pixel)`` at address
``half*128 + og*16 + pixel``. The half toggles with each new segment (input
group 0, output group 0). Each valid pixel makes one request:

=============  ==============  ===============  ===================
input group    port A (read)   port B (write)   result
=============  ==============  ===============  ===================
0              none            ``+4``           none
1, 2           ``+1``          ``+4``           none
3              ``+1``          none             to ``requant``
=============  ==============  ===============  ===================

So each port serves at most one request a cycle (at most 768 accesses a
segment), and the read, add and write of a word span 4 cycles. The macros have
no collision logic. A request to a word whose write is still in flight (one,
two or three requests back) takes the sum from the pipeline instead of the
macro and does not read port A. In the array's tile order a word is requested
again only after at least 128 cycles, so forwarding never happens there. The
instance in ``pw_array`` sets ``MIN_REREAD`` to 128, which turns on an
assertion that it never does, and ``tb_psum_buf`` exercises all three paths
with back-to-back requests. Further assertions check that the memory test and
the array never use the macros in one cycle, and that ports A and B never
address the same word in one cycle.

Requantization
--------------

``requant`` works on eight lanes and gives ``q = sat8(((p + bias) * scale +
rnd(sh)) >>> sh)`` with the sum ``p`` in 24 bits, ``p + bias`` in 25 and the
product plus rounding constant in 42. It takes four stages: bias add, the
two partial products of the low and high scale byte, their sum with the
rounding constant, and shift with saturation. The multiply had its own stage
split in two after the first placement showed it 0.93 ns short of the period
(``runs/``, placement of commit ``df2b0ca``). The two bias words of the output group
are read in the first two cycles of each last-group tile and the second lands
in the cycle before the tile's first sum reaches ``requant``. Scale and shift
are selected by the word's node.

Output flow control
-------------------

Every last-group tile pulses ``out_issue`` after its last weight read with
``out_issue_words`` equal to ``seg_pixels``, because ``fout_tx`` ends one pending word for every result
word of any node. Only tiles of nodes 3 to 7 wait for ``out_room``. A tile of
nodes 0 to 2 never enters the FIFO, so issuing it only makes ``out_room``
more cautious for a while.

Registers and clock gates
-------------------------

Counted from the RTL. Datapath registers have no reset.

==================================  =========  =======================================
group                               registers  clocking
==================================  =========  =======================================
block buffers (2 x 16 x 16 bytes)   4,096      256 gates, one per 16-bit cell
weight tiles (next 15, current 16)  1,984      31 gates, one per 64-bit word
activation register                 128
product and lane-sum stages         736
tile and pixel tags, control        ~300
partial-sum pipeline and forwarding 611        3 gates (sum and its two delayed copies)
bias registers                      192        2 gates
requant stages                      ~690
total                               ~8,700
==================================  =========  =======================================

The trial synthesis below found 8,880 registers, which includes the 228 of the
six macro wrappers.

The gates are ``clock_gate`` wrappers with ``test_enable`` tied to
``test_mode``. A gated 16-bit cell costs about a third of the area of the same
cell with a hold multiplexer per bit. The forwarding copies (384 registers)
exist only for tile orders other than this one.

Trial synthesis
---------------

``pw_array`` was synthesized alone from the RTL of commit 8bad18f, against the
slow library (1.08 V, 125 C) and a 7.692 ns clock with 230 ps of uncertainty and
2 ns of input and output delay. The macros are counted apart.

=============================  ==============================
figure                         value
=============================  ==============================
standard cells                 73,247
cell area                      1.066 mm2 (without scan)
registers                      8,880 (0.435 mm2)
clock gates                    292
two-port macros                6
=============================  ==============================

Static timing of that netlist, without wires and with ideal clocks, gave these
worst stages. The synthesis itself estimated 0.11 ns to spare with wires and
the clock tree, after trading the rest of the slack for area.

=========================================  =========  =======
stage (endpoint)                           arrival    slack
=========================================  =========  =======
macro read into the wrapper register       5.50 ns    1.76 ns
scale multiply (``requant.scaled``)        5.42 ns    1.84 ns
partial-sum add (``psum_buf.sum_data``)    5.39 ns    1.87 ns
quarter sums (``pw_dot_product.quarter``)  5.26 ns    1.99 ns
bias add (``requant.biased``)              5.20 ns    2.06 ns
lane sums (``pw_dot_product.sum``)         4.58 ns    2.67 ns
port A enable with forwarding check        1.90 ns    4.54 ns
=========================================  =========  =======

Scan flops add about 0.12 mm2 to the cell area. Placement, routing and hold
were not run.

Verification
------------

``tests/unit/pw_array`` holds two benches, run with ``make`` there. They use the
cell and macro models of the PDK as they lie.

``tb_pw_array`` draws random weights, biases and inputs, computes every result
word in the bench and compares data and tags of every ``out_valid`` word. It
runs back-to-back rows of 16, 8 and 4 pixels of different nodes with a front
end that starts each block in the first cycle ``blk_free`` allows, and checks
that the weight reads have no gap once the first block is in and that some
beats land in a buffer whose last tile is still running. It goes on with
full-scale sums (all inputs -128 against weights of -128, ``p`` = 2^20),
random rows of all nodes with front-end gaps and a slow output side, and 3,000
cycles with the output FIFO not drained. It checks ``out_issue`` to the first
result word on every tile.

On the array of commit 3491c3e the back-to-back rows leave 661 idle cycles
between weight reads, so that check fails there. A scratch copy of the bench
that sends the pixels of a block in reverse order trips the overwrite
assertion.

``tb_psum_buf`` runs 20,000 random requests on six words, mostly back to back,
then one segment in the array's order, and tests the memory-test compare.

Layer cycles
~~~~~~~~~~~~

``make -C tests/unit/row_sched`` with ``CASE`` set to each of ``layer_a``,
``layer_b`` and ``layer_edge`` printed these ``row_sched_layer_cycles``, the
same for the three cases. The budget is 230,000.

===============================================  ===========  ===============
array                                            seeds 1, 2   ``fin_`` gaps
===============================================  ===========  ===============
commit 3491c3e (release at the end of ``og`` 7)  253,030      253,752
early release and fetch                          229,188      229,889
===============================================  ===========  ===============

The cycle model gives 228,979 for the same hand-over. The trial synthesis
above was not repeated for this change. The weight read enable now passes
through a few gates (block complete and ``out_room``) instead of coming
straight from a register.
