Top sign-off, first whole runs
==============================

Whole ``signoff run signoff/titanite_bti.toml``, every mode (func, bist, shift) at every corner, with the partition of runs/part-signoff-1.rst as a hardened block (its own passing run is found and its GDS merged). The first run read the layout of commit 43b51f2, the passing run the layout and configuration of commit 8b8cb03.

First run
---------

::

    FAIL  structure    fail unread_input: 8 unread inputs not listed ...: ahb_hburst[0], ahb_hburst[1], ...
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_part1/edge_s_out_data[12]
                       1.069 ns (at most 1), u_part1/edge_s_out_data[13] 1.052 ns (at most 1)
    ERROR gatesim      error synth/build: the bench does not build: %Error-PINNOTFOUND: ... Pin not
                       found: 'test_mode'
    FAIL  equiv        fail registers: 1 of 2803 registers' next states differ from the synthesised
                       netlist: em_last

- The slave ignores HBURST and HPROT and tells a transfer by HTRANS[1] alone, as the interface specification says, so those eight inputs are listed under ``[[allow]]``.
- The three slews were on top-level nets driven by a partition's edge-row pins toward the spine. The top's repair had no margin, and sign-off reads the slow corner at 1.12 times the nominal capacitance that the flow extracts. Repair now keeps 15% of the slew and load limits in hand at placement, after the clock tree and in an ECO round on the extracted routes, which now always runs.
- gatesim and equiv read a synthesized netlist from before the RTL changes of c2966cf and 2a0d828, because ``make titanite_bti-gds`` did not refresh ``build/titanite_bti/synth``. It now does.

Passing run
-----------

::

    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 8
    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  crossings    12 of 12 items passed
            note: listed with a reason, and not verified: static/u_mbist.status_flags
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        5 of 5 items passed
            note: each bti_partition counts with the 65.96 mW of its own run
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2; VSS over its 6 pin shapes on TopMetal2
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed
            note: black boxes, not checked inside: bti_partition (passed in .../bti_partition/report.json)
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS titanite_bti: 30 passed; not applicable: frozen, rebuilt, faults, record

================================  ==================  ==================
figure                            first run           passing run
================================  ==================  ==================
setup slack, every mode, corner   +0.683 ns (flow)    +0.608 ns
hold slack, every mode, corner    +0.086 ns (flow)    +0.081 ns
slew misses at the slow corner    3                   0
global-route overflow (flow)      197 tracks          466 tracks
router DRC markers                0                   0
top cells placed                  not read            18,167
block power, full-load frames     not read            269.2 mW
static IR drop, top               not read            0.947% (11.4 mV)
================================  ==================  ==================

The IR drop is read at full load from the six TopMetal2 taps of each rail, which are the rails' only pins. At 1.25 times full load it is 1.18%, inside the top's share of 1.25% (1.0% at full load). It is the figure nearest its limit. The power is an estimate: each partition counts with its own run's figure, the SRAMs' Liberty and a zero-delay simulation.

The slew repair's extra buffers sit at the spine's centre and raised the global-route overflow from 197 to 466 tracks, which stays listed in signoff/pending (stage/titanite_bti/overflow). Detailed routing closes without a marker.

Not run or not judged: the kit's extra DRC rules and density, the inside of the SRAMs and of the partition (passed at its own level), the BIST status crossing (taken on its reason), glitch power. Four mutants survive while the scores pass (u_part3 ``dot_in_last``, ``u_part1.u_geo1.read_pending``, ``u_core_reset.stage1``, ``u_part1`` ``mode_back_q``); the README lists why each is not visible at the ports.

Flat timing
-----------

``make titanite_bti-flat`` on the passing layouts (commit 8b8cb03): both final netlists, the partition's on each of its four instances, each level's nominal extracted parasitics at both corners, one mode a session.

=====  ======  =========  =========  ===========  ==============
mode   corner  check      all paths  reduce4      broadcasts
=====  ======  =========  =========  ===========  ==============
func   slow    setup      +0.486     +5.194       +3.804
func   fast    hold       +0.053     +0.311       +0.581
bist   slow    setup      +0.486     +5.194       +3.804
bist   fast    hold       +0.053     +0.311       +0.581
shift  slow    setup      +4.285     +37.194      +35.804
shift  fast    hold       +0.053     +0.311       +0.581
=====  ======  =========  =========  ===========  ==============

Slow-corner hold is +0.154 ns and fast-corner setup +2.754 ns in func and bist. 58 drivers have no parasitics (ports and the SRAMs' pins). Flat timing reads the nominal extraction at both corners, without sign-off's 1.12 and 0.88 capacitance scaling, so it is a cross-check of the hierarchy and not a replacement for each level's sign-off.
