Titanite-BTI floorplan and clocking
===================================

Titanite-BTI is laid out as four copies of one hardened partition (``bti_partition``) in a 2 x 2 array around a horizontal spine, which holds the top level (``titanite_bti``). Each partition is arranged around its geometry stream, and its outline follows from its cell area at 63% and the die's 1.3:1 aspect ratio, given the spine, the plain channel and the keep-out.

The plan below was first sized from estimates. The first synthesis gave about 59,600 cells a partition against the 25,000 planned, the first global routes showed the crossing channel too narrow, and the first signed-off layout kept the partition near square, which made the die 1.005:1. The sizes here are the ones the flow now builds, each with the run that set it (runs/). Figures still marked (est.) are estimates. Macro and cell sizes come from the IHP SG13G2 LEF views.

Partition
---------

Geometry rows and lane band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The geometry stream sets the partition's shape. Every cycle of a projection, one geometry pair delivers a 128-bit word (eight 16-bit coefficients) to the eight lanes. A 512x64 macro is 784.48 x 191.34 um, and its data pins run along one long edge, so each coefficient leaves the macro over about 196 um of pin edge. We therefore place each pair side by side in a row with its pins facing a lane band, and put lane k under the 196 um that carries chord ``8g + k``:

- row 1: ``u_geo0`` and ``u_geo1`` (pair A) in R0, pins facing south
- lane band
- row 2: ``u_geo2`` and ``u_geo3`` (pair B) in MX, pins facing north
- vector band, with the partition's ports on its far edge

MX keeps the x order of the pins, so lane k sits under its coefficient in both rows. The clock-to-output of the 512x64 is 6.4 ns at the slow corner, so every geometry output is captured at the pin edge with no logic in front of the flop, and the pair select is the next stage.

At ``LANES`` = 8 lane k only ever needs chord values ``k``, ``8 + k``, up to ``56 + k`` during back projection. The 64-entry chord register therefore splits into eight slices of 128 flops, each placed with its lane.

Crossing channel
~~~~~~~~~~~~~~~~

The geometry macros block Metal1 to Metal4 over their whole area, and Metal5 runs horizontally, so signals between the lane band and the vector band pass either between the two macros of row 2 or beside row 2 at the partition's inner end. Each row has a crossing channel between its macros. Row 1 keeps the same channel so that both rows line up with the lanes.

To keep the crossing count down, the geometry address and write path, the geometry BIST data and signature formers, and the chord register sit in the lane band, and global placement holds each unit to its band. The plan counted about 190 crossings. The router counted 402 after the bands were held (runs/part-groute-1.rst), and 340 after the clock tree. The vertical layers inside the partition are Metal2 and Metal4 at a 0.48 um pitch, 4.17 tracks per um together, so 65% use needs 340 / 4.17 / 0.65 = 126 um. The channel is 125.60 um, a whole number of sites. The channel is sized from its crossings and not from the spare width, which goes into the strip at the inner end (see Outline). On the present outline 216 nets cross in the channel and 488 beside row 2 in the strip (part-floorplan-2).

We keep the channels free of standard cells so that Metal2 there is not spent on pin access, and the mouths of the lower channel are kept free 50 um deep so that wires can turn there. The geometry BIST cells are padded by four sites during global placement, because they gather at the east flank of the lower channel's upper mouth. Each cell rail joins the TopMetal1 straps at every second strap only, alternating from rail to rail, because the via stacks took the horizontal tracks that the wires into the channel need (part-floorplan-2). On release 1.3's outline the mouth is clear.

Vector band
~~~~~~~~~~~

``u_vec0``, ``u_vec1`` and ``u_wgt`` (256x32, 416.64 x 118.78 um each) sit in a row along the port edge, in MX so that their pins face north into the vector logic. With 5 um halos they take about 1,260 um of the edge, which leaves about 620 um at the inner end for the partition's pins. The vector unit, the reciprocal unit, the partition control and the BIST engine fill the band between the macro row and row 2.

The wires between the pin zone and the vector band turn north past the macro row's east corner (``u_vec0``'s, at x = 1,270 um). With cells there, global routing ended 4 to 5 tracks over on the upright edges beside it, so global placement leaves a strip 40 um wide beside the row free, from the port edge to 40 um above the row's halo, as at the channel mouths (runs/overflow-1.rst). The global route then ends without overflow. The strip takes in the pin zone's west end, where the ``bist_`` and ``scan_`` pins are, and the BIST signature select's paths from its pins became the partition's worst (+0.128 ns at sign-off, part-signoff-7).

Outline
~~~~~~~

The outline follows from the area that the cells need and from the die's shape. We define utilization as standard-cell area (clock tree, repair and hold cells included, fill excluded) over the core area less the macro footprints and their halos. Sign-off's ``utilisation_pct`` counts the macros too, so the project's floorplan check reports our figure beside it, and beside the share of the cell rows that the cells fill.

The first estimate (25,000 cells, 631,200 um2) was low. Release 1.2's partition synthesized to about 59,000 cells with 8,097 flops and routed to 1,137,025 um2 of cells. Release 1.3 put every enabled register bank behind a clock gate and shares tie cells, and the partition now synthesizes to 42,430 cells (727,188 um2) and routes to 978,820 um2 with the clock tree, repair, hold and spare cells (runs/area-2.rst, layout of 2922582). We size the bands at 384,000 um2 for the lane band's units and 576,000 um2 for the vector band's, which were the global route's figures of the gated RTL on the old outline, shared out by the units' area. At 63% these need 1,524,000 um2, and the seven macros with their 5 um halos add 806,000 um2, so the core is about 2,330,000 um2.

The die is two partitions and the 29.76 um plain channel across, and two partitions, the spine and ``u_part3``'s displacement up (see Die), with a margin all round. Holding it at 1.3:1 fixes the partition's aspect, and the floorplan script solves the quadratic in the core height that this gives. The width that the two geometry macros and the channel need (1,699 um) is only a floor. Design review R21 added a second one, about 1,830 um of core, so that the strip beside row 2 can carry the crossings that do not fit the channel and the pin zone beside the vector row stays wide enough. The gated RTL has fewer nets across row 2 (359 against 450 at global route, ``make bti_partition-crossings``), and the core at 1.3:1 comes out wider than that floor.

==========================  =========  ==========
item                        width, um  height, um
==========================  =========  ==========
core margins                21.12      22.68
core                        1,887.84   1,236.06
partition                   1,908.96   1,258.74
==========================  =========  ==========

Across, row 2 holds ``u_geo2``, the 125.60 um channel and ``u_geo3`` from the west core edge, and a 5 um halo. The remaining 188.34 um at the inner end is a strip of cell rows beside both geometry rows. The strip gives the lane band a second way down to the vector band, next to the ports, and it takes the width that the channels would otherwise have taken as rows without cells. Up, the height between the macro rows is shared between the bands so that both run at the same density. The lane band counts the strip beside row 1, and the vector band counts the strip beside row 2 and the stretch beside the vector row.

=======================================  ==========
strip, north to south in R0              height, um
=======================================  ==========
core margin                              11.34
row 1 (512x64)                           191.34
lane band                                303.68
row 2 (512x64)                           191.34
vector band                              430.92
vector row (256x32)                      118.78
core margin                              11.34
partition, rounded to whole cell rows    1,258.74
=======================================  ==========

The routed partition is at 63.3% by our definition, against 63% +/- 2, and its cells fill 65.5% of the rows (the floorplan check on the final DEF, part-signoff-7). Its 449 pins take 619 um at the inner end of the port edge (1,276 to 1,895 um in R0), against 708 um on the old outline.

Die
---

The partitions sit 2 x 2 around a horizontal spine. The die width follows from two partition widths, the plain channel between them and a 20 um margin at each side, which carries the top's Metal5 supply spreading along the north and south edges and keeps the top's cells off the outline. The height follows from two partition heights, the spine and the displacement of ``u_part3``.

- width: 20.16 + 1,908.96 + 29.76 + 1,908.96 + 20.16 = 3,888.00 um
- height: 18.90 + 1,258.74 + 442.26 + 1,258.74 + 18.90 = 2,997.54 um, with the spine 442.26 um in the west half and 298.62 um beside ``u_part3``
- die area 11.65 mm2, aspect 1.297:1

The die is above the 7 mm2 estimate because each partition holds more than twice the planned cells, and above release 1.3's target of 10.5 mm2 because the partition's routed cells stayed at 978,820 um2 against the 790,000 um2 that the target needs (signoff/pending). Release 1.2's die was 4,057.92 x 3,126.06 um (12.69 mm2).

The 160 um square at the north-east corner belongs to the chip's process and temperature monitor and holds no cells, macros or signal wires of ours. We keep the top's grid out of it as well. A north-east partition at the usual place would overlap it by the keep-out less the die margin, 141.10 um, and the row cannot move west because the channel between partitions is already at its limit. ``u_part3`` therefore moves 143.64 um (38 cell rows) south, which leaves it 2.54 um below the keep-out, and the spine beside it is that much lower than in the west half.

===========  ==========  =====  ===========  ====================  ====================
instance     pixel rows  place  orientation  x, um                 y, um
===========  ==========  =====  ===========  ====================  ====================
``u_part0``  0 to 7      NW     R0           20.16 to 1,929.12     1,719.90 to 2,978.64
``u_part3``  24 to 31    NE     MY           1,958.88 to 3,867.84  1,576.26 to 2,835.00
``u_part1``  8 to 15     SW     MX           20.16 to 1,929.12     18.90 to 1,277.64
``u_part2``  16 to 23    SE     R180         1,958.88 to 3,867.84  18.90 to 1,277.64
===========  ==========  =====  ===========  ====================  ====================

Every partition has its port edge toward the spine. The orientations also map the partition's east end, which we call its inner end, onto the end nearest the die centre in all four places (MY and R180 flip x for the east column). Pins placed at the inner end are therefore close to the centre of the spine in every instance.

Spine
~~~~~

The spine holds the top logic and the two 64x64 macros (784.48 x 64.36 um). The interfaces, ``clk``, ``acq_clk`` and their resets enter at the west end. ``reduce4``, ``step_div``, ``frame_seq`` and the broadcast registers sit at the centre, next to the partitions' inner ends. The two 64x64 macros lie in the west half, one along each side with their pins facing the logic between them (the north one in R0, the south one in MX). They stay clear of the partitions' pin zones at the inner ends.

The spine's height beside ``u_part3`` is set from the global route's demand. In the first layout the spine there was 208 um and global routing ended 466 tracks over. On release 1.2's outline the route put at most 725 tracks of horizontal demand across one gcell column beside ``u_part3`` and 752 in the west half, as ``make titanite_bti-demand`` counts them. Metal3 and Metal5 give 4.05 tracks per um after the routing adjustments, so the 296 um spine carried that column at 60% of its capacity, and the rest is for the wires that turn into the four pin fields. The west half is taller by the displacement, 442 um. On release 1.3's outline the worst columns are 703 tracks beside ``u_part3`` (x = 1,973 um) and 778 in the west half (x = 1,886 um), which need 267 and 296 um at 65% use, so the spine keeps its height.

The east half of the spine holds no cells. Its height is the height beside ``u_part3``, which one gcell column sets: the one at the die centre where the four pin fields and the ``red_`` buses meet (x = 1,959 to 2,000 um). From there eastward the demand falls to 6 tracks at x = 2,657 um and to none beyond. East of that, 1.2 mm of spine (about 0.36 mm2) carries only the top's TopMetal1 and Metal5 grid between ``u_part2`` and ``u_part3``. It could only shrink if the east partitions moved toward each other there, which a rectangular partition cannot do without shrinking the spine at the centre too. The spine's cells are spread to a placement density of 0.45, since the congestion map showed the west half's centre crowded and the east half nearly empty.

Top-level signals stay in the spine, the channels and the margins. Over a partition the top may use TopMetal1 only between the partition's own TopMetal1 straps.

Pins
----

Top level
~~~~~~~~~

=====================================================  ====  =====  ===========================================
group                                                  pins  edge   place
=====================================================  ====  =====  ===========================================
AHB-Lite slave                                         102   west   spine end, Metal3 and Metal5
chord stream with ``acq_clk`` and ``acq_rst_n``        37    west   spine end, Metal3 and Metal5
emissivity stream                                      67    west   spine end, Metal3 and Metal5
``clk`` and ``rst_n``                                  2     west   middle of the spine end
TAP                                                    5     south  channel between ``u_part1`` and ``u_part2``
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  42    south  channel between ``u_part1`` and ``u_part2``
=====================================================  ====  =====  ===========================================

The 208 west pins share the spine's 442.26 um west end, less 10 um at each side. From north to south they are the AHB-Lite slave, ``clk`` and ``rst_n``, the emissivity stream, ``acq_clk`` and ``acq_rst_n``, and the chord stream. Each group takes a stretch in proportion to its pin count (about 2.03 um a pin), and its pins sit on Metal3 and Metal5 within it. The 20 um margin beside the partitions could not carry them to the spine, so every west pin sits at the spine's end. The 47 south pins take the 29.76 um channel less 1 um at each side, on Metal2 and Metal4, and their wires run about 1,340 um north through the channel to the spine on about 124 tracks, with buffers in the channel's rows. The pin positions of the final layout are in :doc:`integration`.

Partition
~~~~~~~~~

All 449 partition pins sit on the port edge, in the free 620 um at the inner end (1,276 to 1,895 um in R0), on Metal2 and Metal4. The groups are ordered from the inner end by where their partner sits in the spine.

=====================================================  ====  ================================================
group                                                  pins  partner
=====================================================  ====  ================================================
``clk``, ``rst_n``, ``seq_clk_en``                     3     clock root and ``frame_seq`` at the spine centre
``seq_``                                               98    ``frame_seq``
``bc_``                                                41    broadcast registers
``red_``                                               48    ``reduce4``
``edge_n_``, ``edge_s_``                               100   the neighbor partitions, through the top
``host_``                                              80    ``ahb_slave``, through spine pipeline registers
``bist_``                                              70    ``mbist_ctrl``
``scan_en``, ``scan_in``, ``scan_out``                 9     scan pins on the south edge
=====================================================  ====  ================================================

The edge-row exchange pairs ``u_part0`` with ``u_part1`` and ``u_part2`` with ``u_part3`` across the spine, and ``u_part1`` with ``u_part2`` across the channel near the die centre, so every exchange stays short. ``host_`` is the one group whose partner is far away (up to about 3 mm for an east partition), and it has no timing pressure because host reads have a fixed latency of about 10 cycles.

Power grid
----------

==================  ====================  ==================================================================
level               signal layers         grid
==================  ====================  ==================================================================
``bti_partition``   Metal1 to Metal5      Metal1 cell rails, Metal5 straps across every SRAM's Metal4 supply
                                          pins, TopMetal1 straps, which are also the partition's supply pins
``titanite_bti``    up to TopMetal1       TopMetal1 laid on the partitions' TopMetal1 straps and continued
                                          through the spine, channels and margins, Metal5 across the spine
                                          and along the north and south margins, and on TopMetal2 only the
                                          six tap shapes of each rail
==================  ====================  ==================================================================

TopMetal2 belongs to the chip. Each rail enters at six taps, three on the north edge and three on the south, each 400 x 10 um and placed at the middles of the die's thirds with VDD west of VSS (VDD from 243.00, 1,539.00 and 2,835.00 um, VSS from 653.00, 1,949.00 and 3,245.00 um). The north-east taps stay west of the keep-out, which starts at 3,728.00 um. Metal5 straps 7 um wide along the north and south margins spread each tap's current to the TopMetal1 straps. Current that passes through a partition on its way to the spine flows in the top's own TopMetal1 wires, so the top's IR analysis, fed at the six taps, sees it.

The static drop limit is 2% of the supply at 1.25 times full load. Static drop scales with current, so this is 1.6% at full load, and the drops of the two levels add along the path from a tap to a cell. We share it out as follows, in percent of the supply and in millivolts at the typical corner's 1.2 V, where the drop is analysed.

=================  ==============================================  =======  ========
level              path                                            share    at 1.2 V
=================  ==============================================  =======  ========
``titanite_bti``   taps to the partition pins and the top's cells  1.0%     12 mV
``bti_partition``  partition pins to its cells                     0.6%     7.2 mV
total                                                              1.6%     19.2 mV
=================  ==============================================  =======  ========

The top gets the larger share because a whole partition's current crosses its wires from taps that can be more than 1 mm away. Full load means a frame that uses its whole iteration budget, and the power window covers full-load frames only.

Sign-off analyses the top with each partition's current drawn at one node, so the top's drop is set by the path from the taps over the margins and up the TopMetal1 straps to each partition. With 200 um taps and 6 um margin straps it was 0.901% (10.81 mV), highest at the east partitions, which are fed over the margins from one tap each. Taps of 400 um and margin straps of 7 um bring it to 0.518% (6.21 mV) in the ir check alone (top-floorplan-2), and to 0.516% (6.20 mV) on the final layout (top-signoff-2). The current each tap carries at full load is in the integration notes.

Clocks
------

=======  =======  =============  =============================================================
clock    period   enters at      reaches
=======  =======  =============  =============================================================
clk      8.0 ns   spine, west    the four partition ``clk`` pins at the inner ends and the top
acq_clk  25.0 ns  spine, west    the write side of the chord FIFO and its synchronizers
tck      50.0 ns  south channel  ``jtag_tap`` and the TAP side of ``mbist_ctrl``
=======  =======  =============  =============================================================

In shift mode every clock comes from its own port at 40 ns, every clock gate is held open by its test enable, and ``scan_en`` is distributed as a buffer tree from the south pins.

Each partition's clock tree starts at a root ``clock_gate`` placed at its ``clk`` pin. Its enable ``seq_clk_en`` comes straight from a top flop, because a registered enable inside the partition would sit behind the closed gate. Below the root gate, 142 bank gates and the seven SRAM wrappers' gates clock 7,700 of the 8,097 flops, and the tree builder balances their branches. Its root and inner cells are ``sg13g2_buf_16`` at the tree builder's own spacing. A fixed spacing of 400 um, which serves the top's trunk, put extra stages into the partition's short branches and cost about 0.7 ns (runs/part-clock-1.rst). We build the tree with a fanout of 8. The partition's insertion delay is part of its timing view, and the top tree, which runs from the west end along the spine to the centre, balances the four partition pins against the top's own flops. Every top flop therefore arrives about one partition tree after the partition pins, and the trunk along the spine sets the top's insertion delay. The top tree's root and inner cells are ``sg13g2_buf_16`` too, one every 500 um at most, which take the 2 mm from the port to the pins in 1.07 ns at the slow corner (the flow's extraction of the routed top, late arrival at ``u_part1/clk``), against 1.38 ns with ``sg13g2_buf_8`` every 400 um on release 1.2's outline (runs/top-clock-1.rst).

Paths across the hierarchy
--------------------------

Reduction
~~~~~~~~~

``reduce4`` adds the four partials one cycle after the partition output registers, so this is the one path whose partition part and top part share a single cycle. The partials are formed across the whole width of a partition (the lanes accumulate forward partials along the lane band, and the dot products close in the vector unit). An output register placed near its fanin can therefore sit about 1.3 mm from the ``red_`` pins, and the run continues about 0.3 mm through the spine, about 1.6 mm in all for the farthest partition (est.). The partition's constraints alone cannot see the top's share, so we time this path flat across the hierarchy and set the partition's output budget for ``red_`` from the flat result. Flat timing of the routed levels gives the path more than 5 ns of setup slack at the slow corner and 0.3 ns of hold slack at the fast corner (runs/top-signoff-1.rst), so the path that the plan feared is far from binding.

Step size
~~~~~~~~~

The round trip from a partition's last partial to the new step size registered in all four partitions is limited to 24 cycles. We plan 18.

=================================================  ======
stage                                              cycles
=================================================  ======
``reduce4``                                        1
normalization                                      1
radix-4 division, 24-bit mantissa and a guard bit  13
rounding                                           1
spine register                                     1
partition input register                           1
round trip                                         18
=================================================  ======

The six spare cycles can absorb extra spine stages if flat timing asks for them. Broadcasts reach the four partitions through the same number of spine stages, so they arrive in the same cycle. The runs from the spine centre to the inner ends are short (about 0.4 mm, est.).

Floorplan rules
---------------

The project's floorplan check holds the placed design and the flow's settings to these rules.

=================================================  ===================================================
rule                                               value
=================================================  ===================================================
partition utilization, as defined above            63% +/- 2
plain channel between the two partitions of a row  at most 30 um
keep-out at the north-east corner                  160 um square, no cells, macros or signal wires
interface pins                                     west edge
TAP and scan pins                                  south edge
partition orientations                             as in the instance table
geometry macros                                    row 1 in R0, row 2 in MX
256x32 macros                                      MX, along the port edge
partition routing                                  signals Metal1 to Metal5, grid Metal5 and TopMetal1
top routing                                        signals up to TopMetal1
TopMetal2 in the top                               only the six tap shapes of each rail
=================================================  ===================================================
