top-signoff-4: the top with its new clock tree, flat timing and power
======================================================================

The top was rebuilt with the clock tree and spare placement of runs/top-clock-1.rst. The partition was not changed: its final DEF, netlist and views are byte for byte those of part-signoff-3 (its GDS was streamed again with a new time stamp and then restored to the signed-off bytes, which differ from the new stream only in that stamp). A whole ``signoff run signoff/titanite_bti.toml --record -j 10`` gave SIGNOFF PASS in 30 minutes: 30 checks passed, and frozen, rebuilt, faults and record were not applicable (record renewed the top's figures in runs/signoff.csv).

::

    PASS  clocks       33 of 33 items passed, 500 s
    PASS  power        5 of 5 items passed, 1011 s
    PASS  ir           2 of 2 items passed, 1132 s
    PASS  lvs          11 of 11 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1736 s
    SIGNOFF PASS titanite_bti: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================================  ===================================  ===================================
figure                                                 top-signoff-3                        top-signoff-4
=====================================================  ===================================  ===================================
setup, worst mode and corner                           +0.929 ns                            +0.751 ns
hold, worst mode and corner                            +0.106 ns                            +0.102 ns
mean ``clk`` at port registers, slow / typical / fast  4.73 / 2.87 / 1.84 ns                3.30 / 2.04 / 1.34 ns
static IR drop, VDD / VSS                              0.546% (6.55 mV) / 0.376% (4.51 mV)  0.538% (6.46 mV) / 0.377% (4.53 mV)
block power, full-load frames                          275.8 mW                             275.6 mW (4 x 67.40 mW partitions)
top cells placed                                       19,019                               18,355
spare cells and ties at the top                        290 and 58, x 103 to 3,879 um        290 and 58, x 99 to 2,716 um
global-route overflow after repair                     3 tracks (pending)                   3 tracks (pending)
mutants, all / control                                 27/30, 19/20                         27/30, 19/20
=====================================================  ===================================  ===================================

Worst paths:

- setup, slow corner, func and bist: ``u_ahb.state[2]`` to ``u_ahb.ahb_hrdata[24]``, +0.751 ns, inside the AHB-Lite slave at the west end. The input paths from ``ahb_haddr`` that limited top-signoff-3 now come second. In shift mode the worst setup is +5.02 ns.
- hold, fast corner, every mode: the scan link from the spare flop ``spare_6_10`` to ``u_frame_seq.bc_data[28]``, +0.102 ns, then the chord input paths.

The tree is 581 clock buffers on ``clk`` (682 before), and the top's own standard cells take 6.00 mW at full load (6.18 mW before), of which 2.67 mW is clock.

Flat timing
-----------

``make titanite_bti-flat`` on sign-off's corner parasitics of part-signoff-3 and this run, one mode and corner a session. Every driver without parasitics has its reason: 4,016 a session, which are the 4,008 open outputs of the gates in the 501 spare banks and eight unread AHB-Lite inputs, with no unexplained and no partly annotated driver. ``make titanite_bti-flat-bad`` takes the top's slow parasitics without the net that drives ``chord_ready`` and fails as it must: "315 drivers without parasitics, 314 explained, 1 unexplained".

=====  ======  ==============  =========  =======  ==========  =================
mode   corner  check           all paths  reduce4  broadcasts  step-size divider
=====  ======  ==============  =========  =======  ==========  =================
func   slow    setup           +0.541     +5.104   +2.973      +0.900
func   slow    hold            +0.203     +0.951   +2.063      +0.398
func   fast    setup           +2.904     +6.755   +6.051      +4.512
func   fast    hold            +0.079     +0.334   +0.683      +0.127
bist   both    setup and hold  as func    as func  as func     as func
shift  slow    setup           +5.019     +37.104  +34.973     +26.381
shift  slow    hold            +0.203     +0.951   +2.063      +0.398
shift  fast    setup           +6.860     +38.755  +38.051     +28.512
shift  fast    hold            +0.079     +0.334   +0.683      +0.127
=====  ======  ==============  =========  =======  ==========  =================

All figures are in ns. Release 1.0 gave +0.349 ns slow setup and +0.083 ns fast hold in func on its layouts. The worst three paths of each check:

- func and bist, slow setup: ``g_lane[3].u_mac.operand[11]`` to ``product[31]`` in ``u_part3``, ``u_part1`` and ``u_part0``, +0.541 ns each, the multiply that limits the partition alone (part-signoff-3, +0.543 ns).
- func and bist, fast setup: ``ahb_haddr[13]`` to ``u_ahb.ahb_hreadyout``, ``u_ahb.state[0]`` and ``u_ahb.mem_pending``, +2.904, +2.919 and +2.953 ns.
- every mode, hold: ``ahb_haddr[2]`` to ``u_ahb.phase_word[0]`` and ``rst_n`` to ``u_ahb.phase_word[4]``, then at the fast corner the scan link from ``spare_6_10`` to ``u_frame_seq.bc_data[28]`` (+0.079, +0.094 and +0.102 ns) and at the slow corner ``ahb_haddr[6]`` to ``u_ahb.phase_word[4]`` (+0.203, +0.257 and +0.268 ns).
- shift, setup: ``u_chord_fifo.g_entry[5].value[32]`` to ``u_chord_store.count[3]``, ``[2]`` and ``[4]``, +5.019 to +5.112 ns slow.

The floorplan checks then passed on both final DEFs (``FLOORPLAN CHECK PASS``, ``check_top_floorplan: 0 failed``).

Power at each load
------------------

The top's clock network changed, so the top's partial and idle power runs were repeated with the partitions' power of the same loads from ``make signoff-power`` at a737f2b, whose partition runs still hold, since the partition is unchanged. ``make signoff-power-check`` then gave:

============  ========  ==============  =======================================  ==================
load          block     standard cells  limit                                    ratio to full load
============  ========  ==============  =======================================  ==================
full load     275.6 mW  246.5 mW
partial load  51.1 mW   50.1 mW         block at most 40% of full load           18.53%
idle          5.69 mW   5.69 mW         standard cells at most 15% of full load  2.06%
============  ========  ==============  =======================================  ==================

``make signoff-power-bad`` still fails as it must.

Global route
------------

The top's global route ends 1 track over before repair and 3 after it, on two upright gcell edges in the spine's first gcell row above ``u_part1``'s pin field (runs/titanite_bti_congestion.png). At x 1,879 um, y 1,346 um, 12 wires use 10 tracks, and all of them carry bits of the sequencer's settings ``seq_x_min`` and ``seq_x_init``, each driven by one buffer of timing repair to the pins of two to four partitions, so each net comes down into ``u_part1``'s pins there and leaves for the next partition. The other edge is 1 over at x 2,016 um, beside the channel to ``u_part2``, where the TAP and scan nets come up from the south edge. No spare bank lies in that row, since the banks keep 50 um from the partitions. The row stays in signoff/pending with the earlier attempts. Detailed routing closes with 0 violations and 0 antenna faults.

Not run in this run: the partition (unchanged), and the kit's extra DRC rules on the new top, which ran separately (drc-full-2).
