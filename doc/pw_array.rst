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
``+5``          partial products of the scale
``+6``          their sum and the rounding constant
``+7``          shift and saturation
``+8``          ``out_valid`` (last group only)
==============  ================================================================

A wait before the last read shifts all later steps. The next launch can
follow in the cycle of the last read, so back-to-back tiles keep the weight
port busy every cycle, including from one block to the next and across
segments and nodes. Pixels at or above ``seg_pixels`` still take their cycle
but make no partial-sum access and no output.

Past the partial-sum request only a row-end flag and a tile-start flag travel
with each pixel. ``psum_buf`` hands back the word address with the sum, and the
pixel number is taken from there. The node that selects scale and shift is
copied from the running tile at ``+3`` of its pixel 0, and the tile fields of
the result words (``out_node``, ``out_row``, the segment part of ``out_pixel``
and ``out_og``) at ``+7``. Each copy then holds until the same step of the next
tile. Tiles start at least 16 cycles apart (an assertion checks this), so a
copy still covers the tile's last pixel at ``+19`` and ``+23``.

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
register, so the first tile can be fetched before the block is complete. The
fetch stage reads them there and keeps only the buffer, half and ``og`` of its
tile, because a buffer takes no new beat before its ``og`` 7 tile has been
fetched and started.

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
no collision logic, so a request to a word whose write is still in flight (one,
two or three requests back) would read a stale word. In the array's tile order
a word is requested again only after at least 128 cycles. The instance in
``pw_array`` therefore sets ``MIN_REREAD`` to 128, which builds the store
without forwarding and turns on an assertion that no word is requested again
within three cycles. Built with ``MIN_REREAD`` below 4, the store instead takes
such a sum from the pipeline (the sum register or one of its two delayed
copies) and does not read port A. Further assertions check that the memory
test and the array never use the macros in one cycle, and that ports A and B
never address the same word in one cycle.

Requantization
--------------

``requant`` works on eight lanes and gives ``q = sat8(((p + bias) * scale +
rnd(sh)) >>> sh)``. It takes four stages: bias add, the two partial products
of the low and high scale byte, their sum with the rounding constant, and
shift with saturation. The multiply had its own stage split in two after the
first placement showed it 0.93 ns short of the period (``runs/``, placement of
commit ``df2b0ca``). The two bias words of the output group are read in the
first two cycles of each last-group tile and the second lands in the cycle
before the tile's first sum reaches ``requant``. Scale and shift are selected
by the word's node.

The stage widths follow from the largest sum. With INT8 inputs and weights,
``p`` lies between -1,040,384 and 2^20, so ``requant`` uses only the low 22
bits of the 24-bit sum, and an assertion checks that the upper bits repeat
the sign.

=============================  ==============================  ======
stage register                 range                           bits
=============================  ==============================  ======
``biased`` (``p + bias``)      -1,073,152 to 1,081,343         22
``product_low``, ``_high``     magnitude below 2^29            30 each
``scaled`` (with ``rnd(sh)``)  magnitude below 2^37            38
``out_data``                   -128 to 127                     8
=============================  ==============================  ======

So a lane holds 128 register bits. The last stage forms only the low byte of
``scaled >>> sh``. The word saturates when a bit of ``scaled`` at position
``sh + 7`` or above differs from the sign, and the mask of those positions is
decoded once from ``sh`` for all eight lanes.

This change's synthesis (``make synth``, without scan) gave ``requant``
17,937 cells, 1,079 registers with the 5-bit tag, and 215,538 um2, against
21,799 cells, 1,255 registers and 258,030 um2 for commit 85f042e.

Output flow control
-------------------

Every last-group tile pulses ``out_issue`` after its last weight read with
``out_issue_words`` equal to ``seg_pixels``, because ``fout_tx`` ends one pending word for every result
word of any node. Only tiles of nodes 3 to 7 wait for ``out_room``. A tile of
nodes 0 to 2 never enters the FIFO, so issuing it only makes ``out_room``
more cautious for a while.

``out_room`` is high while the words held in the ``fout_tx`` FIFO plus the
words still to come are at most 12, which leaves room for a whole tile in its
28 entries. The depth is
set by back-to-back tiles of 16 words with ``fout_`` taking a beat in every
cycle. The array takes ``out_room`` in the cycle of a tile's last weight read,
registered from the cycle before, which is 16 cycles after the previous
tile's last read. By then 6 of the previous tile's words have arrived and 10
are still to come. One word waits in the FIFO and one arrives in that cycle,
so 12 words are counted, and the new tile needs 16 more entries. The workload
run gave 229,219 layer cycles at 28 entries, 233,723 at 27 and 238,367 at 24.
A finer credit does not help, because the array commits to the whole tile
when it issues it and never stalls a result word afterwards.

A FIFO entry holds the 64 data bits, ``out_row_last`` and a flag for the first
word of a tile (``out_pixel[3:0]`` = 0). The rest of the tag (``out_node``,
``out_row``, ``out_pixel[5:4]`` and ``out_og``) is the same for all words of a
tile, so it is written once, with the first word, into a tile FIFO of four
entries. A first word that moves into the port register takes its
``fout_tuser`` from the tile FIFO with pixel bits [3:0] at zero. Every other
word keeps the ``fout_tuser`` of the beat before it with the pixel one higher,
because the array sends a tile's words back to back in pixel order. Four tile
entries are enough: a tile is issued only while at most 12 words are held or
on the way, tiles have at least 4 words, so those words start at most 3
tiles, and the new tile makes 4. Both FIFOs write each entry through its own
``clock_gate`` (``test_enable`` tied to ``test_mode``), so the entries need no
hold multiplexer.

=====================================  =========
``fout_tx`` registers                  count
=====================================  =========
word FIFO (28 x 66 bits)               1,848
tile FIFO (4 x 14 bits)                56
port register and tag                  84
pointers, counts, ``out_room``, empty  28
total                                  2,016
=====================================  =========

This change's synthesis (``make synth``, without scan) gave ``fout_tx``
4,343 cells, of which 32 are clock gates, 2,016 registers and 122,346 um2,
against 12,057 cells, 2,764 registers and 221,650 um2 for the 32-entry FIFO
with the whole tag in every entry (commit 85f042e).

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
tile and pixel tags, control        ~230
partial-sum pipeline                224        1 gate
bias registers                      192        2 gates
requant stages                      ~1,080
total                               ~8,670
==================================  =========  =======================================

The trial synthesis below found 8,880 registers, which includes the 228 of the
six macro wrappers.

The gates are ``clock_gate`` wrappers with ``test_enable`` tied to
``test_mode``. A gated 16-bit cell costs about a third of the area of the same
cell with a hold multiplexer per bit. The requant row includes the tag, now
the pixel and its row-end flag (5 bits a stage).

The weight tiles are the smallest double buffer that one 64-bit read port
allows. All 16 words must change in the same cycle, so 15 of them wait in the
next tile while the current one runs, and the last goes straight into the
current tile.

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

Area of the present store and tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store without forwarding, the narrower tags and the fetch stage that reads
its block fields from ``block_tag`` were measured with ``make synth`` of the
whole design, once with these units as of commit 85f042e and once with this
change. The figures are from ``units.rpt`` of those two runs.

==========  ================  ==============  ===================
unit        cells             registers       area (um2)
==========  ================  ==============  ===================
pw_array    50,081 / 50,213   7,410 / 7,350   780,654 / 777,194
psum_buf    3,243 / 2,347     841 / 452       64,563 / 40,120
==========  ================  ==============  ===================

The store loses the two forwarding copies (384 registers), the source
registers and the operand multiplexer. The array has 60 fewer tag and tile
registers and ``requant`` 56 fewer (its tag is 5 bits a stage instead of 19).
The array's cell area fell by 3,460 um2, of which the registers account for
about 2,900. The rest is within the spread of the multiplier mapping, which
moved the array's area by up to 2,200 um2 between runs that differed only in
registers.

Static timing of both netlists, without wires and with ideal clocks, gave
these worst slacks for the paths that the change touches.

=============================================  ==========  ===========
endpoint or startpoint                         85f042e     this change
=============================================  ==========  ===========
partial-sum add (``psum_buf.sum_data``)        1.89 ns     1.78 ns
scale and shift select (``requant`` input)     5.95 ns     5.84 ns
from the result word's tag registers           2.96 ns     3.07 ns
from the token registers                       3.86 ns     5.61 ns
from the fetch stage and ``block_tag``         4.92 ns     4.17 ns
quarter sums (untouched, for comparison)       1.87 ns     1.89 ns
=============================================  ==========  ===========

The operand select of the partial-sum add is now a plain gate instead of a
four-way multiplexer. Its worst path has fewer cells than before (35 against
41) but smaller ones, and the 0.11 ns it lost is within the spread of the
mapping. The fetch stage's block fields now pass a two-way multiplexer, which
leaves that path 4.17 ns.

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
then one segment in the array's order, and tests the memory-test compare. A
second store, built with ``MIN_REREAD`` of 128 as in the array, takes only that
segment. Both are checked for every sum and its word address.

Scratch copies showed that the checks can fail. Back-to-back requests to the
second store trip its re-read assertion, a store that hands out the address
of the next stage fails the address check, and an array that takes the output
fields of a tile one cycle early fails the tag compare on pixel 15 of
back-to-back tiles. An array that starts a tile in the middle of another trips
the overlap assertion, and one whose fetch stage reads the block fields of the
other buffer fails in the first phase.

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
