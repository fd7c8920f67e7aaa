drc-full-5: the kit's DRC with its extra rules on release 1.4's layouts
=======================================================================

``make signoff-drc-full`` runs the kit's KLayout deck with its main and extra rules on each level's final GDS, one core a level. We ran its two commands on the working build of the layouts of commit 7b99dee: the top's after part-signoff-8 had passed, since the top takes the partition as a black box on the strength of that run, and the partition's again on its unchanged layout, since its GDS was streamed anew.

::

  signoff run signoff/titanite_bti.toml -D decks=full --only drc --out build/signoff-drc/titanite_bti -j 1
  PASS  drc          3 of 3 items passed, 2869 s
          note: black boxes, not checked inside: bti_partition (passed in build/signoff/bti_partition/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked

  signoff run signoff/bti_partition.toml -D decks=full --only drc --out build/signoff-drc/bti_partition -j 1
  PASS  drc          3 of 3 items passed, 4880 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

The decks ran 853 rule categories on the partition and 861 on the top (front, back and extra rule files), and sign-off counts no marker at either level. The runs shared the machine with the top's sign-off, the power runs, CI's command, the release run and the ECO stage's sign-off.

The top's marker file (``drc/back.lyrdb``) still lists 8 items, 4 of M2.a and 4 of M2.b, one pair in each partition 12 um inside its port edge (partition coordinates x = 1,631.14 um, y = 11.9 to 12.0 um). Sign-off takes them as inside the partition's black box. We read the shapes there: each is a 5 nm by 130 nm Metal2 patch of the partition's own router, which fills the notch between a wire and the Metal2 enclosures of a Via1 and a Via2. In the layout that the top's check reads (``checked.gds``) those two via cells are missing inside the partition, so the patch stands alone and breaks the width and spacing rules. In the merged top GDS that we hand over, the vias are there and the patch touches both enclosures, and the partition's own run finds no marker at that spot. The same 8 items are in top-signoff-10's main-rule run.

The SRAMs are the kit's black boxes. Density was not checked, since the block carries no metal fill and the chip's fill decides it (integration notes).
