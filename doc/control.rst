Register port and resets
========================

The register port lives in two clocks. ``reg_bank`` runs on ``clk_reg`` (through
``clock_mux``) and talks to the host. ``ctrl_regs`` runs on ``clk_core`` and holds
the only copy of CTRL, STATUS, LAYERS and the SCALE registers. The two are
joined by a four-phase handshake on level signals, so neither side ever acts on
an edge that the other side may have missed.

Crossing signals
----------------

==================  ===========  =======================================================
signal              from         function
==================  ===========  =======================================================
``xfer_req``        reg_bank     level request, synchronized in the core by ``sync_bit``
``xfer_wr``         reg_bank     held write flag, no reset
``xfer_addr[7:0]``  reg_bank     held address, no reset
``xfer_wdata``      reg_bank     held write data (32 bits), no reset
``xfer_stale``      reg_bank     held flag of a request from before a core reset, no reset
``xfer_ack``        ctrl_regs    level acknowledge, synchronized in reg_bank
``xfer_rdata``      ctrl_regs    read data captured at the access, no reset
==================  ===========  =======================================================

Only ``xfer_req``, ``xfer_ack`` and the two resets pass through synchronizers.
Each reset is also sampled as a level in the other clock, ``rst_core_n`` by
``u_reg_bank.u_sync_core_reset`` and ``rst_reg_n`` by
``u_ctrl_regs.u_sync_reg_reset``, and reaches nothing else there.
The held fields are loaded only while both sides are idle, and the core reads
them at least two ``clk_core`` edges after they were loaded. ``xfer_rdata`` is
loaded in the access cycle and read by ``reg_bank`` at least one ``clk_reg``
cycle after ``xfer_ack`` rose. These data paths therefore need a maximum delay
of one ``clk_core`` period in the constraints, not a false path, so that the
argument above holds after layout.

A transfer
----------

A normal transfer goes like this, counted in edges of each clock:

1. The host raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata``.
   ``reg_bank`` registers ``reg_req`` at the next ``clk_reg`` edge.
2. At the following edge, if the port is idle, ``xfer_ack`` is seen low and
   the core is not in reset, ``reg_bank`` loads the held fields and raises
   ``xfer_req``.
3. Two or three ``clk_core`` edges later the core sees the request. In that
   cycle it carries out the access (write or read, with the refusal rules of
   ``interface.rst``), captures the read value in ``xfer_rdata`` and raises
   ``xfer_ack``.
4. ``reg_bank`` sees the acknowledge two or three ``clk_reg`` edges later,
   copies ``xfer_rdata`` into ``reg_rdata`` and raises ``reg_ack``.
5. The host lowers ``reg_req``. ``reg_bank`` lowers ``xfer_req``, the core
   lowers ``xfer_ack``, and ``reg_bank`` lowers ``reg_ack`` once it sees the
   acknowledge fall.

From the ``clk_reg`` edge at which the host raises ``reg_req``, ``reg_ack``
rises five or six ``clk_reg`` edges later in the unit bench (100 to 120 ns at
50 MHz), and seven at most when a synchronizer settles late. With a host that
answers in the next cycle the whole four-phase cycle takes 220 to 260 ns.

``reg_bank`` keeps its state in the two output registers, ``{xfer_req, reg_ack}``:

============  ========  =======  ====================================================
state         xfer_req  reg_ack  leaves when
============  ========  =======  ====================================================
idle          0         0        ``reg_req`` seen, acknowledge low, core out of reset
request       1         0        acknowledge seen and core out of reset, or a core reset seen
acknowledge   1         1        ``reg_req`` low, or a core reset seen
release       0         1        acknowledge low and ``reg_req`` low
============  ========  =======  ====================================================

Resets
------

Both resets are asserted asynchronously. ``rst_core_n`` goes through
``u_reset_core`` and ``rst_reg_n`` through ``u_reset_reg``, each released after
two edges of its own clock. Their effect on the register port is:

=====================  ===================================================================
reset                  effect
=====================  ===================================================================
``rst_reg_n`` alone    ``reg_bank`` returns to idle and ``reg_ack`` is low at once. The
                       held fields keep their values. The core sees ``xfer_req`` fall and
                       also a synchronized copy of ``rst_reg_n``, which clears
                       ``xfer_ack`` but never a configuration register. A write that the
                       core had already seen is carried out whole, otherwise not at all.
                       The flag is also set after ``rst_reg_n`` until ``rst_core_n`` has
                       been sampled high.
``rst_core_n`` alone   Every core register is cleared, ``CFG_LOST`` is set and
                       ``WGT_VALID`` is cleared. ``reg_bank`` samples ``rst_core_n``
                       through a ``sync_bit``, and a flag is set from the second or third
                       ``clk_reg`` edge after the fall until two edges after the sampled
                       release. While it is set ``reg_bank`` neither starts nor
                       acknowledges a transfer. A pending request is carried out once the
                       flag clears.
both                   Both sides start idle. A request raised while the flag is set
                       waits for it and is stale.
=====================  ===================================================================

The flag drops ``xfer_req`` while the core is still in reset. If the core
had not yet been seen to acknowledge, ``reg_bank`` goes back to idle and
starts the transfer again once the flag clears, so the write is carried out
after the reset. If ``reg_ack`` is already high, it stays high until the host
lowers ``reg_req``, and the core does not see the old request again, because
the host already counts that write as done. An acknowledge that reaches
``reg_bank`` before the flag, in the first two or three ``clk_reg`` edges of
the reset, is for an access that the core carried out before the reset, and
it is taken. The reset then clears what that write set, and ``CFG_LOST``
tells the host so.

A request that is high at a ``clk_reg`` edge while the flag is set is marked
stale until the host lowers ``reg_req``, and the mark goes to the core with
the held fields. The core carries out a stale write but does not let it clear
``CFG_LOST``, because the host raised it before it could know of the reset.
After a core reset ``CFG_LOST`` therefore reads 1 until a STATUS write clears
it. A write raised 100 ns or more after both resets have risen always can, and
one raised earlier may be stale. Since the flag is also
set after ``rst_reg_n``, a request held through a reset of the register port
is stale too.

The flag is built only from sampled signals, so every register that it steers
(``xfer_req``, ``reg_ack``, the held fields and ``reg_rdata``) sees the same
value at a ``clk_reg`` edge, and ``rst_core_n`` reaches no register of
``clk_reg`` but the first stage of ``u_sync_core_reset``. The flag rises at
most three ``clk_reg`` edges (60 ns) after the reset begins and acts at the
fourth at the latest, so a reset of the minimum length below is still on
when it does.
Two edges after the sampled release the core's acknowledge has been low
through the whole reset, so no acknowledge from before it can still be in the
acknowledge synchronizer.

Minimum reset length
--------------------

We ask of each reset that, when it ends, both sides of the handshake are idle
and every synchronizer that carries a signal it cleared has already passed the
cleared value on. Nothing after the release then depends on which clock edge
came first. A level change is passed on by a ``sync_bit`` within three edges of
its clock: one edge to sample it, one more if the first stage went metastable
and settled on the old value, and one for the second stage. One more edge lets
the receiving side move its state.

==================  ===================================================  ======================
reset               longest chain                                        time
==================  ===================================================  ======================
``rst_core_n``      ``reg_bank`` samples the reset and moves             4 x 20 ns = 80 ns
``rst_reg_n``       ``xfer_req`` falls, the core sees it and clears      4 x 7.692 ns = 31 ns
==================  ===================================================  ======================

The minimum low time is therefore 80 ns, two ``clk_reg`` cycles for the
synchronizer, one for a sample lost to metastability and one for the handshake
step. We specify 100 ns for both resets, which leaves one ``clk_reg`` cycle for
the tolerance of the host's clock and the slope of the reset input.

Other units in reset
--------------------

While ``rst_core_n`` is low ``fin_tready`` and ``wgt_tready`` are low, and
``fout_tvalid`` is low. After the release ``fin_tready`` stays low until an
accepted ``START`` has raised BUSY, and the first beat kept is one with
``fin_tuser[9]`` set. ``wgt_load`` drops data beats, with ``ERR_WGT``, until a
header arrives.

A weight beat taken in the last cycles before BUSY or the memory test begins
is written after the SRAMs have been handed to the layer or to the memory test,
so the top drops that write. ``wgt_load`` sees this (a write while ``busy`` or
``mbist_active`` is high), pulses ``err_wgt`` and marks the block so that it
cannot set its ``WGT_VALID`` bit. The START that caused it was accepted with
every memory valid and runs on the old weights. A block that is open while
``mbist_active`` is high is marked in the same way, without an ``err_wgt``
pulse, because the memory test overwrites the words it has already written.

``fout_tx`` counts the words of issued tiles (``out_issue`` with
``out_issue_words`` of 16, 8 or 4, for tiles of every node) until they arrive.
Each ``out_valid`` word ends one of them, and only words of nodes 3 to 7 enter
its 28-word FIFO. ``out_room`` is high while the FIFO entries held plus the
words still to come are at most 12. The tag of each tile waits in a tile FIFO
of four entries. A core reset empties both FIFOs.

Unit benches
------------

The benches in ``tests/unit/io`` run in Verilator from a random start state
(``make -C tests/unit/io``, eight seeds each):

======================  ==================================================================
bench                   checks
======================  ==================================================================
``tb_register_port``    reads, writes, W1C and set-wins-over-clear, refused writes while
                        busy, ``ERR_START``, 200 register-port resets and 40 core resets of
                        100 ns at random phases of a SCALE write (the register must hold
                        the whole old or new value, and is cleared exactly when the
                        acknowledge came before the flag), a request in the first cycle
                        after each reset, both resets together, with random clock phase;
                        the ``reg_ack`` window of a core reset; core resets in 100 phases
                        of a STATUS write of 0x7E and of 0x04, STATUS writes raised during
                        a core reset and held through ``rst_reg_n`` (``CFG_LOST`` stays
                        set), and writes raised 100 ns after the release (it clears);
                        ``reg_ack`` five to seven edges after ``reg_req``, and the
                        four-phase cycle in 220 to 260 ns
``tb_fin_rx``           first-beat rule, tag errors (one ``err_tag`` per bad beat), a full
                        FIFO with a slow consumer, leftover beats at ``START``, a core reset
                        in mid-layer
``tb_wgt_load``         against a beat-level model: whole, partial and cut blocks, bad
                        headers, data without a header, core resets at the header, beat
                        200 and the last beat, BUSY and the memory test inside a block,
                        a block paused across the memory test with the port idle, and
                        every valid memory compared word by word
``tb_fout_tx``          tiles of 16, 8 and 4 words of all nodes, random and stalled
                        ``fout_tready``, AXI hold rule, tag packing, the credit rule (no
                        write into a full FIFO, no ``out_room`` without 16 free entries),
                        the tile FIFO (never over four tags, at least three under a
                        stall of 4-word tiles), ``empty``, and a core reset in traffic
======================  ==================================================================

The clock-mux path of ``test_mode`` and resets shorter than 100 ns are not
simulated here.
