drc-full-4: the kit's DRC with its extra rules on the layouts of 2922582
========================================================================

``make signoff-drc-full`` runs the kit's KLayout deck with its main and extra rules on each level's final GDS, one core a level. We ran its two commands on the layouts of commit 2922582, the partition's beside part-signoff-7 and the top's after part-signoff-7 had passed, since the top takes the partition as a black box on the strength of that run.

::

  signoff run signoff/bti_partition.toml -D decks=full --only drc --out build/signoff-drc/bti_partition -j 1
  PASS  drc          3 of 3 items passed, 8222 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

  signoff run signoff/titanite_bti.toml -D decks=full --only drc --out build/signoff-drc/titanite_bti -j 1
  PASS  drc          3 of 3 items passed, 5951 s
          note: black boxes, not checked inside: bti_partition (passed in build/signoff/bti_partition/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

Each deck ran 862 rules and found no marker, and each GDS holds every shape and cell of its database. The top takes the partition as a black box, which the partition's own run covers. The runs shared the machine with the sign-off runs, the power runs, the ECO stage's sign-off, CI's command and the release run.

The SRAMs are the kit's black boxes. Density was not checked, since the block carries no metal fill and the chip's fill decides it (integration notes).
