part-clock-1: the partition's clock insertion with bank gates
=============================================================

The partition's timing views of the release 1.3 layout (commit 52cd8d2, hand-off of that commit) give a slow-corner clock insertion of 2.52 to 2.85 ns at the registers (rising ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs at 0.1 ns input transition), against 1.73 to 1.95 ns in release 1.2's views. The top balances its registers against the partition's registers behind the ``clk`` pins, so the top's own insertion rises by the same amount.

Two things changed in the partition's tree: 142 bank gates now sit between the root gate and 7,700 of the 8,097 flops, and the tree was built with ``sg13g2_buf_8`` as its fixed inner cell at most 400 um apart, as the top's trunk is. We rebuilt the clock tree stage alone on the placed database of the same commit with each setting, and read the mean, least and greatest arrival at the 8,274 register clock pins (flops and macros) with placement parasitics in the stage's own session (scratch scripts, not committed). The last row is release 1.2's placed database with its own tree, read the same way.

========================================================  =========  ==========  =========
inner cells of the tree                                   mean (ns)  least (ns)  most (ns)
========================================================  =========  ==========  =========
buf_8, at most 400 um apart (release 1.3's first layout)  2.895      2.763       2.968
the builder's own choice                                  2.364      2.282       2.465
buf_8, the builder's own spacing                          2.337      2.245       2.392
buf_16 root, buf_8 inner, the builder's own spacing       2.254      2.158       2.324
buf_16 root and inner, the builder's own spacing (kept)   2.194      2.106       2.241
buf_16, at most 400 um apart                              2.665      2.563       2.711
buf_4, at most 400 um apart                               4.077      4.002       4.122
buf_2, at most 400 um apart                               5.072      4.950       5.153
release 1.2 (no bank gates, builder's choice)             1.948      1.907       2.016
========================================================  =========  ==========  =========

The buffer spacing of 400 um, which serves the top's 2 mm trunk, forces extra stages into the partition's shorter branches and costs 0.56 ns. buf_8 at the builder's own spacing is the best of the settings tried. The bank gates themselves add about 0.4 ns: a gate with the subtree that it drives sits where a flop sat before.

The first signed-off layout of this release (part-signoff-5, top-signoff-6) carried the 400 um spacing, because the finding came after its sign-off run had started, and the top's mean ``clk`` arrival at its port registers rose to 4.00 ns against release 1.2's 3.30 ns.

Two more settings were then tried on the same placed database: a ``buf_16`` root alone, and ``buf_16`` for the root and the inner cells, both at the builder's own spacing. The second is the best of all the settings, 0.70 ns below the first layout's tree, and it is now the flow's (commit b083952). The top's tree took ``buf_16`` inner cells one every 500 um in the same commit, the setting that release 1.2's trial had measured at 0.22 ns less (runs/top-clock-1.rst).

On the rebuilt layouts the partition's slow timing view gives 1.79 to 2.02 ns from the ``clk`` pin to its registers, against 2.52 to 2.85 ns before, and the tree holds 408 ``buf_16`` cells. The routed standard-cell area rose by 6,238 um2 to 980,153 um2 (floorplan check). Sign-off's clocks check on the rebuilt top gives a mean ``clk`` arrival at the port registers of 3.06 ns (slow), 1.97 ns (typical) and 1.37 ns (fast), against 4.00, 2.49 and 1.66 ns in top-signoff-6, so the bound of at most 3.30 ns is met again. The figures of the whole sign-off runs are in runs/signoff.csv.
