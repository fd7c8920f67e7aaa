top-signoff-7: the top with buf_16 clock trees at both levels
=============================================================

The top was laid out again (commit b083952) on the partition views of part-signoff-6, whose clock tree now has ``sg13g2_buf_16`` root and inner cells, and with ``sg13g2_buf_16`` inner cells one every 500 um along its own trunk in place of ``sg13g2_buf_8`` every 400 um. The outline, pins, grid and every other stage's settings are those of top-signoff-6. The whole run (``signoff run signoff/titanite_bti.toml -j 7 --record``, 61 minutes beside the partition's power runs, the ECO stage's sign-off and the kit's extra DRC rules) gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record were not applicable (record wrote its figures to runs/signoff.csv).

===================================  ==========================  ==========================
figure                               top-signoff-6               top-signoff-7
===================================  ==========================  ==========================
setup, worst mode and corner         +0.606 ns                   +0.884 ns
hold, worst mode and corner          +0.090 ns                   +0.094 ns
block power at full load (typical)   125.9 mW                    129.8 mW
static IR drop at full load          0.260%                      0.269%
clk at the port regs, slow/typ/fast  4.00 / 2.49 / 1.66 ns       3.06 / 1.97 / 1.37 ns
acq_clk and jtag_tck, slow           not recorded                0.91 and 1.18 ns
mutants, all / control               27/30, 19/20                27/30, 19/20
coverage, lines / branches           99.52 / 98.71%              99.52 / 98.71%
global-route overflow after repair   4 tracks                    3 tracks
===================================  ==========================  ==========================

The mean clk arrival at the port registers is 0.94 ns earlier at the slow corner and meets release 1.3's bound of at most 3.30 ns again. The partition's tree gives 0.72 ns of it (runs/part-clock-1.rst), and the top's trunk the rest: the port now reaches ``u_part1/clk`` in 1.07 ns (the flow's slow extraction, late arrival), against 1.24 ns. The worst setup path is now ``ahb_haddr[18]`` into the AHB slave's ``ahb_hreadyout`` register, and the worst hold path ``chord_data[8]`` into the chord FIFO, both at the ports. The four survivors of the mutant draw are those of top-signoff-6.

Flat timing on this run's parasitics and part-signoff-6's (``make titanite_bti-flat``) passes in every mode at both corners:

=================================  ===========  ==========  =================================================================
check                              slow setup   fast hold   worst path
=================================  ===========  ==========  =================================================================
func and bist, all paths           +0.322 ns    +0.058 ns   setup: ``u_part2`` lane 2 product to accumulator; hold: ``ahb_haddr[8]`` to ``u_ahb.phase_word[6]``
shift, all paths                   +4.656 ns    +0.058 ns   setup: ``jtag_trst_n`` to ``u_tap.status_shift[21]``
reduce4 partials                   +5.059 ns    +0.337 ns
broadcasts to the partitions       +4.596 ns    +0.356 ns
step-size divider                  +1.196 ns    +0.131 ns
=================================  ===========  ==========  =================================================================

Its bad input (``make titanite_bti-flat-bad``, the parasitics of one net taken out) fails as required with 1 unexplained driver.
