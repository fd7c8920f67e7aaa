release-7: make signoff from a clean checkout, release 1.4
==========================================================

Commit 16702ba was cloned into an empty folder beside the lock folder, with an empty build/ and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from there (00:12 to 01:10 UTC, 58 minutes, on a machine shared with CI's command, sign-off's power runs and the kit's extra DRC rules). It rebuilt both levels from the RTL to GDS, wrote and read back the hand-off views, ran sign-off on the partition and then the top, then flat timing, its bad input and the floorplan checks, and ran the DFT and power scripts beside them. The log holds no make error but the one that the flat timing's bad input must give.

The layouts it built are byte for byte those of the working build (both final DEFs compared), on which part-signoff-8 and top-signoff-10 passed, and the flat timing summary is identical line for line.

==================================  ============  =======================================================================
step                                result        figures
==================================  ============  =======================================================================
hand-off views and read-back        pass          manifest of commit 16702ba; the abstract's outline on ``OVERLAP`` is
                                                  the die less the keep-out square (2 rectangles)
sign-off, bti_partition             SIGNOFF PASS  30 passed, lock and record included; +0.128 / +0.134 ns, 30.69 mW
sign-off, titanite_bti              SIGNOFF PASS  31 passed, lock, levels and record included; +0.372 / +0.083 ns, 129.0 mW
flat timing, 3 modes x 2 corners    pass          func +0.385 ns slow setup, +0.047 ns fast hold; every driver explained
flat timing, bad input              fails, pass   1 unexplained driver without parasitics, as required
floorplan checks                    pass          FLOORPLAN CHECK PASS; check_top_floorplan: 0 failed
scan shift, 20 chains               pass          35,923 flops on chains, every bit of a random pattern at both levels
scan capture between two loads      pass          partition and top
exit from shift, then a frame       pass          after a random and an all-ones load; fails without the resets
BIST under the TAP, 30 macros       pass          a stuck bit in u_part2's geo1 fails as required
four-state run                      pass          RTL and final netlists
gated flops                         pass          98.2% (partitions 100%, 7,700 banked; top 77.9%)
power script                        pass          idle 5.6%, partial 17.0% of its own full load (109.3 mW)
bad inputs of the DFT checks        pass          each fails as required
==================================  ============  =======================================================================

Both sign-off runs repeat the recorded figures of part-signoff-7 (the partition's, unchanged) and top-signoff-10 (their record checks passed, 22 and 23 figures).

CI's command (``.ci/run``, which runs ``make -f ci.mk ci THREADS=8``, here with ``CI_JOBS=4`` to share the machine) ran on a second clean clone of commit 16702ba with an empty HOME and printed "CI: every step passed" after 49 minutes. Its stage check passed both levels (the top's 4-track overflow listed) and its bad inputs each failed as required.

Not run in this run: the kit's extra DRC rules (drc-full-5), sign-off's power at partial and idle load (``make signoff-power``, run in the working build on the same layouts) and the ECO stage's sign-off (runs/part-eco-rehearsal.rst, on the partition's unchanged layout).
