top-floorplan-2: spine, placement density and grid on the new outline
=====================================================================

The die is now 4,057.92 x 3,126.06 um (1.298:1): two partitions of 1,993.92 x 1,323.00 um and the 29.76 um channel across, two partitions, a 442.26 um spine in the west half and 18.90 um margins up. ``u_part3`` moves south by the keep-out less the die margin, 143.64 um (38 rows), instead of 162.54 um, so the spine beside it is 298.62 um. The floorplan check measures 1.298:1 against the accepted 1.25 to 1.35.

Spine height
------------

scripts/spine_demand.tcl counts, for each gcell column of the spine, the nets whose global-route guides cross it on the horizontal signal layers (Metal3 and Metal5). On a first layout of this outline with partition views from the placed partition, the worst column took 830 tracks in the west half and 771 beside ``u_part3``. On the kept layout it is 752 (x = 1,865 um) and 725 (x = 2,052 um). Metal3 and Metal5 give 4.05 tracks per um after the 0.15 adjustment, so 296 um beside ``u_part3`` carries 725 tracks at 60% of the adjusted capacity. The first layout's 208 um there would have been at 86% before any turn into a pin field, which matches the 466 tracks it ended over.

=======================================  ===================  ==================  ===============
top layout (each on the same partition)  overflow, first GR   after repair        WNS at route
=======================================  ===================  ==================  ===============
placement density 0.60                   3 tracks             9 tracks            +0.189 ns
placement density 0.45                   3 tracks             1 track             +0.673 ns
density 0.45, longer taps and straps     2 tracks             0                   +0.602 ns
=======================================  ===================  ==================  ===============

With 0.60 the congestion map (build/titanite_bti/reports/9_congestion.png, make titanite_bti-picture) showed the west half's centre crowded next to the west partitions' pin fields and the east half nearly empty. The overflow sat at single gcell edges near the ``seq_`` and ``clk`` pins of ``u_part0`` and ``u_part1`` and where the TAP and scan wires come up the channel. A placement density of 0.45 spreads the spine's logic over more of its length. The last row's second route showed no overflow, but its report repeated the first route's markers, so the flow's summary counted 2. The route stage now clears the markers and the old report before the second route.

Grid
----

Sign-off's ir check takes each partition's power at one node of the partition, so the top's drop is set by the taps, the margins and the TopMetal1 straps up to the partitions. On this outline with 200 um taps and 6 um margin straps it read 0.901% (10.81 mV at 1.2 V, the worst node ``u_part3``). The VDD taps carried 27 mA (west), 36 mA (centre) and 28 and 69 mA (east, north and south): the east partitions draw over the margins from one tap each, and ``u_part2``'s and ``u_part3``'s nodes were 9.9 and 10.8 mV down against 5.0 and 5.2 mV for the west pair.

Taps of 400 um, placed at the same centres, and margin straps of 7 um bring the east partitions' straps within reach of the centre taps and cut the margins' resistance. Sign-off's ir check then read 0.518% (6.21 mV), VDD worst at ``u_part3`` (6.21 mV), VSS at 4.42 mV. The tap currents at full load are in doc/integration.rst.

Both ir figures are from ``signoff run --only ir`` on a copy of the top's configuration that gives the partition's 65.96 mW outright, since no partition run was on record then (runs in /var/cache, not kept). The whole sign-off run is in top-signoff-2.
