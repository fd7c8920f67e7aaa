part-signoff-5: the partition of release 1.3
============================================

The first whole run on release 1.3's partition (part-signoff-4, ``signoff run signoff/bti_partition.toml -j 8 --record``, layout of commit 4f84674) passed 28 checks and failed one, rtl, with an error and no figure::

    ERROR rtl          0 of 1 items passed, 976 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

Sign-off's reader took the lane array's chord register, an unpacked array whose 64 entries each load on their own gated clock, for a memory with 64 write ports, which it cannot map to registers. The register is now a packed array (a5bf87c). Its logic is the same and the bench passes unchanged; synthesis gives 42,437 cells against 42,357. We rebuilt the partition from synthesis and ran sign-off again (part-signoff-5, layout of commit a5bf87c, 50 minutes with 8 jobs beside other runs): SIGNOFF PASS, 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable (record wrote its figures to runs/signoff.csv).

===================================  ==========================  ==========================
figure                               part-signoff-3 (1.2)        part-signoff-5 (1.3)
===================================  ==========================  ==========================
setup, worst mode and corner         +0.543 ns                   +0.134 ns
hold, worst mode and corner          +0.114 ns                   +0.118 ns
outline                              1,993.92 x 1,323.00 um      1,908.96 x 1,258.74 um
standard-cell area                   1,137,210 um2               973,915 um2
synthesized cells                    58,757                      42,430
wire length                          3.62 m                      3.09 m
power at full load (typical)         67.4 mW                     29.97 mW
clk arrival at the registers, slow   1.82 ns                     2.73 ns
static IR drop at full load          0.106%                      0.087%
coverage, lines / branches           99.55 / 99.05%              99.54 / 98.79%
mutants, all / control               26/30, 18/20                26/30, 19/20
===================================  ==========================  ==========================

Power fell by more than half. The gated banks no longer toggle their flops' clock pins in cycles without a load: the sequential cells take 10.53 mW and the clock network 7.02 mW. The setup margin fell because the partition's clock now reaches the registers through bank gates, whose branches the tree builder balanced with extra stages, and because the outline is smaller. The clock arrival rose by 0.91 ns for the same reasons (runs/part-clock-1.rst).

Five mutants of the draw survive, four of them as in release 1.2 (the README lists each). The new one holds bit 0 of ``cmd`` at 1 in ``cmd == INIT_X`` inside the enable of the event-register gate in the part control. The gate then also opens during ``INIT_X``, when ``ev_valid`` stays 0, so the event registers take values that nothing reads. It is equivalent at the ports.

Not run in this record: the kit's extra DRC rules (``make signoff-drc-full``), the partial and idle power runs (``make signoff-power``).
