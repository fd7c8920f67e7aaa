Release notes
=============

Release 1.4
-----------

Release 1.4 mends two faults at the top's ports and tightens CI's stage check. The partition's RTL and layout are those of release 1.3, and its final DEF is byte for byte the same. The top was laid out again from the changed RTL with the same scripts and settings. The layouts are those of commit 7b99dee, and ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout (runs/release-7.rst). The tag v1.4 marks the commit that records it.

What changed
~~~~~~~~~~~~

- ``chord_ready`` is low while ``rst_n`` is asserted. ``rst_n`` enters the acq_clk domain through that domain's ``reset_sync``, beside ``acq_rst_n``, so the chord FIFO's write side is cleared at once instead of two or three acq_clk edges later, and no chord is taken and then lost in reset. ``chord_ready`` falls at most 1.9 ns after either reset falls, between acq_clk edges (runs/reset-1.rst).
- The TAP follows TMS from the first rising TCK edge after ``jtag_trst_n`` rises. ``jtag_trst_n`` acts on the TAP's flops directly, as TRST* does in IEEE 1149.1, and must rise with ``jtag_tms`` at 1.
- The crossing bound between clocks is one clk period in each mode, 40 ns in shift, which ``rst_n``'s new path into the acq_clk domain needs there.
- CI's stage check reads the last routing step (the ECO stage) for router markers and antenna faults, counts nets without wires in the final database, and fails on a missing hold report, each unless signoff/pending lists it (runs/check-stage-1.rst).
- The interface and specification give register reset values, unlisted bits, read-only writes, memory-read wait states and the corner cases of chords and BIST that were left open.

What is signed off
~~~~~~~~~~~~~~~~~~

- Both levels give SIGNOFF PASS in whole runs (part-signoff-8, top-signoff-10) and at the release bars from a clean checkout (runs/release-7.rst).
- Setup and hold: partition +0.128 / +0.134 ns, top +0.372 / +0.083 ns. The top's worst setup path is now the recovery of ``rst_n`` into the core's reset synchronizer. Flat timing in every mode at both corners: +0.385 ns slow setup and +0.047 ns fast hold, ``reduce4`` +5.090 / +0.435 ns, the step-size divider +0.643 / +0.143 ns.
- The locked bench's new checks pass with every other bench run at both levels, and fail on release 1.3's RTL (runs/reset-1.rst). Mutants and coverage hold at 26/30 and 19/20 in the partition and 27/30 and 19/20 in the top.
- Static drop 0.097% and 0.263% at full load, 0.451% together at 1.25 times full load against 2%.
- Power from sign-off: 129.0 mW at full load, partial-load block power 18.01% and idle standard-cell power 4.63% of it.
- The kit's DRC with its extra rules: no marker that sign-off counts at either level (runs/drc-full-5.rst).
- The metal-only ECO stage on the unchanged partition: SIGNOFF PASS in its own whole run (part-eco-signoff-4, 31 passed), frozen 12 of 12 unchanged, and a moved spare caught (runs/part-eco-rehearsal.rst).
- Scan shift and capture, the exit from shift, BIST under the TAP, the four-state run and the gated-flop count (98.2%: partitions 100%, top 77.9%) pass on the final netlists.

What is open
~~~~~~~~~~~~

- The area target of at most 790,000 um2 of routed standard cells in the partition is missed at 978,820 um2, and with it the die target of under 10.5 mm2 (11.65 mm2), as in release 1.3.
- The flow's own gate of no global-route overflow is missed by 4 tracks in the top (2 in release 1.3), one on each of four edges at the spine's centre. Detailed routing routes those edges with 0 violations, 0 antenna faults and no net left without a wire (signoff/pending).
- Nine mutants survive, each with its reason in the README. Not run: density, ``LANES`` = 2, ATPG.

Release 1.3
-----------

Release 1.3 recovers area in the partition and sets both outlines again from what remains. The function at the ports is that of release 1.2 cycle for cycle: the locked bench passes unchanged at both levels, a full-load frame takes 55,361 cycles with 18 iterations, and the step-size round trip stays within its 24 cycles. The layouts are those of commit 2922582, and ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout (runs/release-6.rst). The tag v1.3 marks the commit that records it.

What changed
~~~~~~~~~~~~

- Bank clock gates. Every register bank of the partition that loads on an enable is clocked through a ``clock_gate`` below the root gate, with ``scan_en`` as test enable, so synthesis no longer puts a hold mux in front of each flop. 142 bank gates clock 7,700 of the 8,097 flops. The specification's RTL freeze section gives each unit's change, commit and gain.
- At 8 lanes each lane reads its chord entry without adding the chord base, and the chord register is a packed array, which sign-off's rtl check needs.
- Tie cells are shared by loads within 40 um, up to a fanout of 8: 7,528 ties become 1,733.
- The partition synthesizes to 42,430 cells and 727,188 um2 (58,757 and 863,675 um2 before) and routes 978,820 um2 of standard cells (1,137,025 um2 before).
- The partition is 1,908.96 x 1,258.74 um, on a core at least 1,830 um wide for its crossings and pin zone, and the die 3,888.00 x 2,997.54 um (11.65 mm2, 1.297:1), against 12.69 mm2.
- Both clock trees have ``sg13g2_buf_16`` root and inner cells, the partition's at the tree builder's own spacing and the top's trunk one every 500 um. The mean ``clk`` arrival at the port registers is 3.19 ns at the slow corner, against 3.30 ns in release 1.2 (runs/part-clock-1.rst, runs/top-signoff-8.rst).
- The partition's global placement keeps the vector row's east corner free of cells, and its global route ends without overflow (runs/overflow-1.rst).
- Sign-off's power falls to 129.1 mW at full load from 275.6 mW.

What is signed off
~~~~~~~~~~~~~~~~~~

- Both levels give SIGNOFF PASS in whole runs (part-signoff-7, top-signoff-8) and at the release bars from a clean checkout (runs/release-6.rst).
- Setup and hold: partition +0.128 / +0.134 ns, top +0.591 / +0.096 ns. Flat timing in every mode at both corners: +0.385 ns slow setup and +0.045 ns fast hold, ``reduce4`` +5.086 / +0.387 ns, the step-size divider +0.590 / +0.130 ns.
- Static drop 0.097% and 0.261% at full load, 0.449% together at 1.25 times full load against 2%.
- Power from sign-off: partial-load block power 18.10% and idle standard-cell power 4.73% of full load.
- The kit's DRC with its extra rules: no marker at either level (runs/drc-full-4.rst).
- Scan shift and capture, the exit from shift, BIST under the TAP, the four-state run and the gated-flop count (98.2%: partitions 100%, top 77.8%) pass on the final netlists.
- The metal-only ECO stage on the new partition: SIGNOFF PASS in its own whole run (part-eco-signoff-3, 30 passed), the frozen check with no change in its 12 items and 6 nets rerouted (3 touched, 3 beside them), and a moved spare caught (runs/part-eco-rehearsal.rst).

What is open
~~~~~~~~~~~~

- The area target of at most 790,000 um2 of routed standard cells in the partition is missed at 978,820 um2, and with it the die target of under 10.5 mm2 (11.65 mm2). The scan flops alone take 526,376 um2, and fewer stored bits need schedule changes (runs/area-2.rst).
- The flow's own gate of no global-route overflow is missed by 2 tracks in the top, after ten changes tried on its outline (runs/overflow-1.rst). Detailed routing routes those edges with 0 violations and 0 antenna faults (signoff/pending).
- Nine mutants survive, each with its reason in the README. Not run: density, ``LANES`` = 2, ATPG.

Release 1.2
-----------

Release 1.2 brings back what the chip needs from the hand-over of release 1.1: flat timing across the hierarchy, a ``clk`` insertion delay no larger than release 1.0's, and a plain statement of what is signed off. The RTL and the partition's layout are those of release 1.1. The top was laid out again, and ``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean checkout (runs/release-3.rst). The tag v1.2 marks the commit that records it.

What changed
~~~~~~~~~~~~

- Flat timing. The script counts a spare cell's open output as a driver on no net, and still fails on a driver whose net has loads but no parasitics, which a bad input without the parasitics of ``chord_ready``'s net shows (``make titanite_bti-flat-bad``). It now also reports the step-size divider's paths. In ``make signoff`` each script runs whatever failed before it, so the floorplan checks are always reached.
- The top's clock tree. Its inner cells are ``sg13g2_buf_8``, one every 400 um at most. In release 1.1 the tree builder had strung the 2 mm trunk from the west port to the partitions' pins from ``buf_2`` cells, and the spare banks in the spine's empty east part made the tree span 3.9 mm, which together put every top register about 1.4 ns later than now (runs/top-clock-1.rst). The mean ``clk`` arrival at the port registers is 3.30 ns at the slow corner, against 4.73 ns in release 1.1 and 3.65 ns in release 1.0.
- The top's spare banks go only where the spine holds logic (x 99 to 2,716 um), 29 banks as before, 1.58% of the top's placed cells. Their flops stay balanced sinks of ``clk`` and stay on the scan chains.
- The integration notes' clock ranges, tap currents, drop and power were read again from this release's views and runs.

What is signed off
~~~~~~~~~~~~~~~~~~

- Both levels give SIGNOFF PASS in whole runs (part-signoff-3, top-signoff-4) and at the release bars from a clean checkout (release-3).
- Setup and hold: partition +0.543 / +0.114 ns, top +0.751 / +0.102 ns. Flat timing in every mode at both corners: +0.541 ns slow setup and +0.079 ns fast hold, ``reduce4`` +5.104 / +0.334 ns, the step-size divider +0.900 / +0.127 ns.
- Static drop 0.106% and 0.538% at full load, 0.805% together at 1.25 times full load against 2%.
- Power from sign-off: 275.6 mW at full load, partial-load block power 18.53% and idle standard-cell power 2.06% of it.
- Scan shift and capture, the exit from shift, BIST under the TAP, the four-state run and the gated-flop count (98.2%) pass on the final netlists.

What is open
~~~~~~~~~~~~

- The flow's own gate of no global-route overflow is missed by 8 tracks in the partition and 3 in the top. Detailed routing routes those edges with 0 violations and 0 antenna faults (signoff/pending).
- Ten mutants survive, each with its reason in the README. Not run: density, ``LANES`` = 2, ATPG.

Release 1.1
-----------

Release 1.1 prepares the block for production hand-off. The RTL is that of release 1.0. Both levels were laid out again with spare cells and with extraction at the kit's values, and ``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean checkout (runs/release-2.rst). The tag v1.1 marks the commit that records it.

What changed
~~~~~~~~~~~~

- Spare cells. Both levels carry banks of two-input NAND and NOR, two inverters, a 2:1 mux, an AOI21, two buffers and two scan flops with their ties: 118 banks in the partition (1.55% of its placed cells) and 29 in the spine (1.50%). The spare flops are clocked and scanned like their neighbours (see the integration notes).
- Metal-only ECO. ``make bti_partition-metal-eco`` applies a change file to a copy of the routed partition, rewires spares and reroutes only the touched nets. It was rehearsed once with a spare buffer on the worst setup path, and sign-off's frozen check passed it with no cell added or moved (runs/part-eco-rehearsal.rst). The released layouts do not carry the rehearsal.
- Extraction. The flows set each cut layer to the kit's resistance, extract with the kit's rules and read each corner as sign-off does. The flows' last slack now lies within 17 ps of sign-off's, but for the partition's setup, which the flow reads 73 ps pessimistic (runs/layout-3.rst).
- The ECO stages repair slew and load again after hold repair, after sign-off found one hold buffer driving an SRAM input 310 um away.
- Keep-out. The top's abstract gives its outline as an L-shape on the ``OVERLAP`` layer and has no shape over the 160 um square, which the hand-off read-back checks.
- Power. Full, partial and idle power come from sign-off's own power on the bench's runs of each load (``make signoff-power``), and the project's script now propagates the clock tree.
- Exit from shift. A simulation on the final netlists loads every chain, leaves test mode as the integration notes prescribe and runs a whole frame against the model; without the resets it fails as required.
- The kit's DRC with its extra rules ran once on each level's final layout (runs/drc-full-1.rst).

What is signed off
~~~~~~~~~~~~~~~~~~

- Both levels give SIGNOFF PASS in whole runs (part-signoff-3, top-signoff-3) and at the release bars from a clean checkout (release-2): partition 30 passed, top 31 passed, lock and record included.
- Setup and hold: partition +0.543 / +0.114 ns, top +0.929 / +0.106 ns. Static drop 0.106% and 0.546% at full load, 0.815% together at 1.25 times full load against 2%.
- Power from sign-off: 275.8 mW at full load, partial-load block power 18.58% and idle standard-cell power 2.13% of it.
- Scan shift and capture, the exit from shift, BIST under the TAP, the four-state run and the gated-flop count (98.2%) pass on the final netlists; the kit's DRC with its extra rules finds no marker at either level (drc-full-1).

What is open
~~~~~~~~~~~~

- Global routing ends 8 tracks over in the partition and 3 in the top before detailed routing closes both clean; these are the flow's own gates from the design review, so the block is not signed off as a whole (signoff/pending).
- Flat timing stopped on the spare cells' open outputs and gave no figure (signoff/pending).
- The project's power script reads the flops' internal power lower than sign-off, because its engine applies the scan flops' default clock-pin power group differently. Ten mutants survive, each with its reason in the README. Not run: density, ``LANES`` = 2, ATPG.

Release 1.0
-----------

Release 1.0 holds the whole Titanite-BTI block at full size (``LANES`` = 8): the RTL and its testbench, the reference model, constraints by mode, the flow of both levels from synthesis to GDS with its ECO stage, the hand-off views with their read-back, the sign-off configuration and the project's own DFT, power, flat-timing and floorplan scripts. The layouts are those of commit c707ef9 (RTL of 8e55bed). ``make signoff`` ran once from a clean checkout of a189d8f with an empty build folder (runs/release-1.rst), and the tag v1.0 marks the commit that records it.

What is signed off
~~~~~~~~~~~~~~~~~~

- ``bti_partition`` and ``titanite_bti`` give SIGNOFF PASS in whole runs, every mode (func, bist, shift) at every corner (runs/part-signoff-2.rst, runs/top-signoff-2.rst).
- Partition 1,993.92 x 1,323.00 um (2.64 mm2, goal 2.72 mm2) at 61.8% utilization by our definition. Die 4,057.92 x 3,126.06 um (12.69 mm2, goal 13.1 mm2) at 1.298:1.
- Setup and hold: partition +0.132 / +0.102 ns, top +0.752 / +0.083 ns. Flat timing on sign-off's corner parasitics, func: +0.349 ns slow setup, +0.083 ns fast hold; ``reduce4`` +4.920 / +0.271 ns.
- Static IR drop at full load: partition 0.082%, top 0.516% (VDD), 0.748% together at 1.25 times full load against 2%.
- Power: sign-off 268.4 mW for the block over the full-load frames. The project's estimate puts idle standard-cell power at 2.3% and partial-load block power at 17.3% of full load. 98.4% of flops are gated.
- Scan shift and capture through all 20 chains, BIST of all 30 macros under the TAP (and a planted fault seen to fail), and the four-state run pass on the final netlists.

What is open
~~~~~~~~~~~~

- The partition's global route ends 9 tracks over the adjusted capacity at the lower channel's upper mouth before detailed routing, which closes it with no marker (signoff/pending, runs/part-floorplan-2.rst). The design is therefore not signed off against the requirements as a whole.
- Ten mutants survive sign-off's draw, and the README gives the reason for each.
- Not run: the kit's extra DRC rules and density, a layout at ``LANES`` = 2, an ATPG pattern set.
