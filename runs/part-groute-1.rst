Partition global route, first floorplan
=======================================

Global route of the placed partition of part-place-1, as a diagnostic (no database kept).

With the routing adjustments of the IHP notes the router reported about 9,400 tracks of overflow on about 6,100 gcell edges, and still about 6,100 with low adjustments (0.2 on Metal2 and Metal3, 0.1 above). The hot spots lie at the mouths of the lower geometry row's crossing channel (x near 850 to 910 um, y near 750 and 950 um).

The router counted 519 nets crossing the lower row (u_geo2 and u_geo3, between the lane band and the vector band) against 217 vertical tracks left in the 70 um channel. Only Metal2 and Metal4 run vertically there, and the macros block Metal1 to Metal4. The design review (R1) had estimated about 190 crossings on about 330 tracks. The crossings are the partition ports that feed lane-side units (bc_, host_, red_, bist_), glue cells of the partition top, the geometry addresses from part_ctrl to geo_stream (86 nets) and part of the memory BIST.

Holding the units to their bands in global placement and stitching scan band by band (commit 53585f6) cut the crossings to 402, and scan's share from 127 to 11. That is still nearly twice the channel.

Fix in progress: a crossing channel sized from the counted crossings, with the partition widened to match, and placement blockages that keep the channel clear.
