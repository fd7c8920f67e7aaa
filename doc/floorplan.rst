Titanite-BTI floorplan and clocking
===================================

Titanite-BTI is laid out as four copies of one hardened partition (``bti_partition``) in a 2 x 2 array around a horizontal spine, which holds the top level (``titanite_bti``). Each partition is arranged around its geometry stream, and the die follows from the partition outline, the 1.3:1 aspect ratio and the keep-out.

The plan below was first sized from estimates. The first synthesis gave about 59,600 cells a partition against the 25,000 planned, and the first global routes showed the crossing channel too narrow, so the sizes here are the ones the flow now builds, each with the run that set it (runs/). Figures still marked (est.) are estimates. Macro and cell sizes come from the IHP SG13G2 LEF views.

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

The geometry macros block Metal1 to Metal4 over their whole area, and Metal5 runs horizontally, so signals between the lane band and the vector band can only pass between the two macros of row 2. Each row has a crossing channel between its macros. Row 1 keeps the same channel so that both rows line up with the lanes.

To keep the crossing count down, the geometry address and write path, the geometry BIST data and signature formers, and the chord register sit in the lane band, and global placement holds each unit to its band. The plan counted about 190 crossings. The router counted 402 after the bands were held (runs/part-groute-1.rst), and 340 after the clock tree. The vertical layers inside the partition are Metal2 and Metal4 at a 0.48 um pitch, 4.17 tracks per um together, so 65% use needs 340 / 4.17 / 0.65 = 126 um. The channel is 125.92 um, a whole number of sites. We keep the channels free of standard cells so that Metal2 there is not spent on pin access, and the mouths of the lower channel are kept free 50 um deep so that wires can turn there. The geometry BIST cells are padded by two sites during global placement, because they gathered at the east flank of the lower mouth.

Vector band
~~~~~~~~~~~

``u_vec0``, ``u_vec1`` and ``u_wgt`` (256x32, 416.64 x 118.78 um each) sit in a row along the port edge, in MX so that their pins face north into the vector logic. With 5 um halos they take about 1,280 um of the edge, which leaves about 370 um at the inner end for the partition's pins. The vector unit, the reciprocal unit, the partition control and the BIST engine fill the band between the macro row and row 2.

Outline
~~~~~~~

The width follows from the geometry rows.

==========================  =========
item                        width, um
==========================  =========
core margin                 10.56
``u_geo0`` or ``u_geo2``    784.48
crossing channel            125.92
``u_geo1`` or ``u_geo3``    784.48
core margin                 10.56
partition                   1,716.00
==========================  =========

The height follows from the cell area at 63% utilization. We define utilization as standard-cell area (clock tree, repair and hold cells included, fill excluded) over the core area less the macro footprints and their halos. Sign-off's ``utilisation_pct`` counts the macros too, so the project's floorplan check reports our figure beside it. The crossing channels count in the denominator, so the placeable area runs at about 64.6% (est.) when the partition is at 63%.

==========================================================  ============  =========  ==========
cells                                                       count (est.)  area, um2  total, um2
==========================================================  ============  =========  ==========
scan flops with reset (``sg13g2_sdfrbp_1``)                 6,000         68.9       413,700
hold delay cells on SRAM inputs (``sg13g2_dlygate4sd3_1``)  1,600         16.3       26,100
other cells, at an assumed mean                             17,400        11         191,400
partition                                                   25,000                   631,200
==========================================================  ============  =========  ==========

The 6,000 flops are the chord register (1,024), the line and edge buffers (about 2,000), the lane and vector pipelines and the signatures. The 1,600 delay cells meet the SRAM input hold at the slow corner (0.85 ns on address, 1.05 ns on data and mask).

That estimate was low. The partition synthesizes to about 59,000 cells with 8,126 flops, and the routed cells take 1,105,900 um2 with the clock tree, repair and hold cells (runs/part-signoff-1.rst). The height is therefore set band by band from the routed cell area of each band's units, so that both bands run at the same density:

=======================================  ==========
strip, north to south in R0              height, um
=======================================  ==========
core margin                              11.34
row 1 (512x64)                           191.34
lane band                                415
row 2 (512x64)                           191.34
vector band                              597
vector row (256x32)                      118.78
core margin                              11.34
partition, rounded to whole cell rows    1,538.46
=======================================  ==========

The routed partition is at 62.8% by our definition, against 63% +/- 2 (the floorplan check on the final DEF).

Die
---

The partitions sit 2 x 2 around a horizontal spine. The die width follows from two partition widths, the plain channel between them and a 20 um margin at each side, which carries the top's Metal5 supply spreading along the north and south edges and keeps the top's cells off the outline.

- width: 20.16 + 1,716.00 + 29.76 + 1,716.00 + 20.16 = 3,502.08 um
- height at 1.3:1 would be 2,694 um, which leaves no spine between two 1,538.46 um partitions
- the spine's least height (370 um) therefore sets the height: 18.90 + 1,538.46 + 370.44 + 1,538.46 + 18.90 = 3,485.16 um
- die area 12.2 mm2, aspect 1.005:1

The die is far from 1.3:1 and above the 7 mm2 estimate, because each partition holds more than twice the planned cells. This miss is listed in signoff/pending. At the planned 25,000 cells the partitions would have been 1,100 um tall and the die near 1.3:1.

The 160 um square at the north-east corner belongs to the chip's process and temperature monitor and holds no cells, macros or signal wires of ours. We keep the top's grid out of it as well. A north-east partition at the usual place would overlap it, and the row cannot move west because the channel between partitions is already at its limit. ``u_part3`` therefore moves 160 um south, which leaves it 20 um below the keep-out and narrows the spine beside it to 208 um.

===========  ==========  =====  ===========  ==============  ==============
instance     pixel rows  place  orientation  x, um           y, um        
===========  ==========  =====  ===========  ==============  ==============
``u_part0``  0 to 7      NW     R0           20 to 1,736     1,928 to 3,466
``u_part3``  24 to 31    NE     MY           1,766 to 3,482  1,765 to 3,304
``u_part1``  8 to 15     SW     MX           20 to 1,736     19 to 1,557
``u_part2``  16 to 23    SE     R180         1,766 to 3,482  19 to 1,557
===========  ==========  =====  ===========  ==============  ==============

Every partition has its port edge toward the spine. The orientations also map the partition's east end, which we call its inner end, onto the end nearest the die centre in all four places (MY and R180 flip x for the east column). Pins placed at the inner end are therefore close to the centre of the spine in every instance.

Spine
~~~~~

The spine holds the top logic and the two 64x64 macros (784.48 x 64.36 um). The interfaces, ``clk``, ``acq_clk`` and their resets enter at the west end. ``reduce4``, ``step_div``, ``frame_seq`` and the broadcast registers sit at the centre, next to the partitions' inner ends. The two 64x64 macros lie in the west half, where the spine is 370 um tall, one along each side with their pins facing the logic between them (the north one in R0, the south one in MX). They stay clear of the partitions' pin zones at the inner ends.

The spine offers about 994,000 um2 (1,736 um at 370 um and 1,736 um at 208 um). The top's own logic routes to about 18,000 cells. The east half of the spine's centre is where the partitions' pin fields and the four ``red_`` buses meet, and it is the top's most crowded place (runs/top-signoff-1.rst).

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

The 208 west pins at one pin every four tracks (1.68 um) on two layers take about 175 um of the spine's 370 um end (est.). The 20 um margin beside the partitions could not carry them to the spine, so every west pin sits at the spine's end. The 47 south pins at one pin every two tracks (0.96 um) on Metal2 and Metal4 take about 23 um of the 30 um channel, and their wires run 1,100 um north through the channel on about 124 tracks, with buffers in the channel's rows.

Partition
~~~~~~~~~

All 449 partition pins sit on the port edge, in the free 428 um at the inner end (1,276 to 1,704 um in R0), on Metal2 and Metal4. The groups are ordered from the inner end by where their partner sits in the spine.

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

TopMetal2 belongs to the chip. Each rail enters at six taps, three on the north edge and three on the south, centred on the thirds of the die with VDD west of VSS (VDD at 478.68, 1,646.04 and 2,813.40 um, VSS 210 um east of each). The north-east taps stay west of the keep-out, which starts at 3,342 um. Current that passes through a partition on its way to the spine flows in the top's own TopMetal1 wires, so the top's IR analysis, fed at the six taps, sees it.

The static drop limit is 2% of the supply at 1.25 times full load. Static drop scales with current, so this is 1.6% at full load, and the drops of the two levels add along the path from a tap to a cell. We share it out as follows, in percent of the supply and in millivolts at the typical corner's 1.2 V, where the drop is analysed.

=================  ==============================================  =======  ========
level              path                                            share    at 1.2 V
=================  ==============================================  =======  ========
``titanite_bti``   taps to the partition pins and the top's cells  1.0%     12 mV
``bti_partition``  partition pins to its cells                     0.6%     7.2 mV
total                                                              1.6%     19.2 mV
=================  ==============================================  =======  ========

The top gets the larger share because a whole partition's current crosses its wires from taps that can be more than 1 mm away. Full load means a frame that uses its whole iteration budget, and the power window covers full-load frames only. Strap widths and pitches are set by the first IR runs.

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

Each partition's clock tree starts at a root ``clock_gate`` placed at its ``clk`` pin. Its enable ``seq_clk_en`` comes straight from a top flop, because a registered enable inside the partition would sit behind the closed gate. We build the tree with a fanout of 8. The 8,126 flops and the SRAM wrappers' gates are more than 8^4 = 4,096 sinks and fewer than 8^5, so the tree is five levels deep below the root gate. The partition's insertion delay is part of its timing view, and the top tree, which runs from the west end along the spine to the centre, balances the four partition pins against the top's own flops.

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
