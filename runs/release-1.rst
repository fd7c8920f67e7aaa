release-1: make signoff from a clean checkout
=============================================

Commit a189d8f was cloned into an empty folder with an empty build/ and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from there (23:57 to 01:07 UTC, 70 minutes). It rebuilt both levels from the RTL to GDS, wrote and read back the hand-off views, ran sign-off on the partition and then the top, and ran the DFT and power scripts beside them.

================================  ===============  =================================================================
step                              result           figures
================================  ===============  =================================================================
hand-off views and read-back      pass             28 files, 18 read-back reports, manifest
sign-off, bti_partition           SIGNOFF PASS     28 passed; lock not applicable in a clone without the lock folder
sign-off, titanite_bti            SIGNOFF PASS     29 passed; lock not applicable likewise
scan shift, 20 chains             pass             every bit of a random pattern at both levels
scan capture between two loads    pass             partition and top
BIST under the TAP, 30 macros     pass             a stuck bit in u_part2's geo1 fails as required
four-state run                    pass             RTL and final netlists
gated flops                       pass             98.4% (partitions 100%, top 79.4%)
power script                      pass             idle 2.3%, partial 17.3% of full load
bad inputs of the DFT checks      pass             each fails as required
flat timing and floorplan checks  fail, then pass  see below
================================  ===============  =================================================================

The run's own scripts step failed: under the outer ``make -j 2`` the levels' targets ran side by side, and flat timing started before the top's sign-off had written its parasitics (``no sign-off parasitics at build/signoff/titanite_bti/report.json``). Commit 75e13c8 runs them one after another. In the same build, ``make signoff-scripts`` at 75e13c8 then passed (flat timing in every mode at both corners, the partition and top floorplan checks). Every figure equals the figures of part-signoff-2 and top-signoff-2, and the runs/signoff.csv that the run recorded equals the committed one.

Not run in this run: the kit's extra DRC rules and density, and CI's command, which is not part of make signoff.
