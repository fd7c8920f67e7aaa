Titanite-BTI specification
==========================

Titanite-BTI inverts the 64 chord powers of a bolometer camera onto a grid of 32 rows by 16 columns (512 pixels) once every 2 kHz frame. It solves the Tikhonov-regularized minimum-Fisher problem by conjugate gradient (CG) on the normal equations, warm-started from the previous frame's solution, and streams the emissivity and the total radiated power out. It is built in IHP SG13G2 at 125 MHz as four identical hardened partitions (``bti_partition``, instances ``u_part0`` to ``u_part3``) around a top-level spine (``titanite_bti``).

This document is the reference for the RTL, the reference model (``model/bti_model.py``) and the testbench. The model is bit-exact to the arithmetic given here. Port timing and the register map are in :doc:`interface`.

Problem and algorithm
---------------------

Pixel ``p = 16 * row + col`` holds emissivity ``x[p]``. Chord ``c`` (0 to 63) measures ``b[c]``, and the geometry matrix ``T[c][p]`` holds each chord's weight on each pixel. The block minimizes

    ``|T x - b|^2 + x' H x``

where ``H`` is the weighted-gradient smoothing operator defined below, whose weights are recomputed from the solution (minimum Fisher). CG runs on ``A x = T' b`` with ``A = T' T + H``:

#. restart: weights ``w`` from ``x``, residual ``r = T'(b - T x) - H x``, direction ``d = r``, ``rr = r.r``
#. iteration: ``d = r + beta d`` (``beta = 0`` in the first iteration after a restart), ``q = T'(T d) + H d``, ``alpha = rr / d.q``, ``x = x + alpha d``, ``r = r - alpha q``, ``rr_new = r.r``, ``beta = rr_new / rr``

A frame runs ``RESTARTS`` restarts (3 from reset), each followed by ``ITERATIONS`` iterations (6 from reset), and stops early when ``rr`` is at or below ``RR_THRESH``.

Pixels and partitions
---------------------

Partition ``k`` holds rows ``8k`` to ``8k + 7``. Its local pixel is ``p_local = p - 128 k`` (0 to 127), in raster order (16 pixels a row). Pixels are always processed in ascending local order.

Number formats
--------------

All values are two's complement unless marked unsigned.

=============================  ===========  =================================================
quantity                       bits         notes
=============================  ===========  =================================================
chord power ``b``              32 signed    as received on ``chord_data``
geometry ``T[c][p]``           16 unsigned
vector words x, d, r, q        32 signed    held in the vector SRAMs
multiplier operand ``s16(v)``  16 signed    ``v[31:16]``, that is ``floor(v / 65536)``
weight ``w``                   16 unsigned
projection partial             40 signed    per partition and chord
reduced projection ``Q[c]``    42 signed    sum of four partials
chord value ``c16[c]``         16 signed    broadcast to the partitions
back-projection sum ``B[p]``   40 signed
dot product partial            40 signed    per partition
reduced dot product            42 signed
step (alpha, beta)             24 + 8       unsigned mantissa ``M`` and signed exponent ``E``
total radiated power           64 signed    sum of the 512 x words
=============================  ===========  =================================================

Helper functions, used exactly as written:

- ``sat_n(v)``: ``v`` clamped to ``[-2^(n-1), 2^(n-1) - 1]``.
- ``a >>> s``: arithmetic shift right, that is ``floor(a / 2^s)``.
- ``lzc42(v)``: the number of leading zeros of a positive 42-bit value.

Forward projection
~~~~~~~~~~~~~~~~~~

For a vector ``v`` (x at a restart, d in an iteration), partition ``k`` forms for every chord::

    P_k[c] = sum over p_local of T[c][p] * s16(v[p])        (exact in 40 bits)

and the top adds them::

    Q[c] = P_0[c] + P_1[c] + P_2[c] + P_3[c]                 (exact in 42 bits)

The chord values broadcast back to the partitions are::

    restart:    c16[c] = sat_16((sext(b[c]) - Q[c]) >>> PROJ_SHIFT)
    iteration:  c16[c] = sat_16(Q[c] >>> PROJ_SHIFT)

with the difference formed in 43 bits. At a restart, ``Q`` (that is ``T x``) is also written into the projected-chord memory, which the host can read.

Smoothing stencil
~~~~~~~~~~~~~~~~~

Each pixel has an east edge (to ``col + 1``, for ``col < 15``) and a south edge (to ``row + 1``, for ``row < 31``), both with the pixel's own weight ``w[p]``. With ``s = s16(v)``::

    H(v)[p] =   [col < 15] w[p]      * (s[p] - s[p + 1])
              + [col > 0]  w[p - 1]  * (s[p] - s[p - 1])
              + [row < 31] w[p]      * (s[p] - s[p + 16])
              + [row > 0]  w[p - 16] * (s[p] - s[p - 16])            (exact in 35 bits)

    hs[p] = sat_32(H(v)[p] >>> STENCIL_SHIFT)

``H`` is symmetric and positive semi-definite, so ``A`` is too. Terms across a partition boundary use the neighbor's edge row, exchanged through the top (values and weights of row 7 travel south, values of row 0 travel north).

Back projection and vector results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    B[p] = sum over c of T[c][p] * c16[c]                     (exact in 40 bits)

    restart:    r[p] = sat_32((B[p] >>> BACK_SHIFT) - hs[p]),  hs from H(x);   d[p] = r[p]
    iteration:  q[p] = sat_32((B[p] >>> BACK_SHIFT) + hs[p]),  hs from H(d)

The sums are formed in 41 bits before saturation.

Dot products
~~~~~~~~~~~~

::

    rr = sum over all 512 p of s16(r[p])^2
    dq = sum over all 512 p of s16(d[p]) * s16(q[p])

Each partition sums its 128 pixels in 40 bits, and the top adds the four partials in 42 bits.

Step size
~~~~~~~~~

``step(N, D)`` gives ``alpha = step(rr, dq)`` and ``beta = step(rr_new, rr)``:

- If ``N = 0`` or ``D <= 0``, the step is zero (``M = 0``, ``E = 0``).
- Otherwise ``ln = lzc42(N)``, ``ld = lzc42(D)``, ``Nn = N << ln``, ``Dn = D << ld`` (42 bits, top bit set), and ``Qt = floor(Nn * 2^25 / Dn)``, which lies in ``[2^24, 2^26)`` and takes 13 radix-4 steps.
- ``k = Qt[25]`` and ``G = k ? Qt[25:1] : Qt[24:0]`` (25 bits, the last one the guard bit), then ``M = (G + 1) >> 1``.
- If ``M = 2^24``, then ``M = 2^23`` and ``carry = 1``, else ``carry = 0``.
- ``E = ld - ln + k + carry - 24``. The step is ``M * 2^E``, with ``M`` in ``[2^23, 2^24)`` and ``E`` in ``[-65, 18]``.

Applying a step ``(M, E)`` to a vector word ``v``::

    scale(M, E, v) = sat_32(E >= 0 ? (M * v) << E : (M * v) >>> -E)

with ``M * v`` exact in 56 bits and the shift exact before saturation. The updates are::

    d' = sat_32(r + scale(beta, d))
    x' = sat_32(x + scale(alpha, d))
    r' = sat_32(r - scale(alpha, q))

Gradient weights
~~~~~~~~~~~~~~~~

::

    w[p] = min(65535, floor(W_NUM / max(s16(x[p]), X_MIN)))

``W_NUM`` is unsigned 32-bit and folds the regularization strength into the weights. ``X_MIN`` (15 bits, 1 to 32767) is never zero, so a dark or negative pixel cannot make ``H`` indefinite. A write of 0 to ``X_MIN`` stores 1.

Frame sequence
--------------

A frame starts when all of these hold: ``CTRL.ENABLE`` and ``CTRL.GEO_VALID`` are set, a complete chord frame is waiting, the previous frame's emissivity output has finished, no BIST run is active or pending, and no host access to a partition memory is in flight. The configuration registers are copied into working registers at the start, so host writes during a frame apply from the next frame.

#. If the cold flag is set (after ``rst_n``, after a BIST run, or by ``CTRL.COLD``), x is set to ``X_INIT`` in every pixel and the flag is cleared.
#. For each of ``RESTARTS`` restarts:

   #. weights from x into the spare weight bank, which then becomes the active bank.
   #. forward projection of x, with the stencil of x. The top broadcasts ``c16`` from ``b - Q`` and records ``Q``.
   #. back projection giving r and d, and rr. If ``rr <= RR_THRESH`` the frame has converged.
   #. ``ITERATIONS`` times, a broadcast of beta (zero in the first), a forward projection of d with ``d' = r + beta d`` written back and the stencil of d', a back projection giving q and dq, a broadcast of ``alpha = step(rr, dq)``, and an update of x and r giving ``rr_new``. If ``rr_new <= RR_THRESH`` the frame has converged. Otherwise ``beta = step(rr_new, rr)`` and ``rr = rr_new``.

#. The emissivity output starts as soon as the frame has converged or used its budget, whichever comes first. A frame that converges at its first restart writes no x, but it still sends its whole output.

The frame ends when the last output beat (``em_last``) is accepted. The next frame cannot start before then, so a long ``em_ready`` stall delays the next frame, and two frames never mix. Completed chord frames meanwhile wait in the spare half of the chord memory. The FIFO stops draining once that half holds a complete frame that has not started, and ``chord_ready`` falls when the FIFO is full.

``ITERATIONS`` counts update passes. The status register ``ITER_COUNT`` gives the number of update passes of the last frame, and ``FRAME_CYCLES`` the clk cycles from its start to its last output beat.

Iteration budget
~~~~~~~~~~~~~~~~

===========================================================  =================
step                                                         cycles at 8 lanes
===========================================================  =================
forward projection, first chord group at two cycles a pixel  1,152
back projection, one cycle a pixel and chord group           1,024
alpha round trip (limit 24)                                  18
update pass, three cycles a pixel                            384
beta round trip                                              18
pipeline fill and drain                                      about 100
one iteration                                                about 2,700
one restart (weights, forward and back projection)           about 2,400
full-load frame (3 restarts, 18 iterations, output)          about 56,000
===========================================================  =================

LANES
~~~~~

``LANES`` (2, 4 or 8) is the number of multiply-accumulate lanes per partition. A pair word holds the 8 coefficients of one chord group for one pixel. With fewer than 8 lanes, each chord group of the forward projection takes ``8 / LANES`` passes over the pixels (lane ``k`` of pass ``s`` accumulating chord ``8g + s * LANES + k``), and each pixel and group of the back projection takes ``8 / LANES`` cycles. Results are the same for every value. The block is built with ``LANES`` = 8, the only value at which 18 iterations fit in a frame.

Partition memories
------------------

================  ============  ==========================================================
instance          macro         contents
================  ============  ==========================================================
``u_geo0``        512x64        chords ``8g + 0..3`` of groups 0 to 3, word ``128 g + p_local``
``u_geo1``        512x64        chords ``8g + 4..7`` of groups 0 to 3
``u_geo2``        512x64        chords ``8g + 0..3`` of groups 4 to 7, word ``128 (g - 4) + p_local``
``u_geo3``        512x64        chords ``8g + 4..7`` of groups 4 to 7
``u_wgt``         256x32        weights, bank ``n`` at words ``128 n + p_local``, ``w`` in bits 15:0
``u_vec0``        256x32        x at words 0 to 127, d at 128 to 255
``u_vec1``        256x32        r at words 0 to 127, q (and the stencil term hs before it) at 128 to 255
================  ============  ==========================================================

Within a geometry word, chord ``8g + j`` lies in bits ``16 (j mod 4) + 15 : 16 (j mod 4)``. Geometry pairs A (``u_geo0``, ``u_geo1``) and B (``u_geo2``, ``u_geo3``) each give a 128-bit pair word, one chord group of one pixel. The top holds the chord vector ``b`` in one 64x64 macro (two halves of 32 bits, one active for the running frame and one filling), and the last restart's ``Q`` in the other (sign-extended to 64 bits).

Every SRAM is reached through a wrapper (``sram_512x64``, ``sram_256x32``, ``sram_64x64``) that gates its clock by its enables and registers its read data at the pin edge, so data returns two cycles after the request. Nothing in an SRAM is valid after reset.

Partition commands
------------------

``frame_seq`` drives every partition with the same command in the same cycle, and the partitions run in lockstep.

====  ===========  =======================================================================================================
code  name         action
====  ===========  =======================================================================================================
0     ``INIT_X``   x = ``X_INIT`` in every pixel
1     ``WEIGHTS``  w from x into the spare bank, then swap banks
2     ``FWD_X``    forward projection of x with partials on ``red_``, and hs of x into the q area
3     ``BACK_R``   back projection, r and d written, rr partial on ``red_``
4     ``FWD_D``    d' = r + beta d written back in the first group, forward projection of d', and hs of d' into the q area
5     ``BACK_Q``   back projection, q written, dq partial on ``red_``
6     ``UPDATE``   x and r updated with alpha, rr partial on ``red_``
====  ===========  =======================================================================================================

``seq_done`` pulses once when a command has finished, after its last ``red_`` output and, in ``FWD_X`` and ``FWD_D``, the stencil of its edge rows, which waits for each neighbor's edge row (partition 0 has no north neighbor and partition 3 no south one). These rows may arrive any number of cycles after the command strobe. ``c16``, alpha and beta arrive on ``bc_`` before the command that uses them is issued.

Clocks, resets and modes
------------------------

=========  ============  ========  ==============================================
clock      port          period    domain
=========  ============  ========  ==============================================
clk        ``clk``       8.0 ns    core, AHB-Lite, emissivity stream
acq_clk    ``acq_clk``   25.0 ns   chord stream write side, asynchronous to clk
tck        ``jtag_tck``  50.0 ns   TAP, asynchronous to clk
=========  ============  ========  ==============================================

In shift mode every clock comes from its own port at 40 ns.

Resets
~~~~~~

===============  =======  ================================================================  =================================
reset            domain   what it clears                                                    minimum length
===============  =======  ================================================================  =================================
``rst_n``        clk      the whole clk domain (frame, output, registers, partitions), the  4 clk cycles and 2 acq_clk cycles
                          FIFO's read side, and the acq_clk domain (the FIFO's write side)
``acq_rst_n``    acq_clk  the FIFO's write side, and its read side through a synchronized   4 acq_clk cycles and 4 clk cycles
                          clear, after which ``chord_store`` discards up to the next
                          ``chord_last``
``jtag_trst_n``  tck      TAP to Test-Logic-Reset, and any BIST run is ended                1 tck cycle
===============  =======  ================================================================  =================================

Each reset is asserted asynchronously. ``rst_n`` and ``acq_rst_n`` are released through the ``reset_sync`` of each domain that they clear, so every flop of a domain leaves reset at the same clock edge. The acq_clk domain holds only the FIFO's write side, and its ``reset_sync`` takes both resets, so ``rst_n`` clears it at once and releases it two acq_clk edges after ``rst_n`` rises. ``acq_rst_n`` reaches the read side only as a level through a ``sync_2ff``, which clears that side synchronously, so the running clk domain never changes between its edges. ``jtag_trst_n`` is the TRST* of IEEE 1149.1 and is asserted and released asynchronously. It must rise with ``jtag_tms`` at 1, so that each TAP flop loads its own reset value at a TCK edge that meets the release. The TAP follows ``jtag_tms`` from the first rising TCK edge after the release.

- ``rst_n`` must be released synchronously to clk, as AHB-Lite's HRESETn is. The bus-facing flops of ``ahb_slave`` take ``rst_n`` directly, so an address phase in the first cycle after release is captured. Every transfer is held with wait states until the rest of the clk domain is out of reset (at most 4 cycles).
- ``chord_ready`` is low while either side of the FIFO is in reset or clearing. It falls between acq_clk edges, at most 1.9 ns after ``rst_n`` or ``acq_rst_n`` falls (1.81 and 1.84 ns at the slow corner on the final layout, ``make titanite_bti-reset-delay``), so it is low at every acq_clk edge that comes 11.9 ns or more after the fall (this delay and the chord stream's 10 ns output budget). A chord transferred at an earlier edge is lost with the FIFO's contents. After either reset, ``chord_store`` discards chords up to and including the next ``chord_last``, and the first complete frame after that is used.
- ``em_valid`` is low in reset. A frame's output cut by ``rst_n`` is lost.

Modes
~~~~~

=========  ==================================  ==============================================================================
mode       set by                              purpose
=========  ==================================  ==============================================================================
``func``   ``test_mode = 0``                   operation
``shift``  ``test_mode = 1``, ``scan_en = 1``  scan load and unload, with every clock gate open and every reset from its port
``bist``   TAP instruction ``MBIST_RUN``       at-speed March C- on all 30 SRAMs under TAP control
=========  ==================================  ==============================================================================

BIST
~~~~

A run is requested when ``MBIST_RUN`` becomes the current instruction. Loading it again while it is current requests nothing, and a run that ``rst_n`` ends is not restarted: if ``MBIST_RUN`` is still current three clk cycles after the core leaves reset, no run follows and MBIST_STATUS reads ABORTED. ``mbist_ctrl`` starts a run only when ``frame_seq`` is idle, the emissivity output has finished and no host access is in flight. A frame that is waiting to start then waits for BIST. From the request on, every chord is discarded, those already in the FIFO and a partly stored or waiting frame included, up to and including the first ``chord_last`` that leaves the FIFO after the run has ended. Every macro's enables are held low for one cycle before and after its ``A_BIST_EN`` changes. A run counts as active (``STATUS.BIST_ACTIVE``) from the request to its end, so while it waits for the frame no new frame starts and host accesses to any memory window get an ERROR response, as they do during the March.

Each engine (one per partition, one for the two top macros) runs March C- on all its macros in parallel::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with background 0 all zeros and 1 all ones. Every read is compared with its expected word, and also folded into the macro's parallel signature ``S' = {S[W-2:0], 0} ^ (S[W-1] ? POLY : 0) ^ data``, starting from zero, with ``POLY = 0x1B`` for 64 bits (``x^64 + x^4 + x^3 + x + 1``) and ``0x00400007`` for 32 bits (``x^32 + x^22 + x^2 + x + 1``), as described in "Signature control of sequential circuits", section on parallel signature formers.

A change of instruction away from ``MBIST_RUN``, ``jtag_trst_n`` or ``rst_n`` aborts a run in the same way. A finished or aborted run sets the cold flag and clears ``CTRL.GEO_VALID``, so the host must reload the geometry.

Power
-----

Three loads are defined on the bench's own runs, each over a window that the run prints as a pair of figures:

=============  ====================  ==============================================================  ==========================================
load           bench run             window                                                          limit
=============  ====================  ==============================================================  ==========================================
full load      ``+test=workload``    ``load_start_ns`` to ``load_end_ns``, frames that use their     reference
                                     whole iteration budget
partial load   ``+test=partial``     ``partial_start_ns`` to ``partial_end_ns``, frames that         block power, SRAMs included, at most 40%
                                     converge within a quarter of their budget, at the frame rate    of full load
idle           ``+test=idle``        ``idle_start_ns`` to ``idle_end_ns``, the clock running with    standard-cell power at most 15% of full
                                     no frame, the partitions' root gates off and every SRAM         load
                                     deselected
=============  ====================  ==============================================================  ==========================================

Power is sign-off's power at the typical corner on the final netlists with their extracted parasitics, at each level for the same run, and the top counts each partition with the partition's run of that load. Block power is the top's ``power_mw``. Standard-cell power is each level's ``power_mw`` less its ``macro_power_mw``, summed over the top and its four partitions. Both ratios are taken against the block's full-load ``power_mw`` (``make signoff-power``). Glitch power is not counted, since the activity comes from a simulation without cell delays.

Floorplan and clocking
----------------------

See :doc:`floorplan`.

RTL freeze
----------

The RTL is frozen at commit c2966cf. The last changes before the freeze came from the first whole sign-off runs: ``em_valid`` and ``em_last`` moved to the free clock (gate simulation from a random start), and the north-going edge row and the partition's ``test_mode`` port were cut to what is read (sign-off's structure check). From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in runs/, and the testbench's coverage is checked in CI.

Three changes followed the freeze, each with sign-off's rtl report as its reason (8e55bed is the RTL of the present layouts). That check read the reciprocal unit's unpacked ``valid`` pipeline in reverse stage order and so failed 361 registers, which the configuration had listed as retimed. ``valid`` is now a packed vector (2ce693e), and no register is listed as retimed any more. The request-slot pipeline now carries the pass within a chord group rather than the lane base, in registers that exist only where a group takes more than one pass, and the chunk and drain counters are sized from ``LANES`` (48a0622). The weight memory's write data registers only its weight half (8e55bed). At ``LANES`` = 8 these remove 29 registers that always held a constant, and the partition keeps 8,097 flops. The ports and the behaviour at them are unchanged: the bench, mutants and coverage pass at both levels, and the synthesized partition is proved equal to the RTL.

Release 1.3 changed the partition's RTL to recover area (runs/area-1.rst, runs/area-2.rst). Each change keeps the function at the ports cycle for cycle: the bench passes unchanged, a full-load frame still takes 55,361 cycles, and the step-size round-trip assertion (at most 24 cycles) holds in every run. Gains are the flow's synthesis area in um2, under release 1.2's script and settings:

===========================================================================  =======  =======  =======
change                                                                       commit   before   after
===========================================================================  =======  =======  =======
lane array: banks and each chord entry gated, lane k reads chord 8g + k      29a546c  282,675  242,344
stencil: every register bank gated                                           4038cfa  243,598  185,436
vector unit and step-scale units: banks gated, macro address and data apart  47183a6  176,059  157,904
reciprocal unit: input and stage banks gated                                 26a4e62  43,796   36,658
part control: register banks gated                                           6504a6e  28,314   23,149
geometry stream: register banks gated                                        31e2277  18,838   16,168
BIST: March address and signature banks gated                                557de99  44,344   40,776
===========================================================================  =======  =======  =======

A gated bank is clocked through a ``clock_gate`` cell with ``scan_en`` as test enable, below the partition's root gate, and 7,700 of the partition's 8,097 flops now sit behind one. Before, synthesis built every register that loads on an enable from a plain flop and a hold mux. At 8 lanes the chord base is always 0, so each lane's chord select no longer adds it. The stencil and step-scale figures come from a synthesis that keeps those units as modules. The partition synthesizes to 727,188 um2 of standard cells in 42,430 cells, from 863,675 um2 in 58,757 cells, with the chord register packed (a5bf87c), which sign-off's rtl check needs.

Release 1.4 changed two resets at the top (runs/reset-1.rst), for the rule that no port accepts a transfer while the logic behind it is in reset and for the TRST* of IEEE 1149.1. ``rst_n`` enters the acq_clk domain through that domain's ``reset_sync``, and ``jtag_trst_n`` reaches the TAP's flops without a synchronizer. The partition is unchanged.
