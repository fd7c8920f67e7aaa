drc-full-2: the kit's DRC with its extra rules on the new top
=============================================================

``signoff run signoff/titanite_bti.toml -D decks=full --only drc --out build/signoff-drc/titanite_bti -j 1`` ran the kit's KLayout deck with its main and extra rules, on one core, on the final GDS of the top of commit c9f9ce7, whose clock tree and spare banks changed (runs/top-clock-1.rst). The run took 7,823 s on a machine shared with the top's sign-off, the release run and CI, and found no marker.

::

  PASS  drc          3 of 3 items passed, 7823 s
        note: black boxes, not checked inside: bti_partition (passed in build/signoff/bti_partition/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
        note: density was not checked

The partition was not run again. Its layout is byte for byte that of drc-full-1, where the same deck found no marker inside it, and this run took it as a black box on the strength of its passing sign-off run. The SRAMs are the kit's black boxes. Density was not checked, since the block carries no metal fill and the chip's fill decides it (integration notes).
