top-signoff-6: the top of release 1.3
=====================================

The top was laid out again on release 1.3's outline, with the partition views of part-signoff-5. The first whole run (top-signoff-5, layout of commit 142945e) failed one item of the electrical check and was stopped after it::

    FAIL  electrical   27 of 28 items passed, 182 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: jtag_trst_n

Setup repair in the clock tree stage had taken out the buffer that ``buffer_ports`` put at ``jtag_trst_n`` and left the two flops of the TAP's reset synchronizer on the port net beside the new buffer (``7_place.def`` had the port driving only ``input3817``, ``8_cts.def`` had ``rebuffer4746`` and the two ``RESET_B`` pins). The stage now moves any such loads behind a buffer that the port drives (``flow/top/port_loads.tcl``, commit 22b2d08, 2 loads moved). A first try, ``set_dont_touch`` on the port buffers, stopped the tree stage with ODB-0370, since later steps rewire some of them.

The run on the new layout (top-signoff-6, ``signoff run signoff/titanite_bti.toml -j 10 --record -D part_run=build/signoff/part-signoff-5``, 52 minutes) gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record were not applicable (record wrote its figures to runs/signoff.csv).

===================================  ==========================  ==========================
figure                               top-signoff-4 (1.2)         top-signoff-6 (1.3)
===================================  ==========================  ==========================
setup, worst mode and corner         +0.751 ns                   +0.606 ns
hold, worst mode and corner          +0.102 ns                   +0.090 ns
die                                  4,057.92 x 3,126.06 um      3,888.00 x 2,997.54 um
die area                             12.69 mm2                   11.65 mm2
block power at full load (typical)   275.6 mW                    125.9 mW
static IR drop at full load          0.538%                      0.260%
clk arrival at the port registers    3.30 ns                     4.00 ns
mutants, all / control               27/30, 19/20                27/30, 19/20
coverage, lines / branches           99.52 / 98.86%              99.52 / 98.71%
===================================  ==========================  ==========================

The clk arrival at the port registers rose by 0.70 ns, because the top balances its registers against the partitions' registers and the partition's own tree is 0.91 ns deeper (runs/part-clock-1.rst). The top's trunk from the west port to the partitions is shorter on the smaller die. The four survivors of the mutant draw are those of release 1.2.

``make signoff-power`` on these layouts: partial load 22.62 mW (17.96% of full load), idle standard cells 5.88 mW (4.67%), both inside their limits; each partition takes 4.24 mW at partial load and 0.080 mW in idle. The tap currents of the integration notes were summed again from this run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, 104.9 mA a rail.

Not run on these layouts: the kit's extra DRC rules.
