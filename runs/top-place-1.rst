Top placement, first floorplan
==============================

RTL of commit be89885 with the placed partition's abstract of part-place-1, flow of commit df6cc4c, slow corner with scan flops, clock gates, 5% OCV and 0.25 ns uncertainty, ideal clocks.

The die width is two partition widths, the 29.76 um plain channel and two 20.16 um margins (3,390.72 um). At 1.3:1 the height would be 2,608.2 um, which holds two planned 1,100 um partitions and a 370 um spine. The partition abstract is 1,546.02 um tall, so two partitions and the spine need 3,500.28 um, and the die is 3,390.72 x 3,500.28 um (0.97:1, 11.9 mm2). The floorplan check fails on the aspect ratio, which stays a listed miss until the partition shrinks.

======================================  ==========
path                                     slack (ns)
======================================  ==========
ahb_haddr[7] to u_ahb.state[0]           +0.473
u_step_div.first_step to remainder[10]   +0.725
red_data of u_part0 to u_reduce4         +5.33
u_part0 to scan_out[2]                   +1.10
======================================  ==========

TNS was 0. Hold was not repaired at this stage (-0.512 ns into u_chord_mem's inputs, the SRAM input hold). 15,077 top cells were placed, 2,848 of them scan flops and 42 clock gates, and the spine rows were 55% full.
