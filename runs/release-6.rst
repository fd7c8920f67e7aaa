release-6: make signoff from a clean checkout, release 1.3 at the cleared corner
================================================================================

Commit ae5c07b was cloned into an empty folder beside the lock folder, with an empty build/ and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from there (13:11 to 14:36 UTC, 85 minutes, on a machine shared with CI's command, the ECO stage's sign-off and the kit's extra DRC rules). It rebuilt both levels from the RTL to GDS, wrote and read back the hand-off views, ran sign-off on the partition and then the top, then flat timing, its bad input and the floorplan checks, and ran the DFT and power scripts beside them. The make ended with status 0.

The layouts it built are byte for byte those of the working build (both final DEFs compared), on which part-signoff-7 and top-signoff-8 passed, and the flat timing summary is identical line for line.

==================================  ============  =======================================================================
step                                result        figures
==================================  ============  =======================================================================
hand-off views and read-back        pass          manifest of commit ae5c07b; the abstract's outline on ``OVERLAP`` is
                                                  the die less the keep-out square (2 rectangles)
sign-off, bti_partition             SIGNOFF PASS  30 passed, lock and record included; +0.128 / +0.134 ns, 30.69 mW
sign-off, titanite_bti              SIGNOFF PASS  31 passed, lock, levels and record included; +0.591 / +0.096 ns, 129.1 mW
flat timing, 3 modes x 2 corners    pass          func +0.385 ns slow setup, +0.045 ns fast hold; every driver explained
flat timing, bad input              fails, pass   1 unexplained driver without parasitics, as required
floorplan checks                    pass          FLOORPLAN CHECK PASS; check_top_floorplan: 0 failed
scan shift, 20 chains               pass          35,925 flops on chains, every bit of a random pattern at both levels
scan capture between two loads      pass          partition and top
exit from shift, then a frame       pass          after a random and an all-ones load; fails without the resets
BIST under the TAP, 30 macros       pass          a stuck bit in u_part2's geo1 fails as required
four-state run                      pass          RTL and final netlists
gated flops                         pass          98.2% (partitions 100%, 7,700 banked; top 77.8%)
power script                        pass          idle 5.8%, partial 17.2% of its own full load (109.4 mW)
bad inputs of the DFT checks        pass          each fails as required
==================================  ============  =======================================================================

Both sign-off runs repeat the recorded figures of part-signoff-7 and top-signoff-8 (their record checks passed, 22 and 23 figures). The top's clocks check gives a mean ``clk`` arrival of 3.19 ns at the port registers at the slow corner.

A first release run of the layout commit 2922582 (release-5) was started before part-signoff-7 and top-signoff-8 had recorded their figures. Its partition run failed only its record check, on a setup slack of +0.128 ns against the +0.323 ns then recorded, and the run was stopped during the top's sign-off.

Not run in this run: the kit's extra DRC rules (drc-full-4), sign-off's power at partial and idle load (``make signoff-power``, run in the working build on the same layouts) and the ECO stage's sign-off (runs/part-eco-rehearsal.rst). CI's steps (``make -f ci.mk ci THREADS=8``, with ``CI_JOBS=4`` to share the machine) ran on a clean clone of commit d978c40 with an empty HOME and passed every step in 92 minutes ("CI: every step passed"). The commits after d978c40 change only records and documents, runs/signoff.csv among them.
