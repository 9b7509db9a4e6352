Cell area cuts before RTL freeze
================================

Runs 07 and 09 placed 2.65 to 2.82 mm2 of cells in rows of 3.0 mm2, against
the specification's 62%. Flip-flops are about half of that area: each becomes
a 63.5 um2 scan flop. Each unit was searched for storage that the function
does not need, under three rules: no change at the ports, no cycle added to
the layer (229,219 cycles against the limit of 230,000), and no longer path.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - flops
     - area (um2)
   * - ``fout_tx``
     - FIFO of 32 entries cut to 28, the tag kept once per tile in a 4-entry tile FIFO, one clock gate per entry
     - 2,764 to 2,016
     - 221,650 to 122,346
   * - ``requant``
     - stages narrowed to 22, 30 and 38 bits (the partial sum stays within 2^20), one saturation mask, 5-bit tag
     - 1,255 to 1,079
     - 258,030 to 215,538
   * - ``row_sched``
     - seam moved into free words of a line-buffer SRAM, duplicate push registers and the fusion weight copies removed, pool write two stages earlier, depthwise snapshot of two pairs in its right columns
     - 7,514 to 5,987
     - 695,274 to 591,517
   * - ``fin_rx``
     - FIFO of 8 beats cut to 4
     - 746 to 451
     - 55,404 to 32,581
   * - ``psum_buf``
     - no forwarding where no word is read again within 3 cycles, result address handed on
     - 841 to 452
     - 64,563 to 40,120
   * - ``pw_array``
     - tag fields carried once per tile, fetch fields taken from the block tag
     - 7,410 to 7,350
     - 780,654 to 777,194

Figures are from synthesis of each unit's final state in the shared tree.
Whole-design synthesis of the result, 4 threads:

=================  ============  ============
figure             85f042e       after cuts
=================  ============  ============
cells              137,892       120,754
flops              21,201        18,577
area (mm2)         2.138         1.886
worst slack (ns)   -1.66         -1.61
layer cycles       229,219       229,213
=================  ============  ============

The worst synthesis slack is relaxed by the whole-design synthesis and lies in
``row_sched``'s job-open logic in both. Tried and dropped, each for a measured
reason: a FIFO below 28 entries (27 gave 233,723 layer cycles), a single input
block buffer (the cycle model does not finish the layer), just-in-time loading
of the second depthwise weight set (a load takes nine parameter reads, an emit
every four cycles reads all 576 weight bits), a smaller fused-word FIFO (16 and
8 cycles more), one request register for both bank-0 macros (synthesis slack
-2.23 ns).

Two premises of the search were wrong and are corrected in the unit pages:
the weight tile has 1,024 current and 960 next flops, which is the smallest
double buffer one 64-bit port allows, and requant had 1,255 flops, not 690.

The cut of 0.25 mm2 (12%) leaves the block at about 2.35 mm2 of placed cells,
78% of the rows, still far over 62% inside 7 mm2.
