Titanite-BTI integration notes
==============================

Titanite-BTI is delivered as one hard macro, ``titanite_bti``, which contains four placed copies of the hardened partition ``bti_partition`` around a spine with the top logic and two SRAMs. The chip places it as drawn, feeds it at twelve TopMetal2 taps and drives three clocks and three resets. Ports and registers are specified in :doc:`interface`, and the layout is derived in :doc:`floorplan`.

Release 1.4 is signed off at the specification's targets: both levels give SIGNOFF PASS in whole sign-off runs, and flat timing across the hierarchy passes in every mode at both corners (the README gives the runs). The flow's own gate of no global-route overflow before detailed routing is met in the partition and missed by 4 tracks in the top, which stays open in ``signoff/pending``. Detailed routing closes those edges with no violation and no antenna fault. The last section below repeats the open items that concern the chip.

Hand-off views
--------------

``make handoff`` builds both levels from the repository and writes the views of each into ``build/handoff/LEVEL``. The chip needs only the ``titanite_bti`` set. The partition set is for flat timing and debug, and the top's own read-back takes the partition's abstract and timing views from it. The partition's files carry the same suffixes.

==========================  ============================================================  ===============================
file                        contents                                                      written by
==========================  ============================================================  ===============================
``titanite_bti.gds``        full layout, with the partitions and SRAMs merged             GDS merge of the final DEF
``titanite_bti.def``        routed layout                                                 finish stage
``titanite_bti.lef``        abstract: L-shaped outline, pins and obstructions             views stage
``titanite_bti_slow.lib``   timing view at the kit's slow_1p08V_125C                      views stage
``titanite_bti_typ.lib``    timing view at the kit's typ_1p20V_25C                        views stage
``titanite_bti_fast.lib``   timing view at the kit's fast_1p32V_m40C                      views stage
``titanite_bti.v``          routed netlist, partitions as instances of ``bti_partition``  ``scripts/handoff_netlist.tcl``
``titanite_bti_pg.v``       the same netlist with every supply pin connected              ``scripts/handoff_netlist.tcl``
``titanite_bti_slow.spef``  parasitics, capacitance 1.12 times nominal                    ``scripts/handoff_spef.tcl``
``titanite_bti_typ.spef``   parasitics, nominal                                           ``scripts/handoff_spef.tcl``
``titanite_bti_fast.spef``  parasitics, capacitance 0.88 times nominal                    ``scripts/handoff_spef.tcl``
``titanite_bti_func.sdc``   constraints of the functional mode                            ``scripts/handoff_sdc.tcl``
``titanite_bti_shift.sdc``  constraints of scan shift                                     ``scripts/handoff_sdc.tcl``
``titanite_bti_bist.sdc``   constraints of memory BIST                                    ``scripts/handoff_sdc.tcl``
``MANIFEST.json``           every file of both sets, with the read-back results           ``scripts/handoff_manifest.py``
==========================  ============================================================  ===============================

The manifest gives each file's stage, script, source database, size and SHA-256, and the commit it was built from. A commit is marked ``-dirty`` when the checkout had changes.

Each timing view was written in a session with only its own corner loaded, from the constraints without their driving cells, so the chip's own drivers are not counted twice. Each is named after the kit's cell library of its corner and carries that library's nominal and operating conditions. The SRAM models behind them are the kit's, and the typical view rests on the SRAMs' typical tables only.

The parasitics are extracted from the final database with the kit's rules, which are nominal only. As in sign-off, the slow corner takes their capacitance 1.12 times and the fast corner 0.88 times, ground and coupling alike, while resistance stays nominal. Each via takes its resistance from the kit's technology LEF, because the flow's RC settings stay in the database with far lower values. We extract the hand-off parasitics ourselves rather than take those that the sign-off run leaves, because the hand-off set is written before sign-off runs and must build from a clean checkout.

Each mode's constraints are the committed SDC as the timer reads it in that mode, over the routed clock tree with both corners' parasitics loaded. The port budgets' reference pins and the case analysis are written out, so the chip reads the file without ``SIGNOFF_MODE`` and without the sign-off helper that the committed SDC sources. Note that the reference pin is chosen with both corners loaded, whereas sign-off chooses it in a session for each corner.

The top's supplies enter at six pins a rail (``VDD_north_0`` to ``VDD_south_2`` and ``VSS_north_0`` to ``VSS_south_2``), one at each TopMetal2 tap, and all pins of a rail are one net inside the block. The netlist with supply pins joins each of them to its rail by an ``assign``.

Every view is read back in a session of its own, and any view that fails fails ``make handoff``:

- the abstract with the technology LEF, against the DEF's die area and pins, and for the top against the keep-out (see Keep-out),
- the netlist with supply pins against the abstract's pins, with every supply pin of every cell on a net and each rail's pins on one net,
- each timing view against the kit corner it rests on and against the netlist's ports, with every instance of the netlist linked to a Liberty cell,
- each SPEF against the netlist, with every driver annotated,
- each mode's SDC on the netlist and parasitics without a warning, giving the worst setup and hold slack at both corners that the committed SDC gave,
- the GDS's top cell, outline, pin shapes and labels against the abstract, with no empty cell but the SRAMs' own, and for the top each merged partition at its abstract's size.

The read-back treats every warning as a fault but one. The reader's notice that an ``assign`` joins a rail's pins is expected at the top, and the check then holds those pins to one net instead. ``make handoff-bad`` spoils one view of the partition's set at a time (a SPEF net, a LEF pin, the LEF size, the Liberty corner, a cell, a supply pin, an SDC port, the clock period, the GDS top cell and a pin label), and the top's abstract twice (the keep-out obstructed on every layer, and an outline of the whole die). It passes only when each fails its read-back with the fault it names.

Outline and pins
----------------

========================  ==================================================
item                      value
========================  ==================================================
outline                   3,888.00 x 2,997.54 um, 11.65 mm2, 1.297:1
orientation               as drawn (R0), since the pin edges below assume it
keep-out                  160 um square at the north-east corner (see below)
routing inside the block  signals up to TopMetal1
TopMetal2                 only the twelve supply taps
========================  ==================================================

Every signal pin lies on the west edge at the spine's end or on the south edge in the channel between ``u_part1`` and ``u_part2``. The pin script gives each west group its own stretch of the spine's end, in proportion to its pin count, and the placer sets the pins within it. The positions below are the pin centres in the top's final DEF of the release 1.3 layouts (commit b083952). West pins are at x = 0 and south pins at y = 0.

=====================================================  ====  ===============  ==============  =====================
group                                                  pins  edge             layers          position, um
=====================================================  ====  ===============  ==============  =====================
``ahb_*``                                              102   west             Metal3, Metal5  y 1,503.2 to 1,709.8
``rst_n``                                              1     west             Metal3          y 1,502.3
``clk``                                                1     west             Metal3          y 1,499.0
``em_*``                                               67    west             Metal3, Metal5  y 1,409.1 to 1,498.1
``acq_clk``, ``acq_rst_n``                             2     west             Metal3, Metal5  y 1,362.1, both
``chord_*``                                            35    west             Metal3, Metal5  y 1,306.6 to 1,357.9
``jtag_*``                                             5     south            Metal2, Metal4  x 1,931.0 to 1,933.0
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  42    south            Metal2, Metal4  x 1,933.0 to 1,957.0
``VDD_*``, ``VSS_*``                                   12    north and south  TopMetal2       see Supplies
=====================================================  ====  ===============  ==============  =====================

Keep-out
~~~~~~~~

The square from (3,728.00, 2,837.54) to the die's north-east corner belongs to the chip's process and temperature monitor. The block has no cell, macro, pin, signal wire or supply wire in it, and the top's floorplan check found none of these there on the final DEF. ``u_part3`` sits 2.54 um below it and the north taps end 83.00 um west of it.

The abstract leaves the square open on every layer. Its outline is the L-shape that remains, given as one polygon on the technology's ``OVERLAP`` layer, while ``SIZE`` stays the bounding box of 3,888.00 x 2,997.54 um. No obstruction or pin on any other layer reaches into the square. The top's floorplan obstructs the square on every routing and cut layer to keep its own router out, and the abstract writer carries that over, so the views stage cuts each obstruction back to the square's edges and keeps the rest of it. The chip can place the monitor in the square without an overlap waiver, as long as its tools take the outline from ``OVERLAP`` and not from ``SIZE``.

The obstructions south and west of the square end at its edges, and the monitor must keep each layer's spacing from them. The square touches the die's north and east edges, and the monitor's own wires reach it from outside the block without crossing it.

The hand-off read-back holds the abstract to this. The rectangles into which the reader splits the outline must lie in the die outside the square, must not overlap, and must add up to the area of the die less the square. No other shape of the abstract may overlap the square. In the hand-off of the release 1.4 layouts (release-7, commit 16702ba), the reader gives two rectangles and finds no shape in the square. We also read an earlier release 1.3 abstract of the same outline in OpenROAD (``read_lef``) and with KLayout's LEF reader, which keeps the polygon whole, and both showed the outline as the die less the square and nothing else in it.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``. Each rail enters at six TopMetal2 taps, 400 x 10 um, three on the north edge and three on the south edge, and all taps of a rail are one net inside the block. The chip's TopMetal2 grid lands on them and on nothing else of the block.

The currents below are each tap's share of the full-load current in the top's sign-off IR analysis, summed over the TopMetal1 to TopMetal2 vias inside each tap (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of top-signoff-10). Full load is a frame that uses its whole iteration budget, and the analysis draws the sign-off power of the full-load frames, 129.0 mW or 107.5 mA a rail.

===============  ====================  ====================  ===========
tap              x, um                 y, um                 current, mA
===============  ====================  ====================  ===========
``VDD_north_0``  243.00 to 643.00      2,987.54 to 2,997.54  15.6
``VDD_north_1``  1,539.00 to 1,939.00  2,987.54 to 2,997.54  13.8
``VDD_north_2``  2,835.00 to 3,235.00  2,987.54 to 2,997.54  14.1
``VDD_south_0``  243.00 to 643.00      0 to 10               15.8
``VDD_south_1``  1,539.00 to 1,939.00  0 to 10               14.0
``VDD_south_2``  2,835.00 to 3,235.00  0 to 10               34.1
``VSS_north_0``  653.00 to 1,053.00    2,987.54 to 2,997.54  26.9
``VSS_north_1``  1,949.00 to 2,349.00  2,987.54 to 2,997.54  8.8
``VSS_north_2``  3,245.00 to 3,645.00  2,987.54 to 2,997.54  8.5
``VSS_south_0``  653.00 to 1,053.00    0 to 10               26.9
``VSS_south_1``  1,949.00 to 2,349.00  0 to 10               18.2
``VSS_south_2``  3,245.00 to 3,645.00  0 to 10               18.2
===============  ====================  ====================  ===========

The static drop limit is 2% of the supply at 1.25 times full load, which the floorplan shares out as 1.0% of full load to the top and 0.6% to the partition. Sign-off analyses each level at full load with ideal supplies at its own pins. Static drop is linear in current, so the column at 1.25 times full load is the sign-off figure scaled by 1.25 and was not run.

=================  ====  ================  ====================  ==============
level              rail  full load         1.25 times full load  run
=================  ====  ================  ====================  ==============
``titanite_bti``   VDD   0.263% (3.16 mV)  0.329% (3.95 mV)      top-signoff-10
``titanite_bti``   VSS   0.200% (2.40 mV)  0.250% (3.00 mV)      top-signoff-10
``bti_partition``  VDD   0.097% (1.17 mV)  0.122% (1.46 mV)      part-signoff-8
``bti_partition``  VSS   0.076% (0.91 mV)  0.095% (1.14 mV)      part-signoff-8
=================  ====  ================  ====================  ==============

The two levels' drops add along the path from a tap to a cell. The block takes all of the 2% at 1.25 times full load, so the chip's grid must hold each tap within a budget of its own, outside the block's.

Clocks
------

============  =======  ===================  ===================================================
port          period   relation             domain
============  =======  ===================  ===================================================
``clk``       8.0 ns   shared with fabric   core, AHB-Lite and emissivity stream
``acq_clk``   25.0 ns  asynchronous to clk  write side of the chord stream
``jtag_tck``  50.0 ns  asynchronous to clk  TAP, with ``jtag_tdo`` changing on the falling edge
============  =======  ===================  ===================================================

All three clocks run at 40 ns in scan shift. Each tree starts at its port, and its insertion delay is part of the timing views, so the chip balances its ``clk`` tree to the block as it would to any hard macro. The table gives two figures for each clock. The first is the range of the clock tree paths in the timing views (``titanite_bti_slow.lib``, ``_typ.lib`` and ``_fast.lib``, written from the final top layout) at an input transition of 0.1 ns, earliest to latest register. For ``jtag_tck`` it includes the falling-edge flop that drives ``jtag_tdo``. The second is the mean arrival at the registers on the ports in sign-off's clocks check of top-signoff-10, which adds the constraints' ``sg13g2_buf_2`` driver at the port and takes the middle of the early and late arrivals under 5% OCV. This mean is the reference of the port budgets below.

============  ============================  ===============  ===============  ===============
clock         figure                        slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
============  ============================  ===============  ===============  ===============
``clk``       timing views, range           2.85 to 3.25 ns  1.88 to 2.11 ns  1.32 to 1.48 ns
``clk``       sign-off, mean at port flops  3.22 ns          2.08 ns          1.45 ns
``acq_clk``   timing views, range           0.75 to 0.80 ns  0.49 to 0.53 ns  0.35 to 0.37 ns
``acq_clk``   sign-off, mean at port flops  0.91 ns          0.58 ns          0.38 ns
``jtag_tck``  timing views, range           0.65 to 0.71 ns  0.43 to 0.48 ns  0.30 to 0.34 ns
``jtag_tck``  sign-off, mean at port flops  1.10 ns          0.67 ns          0.43 ns
============  ============================  ===============  ===============  ===============

The port registers of each clock lie within 0.12 ns of their mean at every corner and in every mode (the same check). The ranges in the table were read from the timing views of the release 1.4 layouts (commit 7b99dee), at each register's active clock edge. The mean at the ``clk`` port registers is 3.22 ns at the slow corner, against 3.30 ns in release 1.2, 4.73 ns in release 1.1 and 3.65 ns in release 1.0. Every top register is balanced against the partitions' registers, so the insertion at the ports is the trunk from the west port to the partitions' pins at the spine's centre plus the partitions' own tree. The tree's root and inner cells are ``sg13g2_buf_16`` at both levels, one every 500 um at most along the top's trunk and at the tree builder's own spacing inside the partition (runs/top-clock-1.rst, runs/part-clock-1.rst).

The top's tree counts each partition's ``clk`` pin as a sink with the insertion delay of the partition's own tree, so it reaches those pins early by that much. On the routed top of the release 1.4 layouts (commit 7b99dee) the ``clk`` port reaches ``u_part1/clk`` in 1.09 ns at the slow corner (the flow's extraction, rising edge), and the partition's timing views give 1.90 to 2.15 ns (slow), 1.26 to 1.41 ns (typical) and 0.87 to 0.98 ns (fast) from its pin to its registers, at the same input transition. The partition's 142 bank gates add a gate and its subtree to most branches, about 0.4 ns at the slow corner.

Resets and modes
----------------

Every reset is asserted asynchronously. ``rst_n`` and ``acq_rst_n`` are released inside the block through its synchronizers, and ``rst_n`` must be released synchronously to ``clk``, as AHB-Lite's HRESETn is. ``jtag_trst_n`` acts on the TAP directly, as TRST* does in IEEE 1149.1, and must rise with ``jtag_tms`` at 1. The TAP then follows ``jtag_tms`` from the first rising TCK edge after the release, with no idle edges needed. The minimum lengths and what each reset clears are the specification's (section Resets), and a reset of one domain alone does the following:

===============  =================================  ================================================================
reset            minimum length                     alone, it
===============  =================================  ================================================================
``rst_n``        4 clk cycles and 2 acq_clk cycles  clears the clk domain and the partitions and loses any frame
                                                    output in progress, and clears the chord FIFO on both sides.
                                                    ``chord_ready`` falls at once, between acq_clk edges, and is low
                                                    at every acq_clk edge 11.9 ns or more after ``rst_n`` falls. A
                                                    chord taken at an earlier edge is lost. After release, bus
                                                    transfers are held with wait states until the rest of the clk
                                                    domain is out of reset.
``acq_rst_n``    4 acq_clk cycles and 4 clk cycles  clears the chord FIFO on both sides. ``chord_ready`` falls at
                                                    once, as for ``rst_n``, and stays low until both sides are out
                                                    of reset, and chords are then discarded up to the next
                                                    ``chord_last``. The frame in progress and the bus are not
                                                    disturbed.
``jtag_trst_n``  1 tck cycle                        takes the TAP to Test-Logic-Reset and aborts a BIST run. It
                                                    rises with ``jtag_tms`` at 1.
===============  =================================  ================================================================

The block has three modes. Shift and BIST are entered and left as follows:

- Shift. The chip sets ``test_mode`` and ``scan_en`` to 1 and runs every clock at 40 ns. ``test_mode`` takes each reset straight from its port, so ``rst_n``, ``acq_rst_n`` and ``jtag_trst_n`` must stay high while the chains shift. Shift leaves every flop with scan data, so the chip returns ``test_mode`` and ``scan_en`` to 0 and then holds all three resets for their minimum lengths before operation.
- BIST. ``MBIST_RUN`` requests a run when it becomes the TAP's current instruction. The run starts once no frame runs, the frame output has finished and no host access is in flight. From the request on, no frame starts and the memory windows answer ERROR. Every chord is discarded from the request on, those already in the FIFO and a partly stored or waiting frame included, up to and including the first ``chord_last`` that leaves the FIFO after the run has ended. The run ends by itself after one March, or is aborted by another instruction, ``jtag_trst_n`` or ``rst_n``. Either way the first frame after it starts cold and ``CTRL.GEO_VALID`` is cleared, so the host must load the geometry again.

We simulated the return from shift on the final netlists of both levels (``make -f ci.mk dft-scan-exit``). The testbench loads all 20 chains at 40 ns with a random pattern, and in a second run with all ones, then sets ``test_mode`` and ``scan_en`` to 0, returns each clock to its own period and holds all three resets for their minimum lengths. One whole frame of the idle case follows, from the geometry load to the last beat, and all 257 beats match the reference model in both runs. Without the resets (``dft-bad-scan-exit``) the flops keep their scan data: ``em_valid`` then rises with no frame owed, the geometry writes answer ERROR and no frame comes out. Note that a random load can hide a missing reset, because a reset synchronizer that holds a 0 resets its domain when ``test_mode`` falls, so the bad input loads all ones. Keeping ``test_mode`` high through the frame changed nothing in this simulation, which has no cell delays, so the chip must still return ``test_mode`` to 0 as described above.

Port timing
-----------

The block was closed with these external delays, and the chip must meet them outside. The constraints drive every input with a ``sg13g2_buf_2`` and load every output with 15 fF. Each delay is counted from the clock as it reaches the block's port registers, at the register whose arrival is nearest the mean in the table above (the sign-off helper's reference pin), so the chip's share excludes the block's insertion delay. The minimum delay is 0 ns in every case.

========================================  =======  =======  =======  ====================
ports                                     clock    func     bist     shift (40 ns clocks)
========================================  =======  =======  =======  ====================
``ahb_*``, ``rst_n``                      clk      3.6 ns   3.6 ns   3.6 ns
``em_*``                                  clk      3.2 ns   3.2 ns   3.2 ns
``chord_*``                               acq_clk  10 ns    10 ns    10 ns
``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``  tck      25 ns    25 ns    25 ns
``scan_in``, ``scan_out`` 0 to 17         clk      2.0 ns   2.0 ns   10 ns
``scan_in``, ``scan_out`` 18              acq_clk  6.25 ns  6.25 ns  10 ns
``scan_in``, ``scan_out`` 19              tck      12.5 ns  12.5 ns  10 ns
========================================  =======  =======  =======  ====================

``jtag_tdo`` is timed from the falling edge of TCK. ``acq_rst_n`` can change at any time, since it is asserted asynchronously and released through a synchronizer. ``jtag_trst_n`` can change at any time while ``jtag_tms`` is 1. ``test_mode`` and ``scan_en`` are static within a mode. The delays are those of the committed constraints, and sign-off holds each mode to at least the figures that the specification's limits give (AHB-Lite 3.6 ns, emissivity 3.2 ns, chord 10 ns, TAP 25 ns, and 2.0 ns for every other port). Every output comes straight from a flop, and every input goes to a flop or a synchronizer.

Scan
----

Scan uses mux-D flops in 20 chains between ``scan_in[19:0]`` and ``scan_out[19:0]``, with no compression. ``test_mode`` = 1 takes every reset straight from its port, and ``scan_en`` = 1 holds every clock gate open and selects the scan path. The lengths below are traced by ``scripts/scan_chains.py`` through the hand-off netlists of both levels of the release 1.4 layouts (release-7, commit 16702ba), which put all 35,923 flops on a chain, the 736 spare flops among them.

=======  ======================  =============================  ==========================================
chains   clock                   flops                          note
=======  ======================  =============================  ==========================================
0 to 15  clk, in the partitions  2,066, 2,067, 2,067 and 2,067  chains ``4k`` to ``4k + 3`` run through
         ``u_partk``
16, 17   clk, top                1,220 each
18       acq_clk                 290
19       tck                     125                            the last flop captures on the falling edge
=======  ======================  =============================  ==========================================

A full load or unload takes 2,067 shift cycles, 82.7 us at 40 ns. Each chain ends on a flop with a reset, so ``scan_out`` is known after reset in functional mode, and no chain ends on a synchronizer's first stage. There is no ATPG pattern set yet.

Spare cells
-----------

Both levels carry banks of spare cells for metal-only changes. Each bank holds a two-input NAND and NOR (``sg13g2_nand2_2``, ``sg13g2_nor2_2``), two inverters (``sg13g2_inv_2``), a 2:1 mux (``sg13g2_mux2_2``), an AOI21 (``sg13g2_a21oi_2``), two buffers (``sg13g2_buf_4``, ``sg13g2_buf_2``) and two scan flops (``sg13g2_sdfrbpq_1``), with a low and a high tie cell. Every gate input is tied low, and every gate output is open. The banks are placed after global placement on an even grid over the rows, and the partition keeps them 50 um from its crossing channels and their mouths, the top 50 um from the partitions and the spine memories. A bank is only of use near logic that a change could touch, so the top places its banks only in 100 um squares that hold at least 20 logic cells at global placement, which keeps them out of the spine's east part, where the top has no logic. Instances are named ``spare_<bank>_<index>``, with the ties at index 0 and 1 and the flops at 10 and 11.

=================  =====  ===========  ====  ===================  =============================================
level              banks  spare cells  ties  share of placed      where
=================  =====  ===========  ====  ===================  =============================================
``bti_partition``  85     850          170   1.55% (1.86% with    lane band, vector band and inner strip, on a
                                             ties)                grid of about 120 um
``titanite_bti``   28     280          56    1.53% (1.84% with    the spine's west part and centre (x 58 to
                                             ties)                2,593 um), on a grid of about 138 um
=================  =====  ===========  ====  ===================  =============================================

The spare flops are not left idle. Each takes the level's clock (the partition's root-gated clock, and ``clk`` from its port at the top), so the clock tree balances it with its neighbours, and each sits on a scan chain with ``D`` tied low, ``RESET_B`` tied high and ``SCE`` on ``scan_en``. A register made from one later is therefore clocked and scanned without a change to the tree or the chains, and only its ``D`` and ``Q`` are rewired. The spare flops count in the scan chain lengths and in the gated-flop figure, behind the root gate in a partition and on the free clock at the top. At the top the 56 spare flops are balanced sinks of ``clk`` like every other register, since a register built later from one must meet the timing of the logic that it joins, and a branch that the tree does not balance would leave that change to close its own skew. With the banks kept near the logic the tree spans the 2.7 mm of the spine that holds logic, and the insertion delay at the ports is lower than in release 1.1 (see Clocks). The top's chains 16 and 17 keep 1,220 flops each, and the gated-flop figure is 77.9% for the top and 98.2% for the block. Spare gates and ties are marked don't-touch, so repair, fill and routing keep them, and they count in the utilization.

A metal-only change connects a bank's cells to the nets it needs, reroutes only the touched nets and leaves the cells, their places and the fill unchanged.

BIST through the TAP
--------------------

A tester can run the memory BIST from the TAP alone, with no bus access. ``MBIST_RUN`` (1000) starts a run and ``MBIST_STATUS`` (1001) reads DONE, PASS, ABORTED, the fail flags and the selected macro's signature, with the fields given in the TAP section of :doc:`interface`. One ``MBIST_RUN`` tests all 30 macros at once. Every engine runs its macros in parallel, so the run lasts one March C- over the deepest macro, 512 words at ten accesses a word.

#. Release ``rst_n`` and keep ``test_mode`` and ``scan_en`` low. A frame that is running, or output that is still going out, delays the start.
#. Reset the TAP, by ``jtag_trst_n`` with ``jtag_tms`` at 1 or by five TCK edges with ``jtag_tms`` at 1, and go to Run-Test/Idle.
#. Load ``MBIST_RUN`` (1000) and stay in Run-Test/Idle for at least 860 TCK cycles at 20 MHz. A change of instruction before the March ends aborts the run.
#. Load ``MBIST_STATUS`` (1001) and shift 72 bits with 0 in bits 4:0. This first capture is only a check, because the status crosses from clk without a synchronizer.
#. Shift 30 more scans of 72 bits. Scan ``n`` (1 to 30) captures the signature of macro ``n - 1`` in bits 71:8 and the flags in bits 7:0, and shifts in the select code of macro ``n`` (0 after the last).

A good run reads DONE and PASS set, the five fail flags and ABORTED clear in every scan, and each signature equal to the one for its macro type below. The signatures are computed by the reference model for a fault-free March C- and are committed in ``tests/cases/mbist_signatures.hex``.

================  =========================================  ==================
select codes      macros                                     signature
================  =========================================  ==================
7k to 7k + 3      geo0 to geo3 of partition k, 512x64        0x520752071446069D
7k + 4 to 7k + 6  wgt, vec0 and vec1 of partition k, 256x32  0x000000000C49622D
28 and 29         chord and projection memories, 64x64       0x0000000000077070
================  =========================================  ==================

The figures below were measured by ``make -f ci.mk dft-bist`` with the kit's cell and SRAM models on the final netlists of release 1.1's layouts, in the release run (runs/release-2.rst), as in release 1.0. The same run on the RTL (``dft-bist-rtl``) gave the same counts.

==============================================  ==========================
step                                            time
==============================================  ==========================
end of the ``MBIST_RUN`` load to the run's end  5,136 clk cycles (41.1 us)
wait in Run-Test/Idle used by the testbench     860 TCK cycles (43.0 us)
status and 30 signatures read back              120.4 us
==============================================  ==========================

A read-back after only 600 TCK cycles (the testbench run with ``+run_tck=600``) showed ABORTED set and DONE clear. With one read data bit of partition 2's geo1 held at 0 (``dft-bad-bist``, on the netlists and on the RTL), PASS was clear, only partition 2's fail flag was set and only the signature of macro 15 differed.

Power
-----

Sign-off measures power at the typical corner on the final netlists with their extracted parasitics, over the bench's own run of each load and the window that the run prints (the specification's power section). Full load comes from the whole sign-off runs (top-signoff-10, part-signoff-8). Partial and idle load come from the power runs of ``make signoff-power`` on the same layouts (commit 7b99dee).

============  ========  ==============  =======================================  ==================
load          block     standard cells  limit                                    ratio to full load
============  ========  ==============  =======================================  ==================
full load     129.0 mW  99.8 mW
partial load  23.24 mW  22.29 mW        block at most 40% of full load           18.01%
idle          5.98 mW   5.974 mW        standard cells at most 15% of full load  4.63%
============  ========  ==============  =======================================  ==================

The block figure is the top's ``power_mw``, which counts each partition at 30.69 mW (full), 4.35 mW (partial) and 0.057 mW (idle). The standard cells are each level's ``power_mw`` less its ``macro_power_mw``, 23.41 mW a partition and 6.22 mW in the top at full load, and the SRAMs take the rest.

The project's script (``make -f ci.mk dft-power``) puts the full load at 109.3 mW, partial at 17.0% and idle standard cells at 5.6% of that (the DFT scripts of release-7, commit 16702ba). Its figures are estimates, and sign-off's stand in the table.

Partial load is a frame that converges within a quarter of its iteration budget. In idle the clock runs between frames, the partitions' root clock gates are off and every SRAM is deselected.

What the chip must provide
--------------------------

- TopMetal2 and above. The block uses TopMetal2 only for its twelve taps. The chip's supply grid on TopMetal2 must land on every tap and can run over the rest of the block, outside the keep-out.
- The supply at the taps. Each tap must carry the current in the table above, and 1.25 times that at the 1.25 times full load that the drop limit names. The block's drop budget starts at its taps.
- Density fill. The block holds filler cells but no metal fill, and the kit's density rules were not checked on it. The chip's fill must cover the block on every layer, and DRC of the merged chip must include the density rules.
- The monitor in the keep-out, with its wires entering from the north or east edge, and a place and route that takes the block's outline from its ``OVERLAP`` layer.
- ``clk`` from the fabric's tree, balanced to the block's insertion delay, and ``acq_clk`` and ``jtag_tck`` from their sources. ``rst_n`` released synchronously to ``clk``.
- ``test_mode`` and ``scan_en`` tied or driven low in operation, and the scan and TAP ports reached from the chip's test access. The boundary register belongs to the chip, as does the manufacturer field of the IDCODE (see the TAP section of :doc:`interface`).

Open items that concern the chip
--------------------------------

- The flow's global-route gate is missed by 4 tracks in the top (release 1.4 layouts, commit 7b99dee), on edges that detailed routing then closes. Every open item stands in ``signoff/pending`` with its figure, and the README gives the state of each target.
- The power figures rest on the SRAMs' typical tables and a zero-delay simulation, so they are estimates.
- There is no ATPG pattern set.
