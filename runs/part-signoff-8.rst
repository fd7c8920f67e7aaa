part-signoff-8: the partition again, under release 1.4's bench
==============================================================

Release 1.4 changed only the top's RTL, so the partition was rebuilt from a clean build folder at commit e56e90e and signed off again under the locked bench of release 1.4, whose new reset and TRST* checks run through the top (runs/reset-1.rst). Synthesis gave the same 42,430 cells, and the final DEF is byte for byte the one built before the stage scripts began to write their routing summaries (runs/check-stage-1.rst). The whole run (``signoff run signoff/bti_partition.toml -j 8``, 25 minutes beside the top's mutants and the DFT scripts) gave SIGNOFF PASS with 30 checks passed, and frozen, rebuilt, levels and faults not applicable. Its record check passed against part-signoff-7's figures in runs/signoff.csv, so nothing was recorded again.

===================================  ==========================  ==========================
figure                               part-signoff-7              part-signoff-8
===================================  ==========================  ==========================
setup, worst mode and corner         +0.128 ns                   +0.128 ns
hold, worst mode and corner          +0.134 ns                   +0.134 ns
clk arrival at the registers         2.15 / 1.38 / 0.93 ns       2.15 / 1.38 / 0.93 ns
(slow / typical / fast)
skew at the port registers           0.097 ns                    0.097 ns
standard-cell area                   978,820 um2                 978,820 um2
placed cells                         54,745                      54,745
power at full load (typical)         30.69 mW                    30.69 mW
static IR drop at full load          0.097%                      0.097%
coverage, lines / branches           99.54 / 98.79%              99.54 / 98.79%
mutants, all / control               26/30, 19/20                26/30, 19/20
===================================  ==========================  ==========================

The surviving mutants are the five listed in the README. The bench's 11 runs pass on the RTL and, in gatesim, on the partition's final netlist inside the top.
