Titanite-BTI floorplan and clocking
===================================

Titanite-BTI is laid out as four copies of one hardened partition (``bti_partition``) in a 2 x 2 array around a horizontal spine, which holds the top level (``titanite_bti``). Each partition is arranged around its geometry stream, and the die follows from the partition outline, the 1.3:1 aspect ratio and the keep-out.

No synthesis, floorplan or route of the design has run at this revision. Figures marked (est.) are derived below from the data flow and the kit's cell and macro views, and the first runs will replace them. Macro and cell sizes come from the IHP SG13G2 LEF views.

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

The geometry macros block Metal1 to Metal4 over their whole area, and Metal5 runs horizontally, so signals between the lane band and the vector band can only pass between the two macros of row 2. Each row has a 70 um channel between its macros. Row 1 keeps the same channel so that both rows line up with the lanes.

To keep the crossing count down, the geometry address and write path, the geometry BIST data and signature formers, and the chord register sit in the lane band. About 190 signals then cross (d, chord load, forward partials, back-projection sums, commands, host write data, BIST control, scan, clock and reset). The vertical layers inside the partition are Metal2 and Metal4 at a 0.48 um pitch, which gives about 145 tracks each and about 290 in all across 70 um, so the channel is about 65% used (est.). We keep the channels free of standard cells so that Metal2 there is not spent on pin access. The stretch through the channel is about 200 um long and needs no buffers.

Vector band
~~~~~~~~~~~

``u_vec0``, ``u_vec1`` and ``u_wgt`` (256x32, 416.64 x 118.78 um each) sit in a row along the port edge, in MX so that their pins face north into the vector logic. With 5 um halos they take about 1,280 um of the edge, which leaves about 370 um at the inner end for the partition's pins. The vector unit, the reciprocal unit, the partition control and the BIST engine fill the band between the macro row and row 2.

Outline
~~~~~~~

The width follows from the geometry rows.

==========================  =========
item                        width, um
==========================  =========
edge margin and macro halo  10.5
``u_geo0`` or ``u_geo2``    784.48
crossing channel            70
``u_geo1`` or ``u_geo3``    784.48
edge margin and macro halo  10.5
partition                   1,660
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

At 63% the cells need about 1,002,000 um2. The seven macros with 5 um halos take about 804,700 um2 (640,000 for the geometry macros and 164,800 for the 256x32s). The core is then about 1,806,600 um2, which over 1,660 um gives about 1,090 um, and we round the outline up to 1,100 um (est.).

=======================================  ================
strip, north to south in R0              height, um
=======================================  ================
row 1 with its halo                      about 196
lane band                                about 270 (est.)
row 2 with its halo                      about 196
vector band, macro row at the port edge  about 438 (est.)
partition                                1,100 (est.)
=======================================  ================

The split between the bands assumes that the lane band holds about 45% of the cell area. The first synthesis gives the cell area of each unit, and the bands and the outline are set from it.

Die
---

The partitions sit 2 x 2 around a horizontal spine. The die width follows from two partition widths, the plain channel between them and a 20 um margin at each side, which carries the top's Metal5 supply spreading along the north and south edges and keeps the top's cells off the outline.

- width: 20 + 1,660 + 30 + 1,660 + 20 = 3,390 um
- height at 1.3:1: 3,390 / 1.3 = 2,608 um, rounded to 2,610 um
- spine: 2,610 - 2 x 20 - 2 x 1,100 = 370 um
- die area 8.85 mm2 (est.)

The die area is above the 7 mm2 estimate. The four partitions alone come to 7.3 mm2 at 63%, so no floorplan at this utilization reaches 7 mm2.

The 160 um square at the north-east corner belongs to the chip's process and temperature monitor and holds no cells, macros or signal wires of ours. We keep the top's grid out of it as well. A north-east partition at the usual place would overlap it, and the row cannot move west because the channel between partitions is already at its limit. ``u_part3`` therefore moves 160 um south, which leaves it 20 um below the keep-out and narrows the spine beside it to 210 um.

===========  ==========  =====  ===========  ==============  ==============
instance     pixel rows  place  orientation  x, um (est.)    y, um (est.)
===========  ==========  =====  ===========  ==============  ==============
``u_part0``  0 to 7      NW     R0           20 to 1,680     1,490 to 2,590
``u_part3``  24 to 31    NE     MY           1,710 to 3,370  1,330 to 2,430
``u_part1``  8 to 15     SW     MX           20 to 1,680     20 to 1,120
``u_part2``  16 to 23    SE     R180         1,710 to 3,370  20 to 1,120
===========  ==========  =====  ===========  ==============  ==============

Every partition has its port edge toward the spine. The orientations also map the partition's east end, which we call its inner end, onto the end nearest the die centre in all four places (MY and R180 flip x for the east column). Pins placed at the inner end are therefore close to the centre of the spine in every instance.

Spine
~~~~~

The spine holds the top logic and the two 64x64 macros (784.48 x 64.36 um). The interfaces, ``clk``, ``acq_clk`` and their resets enter at the west end. ``reduce4``, ``step_div``, ``frame_seq`` and the broadcast registers sit at the centre, next to the partitions' inner ends. The two 64x64 macros lie in the west half, where the spine is 370 um tall, one along each side with their pins facing the logic between them (the north one in R0, the south one in MX). They stay clear of the partitions' pin zones at the inner ends.

The spine offers about 971,500 um2 (1,675 um at 370 um and 1,675 um at 210 um), or about 853,300 um2 without the 64x64 macros and their halos. At the partition's mean of about 25 um2 a cell, the top's 17,000 cells take about 429,000 um2, about 50% of the spine (est.). The channel between the south partitions and the margins add room.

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

All 482 partition pins sit on the port edge, in the free 370 um at the inner end, on Metal2 and Metal4. At one pin every two tracks on two layers they need about 231 um (est.). The groups are ordered from the inner end by where their partner sits in the spine.

=====================================================  ====  ================================================
group                                                  pins  partner
=====================================================  ====  ================================================
``clk``, ``rst_n``, ``seq_clk_en``                     3     clock root and ``frame_seq`` at the spine centre
``seq_``                                               98    ``frame_seq``
``bc_``                                                41    broadcast registers
``red_``                                               48    ``reduce4``
``edge_n_``, ``edge_s_``                               132   the neighbor partitions, through the top
``host_``                                              80    ``ahb_slave``, through spine pipeline registers
``bist_``                                              70    ``mbist_ctrl``
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  10    scan pins on the south edge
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

TopMetal2 belongs to the chip. Each rail enters at six taps, three on the north edge and three on the south, placed at about 565, 1,695 and 2,825 um from the west edge (est.) with VDD and VSS side by side. The north-east taps stay west of the keep-out, which starts at 3,230 um. Current that passes through a partition on its way to the spine flows in the top's own TopMetal1 wires, so the top's IR analysis, fed at the six taps, sees it.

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

Each partition's clock tree starts at a root ``clock_gate`` placed at its ``clk`` pin. Its enable ``seq_clk_en`` comes straight from a top flop, because a registered enable inside the partition would sit behind the closed gate. We build the tree with a fanout of 8. About 6,000 flops, the bank clock gates and the SRAM wrappers' gates are more than 8^4 = 4,096 sinks and fewer than 8^5, so the tree is five levels deep below the root gate, with the bank gates as one of the levels (est.). The partition's insertion delay is part of its timing view, and the top tree, which runs from the west end along the spine to the centre, balances the four partition pins against the top's own flops.

Paths across the hierarchy
--------------------------

Reduction
~~~~~~~~~

``reduce4`` adds the four partials one cycle after the partition output registers, so this is the one path whose partition part and top part share a single cycle. The partials are formed across the whole width of a partition (the lanes accumulate forward partials along the lane band, and the dot products close in the vector unit). An output register placed near its fanin can therefore sit about 1.3 mm from the ``red_`` pins, and the run continues about 0.3 mm through the spine, about 1.6 mm in all for the farthest partition (est.). The partition's constraints alone cannot see the top's share, so we time this path flat across the hierarchy and set the partition's output budget for ``red_`` from the flat result.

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
