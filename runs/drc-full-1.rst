drc-full-1: the kit's DRC with its extra rules
==============================================

``signoff run signoff/<level>.toml -D decks=full --only drc --out build/signoff-drc/<level> -j 1`` (``make signoff-drc-full``) ran the kit's KLayout deck with its main and extra rules, one core a level, on the final GDS of each level of this release (flow of 8a3cfca; the partition's GDS is byte for byte the one of part-signoff-3, and the top read part-signoff-3's report for it). Both ran on a machine shared with the sign-off, release and power runs.

=================  ===============  ==========  ================================================
level              result           time        markers
=================  ===============  ==========  ================================================
``bti_partition``  drc 3 of 3 pass  12,262 s    none; front-end, back-end, wells and extra rules
``titanite_bti``   drc 3 of 3 pass  5,753 s     none; the partitions and SRAMs merged in
=================  ===============  ==========  ================================================

::

  PASS  drc          3 of 3 items passed, 12262 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

The SRAMs are the kit's black boxes, whose insides the deck does not check. Density was not checked, since the block carries no metal fill and the chip's fill decides it (integration notes). No marker needed a fix, so signoff/pending has no DRC row.
