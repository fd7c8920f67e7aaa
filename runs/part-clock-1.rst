part-clock-1: the partition's clock insertion with bank gates
=============================================================

The partition's timing views of the release 1.3 layout (commit 52cd8d2, hand-off of that commit) give a slow-corner clock insertion of 2.52 to 2.85 ns at the registers (rising ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs at 0.1 ns input transition), against 1.73 to 1.95 ns in release 1.2's views. The top balances its registers against the partition's registers behind the ``clk`` pins, so the top's own insertion rises by the same amount.

Two things changed in the partition's tree: 142 bank gates now sit between the root gate and 7,700 of the 8,097 flops, and the tree was built with ``sg13g2_buf_8`` as its fixed inner cell at most 400 um apart, as the top's trunk is. We rebuilt the clock tree stage alone on the placed database of the same commit with each setting, and read the mean, least and greatest arrival at the 8,274 register clock pins (flops and macros) with placement parasitics in the stage's own session (scratch scripts, not committed). The last row is release 1.2's placed database with its own tree, read the same way.

==============================================  =========  ==========  ==========
inner cells of the tree                         mean (ns)  least (ns)  most (ns)
==============================================  =========  ==========  ==========
buf_8, at most 400 um apart (the flow)          2.895      2.763       2.968
the builder's own choice                        2.364      2.282       2.465
buf_8, the builder's own spacing                2.337      2.245       2.392
buf_16, at most 400 um apart                    2.665      2.563       2.711
buf_4, at most 400 um apart                     4.077      4.002       4.122
buf_2, at most 400 um apart                     5.072      4.950       5.153
release 1.2 (no bank gates, builder's choice)   1.948      1.907       2.016
==============================================  =========  ==========  ==========

The buffer spacing of 400 um, which serves the top's 2 mm trunk, forces extra stages into the partition's shorter branches and costs 0.56 ns. buf_8 at the builder's own spacing is the best of the settings tried. The bank gates themselves add about 0.4 ns: a gate with the subtree that it drives sits where a flop sat before.

The signed-off layout of this release still carries the 400 um spacing, because the finding came after its sign-off run had started. The top's mean ``clk`` arrival at its port registers therefore rises above release 1.2's 3.30 ns (top-signoff-5), and the target of at most 3.30 ns is listed as missed in signoff/pending. Building the partition's tree at the builder's own spacing saves about 0.56 ns, which leaves about 0.4 ns of the gates' own delay; the top's trunk would have to win that back (a buf_16 trunk took 0.26 ns off in release 1.2's trial, runs/top-clock-1.rst).
