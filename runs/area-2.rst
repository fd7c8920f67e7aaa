area-2: area recovery of release 1.3
====================================

Release 1.3 recovers area in the partition by three changes, each measured with ``make bti_partition-area`` against area-1 (release 1.2):

- Bank clock gates (commits 29a546c, 4038cfa, 47183a6, 26a4e62, 6504a6e, 31e2277, 557de99). Every register bank that loads on an enable is clocked through a ``clock_gate`` below the root gate, with ``scan_en`` as its test enable, so synthesis no longer builds a hold mux in front of each flop. 142 bank gates now clock 7,700 of the 8,097 flops (the gated-flop script), and the flops that synthesis marks as enabled fall from 7,483 to 135.
- The lane array's chord select (29a546c). At 8 lanes the chord base is always 0, but the lane array is kept as a module and could not see it, so each lane carried an adder on its 64-entry select. Lane k now reads chord 8g + k.
- Shared ties (fac1c7d). repair_tie_fanout gave each tied pin its own tie cell, and every flop without a reset ties its reset pin high. Loads in one 40 um square now share a tie, up to the fanout limit of 8: 7,528 ties fall to 1,733.

The first layout of this release (commit 4f84674, part-signoff-4) had the chord register unpacked; the tables below are those of the signed-off layout with it packed (commit a5bf87c). The bench passes unchanged with 55,361 frame cycles at full load, so no change costs frame cycles, macro port slots or round-trip cycles. Mutants on the changed RTL: 26 of 30 and 19 of 20, in a mutants run before the changes landed and again in part-signoff-5.

Before and after
----------------

=========================================  ===================  ===================
figure                                     release 1.2          release 1.3
=========================================  ===================  ===================
cells, flow synthesis                      58,757               42,430
flops (with spare flops)                   8,097 (8,333)        8,097 (8,267)
standard-cell area, flow synthesis         863,675 um2          727,188 um2
standard-cell area, placement              1,100,285 um2        914,075 um2
standard-cell area, routed                 1,138,459 um2        974,855 um2
routed cells, floorplan check              1,137,025 um2        973,915 um2
placed cells in the final layout           76,088               55,335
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
lane array         16232  2193   10       4           72           243027    107471    0
geometry stream    766    212    0        0           9            16120     10447     0
stencil            6850   3036   30       5           15           185719    148743    0
step-scale units   8866   374    0        0           6            98659     18322     0
vector unit, rest  3740   598    21       5           16           59066     29303     0
reciprocal unit    2037   402    0        0           9            36306     19704     0
part control       762    405    12       12          11           23171     19844     0
BIST               2101   470    15       12          4            40364     23039     0
SRAM wrappers      366    359    0        0           7            17899     17683     0
partition top      696    48     47       1           1            7478      2439      0
clock tree         0      0      0        0           0            0         0         0
repair             0      0      0        0           0            0         0         0
hold               0      0      0        0           0            0         0         0
spares             0      0      0        0           0            0         0         0
antenna diodes     0      0      0        0           0            0         0         0
ties               2      0      0        0           0            15        0         0
standard cells     42418  8097   135      39          150          727825    396994    0
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

After placement:

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         15924  2193   10       4           72           271428    139400    31941
geometry stream    699    212    0        0           9            18361     13780     3331
stencil            3051   3036   30       244         15           193342    192880    44133
step-scale units   380    374    0        1           6            23936     23750     5429
vector unit, rest  15556  598    21       4           16           180482    38066     8753
reciprocal unit    2021   402    0        10          9            41921     25565     5864
part control       758    405    12       27          11           28987     25737     5893
BIST               2004   470    15       10          4            46021     29929     6887
SRAM wrappers      366    359    0        0           7            23204     22988     5363
partition top      723    48     47       1           1            8998      3484      1045
clock tree         0      0      0        0           0            0         0         0
repair             5610   0      0        0           0            44453     0         0
hold               40     0      0        0           0            314       0         0
spares             1020   170    0        0           0            20049     10796     2468
antenna diodes     0      0      0        0           0            0         0         0
ties               1733   0      0        0           0            12577     0         0
standard cells     49885  8267   135      301         150          914075    526376    121108
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

Routed:

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         15836  2193   10       4           72           270652    139400    31941
geometry stream    698    212    0        0           9            18356     13780     3331
stencil            3051   3036   30       244         15           193342    192880    44133
step-scale units   380    374    0        1           6            23936     23750     5429
vector unit, rest  15421  598    21       4           16           179271    38066     8753
reciprocal unit    1996   402    0        10          9            41627     25565     5864
part control       754    405    12       27          11           28959     25737     5893
BIST               1980   470    15       10          4            45780     29929     6887
SRAM wrappers      366    359    0        0           7            23204     22988     5363
partition top      911    48     47       1           1            10851     3484      1045
clock tree         1727   0      0        0           0            32059     0         0
repair             6531   0      0        0           0            50769     0         0
hold               2684   0      0        0           0            22078     0         0
spares             1020   170    0        0           0            20049     10796     2468
antenna diodes     247    0      0        0           0            1344      0         0
ties               1733   0      0        0           0            12577     0         0
standard cells     55335  8267   135      301         150          974855    526376    121108
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

What the target needs
---------------------

The target was at most 790,000 um2 of routed cells, judged at placement. The signed-off layout (part-signoff-5, commit a5bf87c) places 914,075 um2 and routes 973,915 um2, so the target is missed by 184,000 um2 (signoff/pending, floorplan/routed_area). The flops are the largest share: 8,267 scan flops take 526,376 um2, and the gates have removed almost all of the logic around them that an enable cost. What remains is what the schedule stores (area-1's floors): the stencil's rows and running sums (3,036 flops), the chord register and the lanes' operands, products, accumulators and drain copies (2,193), the step units, the reciprocal pipeline and the BIST. Cutting those needs schedule changes that were judged and not made in this release:

- a shared step-scale unit for d and q in the update pass (about 50,000 um2 at synthesis), which moves x's or r's write by a cycle into a slot that the next pixel's read holds;
- lanes without drain copies (320 flops), which needs a gap of about 8 cycles after each chord group, about 1,300 frame cycles;
- a narrower stencil, which recomputes instead of storing the running sums and needs a second line of values and weights and more multipliers.

The routed area grew more than placement: hold repair now takes 2,684 cells (22,078 um2) against 863 (8,863 um2) in release 1.2, and the clock tree 32,059 um2 against 19,971 um2, since the tree builder balances the 142 gated branches against each other with buffers and delay cells. We did not trace which paths the extra hold cells serve.

The die follows the area reached: 11.65 mm2 against the target of under 10.5 mm2 (floorplan/die_area).

Final layout
------------

The partition's clock tree was then built with ``sg13g2_buf_16`` cells (commit b083952, runs/part-clock-1.rst), and the vector row's east corner was then kept free of cells to clear the global route's overflow there (commit 2922582, runs/overflow-1.rst). Both move only the placed and routed figures (``make bti_partition-area`` on each layout):

=============================  =========================  =========================  =========================
routed figure                  a5bf87c (part-signoff-5)   b083952 (part-signoff-6)   2922582 (part-signoff-7)
=============================  =========================  =========================  =========================
standard cells at placement    914,075 um2                not counted                914,688 um2
clock tree                     1,727 cells, 32,059 um2    1,621 cells, 38,580 um2    1,681 cells, 37,453 um2
repair                         6,531 cells, 50,769 um2    5,970 cells, 47,483 um2    6,046 cells, 48,744 um2
hold                           2,684 cells, 22,078 um2    3,073 cells, 24,923 um2    2,681 cells, 23,121 um2
standard cells                 55,335 cells, 974,855 um2  55,054 cells, 981,093 um2  54,745 cells, 979,759 um2
routed cells, floorplan check  973,915 um2                980,153 um2                978,820 um2
=============================  =========================  =========================  =========================
