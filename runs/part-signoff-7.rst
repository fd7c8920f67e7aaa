part-signoff-7: the partition with the vector row's corner cleared
==================================================================

The partition was laid out again with a soft placement blockage beside the vector row's east corner, where its global route had ended 5 tracks over (commit 2922582, runs/overflow-1.rst). Nothing else changed: the RTL, the synthesis (42,430 cells), the outline, the pins and every other stage's settings are those of part-signoff-6. The whole run (``signoff run signoff/bti_partition.toml -j 8 --record``, layout of 2922582, 44 minutes beside the kit's extra DRC rules and the ECO stage's sign-off) gave SIGNOFF PASS with 29 checks passed, and frozen, rebuilt, levels, faults and record not applicable (record wrote its figures to runs/signoff.csv).

A first run of the same layout was stopped by hand after its gatesim check, with every check passed so far, because it had been started in one process group with the release run that was then stopped. The release run had already run the partition's sign-off on the same layout (its DEF is byte for byte this one) and failed only its record check, since runs/signoff.csv still held part-signoff-6's figures. Its other figures equal this run's.

===================================  ==========================  ==========================
figure                               part-signoff-6              part-signoff-7
===================================  ==========================  ==========================
global-route overflow (flow)         5 tracks                    0
setup, worst mode and corner         +0.323 ns                   +0.128 ns
hold, worst mode and corner          +0.134 ns                   +0.134 ns
clk arrival at the registers         2.01 / 1.30 / 0.88 ns       2.15 / 1.38 / 0.93 ns
(slow / typical / fast)
skew at the port registers           0.111 ns                    0.097 ns
standard-cell area                   980,153 um2                 978,820 um2
placed cells                         55,054                      54,745
wire length                          3.09 m                      3.10 m
power at full load (typical)         30.92 mW                    30.69 mW
clock network power                  8.01 mW                     7.76 mW
static IR drop at full load          0.130%                      0.097%
coverage, lines / branches           99.54 / 98.79%              99.54 / 98.79%
mutants, all / control               26/30, 19/20                26/30, 19/20
===================================  ==========================  ==========================

The worst setup path is no longer in the lanes. It runs from the input ``bist_sig_sel[2]`` to the signature select's register ``u_mbist.bist_sig[17]`` (func, slow corner), with the port's 4.0 ns budget:

.. code-block:: text

   4.0000    6.2523 v input external delay
   0.1653    6.4419 v input31444/X (sg13g2_buf_2)
   0.4467    7.1308 ^ fanout41125/X (sg13g2_buf_2)          159.8 fF
   0.5208    7.6515 v rebuffer44568/Y (sg13g2_inv_1)
   0.3853    8.2370 v rebuffer45125/Y (sg13g2_inv_1)          74.7 fF
   0.5703    8.8073 ^ rebuffer45126/Y (sg13g2_inv_2)         143.6 fF
   0.3903    9.1976 v u_mbist._2581_/D (sg13g2_nand4_1)
                                          0.1282   slack (MET)

The ``bist_`` and ``scan_`` pins lie at the pin zone's west end, next to the vector row, and those at x 1,276 to 1,310 um lie inside the new blockage's 40 um. The select's gates now stand farther from their pins, and repair strung the select across the gap with weak inverters. The four worst paths of the clk group all start at ``bist_sig_sel`` (+0.128 to +0.377 ns), and the fifth, the first from a register, is the stencil's east difference to its east term at +0.386 ns. The lanes' product-to-accumulator path, the worst at +0.323 ns in part-signoff-6, is not among the five that the report lists. The select's paths start inside the partition's own port budget, and flat timing times them from the top's register (runs/top-signoff-8.rst).

The static drop fell from 0.130% to 0.097%, and the clock network's power from 8.01 to 7.76 mW. We did not trace the drop's change.

The mutants are those of part-signoff-6, since the RTL is unchanged, and the same five survive (the README lists each).

Not run in this record: the kit's extra DRC rules (``make signoff-drc-full``, drc-full-4), the partial and idle power runs (``make signoff-power``).
