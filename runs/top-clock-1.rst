top-clock-1: the top's clk insertion, traced to the trunk
==========================================================

In release 1.1 the mean arrival of ``clk`` at the top's port registers rose from 3.65 ns (release 1.0) to 4.73 ns at the slow corner in sign-off's clocks check. We traced it through the top flow's clock tree stage (``8_cts``, placement parasitics) and the routed layout (``11_finish`` with the flow's slow extraction), at the slow corner, from the ``clk`` port through the spine to the partitions' ``clk`` pins and on into the partitions' own trees.

The path to the partitions
--------------------------

On the release 1.1 layout the port reached ``u_part1/clk`` through 15 cells in 2.72 ns:

====================================  ==============================  ================  ==========
stage                                 cells                           placed at x (um)  delay (ns)
====================================  ==============================  ================  ==========
root at the west port                 buf_8                           161               0.23
trunk along the spine                 8 x buf_2                       354 to 1,663      1.58
branch to the partitions' pin fields  buf_4, buf_2, 2 x buf_8, buf_4  1,822 to 2,011    0.77
leaf at the pins                      buf_8                           2,004             0.14
====================================  ==============================  ================  ==========

Behind the pin the partition's own tree adds 1.73 to 1.95 ns at the slow corner (the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its slow timing view at 0.1 ns input transition), against 1.58 to 1.82 ns in release 1.0's view. This release did not trace that growth inside the partition.

Which sinks set the depth
-------------------------

The tree builder takes each partition's ``clk`` pin as a sink with the insertion delay of its view, and balances every top register against the partitions' registers behind those pins, because the reduction, broadcast and edge-row paths run between them. The partition pins are therefore the shallowest sinks (15 levels) and the top's registers the deepest (up to 29 levels), and every top register, the port registers at the west end included, arrives near the pin arrival plus the partition's tree. The top registers' arrival is thus set by the trunk from the west port to the spine's centre, 2 mm long, and by the partition's tree. The table gives the mean arrival at the slow corner from the clock tree stage, for the release 1.1 layout and for trial placements of this release's flow:

=================================================  =======================  ==============  =============  ===============
tree                                               trunk cells              partition pins  top registers  spare flops, x
=================================================  =======================  ==============  =============  ===============
release 1.1                                        8 x buf_2, 180 um        2.68 ns         4.71 ns        103 to 3,879 um
no spare banks at the top (trial)                  8 x buf_2, 180 um        2.38 ns         4.39 ns        none
banks only near logic, the builder's own cells     8 x buf_8, 200 um        1.93 ns         3.92 ns        99 to 2,718 um
banks near logic, 400 um, the builder's own cells  buf_2 and buf_4, 370 um  1.73 ns         3.74 ns        99 to 2,716 um
banks near logic, tree cells buf_8, 400 um (kept)  5 x buf_8, 340 um        1.27 ns         3.26 ns        99 to 2,716 um
banks near logic, tree cells buf_16, 500 um        buf_16, about 500 um     1.07 ns         3.04 ns        99 to 2,716 um
=================================================  =======================  ==============  =============  ===============

Three causes add up. The first and largest is the cell that the tree builder picks for the trunk. Left to choose, it strung the trunk from ``buf_2`` cells at 180 um (0.2 ns a stage) in release 1.1, and it did the same for the same netlist placed without any spare banks, while release 1.0 had ``buf_8`` at 200 um (0.13 ns a stage). The choice flips with the placement, so it is fixed now: with the banks near logic the builder happened to pick ``buf_8`` at 200 um, and the top registers came at 3.92 ns. The second is the spine's empty east part. Banks there (x above 2,700 um, where the top has no logic) made the tree span 3.9 mm instead of 2.7 mm. The trial without banks, whose trunk was also ``buf_2``, came 0.32 ns earlier than release 1.1 (4.39 against 4.71 ns), which bounds what the east banks cost. The third is the partition's deeper tree (0.13 to 0.15 ns), which this release leaves as it is.

Fix
---

- The tree's inner cells are ``sg13g2_buf_8`` (``-tree_buf``), one every 400 um at most, so the trunk is five stages of 0.15 to 0.17 ns behind the root. The leaves still pick from ``buf_8``, ``buf_4`` and ``buf_2``.
- The top's spare banks go only into squares of 100 um that hold at least 20 cells with a signal pin at global placement (``spare_logic_reach`` and ``spare_logic_cells`` in the top's settings). The 29 banks now lie between x 99 and 2,716 um, on a grid of 162 um. The partition sets neither, and its spare banks and layout are unchanged (its final DEF is byte for byte that of release 1.1).
- The spare flops stay balanced sinks of ``clk``. A register built from one later is clocked like its neighbours with no change to the tree, and it stays on its scan chain.

On the routed layout the port now reaches ``u_part1/clk`` in 1.38 ns through eight ``buf_8`` cells, against 2.72 ns in release 1.1 and 1.90 ns in release 1.0.

Result
------

==========================================  ===============  ===========  ===============
figure                                      release 1.0      release 1.1  this layout
==========================================  ===============  ===========  ===============
mean at the port registers, sign-off, slow  3.65 ns          4.73 ns      3.30 ns
timing view range, ``clk``, slow            3.24 to 3.58 ns  not read     3.00 to 3.42 ns
port to ``u_part1/clk``, routed, slow       1.90 ns          2.72 ns      1.38 ns
clock buffers of ``clk`` (tree stage)       642              682          581
==========================================  ===============  ===========  ===============

What would lower it further, and its cost:

- ``buf_16`` for the tree's inner cells at 500 um took the trial to 3.04 ns (0.22 ns less), at about twice the input capacitance and area per inner cell.
- The partition's own tree is now the larger part (1.73 to 1.95 ns). The same inner-cell choice in the partition would shorten it, but it changes the partition's layout and needs its own sign-off run.
- A clock port at the spine's centre would save most of the 1.4 ns trunk, but the specification puts every interface on the west edge.
