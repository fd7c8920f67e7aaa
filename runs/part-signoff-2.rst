part-signoff-2: the partition on the new outline
================================================

A whole ``signoff run signoff/bti_partition.toml --record`` on the layout of commit c707ef9 (RTL of 8e55bed, rails joining every second strap) gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable (record wrote its 16 figures to runs/signoff.csv). It took about 30 minutes with 12 jobs.

::

  PASS  rtl  7 of 7 items passed
  PASS  slack  63 of 63 items passed
  PASS  drc  3 of 3 items passed
  note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs  11 of 11 items passed
  PASS  ir  2 of 2 items passed
    PASS  goals
    SIGNOFF PASS bti_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check passes with no ``[[retimed]]`` entry (see the specification's RTL freeze section for the three RTL changes that made that so).

=============================  ===================  =====================
figure                         part-signoff-1       part-signoff-2
=============================  ===================  =====================
outline                        1,716.00 x 1,538.46  1,993.92 x 1,323.00
die_area_um2 (goal 2,720,000)  2,640,000            2,637,956
registers                      8,126                8,097
utilization, our definition    62.8%                61.8% (63.7% of rows)
setup, worst mode and corner   +0.301 ns            +0.132 ns
hold, worst mode and corner    +0.110 ns            +0.102 ns
static IR drop                 0.043%               0.082% (0.99 mV)
power over full-load frames    65.96 mW             65.69 mW
global-route overflow          24 tracks            9 tracks (pending)
router violations, DRC, LVS    0, clean, clean      0, clean, clean
=============================  ===================  =====================

Worst paths, func mode:

- setup, slow corner: ``bist_sig_sel[0]`` to ``u_mbist.bist_sig[20]``, +0.132 ns. The input's 4.0 ns budget and the signature select spread across the lane band (an OR3 and buffer tree driving the 64 AOI selects) limit it.
- setup, slow corner: ``u_geo_stream.coef[106]`` to ``u_lanes.g_lane[6].u_mac.product[30]``, +0.351 ns, the 16 x 16 multiply.
- setup, slow corner: ``u_mbist.u_geo_march.element[0]`` to ``u_mbist.u_geo_march.addr[8]``, +0.365 ns, the March address step.
- hold, fast corner: ``u_geo_stream.sram_men[3]`` to ``u_geo3.u_macro/A_MEN``, +0.102 ns, and ``u_geo_stream.sram_addr[0]`` to the same macro, +0.104 ns; ``u_vector.vec1_men`` to ``u_vec1.u_macro``, +0.109 ns. The SRAM input hold that delay cells meet, as planned.

The drop doubled because each rail now joins TopMetal1 at every second strap, which took the partition's global-route overflow from 33 to 9 tracks (part-floorplan-2). It is 0.08% against the partition's 0.6% share. The 9 tracks stay in signoff/pending. Not run: the kit's extra DRC rules and density.
