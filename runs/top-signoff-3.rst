top-signoff-3: the top with spare cells and the kit's extraction
================================================================

A whole ``signoff run signoff/titanite_bti.toml --record -j 8`` on the layout of commit 8a3cfca's flow, after part-signoff-3 on the same partition, gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record were not applicable (record wrote its 21 figures to runs/signoff.csv, commit 9efa9a3). It took 52 minutes on a machine shared with the release run. The bench figures of the partial and idle windows are new in the record, since the bench now prints them.

::

    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS titanite_bti: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ===================================  ===================================
figure                              top-signoff-2                        top-signoff-3
==================================  ===================================  ===================================
die                                 4,057.92 x 3,126.06 um, 1.298:1      the same
setup, worst mode and corner        +0.752 ns                            +0.929 ns
hold, worst mode and corner         +0.083 ns                            +0.106 ns
static IR drop, VDD / VSS           0.516% (6.20 mV) / 0.368% (4.42 mV)  0.546% (6.55 mV) / 0.376% (4.51 mV)
block power, full-load frames       268.4 mW                             275.8 mW (4 x 67.40 mW partitions)
global-route overflow after repair  0                                    3 tracks (pending)
top cells placed                    18,283                               19,019 (348 spare cells and ties)
mutants, all / control              27/30, 19/20                         27/30, 19/20
==================================  ===================================  ===================================

Worst paths:

- setup, slow corner, func and bist: ``ahb_haddr[17]`` to ``u_ahb.ahb_hreadyout``, +0.929 ns, then the same input to ``u_ahb.state[0]``, +1.072 ns, and to ``u_ahb.state[2]``, +1.077 ns. The 3.6 ns AHB-Lite input budget and the address decode limit them. In shift mode the worst setup is +4.48 ns, ``jtag_trst_n`` into the TAP's status register.
- hold, fast corner, every mode: ``chord_data[8]`` to ``u_chord_fifo.g_entry[1].value[8]``, +0.106 ns, and to entry 7, +0.108 ns, where the chord input has a zero minimum external delay. Between them, the scan link from the spare flop ``spare_21_11`` to ``u_em_out.g_entry[2].value[56]``, +0.108 ns, a flop-to-flop hold through the scan input that the spares brought in and hold repair met.

The taps' currents at full load, from sign-off's ir currents summed over the TopVia2 cuts of each tap (mA, north / south), 229.8 mA a rail:

====  ===========  ============  ===========
rail  west third   centre third  east third
====  ===========  ============  ===========
VDD   29.3 / 29.2  33.7 / 33.7   30.2 / 73.8
VSS   57.8 / 57.0  17.0 / 36.7   19.4 / 41.9
====  ===========  ============  ===========

At 1.25 times full load the top's drop is 0.682% (VDD) and the partition's 0.132% (VSS, its worse rail), 0.815% together against 2%. The kit's extra DRC rules ran once on this GDS in their own run (runs/drc-full-1.rst). Not run: density, glitch power, the SRAMs' inner activity.
