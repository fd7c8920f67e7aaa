top-signoff-8: the top on the partition with its corner cleared
===============================================================

The top was laid out again (commit 2922582) on the partition views of part-signoff-7. Its own flow is unchanged from top-signoff-7; the changes that were tried on its global route are in runs/overflow-1.rst and were not kept. The whole run (``signoff run signoff/titanite_bti.toml -j 8 --record``, 60 minutes beside the power runs, the ECO stage's sign-off, the kit's extra DRC rules and CI's command on a clean clone) gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record were not applicable (record wrote its figures to runs/signoff.csv).

===================================  ==========================  ==========================
figure                               top-signoff-7               top-signoff-8
===================================  ==========================  ==========================
global-route overflow after repair   3 tracks                    2 tracks
setup, worst mode and corner         +0.884 ns                   +0.591 ns
hold, worst mode and corner          +0.094 ns                   +0.096 ns
clk at the port regs, slow/typ/fast  3.06 / 1.97 / 1.37 ns       3.19 / 2.06 / 1.44 ns
acq_clk and jtag_tck, slow           0.91 and 1.18 ns            0.89 and 1.22 ns
block power at full load (typical)   129.8 mW                    129.1 mW
static IR drop at full load, VDD     0.269%                      0.261%
placed cells                         18,148                      18,239
mutants, all / control               27/30, 19/20                27/30, 19/20
coverage, lines / branches           99.52 / 98.71%              99.52 / 98.71%
===================================  ==========================  ==========================

The mean clk arrival at the port registers rose by 0.13 ns at the slow corner and stays within release 1.3's bound of at most 3.30 ns. The partition's tree gives it: its timing views now put the registers 1.90 to 2.15 ns behind the ``clk`` pin (slow), against 1.79 to 2.02 ns. The worst setup path is now in the step-size divider, ``u_step_div.first_step`` to ``u_step_div.remainder[17]``, and the AHB port path that led in top-signoff-7 is no longer the worst. The worst hold path is still ``chord_data[8]`` into the chord FIFO.

Flat timing on this run's parasitics and part-signoff-7's (``make titanite_bti-flat``) passes in every mode at both corners:

=================================  ===========  ==========  =================================================================
check                              slow setup   fast hold   worst path
=================================  ===========  ==========  =================================================================
func and bist, all paths           +0.385 ns    +0.045 ns   setup: the stencil's ``east_diff[1]`` to ``east_term[32]`` in ``u_part0``, ``u_part1`` and ``u_part3``; hold: ``em_ready`` to ``u_em_out.em_last``
shift, all paths                   +4.639 ns    +0.045 ns   setup: ``jtag_trst_n`` to ``u_tap.idcode_shift[25]``
reduce4 partials                   +5.086 ns    +0.387 ns
broadcasts to the partitions       +4.296 ns    +0.341 ns
step-size divider                  +0.590 ns    +0.130 ns
=================================  ===========  ==========  =================================================================

The BIST signature select's input paths, the partition's worst at its own port budget (+0.128 ns, part-signoff-7), are not among the worst three in flat timing, where they start at the top's register. The fast hold figure is 13 ps below top-signoff-7's (+0.058 ns), on an input of the emissivity stream with the constraints' minimum delay of 0 ns.
