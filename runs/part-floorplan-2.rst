part-floorplan-2: partition outline from the die, and its global route
======================================================================

The first signed-off partition (part-signoff-1) was 1,716.00 x 1,538.46 um, its width taken from the two geometry macros and the channel, so the die came to 1.005:1. The floorplan script now computes the core from both bands' routed cell area at 63% (1,108,000 um2) plus the macros and halos, and its shape from the die at 1.3:1 with a 296 um spine beside ``u_part3`` and the 143.64 um displacement. That gives 1,993.92 x 1,323.00 um and a die of 4,057.92 x 3,126.06 um (1.298:1). The channels stay at their measured width (125.60 um) and the 273.30 um left at the inner end becomes cell rows beside both geometry rows, which the bands' placement regions take in.

Runs on commit 9cbe034's flow, the settings varied as the table says, each through global route with repair (8 threads):

=========================================  =====================  ============================================
layout                                     overflow after repair  where
=========================================  =====================  ============================================
geometry BIST padded 2 sites (as before)   44 tracks, 44 edges    east flank of the lower channel's upper mouth
padded 4 sites (kept)                      5 tracks, 5 edges      3 at the channel's north-east corner, 1 east
                                                                  of it, 1 beside the vector row's east end
padded 6 sites                             60 tracks              same flank, wider
padded 4, no rows in the mouths            8 tracks               moved to the mouth's east edge (x = 972 um)
padded 4, placement density 0.66           13 tracks              same flank
=========================================  =====================  ============================================

The congestion report names the geometry BIST's signature and compare nets and the slew buffers of the geometry macros' shared input nets. In the padding-2 layout the cells at the flank (x 929 to 1,100 um, y 850 to 950 um) were 0.70 dense, mostly ``u_mbist`` cells, against 0.55 on the west flank. The strip works as the second way down: 488 nets cross beside row 2 in the strip and 216 in the channel. What is left is horizontal demand along the top of ``u_geo3`` into the channel's mouth, about 24 tracks a gcell edge where 23 or 24 are left after the adjustments. Removing the mouths' rows (so that no rail or via stack takes tracks there) moved the hot spot to where the rows resume, and a lower placement density spread the band's other cells into the mouth's flanks.

The RTL change of 172ba6f (29 constant registers removed) moved the padding-4 layout from 5 to 33 tracks, in the same place, which shows how close to the adjusted capacity that mouth runs. The edges over capacity all sit on the columns of the TopMetal1 straps (x = 921.6, 950.4, 972.0, 1,000.8 and 1,051.2 um), where each cell rail's via stack to TopMetal1 takes horizontal tracks on Metal3 and Metal5. The partition's drop is far inside its share, so each rail now keeps its via stacks at every second strap, alternating from rail to rail (flow/partition/grid.tcl): 33 tracks fell to 9, 7 of them at the same mouth and 2 beside the vector row's east end.

=========================================  =====================
layout on the present RTL                  overflow after repair
=========================================  =====================
padded 4 sites                             33 tracks, 33 edges
padded 4 sites, half the rail via stacks   9 tracks, 9 edges (kept)
=========================================  =====================

The kept layout (padding 4, half the via stacks) routes with 0 detailed-router violations and 0 antenna faults. Its floorplan check figures are in part-signoff-2. The 9 tracks stay listed in signoff/pending as stage/bti_partition/overflow with this record.

Not tried: moving the geometry BIST's signature select into the strip, which would take its 256 signature wires off the mouth, and a different order of the macros' shared input nets. Both change where the data flow's logic sits more than a setting does.
