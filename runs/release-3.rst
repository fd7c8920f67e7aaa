release-3: make signoff from a clean checkout, at the release bars
==================================================================

Commit c9f9ce7 was cloned into an empty folder beside the lock folder, with an empty build/ and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from there (15:46 to 17:20 UTC, 94 minutes, on a machine shared with CI and the top's extra DRC rules). It rebuilt both levels from the RTL to GDS, wrote and read back the hand-off views, ran sign-off on the partition and then the top, then flat timing, its bad input and the floorplan checks, and ran the DFT and power scripts beside them. The make ended with status 0.

The layouts it built are byte for byte those of the working build (both final DEFs compared), on which part-signoff-3 and top-signoff-4 passed, and the flat timing summary is identical line for line.

==================================  ============  =======================================================================
step                                result        figures
==================================  ============  =======================================================================
hand-off views and read-back        pass          28 files, 18 read-back reports, manifest of commit c9f9ce7
sign-off, bti_partition             SIGNOFF PASS  30 passed, lock and record included; +0.543 / +0.114 ns, 67.40 mW
sign-off, titanite_bti              SIGNOFF PASS  31 passed, lock, levels and record included; +0.751 / +0.102 ns, 275.6 mW
flat timing, 3 modes x 2 corners    pass          func +0.541 ns slow setup, +0.079 ns fast hold; every driver explained
flat timing, bad input              fails, pass   1 unexplained driver without parasitics, as required
floorplan checks                    pass          FLOORPLAN CHECK PASS; check_top_floorplan: 0 failed
scan shift, 20 chains               pass          every bit of a random pattern at both levels
scan capture between two loads      pass          partition and top
exit from shift, then a frame       pass          after a random and an all-ones load
BIST under the TAP, 30 macros       pass          a stuck bit in u_part2's geo1 fails as required
four-state run                      pass          RTL and final netlists
gated flops                         pass          98.2% (partitions 100%, top 77.8%)
power script                        pass          idle 2.3%, partial 17.4% of its own full load (209.7 mW)
bad inputs of the DFT checks        pass          each fails as required
==================================  ============  =======================================================================

Both sign-off runs repeat the recorded figures of part-signoff-3 and top-signoff-4. The top's clocks check gives a mean ``clk`` arrival of 3.30 ns at the port registers at the slow corner.

CI's command (``.ci/run``) ran on a clean clone of the same commit c9f9ce7 with an empty HOME, beside this run, and passed every step in 51 minutes ("CI: every step passed"). The commits after c9f9ce7 up to the tag v1.2 change only documents and records, so CI's run holds for the released layouts.

Not run in this run: the kit's extra DRC rules (drc-full-2 for the top, drc-full-1 for the unchanged partition) and sign-off's power at partial and idle load (``make signoff-power``, whose top runs were repeated in the working build, top-signoff-4).
