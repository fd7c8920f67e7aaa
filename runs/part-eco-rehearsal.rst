part-eco-rehearsal: a metal-only change on the partition
========================================================

We rehearsed the metal-only ECO stage on a copy of the partition's routed and filled database: first on the layout of commit 414481a, and then on the released layout (flow of 8a3cfca, part-signoff-3), which differs from it only by its own ECO stage's second slew repair. Both have the same 118 spare banks, and the change picked the same net and spare in both. The stage (``make bti_partition-metal-eco``, 4 threads) reads ``build/bti_partition-eco/13_finish.odb``, applies ``eco/metal/rehearsal.tcl`` and took 48 s. The figures below are those of the released layout, unless they are marked as the first run's. The released layouts do not carry the change, because the partition's own ECO stage only sources ``eco/partition``.

The change file times the extracted copy, takes the worst setup path, picks the net on it with the longest half-perimeter and makes the free ``sg13g2_buf_4`` nearest the middle of that net a repeater. Every sink moves behind the buffer, so the logic is that of the released netlist.

=================  ================================================================================
item               value
=================  ================================================================================
path               ``u_lanes.g_lane[3].u_mac.operand[11]`` to ``u_lanes.g_lane[3].u_mac.product[31]``,
                   +0.472 ns in the stage
net                ``net49129``, driven by ``load_slew49133`` (``sg13g2_buf_2``), 553.0 um
                   half-perimeter, 6 sinks
spare              ``spare_80_8`` (``sg13g2_buf_4``), 53.7 um from the net's middle at (1171.6, 887.9)
``spare_80_8/A``   from ``spare_80_low`` to ``net49129``
``spare_80_8/X``   from open to the new net ``spare_80_8_out``
sinks              ``u_lanes._20840_/B``, ``_31020_/B``, ``_31028_/A``, ``_31029_/A``, ``_31043_/A2``
                   and ``_33976_/A1``, from ``net49129`` to ``spare_80_8_out``
=================  ================================================================================

The stage took the wires off the three touched nets (``net49129``, ``spare_80_8_out``, ``spare_80_low``) and routed them again by incremental global route and detailed route. The router left one Metal2 marker (NS Metal) after its first pass and none after the second, and found no antenna violation, so it needed no bridge. The router did not stop on an unreachable pin (DRT-1231). After the edit and again after routing, the stage found the same 142,414 instances in the same places.

Wires
-----

``scripts/def_wires.py`` compares the routing pieces of the released DEF and the variant's (``reports/14_metal_eco_wires.txt``). Only the three touched nets differ, so the router moved no neighbour, and no special net changed.

===============  =======  =====
pieces           removed  added
===============  =======  =====
Metal2 wires     11       7
Metal2 patches   1        4
Via1             7        8
Metal3 wires     8        10
Metal3 patches   0        1
Via2             7        8
Metal4 wires     3        12
Metal4 patches   1        0
Via3             2        7
Metal5 wires     5        21
Via4             6        16
===============  =======  =====

Metal1, TopMetal1, TopMetal2 and their vias are unchanged. The total wire length grew by 43 um to 3,622,215 um.

Timing
------

=================================  ================  ============
figure                             released layout   this run
=================================  ================  ============
setup, flow                        +0.472 ns         +0.445 ns
hold, flow                         +0.117 ns         +0.117 ns
setup, sign-off                    +0.543 ns         +0.517 ns
hold, sign-off                     +0.114 ns         +0.114 ns
worst setup path                   the path above    the same path
=================================  ================  ============

The sign-off figures come from the whole run part-signoff-3 on the released layout and from the variant's run below. The repeater costs the path 27 ps in the flow and 26 ps in sign-off. The buffer before it now drives 0.09 pF in place of 0.17 pF, and its output slew falls from 0.53 to 0.29 ns. The repeater's own delay of 0.35 ns is more than that saves, as the slow-corner path of the stage shows:

::

  before  6  0.17  0.53  0.61  3.15 ^ load_slew49133/X (sg13g2_buf_2)
          2  0.01  0.11  0.39  3.55 ^ u_lanes._20840_/X (sg13g2_and2_1)
  after   1  0.09  0.29  0.45  3.00 ^ load_slew49133/X (sg13g2_buf_2)
          6  0.06  0.13  0.35  3.34 ^ spare_80_8/X (sg13g2_buf_4)
          2  0.01  0.11  0.24  3.58 ^ u_lanes._20840_/X (sg13g2_and2_1)

The rehearsal exercises the stage, and the path keeps +0.517 ns at sign-off.

Sign-off
--------

``signoff run signoff/bti_partition-eco.toml --only frozen,timing,routing --out build/signoff-eco/rehearsal -j 3`` judged the variant of the released layout against the released DEF:

::

  PASS  frozen       12 of 12 items passed, 278 s
  PASS  parasitics   3 of 3 items passed, 934 s
  PASS  electrical   28 of 28 items passed, 934 s
  PASS  slack        63 of 63 items passed, 939 s
  PASS  corners      15 of 15 items passed, 940 s
  PASS  routing      6 of 6 items passed, 1524 s
  PASS  exceptions, clocks, constrained, sdc
  figures: wire_length_um=3.6226e+06 period_ns=8 setup_slack_ns=0.51701 hold_slack_ns=0.11433
  SIGNOFF PARTIAL bti_partition-eco (not signed off): 10 passed

The frozen check kept the base layers, placement, pins, pin order, outline, ports, clock tree, logic and the TopVia1 to TopMetal2 layers, with cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 3. The first run, on the layout of 414481a, had failed electrical on the slew miss at ``u_vec0.u_macro/A_BIST_ADDR[4]`` that its released layout also had (runs/layout-3.rst); on the released layout of this release that check passes too.

The first run's variant also passed ``signoff run signoff/bti_partition-eco.toml --only antenna,drc,lvs --out build/signoff-eco/decks -j 4``:


::

  PASS  antenna      1 of 1 items passed, 111 s
  PASS  drc          3 of 3 items passed, 1206 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
  PASS  lvs          11 of 11 items passed, 1745 s

``make bti_partition-metal-eco-bad`` moved the free ``spare_0_9`` ten sites east in a copy of the variant's layout, and the frozen check caught it on both layouts:

::

  fail base_layers: 2 changes: spare_0_9 (sg13g2_buf_2 gone from 1326.24 68.04 MX), spare_0_9 (sg13g2_buf_2 new at 1331.04 68.04 MX)
  fail placement: 1 changes: spare_0_9 (was 1326.24 68.04 MX, is 1331.04 68.04 MX)
  CAUGHT frozen:base_layers placement

Not checked
-----------

- The lock check was not run on the variant. In the main configuration's lock and design run it was not applicable, since this working copy has no lock folder beside it.
- On the released layout's variant, antenna, DRC and LVS were not run again (they passed on the first run's variant). The function and logic groups beyond frozen (bench, gate simulation, equivalence, rtl, structure, crossings), placement, grid, power and drop were not run on the variant. The kit's extra DRC rules and density were not run, as in the main configuration, and the SRAMs are black boxes to DRC and LVS.
- The stage does not retry after DRT-1231. It stops on the router's error, and the nets that the error names would then go to ``eco_reroute`` in the change file for a second run. That remedy was not needed here and is untried.

Release 1.3
-----------

We ran the stage again on release 1.3's partition (layout of commit b083952, part-signoff-6) with the same change file (``make bti_partition-metal-eco``). On this layout it made ``spare_56_8`` (``sg13g2_buf_4``) a repeater on ``net46904`` of lane 2's worst setup path and moved its five sinks behind it. Three nets were rerouted (``net46904``, ``spare_56_8_out``, ``spare_56_low``) with no router or antenna violation.

The first whole sign-off run of the variant (``signoff run signoff/bti_partition-eco.toml -D eco_build=build/bti_partition-eco -j 4``) passed 30 checks and failed record, with an error, because runs/signoff.csv had no row for ``bti_partition-eco``::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for bti_partition-eco: run once with --record, and commit it

The run was repeated with ``--record`` (part-eco-signoff-2, ``-j 3``, 120 minutes beside the release run), and gave SIGNOFF PASS with 30 checks passed; rebuilt, levels, faults and record were not applicable, and record wrote the variant's figures to runs/signoff.csv. The frozen check found 0 changes in each of its 12 items (base layers, placement, pins, pin order, outline, ports, clock tree, logic, TopVia1 to TopMetal2).

=================================  ==========================  ==========================
figure                             part-signoff-6 (released)   part-eco-signoff-2 (ECO)
=================================  ==========================  ==========================
setup, sign-off                    +0.323 ns                   +0.184 ns
hold, sign-off                     +0.134 ns                   +0.134 ns
setup, flow                        +0.239 ns                   +0.102 ns
worst setup path                   lane 2 product to acc.      the same path
mutants, all / control             26/30, 19/20                26/30, 19/20
=================================  ==========================  ==========================

The repeater costs the path 0.14 ns, more than on release 1.2's layout, and the path keeps +0.184 ns. ``make bti_partition-metal-eco-bad`` moved ``spare_0_9`` ten sites east in a copy of the variant, and the frozen check caught it on base_layers and placement.

Release 1.3, cleared corner
---------------------------

The partition was laid out again with its vector row's east corner kept free of cells (commit 2922582, part-signoff-7), so the stage ran once more on that layout with the same change file. The worst setup path is now the BIST signature select's, from the input ``bist_sig_sel[2]``, and the change made ``spare_44_8`` (``sg13g2_buf_4``) a repeater on ``net45122`` of that path, with its one sink ``u_mbist._2581_/C`` behind it. The stage rerouted the three touched nets (``net45122``, ``spare_44_8_out``, ``spare_44_low``). The router's first pass left 5 markers (shorts and a spacing on Metal4 and Metal5) and its third none, and to clear them it also moved the wires of three untouched nets (``net40428``, ``net43870``, ``u_mbist._0911_``), which ``reports/14_metal_eco_wires.txt`` lists. On the earlier layouts no neighbour moved.

The whole run with ``--record`` (part-eco-signoff-3, ``-j 2``, 3 hours 20 minutes beside the sign-off runs, the power runs and the kit's extra DRC rules) gave SIGNOFF PASS with 30 checks passed. The frozen check found 0 changes in each of its 12 items, since the moved wires are on Metal2 to Metal5, which a metal-only change may use.

=================================  ==========================  ==========================
figure                             part-signoff-7 (released)   part-eco-signoff-3 (ECO)
=================================  ==========================  ==========================
setup, sign-off                    +0.128 ns                   +0.027 ns
hold, sign-off                     +0.134 ns                   +0.134 ns
setup, flow                        +0.155 ns                   +0.038 ns
worst setup path                   ``bist_sig_sel[2]`` to      the same path
                                   ``u_mbist.bist_sig[17]``
mutants, all / control             26/30, 19/20                26/30, 19/20
=================================  ==========================  ==========================

The repeater costs the path 0.10 ns, and the path keeps +0.027 ns. A real change would choose its spare by the slack it leaves, which the rehearsal's change file does not do. ``make bti_partition-metal-eco-bad`` moved ``spare_0_9`` ten sites east in a copy of the variant, and the frozen check caught it on base_layers and placement.

Release 1.4
-----------

Release 1.4 left the partition's layout unchanged (its final DEF is byte for byte release 1.3's), so the stage ran again at commit 4576f35 on the working build to show that the change file and scripts still serve the released partition. ``make bti_partition-metal-eco`` rewired the same three nets, the router left 0 markers and 0 antenna faults, and the same six nets' routing differs from the released DEF. The whole run without ``--record`` (part-eco-signoff-4, ``-j 8``, 30 minutes beside the kit's extra DRC rules) gave SIGNOFF PASS with 31 checks passed, its record check among them against part-eco-signoff-3's figures: setup +0.027 ns, hold +0.134 ns, frozen 12 of 12 unchanged, mutants 26/30 and 19/20. ``make bti_partition-metal-eco-bad`` was caught again on base_layers and placement.
