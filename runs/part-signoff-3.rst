part-signoff-3: the partition with spare cells and the kit's extraction
=======================================================================

The first whole ``signoff run signoff/bti_partition.toml --record -j 8`` on the layout with spare cells (flow of commit 0fbdaa2) failed one check, electrical, on a single pin: ``u_vec0.u_macro/A_BIST_ADDR[4]`` at 0.679 ns of slew against 0.595 ns at the slow corner, in every mode. It was stopped after rtl had passed, and the fix is in runs/layout-3.rst (slew and load repaired again after hold repair). The run on the fixed layout (commit b69bb9a records it, flow of 8a3cfca) gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable (record wrote its 16 figures to runs/signoff.csv). It took 62 minutes with 10 jobs on a machine shared with other runs.

::

  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        3 of 3 items passed
  SIGNOFF PASS bti_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===================  =====================
figure                             part-signoff-2       part-signoff-3
=================================  ===================  =====================
outline                            1,993.92 x 1,323.00  1,993.92 x 1,323.00
placed cells                       73,872               76,088 (1,416 spare cells and ties)
utilization, our definition        61.8% (63.7% rows)   63.9% (65.9% rows)
setup, worst mode and corner       +0.132 ns            +0.543 ns
hold, worst mode and corner        +0.102 ns            +0.114 ns
static IR drop, VDD / VSS          0.082%               0.083% / 0.106% (1.27 mV)
power over full-load frames        65.69 mW             67.40 mW (clock 14.81 mW)
global-route overflow              9 tracks (pending)   8 tracks (pending)
router violations, DRC, LVS        0, clean, clean      0, clean, clean
mutants, all / control             26/30, 18/20         26/30, 18/20
coverage, lines / branches         99.55 / 99.05%       99.55 / 99.05%
=================================  ===================  =====================

Setup gained 0.41 ns. The worst path of part-signoff-2, from ``bist_sig_sel`` into the BIST signature select, now has +0.573 ns. The spare flops add 236 clock pins below the root gate, which shows in the clock power (14.40 to 14.81 mW).

Worst paths, func mode (bist is the same, shift has at least 8.6 ns of setup):

- setup, slow corner: ``u_lanes.g_lane[3].u_mac.operand[11]`` to ``u_lanes.g_lane[3].u_mac.product[31]``, +0.543 ns, and the same operand to ``product[30]``, +0.571 ns. The 16 x 16 multiply, 36 cells deep, behind a 0.60 ns clock-to-output of the scan flop and a slew buffer that drives 165 fF over 553 um to six partial-product gates.
- setup, slow corner: ``bist_sig_sel[2]`` to ``u_mbist.bist_sig[7]``, +0.573 ns. The input's 4.0 ns budget and the select's spread across the lane band.
- hold, fast corner: ``u_geo_stream.sram_men[3]`` to ``u_geo3.u_macro/A_MEN``, +0.114 ns; ``u_mbist.u_vec_march.addr[3]`` to ``u_wgt.u_macro``, +0.127 ns, and to ``u_vec0.u_macro``, +0.128 ns. The SRAM input hold that delay cells meet, as planned.

The kit's extra DRC rules were left out here as in every main run (signoff/decks-main.toml); they ran once on this GDS in their own run (runs/drc-full-1.rst).
