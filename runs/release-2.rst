release-2: make signoff from a clean checkout, at the release bars
==================================================================

Commit 1eecc91 was cloned into an empty folder beside the lock folder, with an empty build/ and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from there (06:07 to 07:38 UTC, 91 minutes, on a machine shared with the working build's sign-off and power runs). It rebuilt both levels from the RTL to GDS, wrote and read back the hand-off views, ran sign-off on the partition and then the top, and ran the DFT and power scripts beside them.

The layouts it built are byte for byte those of the working build (both final DEFs compared), whose whole runs part-signoff-3 and top-signoff-3 passed.

==================================  ===============  =================================================================
step                                result           figures
==================================  ===============  =================================================================
hand-off views and read-back        pass             18 read-back reports, the keep-out outline and square among them
sign-off, bti_partition             FAIL (record)    29 passed, lock included; record failed, see below
sign-off, titanite_bti              stopped          see below
scan shift, 20 chains               pass             every bit of a random pattern at both levels
scan capture between two loads      pass             partition and top
exit from shift, then a frame       pass             257 beats against the model after a random and an all-ones load
BIST under the TAP, 30 macros       pass             a stuck bit in u_part2's geo1 fails as required
four-state run                      pass             RTL and final netlists
gated flops                         pass             98.2% (partitions 100%, top 77.8%)
power script                        pass             idle 2.4%, partial 17.4% of its own full load (209.9 mW)
bad inputs of the DFT checks        pass             each fails as required, the exit without resets among them
flat timing and floorplan checks    not run          they need the top's sign-off parasitics
==================================  ===============  =================================================================

The partition's run failed only its record check, at the release bars: ``4 figures are not in runs/signoff.csv (--record writes them): bench_idle_end_ns, bench_idle_start_ns, bench_partial_end_ns, bench_partial_start_ns``. The bench had begun printing the partial and idle windows after the partition's record run (part-signoff-3), and the top's record run already had them. Every other check passed with the figures of part-signoff-3. The top's run would have failed its levels check on that partition run, so it was stopped. Commit 8bf841e renewed the partition's bench figures with ``signoff run signoff/bti_partition.toml --record --only bench``.

Second attempt
--------------

The clone was then fast-forwarded to 8bf841e, which changes runs/signoff.csv alone, and in the same build both levels ran again at the release bars, followed by the scripts (``signoff run ... --release -j 12`` for each level, then ``make signoff-scripts``):

===========================  ============  ==========================================================
step                         result        figures
===========================  ============  ==========================================================
sign-off, bti_partition      SIGNOFF PASS  30 passed (lock and record included), 07:31 to 08:20 UTC
sign-off, titanite_bti       SIGNOFF PASS  31 passed, 08:20 to 08:42 UTC
floorplan checks             not reached   the make stopped at flat timing first
flat timing                  FAIL          STA-0231 at scripts/flat_timing.tcl line 160, no figure
===========================  ============  ==========================================================

Both release runs repeat the figures of part-signoff-3 and top-signoff-3 within the record's 2%. Flat timing reads sign-off's parasitics of both levels and then stops in its accounting of nets without parasitics: the spare gates' outputs drive no net, which the script does not expect. It stays in signoff/pending. The floorplan checks passed on the same final DEFs in the working build.

Not run in this run: the kit's extra DRC rules and density (drc-full-1), sign-off's power at partial and idle load (``make signoff-power``, in the working build), and CI's command, which is not part of make signoff.
