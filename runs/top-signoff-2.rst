top-signoff-2: the top on the new outline
=========================================

A whole ``signoff run signoff/titanite_bti.toml --record`` on the layout of commit c707ef9, after part-signoff-2 on the same partition, gave SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, faults and record were not applicable (record wrote its 17 figures to runs/signoff.csv). The release run repeated it from a clean checkout with the same figures (release-1).

::

    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2; VSS over its 6 pin shapes on TopMetal2
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS titanite_bti: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ===============================  ===================================
figure                              top-signoff-1                    top-signoff-2
==================================  ===============================  ===================================
die                                 3,502.08 x 3,485.16 um, 1.005:1  4,057.92 x 3,126.06 um, 1.298:1
die_area_um2 (goal 13,100,000)      12,205,000                       12,685,301
setup, worst mode and corner        +0.608 ns                        +0.752 ns
hold, worst mode and corner         +0.081 ns                        +0.083 ns
static IR drop, VDD / VSS           0.947%                           0.516% (6.20 mV) / 0.368% (4.42 mV)
block power, full-load frames       269.2 mW                         268.4 mW
global-route overflow after repair  466 tracks                       0
top cells placed                    18,167                           18,283
==================================  ===============================  ===================================

Worst paths:

- setup, slow corner, func and bist: ``ahb_haddr[18]`` to ``u_ahb.ahb_hreadyout``, +0.752 ns, then the same input to ``u_ahb.state[0]``, +0.820 ns. The 3.6 ns AHB-Lite input budget and the address decode limit them. Third, ``u_step_div.remainder[0]`` to ``u_step_div.remainder[32]``, +0.842 ns, one radix-4 step's carry chain.
- hold, fast corner, every mode: ``chord_data[29]`` to ``u_chord_fifo.g_entry[3].value[29]``, +0.083 ns, ``chord_data[2]`` to entry 3, +0.088 ns, and ``chord_data[29]`` to entry 6, +0.089 ns. The chord stream's input has a zero minimum external delay and lands on the FIFO's entry flops near the west pins.

Flat timing on sign-off's corner parasitics of both levels (make titanite_bti-flat, release-1), func mode: slow setup +0.349 ns (``coef[106]`` to ``lane[6]`` ``product[30]`` inside every partition), fast hold +0.083 ns (the chord input above), ``reduce4`` +4.920 / +0.271 ns, broadcasts +3.282 ns setup. bist gives the same figures, and shift gives slow setup +4.732 ns with the same hold. Eight unread AHB-Lite inputs drive no load and carry no parasitics, and the script lists them.

The taps' currents at full load, from sign-off's ir currents (mA, north / south):

====  ===========  ============  ===========
rail  west third   centre third  east third
====  ===========  ============  ===========
VDD   28.6 / 28.4  32.8 / 32.7   29.4 / 71.8
VSS   56.4 / 55.5  16.5 / 35.7   18.8 / 40.8
====  ===========  ============  ===========

At 1.25 times full load the top's drop is 0.645% (VDD) and the partition's 0.103%, 0.748% together against 2%. Not run: the kit's extra DRC rules and density, glitch power, the SRAMs' inner activity.
