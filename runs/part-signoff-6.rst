part-signoff-6: the partition with buf_16 clock tree cells
==========================================================

The partition's clock tree was built again with ``sg13g2_buf_16`` as its root and inner cells at the tree builder's own spacing, in place of ``sg13g2_buf_8`` at most 400 um apart (commit b083952, runs/part-clock-1.rst). Nothing else changed: the RTL, the synthesis (42,430 cells), the outline and every other stage's settings are those of part-signoff-5. The whole run (``signoff run signoff/bti_partition.toml -j 7 --record``, layout of b083952, 57 minutes beside the top's flow, the ECO stage's sign-off and the kit's extra DRC rules) gave SIGNOFF PASS with 29 checks passed, and frozen, rebuilt, levels, faults and record not applicable (record wrote its figures to runs/signoff.csv).

===================================  ==========================  ==========================
figure                               part-signoff-5 (buf_8)      part-signoff-6 (buf_16)
===================================  ==========================  ==========================
setup, worst mode and corner         +0.134 ns                   +0.323 ns
hold, worst mode and corner          +0.118 ns                   +0.134 ns
clk arrival at the registers, slow   2.73 ns                     2.01 ns
clk arrival, typical / fast          not recorded                1.30 / 0.88 ns
skew at the port registers           not recorded                0.111 ns
standard-cell area                   973,915 um2                 980,153 um2
wire length                          3.09 m                      3.09 m
power at full load (typical)         29.97 mW                    30.92 mW
clock network power                  7.02 mW                     8.01 mW
static IR drop at full load          0.087%                      0.130%
coverage, lines / branches           99.54 / 98.79%              99.54 / 98.79%
mutants, all / control               26/30, 19/20                26/30, 19/20
global-route overflow                4 tracks                    5 tracks
===================================  ==========================  ==========================

The clock reaches the registers 0.72 ns earlier. The worst setup path is the same in both runs, lane 2's product register to its accumulator (func, slow corner), and its 0.19 ns gain has three parts, read from sign-off's setup report:

- The capture clock arrives 0.19 ns before the launch clock, against 0.34 ns before (+0.15 ns).
- The data path is 0.15 ns shorter, mostly at its start: the product register drives 8.7 fF through a 0.36 ns clock-to-output, against 75.2 fF and 0.67 ns, after repair buffered its output differently (+0.15 ns).
- The reconvergence credit is 0.076 ns against 0.175 ns, because the shallower tree leaves a shorter common part of the two branches (-0.10 ns).

The 408 ``buf_16`` cells cost 6,238 um2 of area and about 1 mW of clock power. The static drop rose from 0.087% to 0.130%, well inside the partition's 0.6% share of the limit; its cause was not traced. The overflow is at the same place as before, the vector row's east corner beside the pin zone (signoff/pending).

The mutants are those of part-signoff-5, since the RTL is unchanged, and the same five survive (the README lists each).

The rtl check passed with a note that 488 of its 26,095 compare points, the lane multipliers' product bits, rest on 20,000 random cycles and not on a full proof, as in every partition run since part-signoff-1. The equiv check (netlist against RTL) passed in full with ``scan_en`` at 0.

Not run in this record: the kit's extra DRC rules (``make signoff-drc-full``, run separately on this layout), the partial and idle power runs (``make signoff-power``).
