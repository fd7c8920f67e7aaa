area-1: where the partition's area goes in release 1.2
=======================================================

We counted the released partition (the layout of release 1.2, unchanged since release 1.1) by unit with ``make bti_partition-area`` (scripts/area_by_unit.py, at commit d8f36db and later), at the flow's synthesis, after placement (``8_place``) and in the routed netlist (``final``). Areas are the kit's Liberty cell areas in um2; macros are left out. A cell counts to the unit whose instance name it carries. The flow names the cells that layout adds (clock tree, repair, hold, spares, antenna diodes), and ties are counted by their cell, since the layout names them after their loads. "enabled" counts the flops that synthesis marks as loading on an enable. "hold loops" counts the flops whose D is driven, behind buffers and inverters, by a cell that takes the flop's own Q: a 2:1 mux, or an AOI and an inverter in its place. These are the hold muxes, and the rest of the enabled flops have their enable folded deeper into the logic. "scan swap" is the area that the scan flop adds over the plain flop.

Flow synthesis
--------------

The flow's synthesis keeps the vector unit whole, so the stencil and step-scale rows hold only their flops here.

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         20990  2193   2189     1490        0            282372    107500    0
geometry stream    1092   212    199      67          0            18838     10447     0
stencil            3036   3036   3028     2909        0            148748    148748    0
step-scale units   374    374    368      287         0            18322     18322     0
vector unit, rest  25187  598    559      324         0            252805    29306     0
reciprocal unit    2961   402    393      268         0            43796     19723     0
part control       1385   405    316      252         0            28314     19846     0
BIST               2534   470    384      352         0            44344     23059     0
SRAM wrappers      366    359    0        0           7            17895     17680     0
partition top      830    48     47       1           1            8226      2439      0
clock tree         0      0      0        0           0            0         0         0
repair             0      0      0        0           0            0         0         0
hold               0      0      0        0           0            0         0         0
spares             0      0      0        0           0            0         0         0
antenna diodes     0      0      0        0           0            0         0         0
ties               2      0      0        0           0            15        0         0
standard cells     58757  8097   7483     5950        8            863675    397069    0
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

A synthesis of its own with the stencil and the step-scale units kept as modules splits the vector unit (the same RTL, script and settings otherwise):

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         21035  2193   2189     1494        0            282675    107501    0
geometry stream    1087   212    199      69          0            18808     10446     0
stencil            13820  3036   3028     2916        0            243598    148745    0
step-scale units   9826   374    368      303         0            106752    18322     0
vector unit, rest  4875   598    559      344         0            69307     29348     0
reciprocal unit    3012   402    393      266         0            43857     19713     0
part control       1382   405    316      255         0            28254     19846     0
BIST               2531   470    384      364         0            44219     23056     0
SRAM wrappers      366    359    0        0           7            17906     17690     0
partition top      785    48     47       3           1            8042      2439      0
clock tree         0      0      0        0           0            0         0         0
repair             0      0      0        0           0            0         0         0
hold               0      0      0        0           0            0         0         0
spares             0      0      0        0           0            0         0         0
antenna diodes     0      0      0        0           0            0         0         0
standard cells     58719  8097   7483     6014        8            863417    397105    0
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

Placement and routing
---------------------

After placement:

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         20256  2193   2189     1490        0            307071    139600    32100
geometry stream    1004   212    199      67          0            20950     13771     3324
stencil            3036   3036   3028     2909        0            192889    192889    44141
step-scale units   374    374    368      287         0            23750     23750     5429
vector unit, rest  24196  598    559      327         0            251566    38030     8724
reciprocal unit    2892   402    393      271         0            48804     25674     5951
part control       1347   405    316      261         0            33777     25746     5900
BIST               2446   470    384      352         0            49906     30019     6960
SRAM wrappers      366    359    0        0           7            23477     23261     5581
partition top      589    48     47       1           1            7653      3484      1045
clock tree         0      0      0        0           0            0         0         0
repair             7811   0      0        0           0            57707     0         0
hold               34     0      0        0           0            269       0         0
spares             1416   236    0        0           0            27833     14987     3426
antenna diodes     0      0      0        0           0            0         0         0
ties               7528   0      0        0           0            54635     0         0
standard cells     73295  8333   7483     5965        8            1100285   531211    122581
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

Routed (``final``):

=================  =====  =====  =======  ==========  ===========  ========  ========  =============
unit               cells  flops  enabled  hold loops  clock gates  area um2  flop um2  scan swap um2
=================  =====  =====  =======  ==========  ===========  ========  ========  =============
lane array         20256  2193   2189     1490        0            307240    139600    32100
geometry stream    1004   212    199      67          0            20950     13771     3324
stencil            3036   3036   3028     2909        0            192889    192889    44141
step-scale units   374    374    368      287         0            23750     23750     5429
vector unit, rest  24196  598    559      327         0            251580    38030     8724
reciprocal unit    2892   402    393      271         0            48953     25674     5951
part control       1347   405    316      261         0            33768     25746     5900
BIST               2446   470    384      352         0            50247     30019     6960
SRAM wrappers      366    359    0        0           7            23477     23261     5581
partition top      589    48     47       1           1            7723      3484      1045
clock tree         1308   0      0        0           0            19971     0         0
repair             8220   0      0        0           0            65235     0         0
hold               863    0      0        0           0            8863      0         0
spares             1416   236    0        0           0            27833     14987     3426
antenna diodes     247    0      0        0           0            1344      0         0
ties               7528   0      0        0           0            54635     0         0
standard cells     76088  8333   7483     5965        8            1138459   531211    122581
=================  =====  =====  =======  ==========  ===========  ========  ========  =============

Findings
--------

- The routed partition holds 1,138,459 um2 of standard cells (spares and ties included), 275,000 um2 more than synthesis. The scan swap adds 122,581 um2, repair 65,235 um2, ties 54,635 um2, spares 27,833 um2, the clock tree 19,971 um2 and hold repair 8,863 um2.
- 7,483 of the 8,097 logic flops load on an enable and have no clock gate of their own. 5,950 of them carry a visible hold mux (about 16 to 18 um2 each, some 100,000 um2 at synthesis).
- Each of the 7,528 ties drives one load. repair_tie_fanout gives every load its own tie, and every flop without a reset ties its reset pin high, since every flop of the kit has one.
- The two step-scale units take 106,752 um2 at synthesis, the stencil 243,598 um2 (148,745 um2 of it flops), the lane array 282,675 um2.
- No delay cell stands in front of an SRAM input. 18 buffers (352 um2) do, so the SRAM input hold cost that design review R16 estimated (about 1,600 inputs a partition) did not appear in the routed layout. Sign-off's hold check passes at those pins (part-signoff-3); we did not trace which delays meet it.

Floors
------

What each unit must store and compute in one cycle, from the specification and the schedule, at LANES = 8:

=================  ===================================================================================================
unit               floor
=================  ===================================================================================================
lane array         64 x 16-bit chord register (back projection reads eight values a cycle, R4); per lane a 16-bit operand, a 32-bit product and a 40-bit accumulator, and a 40-bit drain copy, since the next chord group starts accumulating while eight partials leave one a cycle; eight 17 x 16 multipliers, eight 40-bit adders, an eight-input 35-bit adder tree and a 40-bit back-projection accumulator
geometry stream    one 128-bit coefficient word to the lanes a cycle, selected from the two pairs; the pair words themselves are captured in the SRAM wrappers at the pin edge
stencil            the row above (16 values and weights), the own row 0 and the two neighbors' edge rows for the tails, 16 running sums of 35 bits until the pixel below arrives and 16 for row 0 until the north row arrives; two 17 x 17 products and three 35-bit sums a cycle
step-scale units   one 24 x 32 product with its shift and saturation a cycle for d' and x' (FWD_X, UPDATE), and a second for r' in UPDATE, where vec0 and vec1 are read in the same cycle
vector unit, rest  one 16 x 16 dot-product term and a 40-bit sum a cycle, the back-projection scaling and saturation, and the macros' input registers
reciprocal unit    one 16-bit weight a cycle (128 weights three times a frame, read as x streams from vec0)
part control       command sequencing, address generation and the host path
BIST               two March engines and the signatures and compares of seven macros
=================  ===================================================================================================
