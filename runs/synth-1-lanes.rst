First synthesis and the choice of LANES
=======================================

We synthesized the partition at LANES = 8, 4 and 2 on the RTL of commit aecd488, slow corner, with registers kept by name and clock-gate inference off, to count cells before the outline is fixed. The counts include buffers, inverters and the seven SRAM wrappers.

=====  ======  =========  ======================================
LANES  cells   registers  one projection (cycles, simulated)
=====  ======  =========  ======================================
8      58,183  8,093      1,053 (FWD_X), 1,039 (BACK_R)
4      50,336  7,527      2,073, 2,063
2      46,479  7,249      4,119, 4,111
=====  ======  =========  ======================================

The plan sets LANES to whichever value comes nearest 25,000 cells a partition, which would be 2. At 2 lanes an iteration takes about 8,800 cycles, so 18 iterations need about 160,000 cycles against the 62,500-cycle frame, and the specification's goals (18 iterations within one frame) fail. We keep LANES = 8, the only value that meets the frame goals.

Every value misses the 25,000-cell estimate by about a factor of two. The vector unit alone is about 30,000 cells (4,040 flops: stencil line and edge buffers, two step-scaling units, the dot products), so fewer lanes cannot close the gap. The locked size limit (50,000 planned cells, at most 1.5 times that synthesized) holds.

The flow's own synthesis of commit 9397941 (tools/synth.tcl, units kept as hierarchy) gave 59,596 cells: 38,185 logic cells, 13,252 buffers and inverters, 8,142 flops, 8 clock gates and the 7 macros, or 873,296 um2 of standard cells.

Open: the cell count sets a partition of 1,660 x 1,546 um at 63% utilization instead of the planned 1,100 um height, and the die grows with it (see top-place-1).
