layout-3: spare cells and the kit's extraction
==============================================

The third layout keeps the outline of part-floorplan-2 and top-floorplan-2 and adds two things at both levels: banks of spare cells for metal-only changes, and extraction with the kit's values in the flows. Every run below used 8 threads and the frozen RTL of 8e55bed, and the flows repeated byte for byte from the same inputs (the partition's and the top's final DEFs were rebuilt once from scratch and compared).

Extraction
----------

The flows extracted with the platform's RC script, which sets Via1 to Via4 at 2 ohm, where the kit's technology LEF and sign-off take 20 ohm, and read one nominal set of parasitics at both corners, where sign-off takes the capacitance 1.12 times at the slow corner and 0.88 times at the fast one. ``flow/parasitics.tcl`` now sets every cut layer from the kit's technology LEF (in the database, which the extractor reads, and for the estimates), extracts with the kit's rules and reads a scaled set for each corner. The per-length wire values of the estimates before routing stay the platform's, which were fitted to extracted designs; the kit's LEF gives only plate and edge capacitance, without the coupling that dominates at minimum pitch.

Spare cells
-----------

``flow/spares.tcl`` adds the banks after global placement, before the scan chains are stitched, at 2% of the cells placed at that point (118 banks in the partition, 29 at the top; see the integration notes for their contents).

===================================================  ===========================  ====================================
partition layout                                     overflow after repair        where
===================================================  ===========================  ====================================
release 1.0 (no spares)                              9 tracks                     lower channel's upper mouth, and
                                                                                  2 beside the vector row's east end
banks on the even grid, clear of blockages only      19 tracks                    the mouth, with banks on both flanks
                                                                                  (x 836 to 960 um, y 869 to 877 um)
banks 50 um clear of the channels and mouths (kept)  8 tracks                     the mouth's east flank only
===================================================  ===========================  ====================================

The kept partition has its cells at 63.9% of the core less macros and halos (65.9% of the rows), against 61.8% before, within the 63 +/- 2 of the floorplan check. The spares are 1.55% of its 76,074 placed cells (1.86% with their ties).

The top's global route ended 0 tracks over after repair in release 1.0, with one edge 1 over before it. With spares it ends a few tracks over at the same place, the spine's first gcell row above the pin fields of ``u_part1`` and ``u_part2``, where the partitions' pins on Metal2 and Metal4 rise into the spine:

===================================================  ===========================  ====================================
top layout                                           overflow after repair        where
===================================================  ===========================  ====================================
banks on the even grid                               2 tracks                     x 1,879 um, y 1,346 um; a bank at
                                                                                  y 1,380 um beside it
banks 50 um clear of the partitions and memories     2 tracks                     x 1,879 and 2,196 um, y 1,346 um
Metal2 freed in the row-free strip by a region       23 tracks                    the same row of gcells
adjustment of 0.15
Metal2 cut to 0.65 over the rows only, 0.15 else     20 tracks                    the spine's rows, capacity 7 on many
                                                                                  upright edges
banks 50 um clear, on the final partition (kept)     3 tracks                     x 1,879 um, y 1,346 um
===================================================  ===========================  ====================================

A region adjustment only takes capacity away, even where the layer's own adjustment is higher, so neither attempt at Metal2 could give the strip more tracks, and both were dropped. Detailed routing closes every kept layout with 0 violations and 0 antenna faults. Both overflows stay in signoff/pending with these figures.

Slew after hold repair
----------------------

The first whole sign-off run of the partition with spares failed electrical on one pin: ``u_vec0.u_macro/A_BIST_ADDR[4]`` at 0.679 ns against 0.595 ns at the slow corner, in all three modes. The flow's ECO stage showed the same miss (0.67 against 0.60). A hold buffer (``sg13g2_buf_1``) that repair had placed next to its driver drove the SRAM pin 310 um away, and the stage repaired slew and load before it repaired hold, so nothing looked at the new buffers. Both levels' ECO stages now repair slew and load again after hold repair, and then hold once more. The rerun shows no slew or load miss in the flow, and sign-off's electrical check passes (part-signoff-3).

Flow against sign-off
---------------------

The flows' last figures (the partition's ECO stage, the top's finish stage) against sign-off's worst mode and corner on the same layouts:

=================  ==============  ==============  ==============  ==============
level              flow setup      sign-off setup  flow hold       sign-off hold
=================  ==============  ==============  ==============  ==============
``bti_partition``  +0.47 ns        +0.543 ns       +0.12 ns        +0.114 ns
``titanite_bti``   +0.912 ns       +0.929 ns       +0.105 ns       +0.106 ns
=================  ==============  ==============  ==============  ==============

Sign-off's figures are those of part-signoff-3 and top-signoff-3 (func and bist at the slow corner for setup, the fast corner for hold). In release 1.0, with the platform's via values and one nominal set of parasitics, the partition's flow read +0.41 ns of setup where sign-off found +0.132 ns, and the top's +0.780 against +0.752 ns.

Every figure but one now lies within 17 ps of sign-off's. The partition's setup is 73 ps worse in the flow than in sign-off, on the same path (the multiply of lane 3, ``operand[11]`` to ``product[31]``). The clock arrives within 7 ps in both, and the library setup time and the reconvergence credit agree to the picosecond, but the data arrive at 8.776 ns in the flow against 8.697 ns in sign-off. The 78 ps are spread over the path's 36 stages at 1 to 9 ps each, while each net's load differs by under 2% (for example 165.1 against 165.3 fF at the slew buffer, 0.606 against 0.597 ns of delay). The parasitics therefore agree, and the gap lies in how the two timers reduce and time the wires of a deep path. The flow errs on the safe side there, so its repair gives slack away rather than leaving misses for sign-off.

Not measured: the estimates before routing against the extraction, since only the last slack decides what reaches sign-off.
