area-2: area recovery of release 1.3
====================================

Release 1.3 recovers area in the partition by three changes, each measured with ``make bti_partition-area`` against area-1 (release 1.2):

- Bank clock gates (commits 29a546c, 4038cfa, 47183a6, 26a4e62, 6504a6e, 31e2277, 557de99). Every register bank that loads on an enable is clocked through a ``clock_gate`` below the root gate, with ``scan_en`` as its test enable, so synthesis no longer builds a hold mux in front of each flop. 142 bank gates now clock 7,700 of the 8,097 flops (the gated-flop script), and the flops that synthesis marks as enabled fall from 7,483 to 135.
- The lane array's chord select (29a546c). At 8 lanes the chord base is always 0, but the lane array is kept as a module and could not see it, so each lane carried an adder on its 64-entry select. Lane k now reads chord 8g + k.
- Shared ties (fac1c7d). repair_tie_fanout gave each tied pin its own tie cell, and every flop without a reset ties its reset pin high. Loads in one 40 um square now share a tie, up to the fanout limit of 8: 7,528 ties fall to 1,746.

The bench passes unchanged with 55,361 frame cycles at full load, so no change costs frame cycles, macro port slots or round-trip cycles. Mutants on the changed RTL: 26 of 30 and 19 of 20 (s6 run before landing, and part-signoff-4).

Before and after
----------------

=========================================  ===================  ===================
figure                                     release 1.2          release 1.3
=========================================  ===================  ===================
cells, flow synthesis                      58,757               42,357
flops (with spare flops)                   8,097 (8,333)        8,097 (8,267)
standard-cell area, flow synthesis         863,675 um2          726,910 um2
standard-cell area, placement              1,100,285 um2        921,684 um2
standard-cell area, routed                 1,138,459 um2        987,046 um2
routed cells, floorplan check              1,137,025 um2        985,891 um2
placed cells in the final layout           76,088               56,338
partition outline                          1,993.92 x 1,323.00  1,908.96 x 1,258.74
partition area                             2.638 mm2            2.403 mm2
die                                        4,057.92 x 3,126.06  3,888.00 x 2,997.54
die area                                   12.69 mm2            11.65 mm2
=========================================  ===================  ===================

The table's areas are the kit's Liberty areas summed by scripts/area_by_unit.py, except "routed cells, floorplan check", which is the floorplan check's count on the final DEF (the LEF's cell sizes, antenna diodes left out).

By unit
-------

Synthesis with the stencil and the step-scale units kept as modules:

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         16186  2193   10       4           72           242411    107472    0
geometry stream    766    212    0        0           9            16057     10446     0
stencil            6858   3036   30       9           15           185830    148745    0
step-scale units   8910   374    0        0           6            98991     18322     0
vector unit, rest  3768   598    21       7           16           59667     29306     0
reciprocal unit    2082   402    0        0           9            36554     19704     0
part control       765    405    12       12          11           23277     19844     0
BIST               2096   470    15       9           4            40266     23027     0
SRAM wrappers      366    359    0        0           7            17903     17687     0
partition top      678    48     47       5           1            7493      2439      0
clock tree         0      0      0        0           0            0         0         0
repair             0      0      0        0           0            0         0         0
hold               0      0      0        0           0            0         0         0
spares             0      0      0        0           0            0         0         0
antenna diodes     0      0      0        0           0            0         0         0
ties               2      0      0        0           0            15        0         0
standard cells     42477  8097   135      46          150          728462    396991    0
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

After placement:

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         15977  2193   10       5           72           272180    139400    31941
geometry stream    725    212    0        2           9            18557     13780     3331
stencil            3051   3036   30       248         15           193352    192889    44141
step-scale units   380    374    0        4           6            23954     23769     5443
vector unit, rest  15663  598    21       6           16           181803    38048     8738
reciprocal unit    2042   402    0        6           9            42294     25538     5842
part control       761    405    12       27          11           29066     25746     5900
BIST               2067   470    15       7           4            46558     29910     6873
SRAM wrappers      366    359    0        0           7            23495     23279     5596
partition top      509    48     47       1           1            7173      3484      1045
clock tree         0      0      0        0           0            0         0         0
repair             5773   0      0        0           0            49905     0         0
hold               82     0      0        0           0            626       0         0
spares             1020   170    0        0           0            20049     10796     2468
antenna diodes     0      0      0        0           0            0         0         0
ties               1746   0      0        0           0            12672     0         0
standard cells     50162  8267   135      306         150          921684    526639    121318
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

Routed:

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         15910  2193   10       5           72           271783    139400    31941
geometry stream    699    212    0        2           9            18370     13780     3331
stencil            3051   3036   30       248         15           193352    192889    44141
step-scale units   380    374    0        4           6            23954     23769     5443
vector unit, rest  15590  598    21       6           16           181649    38048     8738
reciprocal unit    2038   402    0        6           9            42212     25538     5842
part control       758    405    12       27          11           29047     25746     5900
BIST               2060   470    15       7           4            46477     29910     6873
SRAM wrappers      366    359    0        0           7            23495     23279     5596
partition top      476    48     47       1           1            6959      3484      1045
clock tree         1780   0      0        0           0            32581     0         0
repair             6796   0      0        0           0            55782     0         0
hold               3421   0      0        0           0            27321     0         0
spares             1020   170    0        0           0            20049     10796     2468
antenna diodes     247    0      0        0           0            1344      0         0
ties               1746   0      0        0           0            12672     0         0
standard cells     56338  8267   135      306         150          987046    526639    121318
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

What the target needs
---------------------

The target was at most 790,000 um2 of routed cells, judged at placement. The layout places 921,684 um2 and routes 985,891 um2, so the target is missed by 196,000 um2 (signoff/pending, floorplan/routed_area). The flops are the largest share: 8,267 scan flops take 526,639 um2, and the gates have removed almost all of the logic around them that an enable cost. What remains is what the schedule stores (area-1's floors): the stencil's rows and running sums (3,036 flops), the chord register and the lanes' operands, products, accumulators and drain copies (2,193), the step units, the reciprocal pipeline and the BIST. Cutting those needs schedule changes that were judged and not made in this release:

- a shared step-scale unit for d and q in the update pass (about 50,000 um2 at synthesis), which moves x's or r's write by a cycle into a slot that the next pixel's read holds;
- lanes without drain copies (320 flops), which needs a gap of about 8 cycles after each chord group, about 1,300 frame cycles;
- a narrower stencil, which recomputes instead of storing the running sums and needs a second line of values and weights and more multipliers.

The routed area grew more than placement: hold repair now takes 3,421 cells (27,321 um2) against 863 (8,863 um2) in release 1.2, and the clock tree 32,581 um2 against 19,971 um2, since the tree builder balances the 142 gated branches against each other with buffers and delay cells. We did not trace which paths the extra hold cells serve.

The die follows the area reached: 11.65 mm2 against the target of under 10.5 mm2 (floorplan/die_area).
