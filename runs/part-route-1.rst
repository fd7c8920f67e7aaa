Partition routing, widened crossing channel
===========================================

RTL of commit 3b49334's tree, flow of commit 60b2e2c. Slow and fast corners, scan flops, 5% OCV.

The first global route (part-groute-1) left about 9,400 tracks of overflow at the mouths of the lower geometry row's channel, because 402 nets crossed a 70 um channel with 217 upright tracks. After the clock tree 340 nets cross. Metal2 and Metal4 give 4.17 upright tracks per um, so 65% use needs 126 um, and the channel became 125.92 um in both rows. The partition grew from 1,660.32 to 1,716.00 um wide, and the bands were resized from their own routed cell areas to 1,538.46 um tall.

========================  ==============  =================
figure                    part-groute-1   this run
========================  ==============  =================
crossing channel          70.24 um        125.92 um
global-route overflow     about 9,400     36 tracks
router DRC markers        not routed      0
antenna faults            not routed      0
setup, sign-off groups    not routed      +0.216 ns
hold, sign-off groups     not routed      +0.098 ns
utilization (our figure)  63.8% placed    63.2% routed
========================  ==============  =================

The 36 tracks of overflow were on 36 gcell edges with free tracks left, and detailed routing closed without a marker, so the overflow was listed as a miss (stage/bti_partition/overflow) and the run went on to GDS and views.
