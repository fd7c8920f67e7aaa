Release notes
=============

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
