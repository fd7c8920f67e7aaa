release-4: make signoff from a clean checkout, release 1.3
==========================================================

Commit 57ac833 was cloned into an empty folder beside the lock folder, with an empty build/ and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from there (05:25 to 06:48 UTC, 83 minutes, on a machine shared with the ECO stage's sign-off and the kit's extra DRC rules on the top). It rebuilt both levels from the RTL to GDS, wrote and read back the hand-off views, ran sign-off on the partition and then the top, then flat timing, its bad input and the floorplan checks, and ran the DFT and power scripts beside them. The make ended with status 0.

The layouts it built are byte for byte those of the working build (both final DEFs compared), on which part-signoff-6 and top-signoff-7 passed, and the flat timing summary is identical line for line.

==================================  ============  =======================================================================
step                                result        figures
==================================  ============  =======================================================================
hand-off views and read-back        pass          28 files, 18 read-back reports, manifest of commit 57ac833
sign-off, bti_partition             SIGNOFF PASS  30 passed, lock and record included; +0.323 / +0.134 ns, 30.92 mW
sign-off, titanite_bti              SIGNOFF PASS  31 passed, lock, levels and record included; +0.884 / +0.094 ns, 129.8 mW
flat timing, 3 modes x 2 corners    pass          func +0.322 ns slow setup, +0.058 ns fast hold; every driver explained
flat timing, bad input              fails, pass   1 unexplained driver without parasitics, as required
floorplan checks                    pass          FLOORPLAN CHECK PASS; check_top_floorplan: 0 failed
scan shift, 20 chains               pass          every bit of a random pattern at both levels
scan capture between two loads      pass          partition and top
exit from shift, then a frame       pass          after a random and an all-ones load; fails without the resets
BIST under the TAP, 30 macros       pass          a stuck bit in u_part2's geo1 fails as required
four-state run                      pass          RTL and final netlists
gated flops                         pass          98.2% (partitions 100%, 7,700 banked; top 77.8%)
power script                        pass          idle 5.5%, partial 17.0% of its own full load (110.1 mW)
bad inputs of the DFT checks        pass          each fails as required
==================================  ============  =======================================================================

Both sign-off runs repeat the recorded figures of part-signoff-6 and top-signoff-7 (their record checks passed, 22 and 23 figures). The top's clocks check gives a mean ``clk`` arrival of 3.06 ns at the port registers at the slow corner.

The hand-off's abstract read-back finds the outline on ``OVERLAP`` to be the die less the 160 um keep-out square (2 rectangles) and no other shape in the square.

Not run in this run: the kit's extra DRC rules (drc-full-3), sign-off's power at partial and idle load (``make signoff-power``, run in the working build on the same layouts) and the ECO stage's sign-off (runs/part-eco-rehearsal.rst). CI's command (``.ci/run``) ran on a clean clone of commit 5e8d83c, which adds only this record and the DRC record to 57ac833, with an empty HOME, and passed every step in 61 minutes ("CI: every step passed"). The commits after it up to the tag v1.3 change only documents and records.
