overflow-1: global-route overflow at release 1.3's outline
==========================================================

The flow's own gate asks for a global route without overflow before detailed routing. On the first signed-off layouts of release 1.3 (commit b083952) the partition ended 5 tracks over and the top 3, and detailed routing was clean at both. We read both congestion reports, tried the changes below on the same outline, and kept the one that closed the partition. Every figure here is the flow's own, from ``make`` at ``THREADS=8`` (the router's result follows its thread count), unless a row says otherwise.

Partition
---------

All four overflowing edges were upright edges beside the vector row's east corner (x 1,267 to 1,289 um, y 115 to 130 um in R0), 1 to 2 tracks over a capacity of 8 to 18:

.. code-block:: text

   Vertical congestion  capacity:12 usage:14  (1281.6, 115.2) - (1288.8, 122.4)
   Vertical congestion  capacity:8  usage:9   (1267.2, 122.4) - (1274.4, 129.6)
   srcs: clknet_leaf_38__1038_ u_ctrl._0278_ u_ctrl.delayed[3][8] u_mbist._0932_ ...

``u_vec0``'s macro ends at x 1,270.48 um and its top at y 130.12 um, and the pin zone starts at x 1,276 um. The part control's, the vector unit's and the vector BIST's nets between the pins and the vector band turn north past that corner, and after the clock tree 37 cells covered 39% of the 50 x 40 um beside it, whose own wires and Metal2 pin access took the rest of the tracks. The corner is now treated like the channel mouths: a soft blockage 40 um wide from the core's south edge to 40 um above the row's halo (``vector_corner_depth``), which global placement leaves free and which keeps Metal2's full capacity (commit 2922582). After the clock tree 13 cells (8% of that square) are left there, buffers and hold cells that legalization put beside their loads.

=================================  ==================  ==================
figure (flow)                      b083952             2922582
=================================  ==================  ==================
overflow, first global route       5 tracks, 4 edges   0
overflow after repair              5 tracks, 4 edges   0
detailed route violations          0                   0
setup / hold after the ECO stage   +0.24 / +0.13 ns    +0.15 / +0.13 ns
routed cells, floorplan check      980,153 um2         978,820 um2
utilization (ours / rows)          63.4% / 65.6%       63.3% / 65.5%
=================================  ==================  ==================

The global-route stage kept the report of an earlier run when a route had no overflow, since the router then writes none. It now deletes the old report first and leaves an empty one, as the top's route stage already did.

Top
---

The top was then laid out again on the new partition views with its own flow unchanged (commit 2922582). Its route ends 4 tracks over before repair and 2 after it, both on upright edges in the empty halo between ``u_part1``'s port edge (y 1,277.64 um) and the spine's first row (y 1,288.98 um), at x 1,800 to 1,814 um. The earlier layouts of this outline ended 3 after repair, at the step under ``u_part3``'s south-west corner and above ``u_part2``'s first pins. Each spot is one track over, and it moves with every change to the placement: the wires from the frame sequencer and the broadcast registers to the partitions' first pins (``clk``, ``seq_``, ``bc_``), which all lie at the spine's centre, fill those edges, and hold repair's 373 buffers beside the pins add the last track.

We tried these changes, each for a reason read from the report, on the new partition views:

======================================================================  ============  ============  =====================
change                                                                  before        after repair  slow setup (flow)
======================================================================  ============  ============  =====================
none (landed)                                                           4             2             +0.522 ns at finish
Metal2's pin-access cut over the cell rows only, as in the partition    1             4             not run to finish
the above and routability-driven global placement                       3             3             +0.061 ns at route
the above, with a soft blockage 40 um round u_part3's south-west        0             1             +0.160 ns at finish
corner (the step), in place of routability
the same blockage, 30 um                                                3             1             +0.375 ns at route
the same blockage, 60 um                                                3             2             +0.526 ns at route
the 40 um blockage without the Metal2 change                            4             3             +0.108 ns at route
a blockage across the channel under the step, with Metal2 change        2             1             +0.475 ns at route
the same and a 40 um blockage at the south channel's mouth              4             2             +0.653 ns at route
200 rounds of congestion repair (release 1.3 layout, 4 threads)         3             3             not run
======================================================================  ============  ============  =====================

Every row routed in detail with 0 violations. The best figure, 1 track, came with the top's worst setup path (``ahb_haddr`` into ``u_ahb``'s ``ahb_hreadyout`` register) 0.36 ns shorter of slack at the finish, so it was not landed. The top stays listed in signoff/pending at 2 tracks. What would remove the last track is demand, not capacity: fewer wires to the first pins at the centre, such as one register of the sequencer's settings in each half of the spine, which is an RTL change of the top that this release did not make.

Not checked: whether the 0.36 ns is caused by the blockage or by the new placement as a whole.
