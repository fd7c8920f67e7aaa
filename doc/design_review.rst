Titanite-BTI design review
==========================

The architecture of Titanite-BTI was reviewed twice by engineers who had no part in it. Each review worked concrete cases through the design (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards) and kept only the faults it could show with a failing case. The fixes are now in :doc:`specification`, :doc:`interface` and :doc:`floorplan`, and the tables below keep each case with the test or run that covers it.

Testbench runs are named by their arguments to ``titanite_bti_tb``, and every one of them passes on the RTL and, in sign-off's gate simulation, on both levels' netlists. Layout and netlist runs are named by their records in runs/. The status column gives the result of the covering run at the RTL freeze.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 7

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
     - status
   * - R1
     - The two 784 um geometry macros of a row filled 1,569 of the first outline's 1,600 um and block Metal1 to Metal4, which left about 130 tracks for about 280 signals between the lane band and the vector band.
     - serious
     - A 70 um crossing channel between the two macros of each row. The geometry address and write path, the geometry BIST data and signature formers and the chord register moved into the lane band, so about 190 signals cross.
     - partition global route with no overflow, and its congestion picture of the channel in runs/
     - closed in release 1.3: the channel is 125.60 um, beside a strip of rows at the inner end, and the partition's global route ends without overflow once the vector row's east corner is also kept free of cells (2922582, runs/overflow-1.rst); release 1.2 ended 8 tracks over at the lower channel's upper mouth (runs/layout-3.rst)
   * - R2
     - The first outline (1,600 x 950 um) could not hold the cells at 63% utilization. About 4,400 scan flops left under 7 um2 for every other cell.
     - serious
     - The outline follows from the flop count, estimated at 1,660 x 1,100 um until the first synthesis, and the die from the outlines (about 3,390 x 2,610 um). Utilization leaves the macros out and is reported beside sign-off's figure. No fix for the 7 mm2 die estimate, because no floorplan at 63% meets it.
     - floorplan check script on the placed partition
     - passes: 61.8% on the routed partition, which is 1,993.92 x 1,323.00 um (runs/part-signoff-2.rst)
   * - R3
     - The top drew TopMetal2 straps, which belong to the chip, and had no top-level path from the taps to the spine.
     - serious
     - TopMetal2 carries only the six tap shapes of each rail. The top's TopMetal1 grid is laid on the partitions' TopMetal1 pin straps and continues through the spine, channels and margins, with Metal5 spreading the current along the north and south margins.
     - top IR drop check fed at the six taps, and the floorplan check script for TopMetal2 shapes
     - passes: 0.516% at full load from the six taps of each rail, against the top's 1.0% (runs/top-signoff-2.rst); no TopMetal2 shape but the taps (top floorplan check)
   * - R4
     - Pixel-major back projection needs eight chord values a cycle and the single-port 64x64 gives one, so a projection took 8,192 cycles and the frame overran.
     - serious
     - A 64-entry chord register in each partition, loaded from ``bc_`` while the forward partials drain. Forward projection runs chord-major with one accumulator a lane, and back projection runs pixel-major.
     - ``+test=workload`` (``FIGURE frame_cycles`` and ``FIGURE iterations`` against their goals)
     - passes: 55,361 cycles and 18 iterations
   * - R5
     - x lives only in vec0, so with ``em_ready`` low for more than about 4,000 cycles the output beats mixed two frames.
     - serious
     - Output starts when the frame's CG ends, and the next frame starts only after the last output beat (the first fix was replaced by the one for S5).
     - ``+test=stall`` (``em_ready`` held low for longer than a frame, every beat and the total radiated power checked against the model)
     - passes
   * - R6
     - ``acq_rst_n`` alone, with the write pointer at 6 and the read pointer at 4, left the read side counting 12 entries and sending ten stale chords, and ``chord_ready`` stayed high during the reset.
     - serious
     - Either reset clears both sides of the chord FIFO, ``chord_ready`` is low until both are out of reset, and ``chord_store`` discards chords up to the next ``chord_last``. How the clear crosses was changed for S2.
     - ``+test=reset_acq``, ``+test=reset_core``, ``+test=reset_all`` (each reset alone in mid-traffic at its minimum length, and a transfer in the first cycle after release)
     - passes
   * - R7
     - Changes between func and bist were not sequenced. The SRAM allows no access in the cycle before and after ``A_BIST_EN`` changes, MBIST_RUN could arrive in mid-frame, and ``jtag_trst_n`` or ``rst_n`` could cut a March short.
     - serious
     - ``mbist_ctrl`` changes mode only with ``frame_seq`` idle, holds the enables low for a cycle on each side of the change and aborts the same way. Host memory accesses during BIST get ERROR. A finished or aborted run sets the cold flag and clears ``CTRL.GEO_VALID``.
     - ``+test=bist`` (MBIST_RUN in mid-frame, ``jtag_trst_n`` and ``rst_n`` in mid-March, a frame request after BIST without a geometry reload)
     - passes
   * - R8
     - The warm start read unwritten SRAMs. From a random or all-ones start, x = -1 LSB reached the reciprocal unit, dark pixels made the smoothing term indefinite, and an all-zero frame divided 0 by 0.
     - serious
     - A cold start from ``X_INIT`` after reset and after BIST, weights from ``max(x, X_MIN)`` with ``X_MIN`` never zero, a zero step for a zero or negative divisor, and the threshold test before each division.
     - gate-level runs from random and all-ones starts, and ``+test=zero``
     - passes: gate simulation from three random starts and all ones at both levels, and ``+test=zero``
   * - R9
     - Reset synchronizer flops on a scan chain reset the partitions whenever a 0 was shifted through them.
     - serious
     - With ``test_mode`` set, every ``reset_sync`` and registered reset copy passes its reset port straight through.
     - scan shift simulation on the final netlist, with a random pattern through every chain
     - passes: all 20 chains on the final netlists (make -f ci.mk dft-scan)
   * - R10
     - A gated partition could not be woken by a registered command, because the register sits behind the closed root gate.
     - minor
     - ``seq_clk_en`` drives the root gate straight from a top flop.
     - ``+test=idle`` (idle to frame), and the clock-gating check on ``seq_clk_en`` in the partition's sign-off timing
     - passes
   * - R11
     - A ``LANES`` value that does not divide 8 leaves lanes idle and breaks the cycle count of ``ceil(8192 / LANES)``.
     - minor
     - ``LANES`` is 2, 4 or 8.
     - ``+test=workload`` at ``LANES`` = 8. A build and short run at ``LANES`` = 2 has no run of its own yet.
     - open: no run at ``LANES`` = 2
   * - R12
     - Four full-scale 40-bit partials overflow a 40-bit sum.
     - minor
     - ``reduce4`` carries 42 bits.
     - ``+test=workload``, with one frame of full-scale geometry and chords
     - passes, in ``+test=zero``, whose cases include the full-scale frame
   * - R13
     - Twelve radix-4 steps give exactly 24 quotient bits and no guard bit for rounding.
     - minor
     - Thirteen steps. The step-size round trip takes 18 of its 24 cycles.
     - ``+test=workload`` (every step compared with the model, and an assertion that the round trip stays within 24 cycles)
     - passes: 19 cycles
   * - R14
     - The edge rows arrive last in the forward pass, so the row-0 stencil cannot finish alongside it.
     - minor
     - A row-0 stencil tail runs before back projection writes row-0 q, and ``seq_done`` waits for it.
     - ``+test=workload`` (the emissivity of the partition edge rows compared with the model)
     - passes
   * - R15
     - The single-port macros have no ``B_DLY`` pin.
     - minor
     - Only ``A_DLY`` is tied, to 1, in the SRAM wrappers.
     - no run needed, the wrappers show it
     - in place
   * - R16
     - At the slow corner the SRAM inputs need 0.85 ns of hold on the address and 1.05 ns on data and mask, so about 1,600 inputs a partition need delay cells.
     - minor
     - No design change. The delay cells are carried in the area estimate.
     - hold timing at every corner in the sign-off of ``bti_partition``
     - passes: fast-corner hold +0.102 ns (runs/part-signoff-2.rst)

Second review
-------------

The second review read the specification that followed the first.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 7

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
     - status
   * - S1
     - BIST could start while the SRAMs still held accepted data, for example with ``em_out`` at beat 100 of 257 and ``em_ready`` low, or with ``chord_store`` holding 30 of 64 chords. The March then overwrote them.
     - serious
     - BIST starts only with ``frame_seq`` idle, the emissivity output finished and no host access in flight. On entry a stored or partly stored chord frame is discarded, and chords are discarded up to the next ``chord_last``, so accepted data are either delivered or dropped as a whole frame.
     - ``+test=bist``
     - passes
   * - S2
     - The reset of each side of the chord FIFO cleared flops of the other, running domain asynchronously, and these were then sampled inside their setup window.
     - serious
     - A domain's flops are cleared and released together. ``acq_rst_n`` reaches the read side only as a level through ``sync_2ff`` and clears it synchronously. ``rst_n`` clears the whole acq_clk domain, which holds only the FIFO's write side, through that domain's ``reset_sync``: at once, so that ``chord_ready`` falls within 1.9 ns, between acq_clk edges, and the acquisition block sees it low at every edge 11.9 ns or more after the fall. The release comes on an acq_clk edge. ``chord_ready`` stays low until both sides run again, and the minimum reset lengths cover the synchronizers.
     - ``+test=reset_acq``, ``+test=reset_core``, ``+test=reset_all`` (``chord_ready`` low from 2 ns after either reset falls), ``make titanite_bti-reset-delay``
     - passes
   * - S3
     - An AHB-Lite transfer whose address phase falls in the first cycle after ``rst_n`` rises was lost or hung the bus.
     - serious
     - The suggested fix, holding ``ahb_hreadyout`` low in reset, was not taken, because AHB-Lite requires a slave to drive HREADYOUT high during reset (AMBA 3 AHB-Lite Protocol Specification, section on clock and reset). Instead ``rst_n`` is released synchronously to clk, as HRESETn is, the slave's bus-facing flops take ``rst_n`` directly, and transfers are held with wait states until the core is out of reset.
     - ``+test=reset_core``
     - passes
   * - S4
     - A host access to a partition memory during a frame had no defined outcome.
     - serious
     - Such an access gets ERROR from frame start to the last output beat, and a frame never starts while a host access is in flight.
     - ``+test=ahb``
     - passes
   * - S5
     - A frame that converged at a restart wrote no x, so it passed the only interlock with the emissivity output (on the first write of x) and could start its own output while the previous frame's was still being sent.
     - serious
     - Output starts when the frame's CG ends, at a restart or after an update pass, and the next frame cannot start before the last output beat.
     - ``+test=stall``, ``+test=partial``
     - passes

Review of the reshaped outline
------------------------------

After the first signed-off layouts the partition was reshaped to give the die its 1.3:1, and the changed floorplan and sizing were reviewed once more against the measured layouts and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 7

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
     - status
   * - R17
     - At about 1,970 um wide, giving all the spare width to the crossing channels would make each about 380 um of rows without cells, where 340 crossings need about 126 um. Both bands would lose about 200 um of height, the cells would fill about 68% of the rows, and the lower channel's mouth, already over capacity, would lose 15 to 21% of its horizontal tracks.
     - serious
     - Each channel is sized from its measured crossings (125.60 um). The rest of the width (273.30 um) is a strip of cell rows at the inner end beside both geometry rows, which gives the lane band a second way down to the vector band beside the ports.
     - the floorplan check's utilization over the rows, and the partition's global route with its congestion picture in runs/
     - closed in release 1.3: 63.3% by our definition and 65.5% of the rows with the spare cells (final DEF, 2922582); the global route ends without overflow (runs/overflow-1.rst); release 1.2 ended 8 tracks over at the channel's upper mouth
   * - R18
     - The spine beside ``u_part3`` kept the 208 um at which the top's global route ended 466 tracks over, and ``u_part3`` moved by the whole keep-out instead of the keep-out less the die margin.
     - serious
     - ``u_part3`` moves 143.64 um. The spine beside it is 296 um, where the route's worst column takes 725 tracks at 60% of the adjusted capacity, and 442 um in the west half. The die is 4,057.92 x 3,126.06 um, 12.69 mm2 at 1.298:1.
     - the top's global route without overflow, its congestion picture, and the die against the die_area_um2 goal at 1.25 to 1.35:1
     - open since the spare cells: release 1.0 had no overflow after repair (runs/top-floorplan-2.rst); release 1.1 and 1.2 end 3 tracks over in the spine's first gcell row above ``u_part1``'s pins (runs/layout-3.rst, runs/top-signoff-4.rst), release 1.3 ended 2 tracks over in the halo above ``u_part1``'s pins (2922582) after ten changes tried on its outline (runs/overflow-1.rst), and release 1.4 ends 4 tracks over, one on each of four edges at the spine's centre (7b99dee), listed in signoff/pending; 0 router violations and 0 unrouted nets after the ECO stage; floorplan check 1.297:1

Review of the area recovery
---------------------------

Before release 1.3 the plan's area recovery was reviewed against the released RTL and the records of release 1.2, across ordinary operation, limits and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 7

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
     - status
   * - R19
     - A 30% cut at synthesis does not reach the die. The routed partition held about 1,124,000 um2 of cells against 873,296 um2 at synthesis, and the scan swap, the SRAM input hold cells and the clock tree do not shrink with the RTL, so the die would stay near 10.8 mm2.
     - serious
     - The target is the routed cell area that the die needs, at most 790,000 um2, judged at placement, and the die follows the area reached.
     - the area table by unit before and after (runs/area-1.rst, runs/area-2.rst) and the die against its target in the top's floorplan check
     - open: 914,688 um2 placed and 978,820 um2 routed (2922582), die 11.65 mm2; both misses are listed in signoff/pending. No delay cell stands in front of an SRAM input in either release.
   * - R20
     - The area inventory read the stencil's arrays as having read muxes, missed that the weight macro's port is busy in every cycle of the first chord group, and missed the largest free lever: every enabled register bank carried a hold mux, since the partition had no bank clock gates.
     - serious
     - The inventory is corrected (runs/area-1.rst), and every enabled bank is behind a ``clock_gate`` with ``scan_en`` as test enable. The weight macro's free half was not used.
     - the gated-flop script with the bank gates counted, and the workload run's frame cycles after each change
     - closed: 142 bank gates clock 7,700 of 8,097 flops; the workload still takes 55,361 cycles
   * - R21
     - A die near 10 mm2 squeezes the partition against its macros. The geometry rows fix 1,699.6 um of width, the strip beside row 2 carries most of the lane-to-vector crossings, and the pin zone beside the vector row shrinks. Removing cells removes no signals.
     - serious
     - The partition's core is at least 1,830 um wide (flow setting ``core_width_min``), and the crossings are counted again (``make bti_partition-crossings``: 359 nets across row 2 at global route, against 450 at release 1.2).
     - the partition's global route and congestion picture at the new outline
     - closed: the core is 1,887.84 um wide, and the global route ends without overflow once the vector row's east corner is kept free of cells (2922582, runs/overflow-1.rst); release 1.3's first layouts ended 4 and 5 tracks over at that corner
   * - R22
     - The partition's mutants sat at their bar (26 of 30), the rewritten code draws new mutants, and the bench is locked for the release.
     - serious
     - The mutants check runs on each change before it lands. A survivor is answered with new case files or a new run of the existing tests, or listed with the bench change it needs.
     - the mutants check at both levels in the release run
     - closed at both levels: 26 of 30 and 19 of 20 at the partition (part-signoff-8), 27 of 30 and 19 of 20 at the top (top-signoff-10); the survivors are listed with their reasons in the README
