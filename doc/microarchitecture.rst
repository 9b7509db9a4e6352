Microarchitecture of bifpn_neck
===============================

This page fixes the internal interfaces between the units, so that each unit
can be written and tested on its own. All signals are on ``clk_core`` unless
named otherwise, and ``rst_n`` is the synchronized core reset.

Hierarchy
---------

====================  =========================================================
instance              contains
====================  =========================================================
``u_reset_core``      ``reset_sync`` of ``rst_core_n``
``u_reset_reg``       ``reset_sync`` of ``rst_reg_n``
``u_clock_mux``       ``clock_mux``: ``clk_reg`` in function, ``clk_core`` in test
``u_reg_bank``        ``reg_bank`` (``clk_reg`` side of the register port)
``u_ctrl_regs``       ``ctrl_regs`` (core side: CTRL, STATUS, SCALE, the handshake)
``u_fin_rx``          ``fin_rx``
``u_wgt_load``        ``wgt_load``
``u_row_sched``       ``row_sched`` with ``resampler``, ``fusion_swish``, ``dw_conv``
                      and the eight line-buffer wrappers
``u_pw_array``        ``pw_array`` with ``psum_buf`` (six two-port wrappers) and ``requant``
``u_fout_tx``         ``fout_tx``
``u_mbist_ctrl``      ``mbist_ctrl``
``u_pw_sram[n]``      ``sram_sp_512x64``, pointwise weights of node n
``u_param_sram[m]``   ``sram_sp_512x64``, parameters of nodes 4m to 4m+3
====================  =========================================================

SRAM wrappers
-------------

``sram_sp_512x64`` and ``sram_sp_1024x64`` (``DEPTH`` 512 or 1024, ``AW`` 9 or 10):

===================  =====  ==================================================
port                 dir    function
===================  =====  ==================================================
``clk``              in     to ``A_CLK`` and ``A_BIST_CLK`` (one net, never gated)
``en``               in     access this cycle
``we``               in     1 write, 0 read
``addr[AW-1:0]``     in
``wdata[63:0]``      in
``rdata[63:0]``      out    read data, registered: valid in the second cycle after the request
``bist_en``          in     BIST port selected (``A_BIST_EN``)
``bist_men``         in     BIST access this cycle (ignored where ``bist_addr`` >= ``DEPTH``)
``bist_we``          in
``bist_addr[9:0]``   in
``bist_data``        in     background bit, written to every bit
``bist_cmp``         in     compare this read (given with the request)
``bist_err``         out    registered: a compared read differed from the background
===================  =====  ==================================================

A request given in cycle ``t`` (from registers) is taken by the macro at the
end of ``t``; the macro output is captured at the end of ``t+1`` into the
wrapper's ``rdata`` register, which is valid throughout cycle ``t+2``. The
wrapper delays ``bist_cmp`` and ``bist_data`` by the same amount and compares.
``A_DLY`` is tied high and the bit mask to all ones. ``sram_dp_256x32`` has
port A (``a_en``, ``a_addr[7:0]``, ``a_rdata[31:0]``, reads only) and port B
(``b_en``, ``b_addr[7:0]``, ``b_wdata[31:0]``, writes only), the same BIST ports
(tested through port A), and the same latency.

Other wrappers
--------------

=====================  =========================================================
module                 ports
=====================  =========================================================
``clock_gate``         ``clk``, ``enable``, ``test_enable``, ``gated_clk`` (sg13g2_lgcp_1)
``sync_bit``           ``clk``, ``rst_n``, ``d``, ``q``; parameter ``RESET_VALUE``; two flops
``reset_sync``         ``clk``, ``rst_async_n``, ``test_mode``, ``rst_n``; two flops, bypassed in test mode
``clock_mux``          ``clk_a``, ``clk_b``, ``select``, ``clk_out`` (select 1 gives ``clk_b``)
=====================  =========================================================

Control
-------

``ctrl_regs`` gives ``start`` (one-cycle pulse of an accepted START),
``busy``, ``scale[n][15:0]`` and ``shift[n][4:0]`` for each node, and takes
``layer_done`` (pulse when the last ``fout_`` beat of the layer is accepted),
``err_tag`` and ``err_wgt`` (pulses) and ``wgt_valid[9:0]``. ``busy`` rises
the cycle after ``start`` and falls after ``layer_done``.

fin_rx to row_sched
-------------------

``fin_rx`` holds a FIFO of four accepted beats (``fin_tready`` is the
registered "not almost full", never low for a combinational reason). It counts
the beat in its port register and the one that may be taken at the same edge
against the free entries. When ``row_sched`` takes a beat every cycle (the
P7_in rows), each beat stays one cycle in the FIFO, so three entries are
counted and ``fin_tready`` stays high. The fusion side takes at most one beat
every two cycles, and the rest of the depth covers gaps of the source. The
workload run gives the same ``layer_cycles`` with four entries as with eight
(this change's bench run). Its output:

=========================  =====  ================================================
signal                     dir    function
=========================  =====  ================================================
``in_valid``               out    head beat present and matches ``exp_node``/``exp_row``
``in_data[63:0]``          out
``in_pop``                 in     row_sched takes the head beat this cycle
``exp_valid``              in     row_sched expects a row
``exp_node[2:0]``          in
``exp_row[5:0]``           in
``start``                  in     arm: drop beats until one with the first-beat flag
``err_tag``                out    pulse: a head beat with another tag was dropped
=========================  =====  ================================================

row_sched to pw_array (depthwise output)
----------------------------------------

The front end writes one input block (one input group: 2 channel groups, up to
16 pixels, 4 channel pairs) at a time into the array's two block buffers.

=========================  =====  ===================================================
signal                     dir    function
=========================  =====  ===================================================
``blk_free``               out    (array) a block buffer is free; sampled before a block starts
``dw_valid``               in     a pair of channels
``dw_data[15:0]``          in     channel ``2p`` in bits [7:0], ``2p+1`` in [15:8]
``dw_pixel[3:0]``          in     pixel within the segment
``dw_channel[3:0]``        in     channel within the input group (even)
``dw_block_last``          in     last beat of the block
``seg_node[2:0]``          in     with the first beat of each segment's block 0
``seg_row[5:0]``           in     output row
``seg_index[1:0]``         in     segment ``k``
``seg_pixels[4:0]``        in     pixels in the segment (4, 8 or 16)
``seg_row_last``           in     last segment of the row
=========================  =====  ===================================================

Segment fields are valid on every beat of a block. Blocks arrive in order
``ig`` = 0 to 3 for each segment.

pw_array to memories and outputs
--------------------------------

=========================  =====  ===================================================
signal                     dir    function
=========================  =====  ===================================================
``pw_en``                  out    read the pointwise weight SRAM of ``pw_node``
``pw_node[2:0]``           out
``pw_addr[8:0]``           out
``pw_rdata[63:0]``         in     two cycles after the request (top muxes by node)
``bias_en``                out    read a bias word; always served, latency 2
``bias_addr[9:0]``         out    bit 9 selects parameter SRAM 1
``bias_rdata[63:0]``       in
``scale[8][15:0]``         in     from ctrl_regs
``shift[8][4:0]``          in
``out_valid``              out    one result word (8 channels of one pixel)
``out_data[63:0]``         out
``out_node[2:0]``          out
``out_row[5:0]``           out
``out_pixel[5:0]``         out    column
``out_og[2:0]``            out
``out_row_last``           out    last word of the row (for ``fout_tlast``)
``out_issue``              out    the array commits to one output tile (16 words or fewer)
``out_room``               in     (fout_tx) registered: FIFO depth minus entries held minus
                                  words issued but not yet arrived is at least 16
``array_idle``             out    no segment in the array and no output pending
=========================  =====  ===================================================

The array issues an output tile only while ``out_room`` is high, at most one
every 16 cycles, and the tile's words follow within a fixed latency, back to
back in pixel order from ``out_pixel[3:0]`` = 0. All words of a tile have the
same ``out_node``, ``out_row``, ``out_pixel[5:4]`` and ``out_og``, and
``fout_tx`` keeps that tag once per tile. ``fout_tx`` holds 28 entries. Result
words are never stalled once a tile is issued: ``fout_tx`` takes every
word with ``out_node`` >= 3, and ``row_sched`` takes every word with
``out_node`` <= 6 (top-down store or pool accumulator). ``bias_en`` has
priority over the front end's reads of the parameter SRAMs, which are owned
by ``row_sched``.

Memory test
-----------

``mbist_ctrl`` drives ``bist_en``, ``bist_men``, ``bist_we``,
``bist_addr[9:0]``, ``bist_data`` and ``bist_cmp`` to all 24 wrappers and ORs
their ``bist_err`` outputs (each unit ORs its own and passes one bit up).

Front-end datapath
------------------

``fusion_swish`` takes one step a time, at most one every 4 cycles:
``in_valid`` (one cycle), ``in_x0``, ``in_x1``, ``in_x2`` (64 bits each,
``in_x2`` zero for two-input nodes), the node's ``w0``, ``w1``, ``w2`` (8 bits),
``fs`` (3 bits) and a ``in_tag``. After a fixed latency ``FUSION_LATENCY`` it
gives ``out_valid`` (one cycle), ``out_fused[63:0]`` and ``out_tag``. It works
on two channels a cycle.

``dw_conv`` keeps a window of three columns (top, middle and bottom rows, 8
channels each). ``push_valid`` shifts in a column (``push_top``, ``push_mid``,
``push_bottom``, 64 bits each); with ``push_emit`` it also computes the output
of the new middle column, two channels a cycle over the next 4 cycles, and
gives ``dw_valid``, ``dw_data[15:0]``, ``dw_pair[1:0]`` and ``dw_tag`` (the
``push_tag`` of that push) after the fixed latency ``DW_LATENCY``. Pushes
without ``push_emit`` (the two halo columns at the start of a segment and
group) may come in any cycle except the one right after a push with
``push_emit``, because ``dw_conv`` copies the emit's columns in that cycle and
the next. Pushes with ``push_emit`` are at least 4 cycles apart. The 9 tap
words of the next group are loaded with ``kw_valid``, ``kw_tap[3:0]``,
``kw_data[63:0]`` into a second weight register, which takes
over at the next push with ``push_group_start``. ``ds`` (4 bits) is the node's
depthwise shift.
