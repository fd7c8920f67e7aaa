Titanite-BTI integration notes
==============================

Titanite-BTI is delivered as one hard macro, ``titanite_bti``, which contains four placed copies of the hardened partition ``bti_partition``. These notes give what the chip needs to place it, feed it, clock it, constrain it and test it. Ports and registers are specified in :doc:`interface`, and the layout is derived in :doc:`floorplan`.

The block is not signed off yet. The open items are listed in the README and in ``signoff/pending``, and the last section below repeats the ones that concern the chip.

Hand-off views
--------------

``make handoff`` builds both levels from the repository and writes the views of each into ``build/handoff/LEVEL``. The chip needs only the ``titanite_bti`` set. The partition set is for flat timing and debug, and the top's own read-back takes the partition's abstract and timing views from it. The partition's files carry the same suffixes.

=================================  ================================================================  ==================================
file                               contents                                                          written by
=================================  ================================================================  ==================================
``titanite_bti.gds``               full layout, with the partitions and SRAMs merged                 GDS merge of the final DEF
``titanite_bti.def``               routed layout                                                     finish stage
``titanite_bti.lef``               abstract: outline, pins and obstructions                          views stage
``titanite_bti_slow.lib``          timing view at the kit's slow_1p08V_125C                          views stage
``titanite_bti_typ.lib``           timing view at the kit's typ_1p20V_25C                            views stage
``titanite_bti_fast.lib``          timing view at the kit's fast_1p32V_m40C                          views stage
``titanite_bti.v``                 routed netlist, partitions as instances of ``bti_partition``      ``scripts/handoff_netlist.tcl``
``titanite_bti_pg.v``              the same netlist with every supply pin connected                  ``scripts/handoff_netlist.tcl``
``titanite_bti_slow.spef``         parasitics, capacitance 1.12 times nominal                        ``scripts/handoff_spef.tcl``
``titanite_bti_typ.spef``          parasitics, nominal                                               ``scripts/handoff_spef.tcl``
``titanite_bti_fast.spef``         parasitics, capacitance 0.88 times nominal                        ``scripts/handoff_spef.tcl``
``titanite_bti_func.sdc``          constraints of the functional mode                                ``scripts/handoff_sdc.tcl``
``titanite_bti_shift.sdc``         constraints of scan shift                                         ``scripts/handoff_sdc.tcl``
``titanite_bti_bist.sdc``          constraints of memory BIST                                        ``scripts/handoff_sdc.tcl``
``MANIFEST.json``                  every file of both sets, with the read-back results               ``scripts/handoff_manifest.py``
=================================  ================================================================  ==================================

The manifest gives each file's stage, script, source database, size and SHA-256, and the commit it was built from. A commit is marked ``-dirty`` when the checkout had changes.

Each timing view was written in a session with only its own corner loaded, from the constraints without their driving cells, so the chip's own drivers are not counted twice. Each is named after the kit's cell library of its corner and carries that library's nominal and operating conditions. The SRAM models behind them are the kit's, and the typical view rests on the SRAMs' typical tables only.

The parasitics are extracted from the final database with the kit's rules, which are nominal only. As in sign-off, the slow corner takes their capacitance 1.12 times and the fast corner 0.88 times, ground and coupling alike, while resistance stays nominal. Each via takes its resistance from the kit's technology LEF, because the flow's RC settings stay in the database with far lower values. We extract the hand-off parasitics ourselves rather than take those that the sign-off run leaves, because the hand-off set is written before sign-off runs and must build from a clean checkout.

Each mode's constraints are the committed SDC as the timer reads it in that mode, over the routed clock tree with both corners' parasitics loaded. The port budgets' reference pins and the case analysis are written out, so the chip reads the file without ``SIGNOFF_MODE`` and without the sign-off helper that the committed SDC sources. Note that the reference pin is chosen with both corners loaded, whereas sign-off chooses it in a session for each corner.

The top's supplies enter at six pins a rail (``VDD_north_0`` to ``VDD_south_2`` and ``VSS_north_0`` to ``VSS_south_2``), one at each TopMetal2 tap, and all pins of a rail are one net inside the block. The netlist with supply pins joins each of them to its rail by an ``assign``.

Every view is read back in a session of its own, and any view that fails fails ``make handoff``:

- the abstract with the technology LEF, against the DEF's die area and pins,
- the netlist with supply pins against the abstract's pins, with every supply pin of every cell on a net and each rail's pins on one net,
- each timing view against the kit corner it rests on and against the netlist's ports, with every instance of the netlist linked to a Liberty cell,
- each SPEF against the netlist, with every driver annotated,
- each mode's SDC on the netlist and parasitics without a warning, giving the worst setup and hold slack at both corners that the committed SDC gave,
- the GDS's top cell, outline, pin shapes and labels against the abstract, with no empty cell but the SRAMs' own, and for the top each merged partition at its abstract's size.

The read-back treats every warning as a fault but one. The reader's notice that an ``assign`` joins a rail's pins is expected at the top, and the check then holds those pins to one net instead. ``make handoff-bad`` spoils one view of the partition's set at a time (a SPEF net, a LEF pin, the LEF size, the Liberty corner, a cell, a supply pin, an SDC port, the clock period, the GDS top cell and a pin label) and passes only when each fails its read-back with the fault it names.

Outline and placement
---------------------

============================  ============================================================
item                          value
============================  ============================================================
outline                       3,502.08 x 3,485.16 um, 12.2 mm2
orientation                   as drawn (R0); the floorplan's pin sides assume it
interfaces, ``clk``, resets   west edge, at the spine's end
TAP and scan                  south edge, in the channel between the two south partitions
keep-out                      160 um square at the north-east corner, empty on every layer
TopMetal2                     only the twelve supply taps below
routing inside the block      up to TopMetal1
============================  ============================================================

The north-east keep-out holds the chip's process and temperature monitor. Nothing of ours lies in it, neither cells nor signal or supply wires, and the abstract blocks it, so the chip can route to the monitor over it.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``. Each enters at six TopMetal2 taps, 200 x 10 um, three on the north edge and three on the south edge. The chip's TopMetal2 grid lands on them and on nothing else of the block.

=====  ===========================================  =====================
rail   tap centres, x in um                         y in um
=====  ===========================================  =====================
VDD    478.68, 1,646.04, 2,813.40                   5.00 and 3,480.16
VSS    688.68, 1,856.04, 3,023.40                   5.00 and 3,480.16
=====  ===========================================  =====================

The static drop inside the block is analysed from these taps. The block uses all of the 2% budget at 1.25 times full load (1.6% at full load): 1.0% from the taps to the partitions' pins and the top's cells, and 0.6% inside a partition. The chip's grid must therefore hold each tap within its own budget, which is outside this block's.

Clocks and resets
-----------------

=============  ========  ====================  ==========================================================
port           period    relation              note
=============  ========  ====================  ==========================================================
``clk``        8.0 ns    shared with fabric    AHB-Lite, emissivity stream and core
``acq_clk``    25.0 ns   asynchronous to clk   chord stream
``jtag_tck``   50.0 ns   asynchronous to clk   TAP; ``jtag_tdo`` changes on the falling edge
=============  ========  ====================  ==========================================================

The clock trees start at the ports. Their insertion delay is part of the timing views, so the chip balances its ``clk`` tree to the block as it would to any hard macro. All three clocks run at 40 ns in scan shift.

Resets are asserted asynchronously and released inside the block through its own synchronizers. ``rst_n`` must be released synchronously to ``clk``, as AHB-Lite's HRESETn is. The minimum lengths are 4 clk cycles and 2 acq_clk cycles for ``rst_n``, 4 acq_clk cycles and 4 clk cycles for ``acq_rst_n``, and 1 tck cycle for ``jtag_trst_n``. What each reset clears is given in the specification's section on resets.

Port timing
-----------

The block's constraints give the fabric these shares of each period. They are the budgets the block was closed to, so the chip must meet them outside.

=====================================  ===============  ==============================
ports                                  clock            external delay, in and out
=====================================  ===============  ==============================
``ahb_*``                              clk              3.6 ns
``em_*``                               clk              3.2 ns
``chord_*``                            acq_clk          10 ns
``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``  tck           25 ns, TDO from the falling edge
=====================================  ===============  ==============================

Every output comes straight from a flop, and every input goes to a flop or a synchronizer.

Test
----

Scan uses mux-D flops in 20 chains between ``scan_in[19:0]`` and ``scan_out[19:0]``. ``test_mode`` = 1 takes every reset straight from its port, and ``scan_en`` = 1 holds every clock gate open and selects the scan path. Shift runs at 40 ns on all three clocks.

==============  =========================  ======  =========================================
chains          clock                      flops   note
==============  =========================  ======  =========================================
0 to 15         clk, in the partitions     2,031   four a partition; odd chains have 2,032
16, 17          clk, top                   1,192
18              acq_clk                    290
19              tck                        127     the last flop captures on the falling edge
==============  =========================  ======  =========================================

Each chain ends on a flop with a reset, so ``scan_out`` is known after reset in functional mode. No chain ends on a synchronizer's first stage. There is no compression and no ATPG pattern set yet.

Memory BIST runs under the TAP: load ``MBIST_RUN`` (1000) to start, then ``MBIST_STATUS`` (1001) to read DONE, PASS, the fail flags and the selected macro's signature. The status crosses from clk without a synchronizer, so it is captured again once DONE or ABORTED has been seen. The expected signatures of a good run are in ``tests/cases/mbist_signatures.hex``. A BIST run invalidates the geometry, which the host must load again. The IDCODE is 0x1B710001.

BIST through the TAP
--------------------

A tester can run the memory BIST from the TAP alone, with no bus access. One ``MBIST_RUN`` tests all 30 macros at once. Every engine runs its macros in parallel, so the run lasts one March C- over the deepest macro, 512 words at ten accesses a word.

#. Release ``rst_n`` and keep ``test_mode`` and ``scan_en`` low. A frame that is running, or output that is still going out, delays the start.
#. Reset the TAP and go to Run-Test/Idle.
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

The figures below were measured by ``make -f ci.mk dft-bist`` on the final netlists of both levels with the kit's cell and SRAM models. The same run on the RTL (``dft-bist-rtl``) gave the same counts.

======================================================  ===================================
step                                                    time
======================================================  ===================================
end of the ``MBIST_RUN`` load to the run's end          5,136 clk cycles (41.1 us)
wait in Run-Test/Idle used by the testbench             860 TCK cycles (43.0 us)
status and 30 signatures read back                      120.4 us
======================================================  ===================================

A read-back after only 600 TCK cycles (the testbench run with ``+run_tck=600``) showed ABORTED set and DONE clear. With one read data bit of partition 2's geo1 held at 0 (``dft-bad-bist``, on the netlists and on the RTL), PASS was clear, only partition 2's fail flag was set and only the signature of macro 15 differed.

Open items that concern the chip
--------------------------------

- The die is 1.005:1 against the 1.3:1 asked for, because the partition synthesizes to about 59,600 cells against the 25,000 planned. The outline above is the one the block is built to.
- Global routing at the spine's centre and at the partition's lower crossing channel ends over the adjusted capacity, though detailed routing closes with no violations.
- The power figures rest on the SRAMs' typical tables and a zero-delay simulation, so they are estimates.
