Partition placement, first floorplan
====================================

RTL of commit 9397941, flow of commit 53585f6, slow corner with scan flops, 5% OCV and 0.25 ns setup uncertainty, ideal clocks at placement.

The outline follows from 63% utilization as doc/floorplan.rst defines it. The width is two 784.48 um geometry macros, the 70.24 um crossing channel and two 10.56 um margins (1,660.32 um). The height follows from the standard-cell area: 873,296 um2 synthesized, about 14.5 um2 more a flop for the scan swap, and 24% more from placement repair and port buffers (1,084,131 um2 placed). Over the core less macros and 5 um halos (1,700,505 um2) that is 63.8% placed. The core is 403 rows, so the die is 1,660.32 x 1,546.02 um.

============  ========  ======  ========  ===========
stage         WNS (ns)  TNS     hold (ns)  utilization
============  ========  ======  ========  ===========
placement     +0.26     0       not run   63.8%
clock tree    +0.35     0       +0.10     65.2%
============  ========  ======  ========  ===========

The worst placed paths were the red_data output register to its port (+0.26 ns, against the 75% red_ budget), a lane accumulator's 40-bit add (+0.30 ns), the reciprocal divider (+0.33 ns) and the scan_en buffer tree (+0.33 ns). No RTL change was needed for timing. The clock tree added 1,386 buffers and hold repair 403 cells.

Open: utilization after the clock tree is 65.2%, outside 63% +/- 2; global routing overflows (part-groute-1).
