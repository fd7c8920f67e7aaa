check-stage-1: CI's stage check on the last routing step
========================================================

CI's stage check (``scripts/check_stage.py``) counted router markers only in each level's first detailed route summary. The ECO stage that follows in every build (the partition's 12_eco, the top's 10_eco) repairs timing on the extracted wires and routes the changed nets again, and its marker and antenna reports were read by no script. No step counted unrouted nets, and a level without a hold report passed.

Each routing stage now writes a summary with its router markers and antenna faults, and each finish stage counts the signal nets of two or more pins that have no wire in the final database. The check reads the summary of the last stage that routed, the count of the finish stage, and the setup and hold reports of the last timed stage, and fails on a missing one. Commit e56e90e.

The bad inputs (``make -f ci.mk check-stage-bad``, now part of CI's ``ci-check``) are copies of the partition's reports from the build of e56e90e with one fault each. The unrouted case takes ``rst_n``'s wire out of a copy of the final database and counts it with the finish stage's own procedure.

=========================  ============================================  ==========================================
bad input                  check of 203e39e                              check of e56e90e
=========================  ============================================  ==========================================
ECO marker                 ``ok 11_route_summary.txt: violations 0``     ``FAIL 12_eco_summary.txt: violations 1``
ECO antenna fault          ``ok 11_route_summary.txt: violations 0``     ``FAIL 12_eco_summary.txt: antennas 1``
no hold report             ``ok``, 0 failed                              ``FAIL no hold report from stage 12``
one net without its wire   ``ok``, 0 failed                              ``FAIL 13_finish_summary.txt: unrouted 1``
=========================  ============================================  ==========================================

On the layouts themselves both levels pass: 0 markers, 0 antenna faults and 0 unrouted nets at the partition's 12_eco and 13_finish and at the top's 10_eco and 11_finish. The top's global route ends 4 tracks over, which signoff/pending lists. The partition's final DEF is byte for byte the one built before the change.

Not checked: a net whose wire exists but leaves a pin unconnected counts as routed here. Sign-off's LVS finds such an open.
