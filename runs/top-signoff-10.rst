top-signoff-10: the top with the new resets
===========================================

The top was laid out again from release 1.4's RTL (runs/reset-1.rst) with release 1.3's scripts and settings, on the unchanged partition views of part-signoff-8. Synthesis gave 11,954 cells (11,983 before). The global route ends 4 tracks over after repair (2 before), one track on each of four edges at the spine's centre, and detailed routing leaves 0 markers, 0 antenna faults and 0 unrouted nets, also after the ECO stage (signoff/pending, runs/titanite_bti_congestion.png).

The first whole run, top-signoff-9 at commit e56e90e (``signoff run signoff/titanite_bti.toml -j 8 --record``), failed one slack item and was stopped during its mutants check, so it recorded nothing:

.. code-block:: text

    FAIL  slack        71 of 72 items passed, 351 s
            fail recovery/shift/slow_1p08V_125C: -0.27977 ns (at least 0), rst_n to
            u_chord_fifo.g_rd_gray[0].u_sync.stage2$_DFF_PN0_/RESET_B; 24 of 1202 endpoints miss

In shift mode ``test_mode`` passes the acq_clk domain's reset straight from its ports, and ``rst_n`` now drives it. ``rst_n`` arrives with its 3.6 ns bus budget after the clk reference, and the crossing bound from clk to acq_clk was a fixed 8 ns, one clk period of func mode. The bound now takes the mode's clk period, as its comment says (40 ns in shift, 8 ns in func and bist), in commit 7b99dee. The layout rebuilt byte for byte the same, and the second run, top-signoff-10, gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record not applicable (record wrote its figures to runs/signoff.csv). It took 25 minutes beside the kit's extra DRC rules and the partition's power runs.

===================================  ==========================  ==========================
figure                               top-signoff-8               top-signoff-10
===================================  ==========================  ==========================
global-route overflow after repair   2 tracks                    4 tracks
setup, worst mode and corner         +0.591 ns                   +0.372 ns
hold, worst mode and corner          +0.096 ns                   +0.083 ns
clk at the port regs, slow/typ/fast  3.19 / 2.06 / 1.44 ns       3.22 / 2.08 / 1.45 ns
acq_clk and jtag_tck, slow           0.89 and 1.22 ns            0.91 and 1.10 ns
block power at full load (typical)   129.1 mW                    129.0 mW
static IR drop at full load, VDD     0.261%                      0.263%
placed cells                         18,239                      18,258
mutants, all / control               27/30, 19/20                27/30, 19/20
coverage, lines / branches           99.52 / 98.71%              99.52 / 98.71%
===================================  ==========================  ==========================

The worst setup path is now the recovery of ``rst_n`` into the core's reset synchronizer (func and bist, slow corner, +0.372 ns at the port's 3.6 ns budget), through a chain of about 25 repair buffers from the west edge. The worst hold path is ``chord_data[1]`` into the chord FIFO (+0.083 ns, fast corner), an input with the constraints' minimum delay of 0 ns, as in top-signoff-8. The flow's finish put setup at +0.377 ns and hold at +0.087 ns.
