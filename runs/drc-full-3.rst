drc-full-3: the kit's DRC with its extra rules on release 1.3
=============================================================

``make signoff-drc-full`` runs the kit's KLayout deck with its main and extra rules on each level's final GDS, one core a level. We ran its two commands on the layouts of commit b083952, each with an output folder of its own, the partition's beside the partition's sign-off run and the top's after part-signoff-6 had passed, since the top takes the partition as a black box on the strength of that run.

::

  signoff run signoff/bti_partition.toml -D decks=full --only drc --out build/signoff-drc/bti_partition-3 -j 1
  PASS  drc          3 of 3 items passed, 9248 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

  signoff run signoff/titanite_bti.toml -D decks=full --only drc --out build/signoff-drc/titanite_bti-3 -j 1
  PASS  drc          3 of 3 items passed, 5722 s
          note: black boxes, not checked inside: bti_partition (passed in build/signoff/bti_partition/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

The partition's deck ran 862 rules and found no marker, and the GDS holds every shape and cell of the database. The top's deck ran the same 862 rules and found no marker. It takes the partition as a black box, which the partition's own run covers. The runs shared the machine with the sign-off runs, the power runs, the ECO stage's sign-off and the release run.

The SRAMs are the kit's black boxes. Density was not checked, since the block carries no metal fill and the chip's fill decides it (integration notes).
