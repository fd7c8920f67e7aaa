reset-1: chord_ready in core reset, and the TAP after TRST*
===========================================================

Two faults at the top's ports, both found by checks added to the locked testbench for release 1.4, were mended in commit 7e631c9. The partition did not change.

Chords taken while ``rst_n`` was low. The chord FIFO's write side learned of ``rst_n`` only as the ``sync_2ff`` copy of the read side's run level, two or three acq_clk edges after ``rst_n`` fell. ``chord_ready`` stayed high until then, the acquisition block transferred one to three chords, and the write side's clear then dropped them. A frame whose ``chord_last`` was among them made ``chord_store`` discard the next whole frame. ``rst_n`` now enters the acq_clk domain through that domain's ``reset_sync``, beside ``acq_rst_n``: the write side, which is the whole acq_clk domain, is cleared at once and released together on an acq_clk edge, and the run-level handshake restarts both sides as before. ``make titanite_bti-reset-delay`` times the fall on the final layout through the clear arcs:

=====================================  ==========  ==========
path                                   slow        fast
=====================================  ==========  ==========
``rst_n`` to ``chord_ready`` falling   1.807 ns    0.715 ns
``acq_rst_n`` to ``chord_ready``       1.842 ns    0.726 ns
=====================================  ==========  ==========

The TAP after TRST*. ``jtag_trst_n`` passed through a ``reset_sync`` on TCK, which held the controller in Test-Logic-Reset for two rising edges after the port rose, so a tester that began right after TRST* lost its first TMS edges (an IDCODE scan read 0x00000000). ``jtag_trst_n`` now clears and releases the TAP's flops directly, as IEEE 1149.1 treats TRST*. With TMS at 1 while it rises, every TAP flop loads its own reset value at any TCK edge that meets the release, so a recovery or removal miss there changes nothing. The integration notes ask for TMS at 1. The SDC keeps the port's crossing bound and no hold check, with that reason, and sign-off's crossing entry for it is of the kind that rests on its reason (``other``), since the raw reset now reaches the TAP's flops.

Bench runs (``signoff run signoff/titanite_bti.toml --only bench``, the locked bench of release 1.4):

===============================  =======================================================  ==============
run                              RTL of 203e39e                                           RTL of 7e631c9
===============================  =======================================================  ==============
``+test=reset_core``             fails: ``chord_ready`` high while ``rst_n`` is asserted  passes
``+test=reset_all``              fails, the same                                          passes
``+test=reset_all +start=core``  fails, the same                                          passes
``+test=bist``                   fails: IDCODE from the first TCK edge read 00000000      passes
the other 7 runs                 pass                                                     pass
===============================  =======================================================  ==============

Sign-off's crossing check found the two new paths (``rst_n`` into the acq_clk reset synchronizer, and ``jtag_trst_n`` into 127 TAP flops) and passes with their entries, 13 of 13. The top's mutants (``--only mutants,coverage``) leave the same four survivors as in release 1.3, and coverage passes. The whole sign-off runs are part-signoff-8 and top-signoff-10.

Not checked: a chord transferred at an acq_clk edge in the 11.9 ns after a reset falls. The specification counts it as lost, and the bench's check starts 2 ns after the fall.
