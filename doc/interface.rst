Titanite-BTI interface
======================

Top-level ports
---------------

=================  ===  =====  =======  =====================================================
port               dir  width  clock    function
=================  ===  =====  =======  =====================================================
``clk``            in   1               core clock, 125 MHz, shared with the fabric
``rst_n``          in   1      clk      core reset, low active, released synchronously to clk
``acq_clk``        in   1               chord stream clock, 40 MHz
``acq_rst_n``      in   1      acq_clk  chord stream reset, low active
``ahb_hsel``       in   1      clk      AHB-Lite slave select
``ahb_haddr``      in   20     clk      byte address
``ahb_htrans``     in   2      clk
``ahb_hwrite``     in   1      clk
``ahb_hsize``      in   3      clk      only 2 (32 bits) is accepted
``ahb_hburst``     in   3      clk      not used, bursts are taken as single transfers
``ahb_hprot``      in   4      clk      not used
``ahb_hwdata``     in   32     clk
``ahb_hready``     in   1      clk      bus ready from the fabric
``ahb_hreadyout``  out  1      clk
``ahb_hresp``      out  1      clk      0 OKAY, 1 ERROR
``ahb_hrdata``     out  32     clk
``ahb_irq``        out  1      clk      level, ``STATUS & IRQ_MASK`` not zero
``chord_valid``    in   1      acq_clk
``chord_ready``    out  1      acq_clk
``chord_data``     in   32     acq_clk  chord power, signed
``chord_last``     in   1      acq_clk  set with the 64th chord of a frame
``em_valid``       out  1      clk
``em_ready``       in   1      clk
``em_data``        out  64     clk      two pixels, or the total radiated power
``em_last``        out  1      clk      set with the 257th beat
``jtag_tck``       in   1               TAP clock, 20 MHz
``jtag_tms``       in   1      tck
``jtag_tdi``       in   1      tck
``jtag_tdo``       out  1      tck      changes on the falling edge
``jtag_trst_n``    in   1      tck      TAP reset, low active, rises with ``jtag_tms`` at 1
``scan_en``        in   1               scan shift enable, clock gates open
``test_mode``      in   1               test mode: resets from ports
``scan_in``        in   20              scan chain inputs
``scan_out``       out  20              scan chain outputs
=================  ===  =====  =======  =====================================================

Every output comes straight from a flop.

Chord stream
------------

A chord is transferred on a rising ``acq_clk`` edge with ``chord_valid`` and ``chord_ready`` both high. A frame is 64 chords in chord order, the last with ``chord_last``. A frame whose ``chord_last`` comes on another count is discarded, and ``STATUS.CHORD_ERROR`` is set. The frame is used once its 64th chord is stored. ``chord_ready`` falls when the 8-entry FIFO is full, and the FIFO stops draining while the spare chord buffer holds a frame that has not started. Chords discarded after a reset or BIST do not set ``CHORD_ERROR``.

Emissivity stream
-----------------

A beat is transferred on a rising ``clk`` edge with ``em_valid`` and ``em_ready`` both high. A frame is 257 beats. Beat ``i`` (0 to 255) carries pixel ``2i`` in bits 31:0 and pixel ``2i + 1`` in bits 63:32 (the x words). Beat 256 carries the total radiated power (the sum of all 512 x words, sign-extended to 64 bits) and ``em_last``. Once ``em_valid`` rises it stays high with stable data until the beat is taken.

AHB-Lite slave
--------------

The slave takes 32-bit accesses aligned to a word. A transfer of another size or alignment, to an unmapped address, a write to a read-only register or window, or any access to a memory window while a frame or BIST is active, gets a two-cycle ERROR response and changes nothing. IDLE and BUSY get a zero-wait OKAY.

==============  =====================================================================================
access          wait states
==============  =====================================================================================
register write  none
register read   one
memory write    none while the write path is free, so back-to-back geometry writes run at one a cycle
memory read     until the data return: 10 wait states for GEOMETRY and SOLUTION, 4 for PROJECTION and CHORDS
==============  =====================================================================================

Accesses in the first four cycles after ``rst_n`` rises are held with wait states until the core is out of reset, then served normally.

Memory map
~~~~~~~~~~

=================  ============  =====  ========================================================================
address            name          type   content
=================  ============  =====  ========================================================================
0x00000            ID            RO     0x7B710100
0x00004            CTRL          RW     bit 0 ENABLE, bit 1 COLD, bit 2 GEO_VALID (reset 0x2). COLD reads the
                                        cold flag, which ``rst_n``, a finished or aborted BIST run and a
                                        write of 1 set, and the start of a frame clears. A written 1 reads
                                        back from two cycles after the write's data phase.
0x00008            STATUS        R/W1C  bit 0 FRAME_DONE (W1C), bit 1 CHORD_ERROR (W1C), bit 2 BIST_DONE (W1C),
                                        bit 8 BUSY, bit 9 CONVERGED, bit 10 BIST_ACTIVE, bit 11 CHORD_PENDING,
                                        bit 12 EM_ACTIVE. BIST_DONE is set when a run finishes or is aborted
                                        through the TAP, one cycle after BIST_ACTIVE clears, so one read can
                                        show neither.
0x0000C            IRQ_MASK      RW     bits 2:0 enable STATUS bits 2:0 onto ``ahb_irq``
0x00010            ITER_CFG      RW     bits 3:0 ITERATIONS (reset 6), bits 7:4 RESTARTS (reset 3, and 0 is
                                        taken as 1, read back as written)
0x00014            RR_THRESH     RW     31:0, compared with the 42-bit rr zero-extended (reset 0)
0x00018            SHIFTS        RW     bits 5:0 PROJ_SHIFT, 13:8 BACK_SHIFT, 21:16 STENCIL_SHIFT (reset
                                        0x00100C10), and values over 42 are taken as 42 (read back as
                                        written)
0x0001C            X_MIN         RW     bits 14:0 (reset 1, and 0 is stored as 1)
0x00020            W_NUM         RW     31:0 (reset 0x00010000)
0x00024            X_INIT        RW     31:0 (reset 0x00010000)
0x00028            FRAME_COUNT   RO     frames completed since reset
0x0002C            FRAME_CYCLES  RO     clk cycles of the last frame, start to last output beat
0x00030            ITER_COUNT    RO     update passes of the last frame
0x00034            RR_LAST       RO     bits 31:0 of the last rr, saturated to 0xFFFFFFFF
0x10000 - 0x1FFFF  GEOMETRY      RW     word ``32 p + c / 2`` holds ``T[c][p]`` in 15:0 and ``T[c+1][p]`` in
                                        31:16 (c even)
0x20000 - 0x207FF  SOLUTION      RO     word ``p`` holds ``x[p]``
0x30000 - 0x301FF  PROJECTION    RO     words ``2c`` and ``2c + 1`` hold the last restart's ``Q[c]``, low and
                                        high halves, sign-extended
0x30200 - 0x302FF  CHORDS        RO     word ``c`` holds ``b[c]`` of the last started frame
=================  ============  =====  ========================================================================

Registers without a stated reset value reset to 0. Bits not listed read 0 and ignore writes.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================================  ================================================================
requests that meet                                             outcome
=============================================================  ================================================================
host access to a memory window, and a frame                    ERROR from frame start to the last output beat, and a frame
                                                               never starts while a host access to a partition memory is in
                                                               flight
register write, and a frame                                    accepted, with the configuration applied from the next frame
MBIST_RUN, and a frame, an unfinished output or a host access  BIST waits until all have finished, with ``STATUS.BIST_ACTIVE``
                                                               set from the request, so no new frame starts and memory windows
                                                               answer ERROR meanwhile
``em_ready`` stall, and the next frame                         the next frame waits
chords, and a frame                                            chords stored in the spare half
chords, and a reset                                            chords not accepted (``chord_ready`` low)
=============================================================  ================================================================

TAP
---

IEEE 1149.1 state machine, instruction register 4 bits, capture value 0b0001. TDO changes on the falling edge of TCK. Test-Logic-Reset loads IDCODE.

============  ====  ==============  ==================================================================================
instruction   code  data register   function
============  ====  ==============  ==================================================================================
IDCODE        0010  32 bits         0x1B710001 (version 1, part 0xB710, with the manufacturer field set at chip level)
MBIST_RUN     1000  1 bit (bypass)  requests a BIST run when it becomes the current instruction (see below)
MBIST_STATUS  1001  72 bits         see below
BYPASS        1111  1 bit           every other code too
============  ====  ==============  ==================================================================================

MBIST_STATUS captures bit 0 DONE, bit 1 PASS, bits 6:2 FAIL of the engines (partitions 0 to 3, top), bit 7 ABORTED, and bits 71:8 the signature of the selected macro (32-bit signatures zero-extended). At Update-DR, bits 4:0 of the shifted value select the macro for the next capture: ``7k + m`` for partition ``k`` and macro ``m`` (geo0 to geo3, wgt, vec0, vec1), 28 for the chord memory and 29 for the projection memory. Codes 30 and 31 capture a zero signature. After both resets the selection is 0, and after only one it is 0 or the last selection, so a selection is shifted in before a signature is read.

A run is requested when ``MBIST_RUN`` becomes the current instruction. Loading it again while it is current requests nothing, and a run that ``rst_n`` ends is not restarted: if ``MBIST_RUN`` is still current three clk cycles after the core leaves reset, no run follows and MBIST_STATUS reads ABORTED.

The status bits cross from clk to TCK without a synchronizer. They change only while a run is in progress, so a capture taken after DONE or ABORTED has been read is exact. The capture that first sees DONE or ABORTED can hold the other bits from either side of that clk edge, so the status is captured again before it is used. A new selection reaches the clk domain two to three clk cycles after Update-DR, well before the next Capture-DR, which comes at least two TCK cycles later.

Partition ports
---------------

All are on clk and registered inside the partition, except ``seq_clk_en``, which drives the root clock gate directly from a top flop so that a gated partition can be woken.

=====================  ===  =====  ==================================================================================================
port                   dir  width  function
=====================  ===  =====  ==================================================================================================
``clk``                in   1
``rst_n``              in   1      registered copy of the core reset, or ``rst_n`` itself in test mode
``scan_en``            in   1
``scan_in``            in   4
``scan_out``           out  4
``seq_clk_en``         in   1      root clock gate enable
``seq_cmd_valid``      in   1      one-cycle command strobe
``seq_cmd``            in   3      command code
``seq_done``           out  1      one-cycle pulse when the command has finished
``seq_back_shift``     in   6      BACK_SHIFT (static during a frame)
``seq_stencil_shift``  in   6      STENCIL_SHIFT
``seq_x_min``          in   15     X_MIN
``seq_w_num``          in   32     W_NUM
``seq_x_init``         in   32     X_INIT
``seq_has_north``      in   1      tied, set when a partition lies to the north
``seq_has_south``      in   1      tied, set when a partition lies to the south
``bc_valid``           in   1
``bc_kind``            in   2      0 chord value, 1 alpha, 2 beta
``bc_index``           in   6      chord number for kind 0
``bc_data``            in   32     c16 in 15:0 for kind 0, M in 23:0 and E in 31:24 for kinds 1 and 2
``red_valid``          out  1
``red_kind``           out  1      0 projection partial, 1 dot product partial
``red_index``          out  6      chord number for kind 0
``red_data``           out  40
``edge_n_out_valid``   out  1      row 0 values, in column order, to the north neighbor
``edge_n_out_data``    out  16     s16
``edge_n_in_valid``    in   1      the north neighbor's row 7
``edge_n_in_data``     in   32     s16 in 15:0, its weight in 31:16
``edge_s_out_valid``   out  1      row 7 values and weights, to the south neighbor
``edge_s_out_data``    out  32     s16 in 15:0, weight in 31:16
``edge_s_in_valid``    in   1      the south neighbor's row 0
``edge_s_in_data``     in   16     s16 of the south neighbor's row 0
``host_valid``         in   1      one-cycle request
``host_write``         in   1
``host_addr``          in   13     bit 12 = 0 selects geometry (11:10 macro, 9:1 word, 0 half), bit 12 = 1 selects vec0 (word in 7:0)
``host_wdata``         in   32
``host_rvalid``        out  1      read data strobe, a fixed number of cycles after the request
``host_rdata``         out  32
``bist_start``         in   1      level, runs while high and aborts on a fall before done
``bist_done``          out  1      level, until ``bist_start`` falls
``bist_fail``          out  1      level, with ``bist_done``
``bist_sig_sel``       in   3      macro whose signature drives ``bist_sig``
``bist_sig``           out  64     registered
=====================  ===  =====  ==================================================================================================
