Limpkin-SVD specification
=========================

Limpkin-SVD keeps the channel state of 8 stations and the 128 tone groups of a
160 MHz channel. For each station and tone group (an *entry*) it holds the
upper-triangular factor R of the 4x4 effective channel and the right singular
vectors V. Rows of decision-directed channel estimates arrive from the PHY. Each
row is folded into R with a forgetting factor, one or two two-sided Jacobi
sweeps then diagonalize R and rotate V, and the new V goes out to the precoder.
The block runs at 800 MHz on ASAP7 with the long-life timing grade.

This page is the design. Ports and registers are specified in
:doc:`interface`, the floorplan and clocking in :doc:`floorplan`, and the
plan's review in :doc:`design_review`. The bit-accurate reference model in
``model/`` implements every rule given here, and where the two differ the
model is corrected to this page.

Levels and units
----------------

=================  ============  =====================================================
level              module        units
=================  ============  =====================================================
top                limpkin_svd   intake, collector, regs, fab_pipe, reset_sync,
                                 clock_gate, sram_256x128, four svd_slice
partition          svd_slice     entry_ram, dispatch, sweep_seq, givens
                                 (cordic_vec, N_ROT cordic_rot, gain stages), result
=================  ============  =====================================================

Tone group g (``tone[10:4]``) is owned by slice ``g mod 4`` (``tone[5:4]``).
Inside a slice the entry address is ``{station[2:0], tone[10:6]}``, so a slice
holds 256 entries.

Number formats
--------------

================  ======  =================================================
quantity          bits    format
================  ======  =================================================
row sample        16      two's complement, full scale 2^15
R word            16      two's complement; diagonal words see below
V word            12      two's complement Q1.10 (1.0 = 1024), so +1.0 and
                          -1.0 are both exact
CORDIC lane       22      two's complement, 2 guard bits above the 16-bit
                          word and 4 below
angle             20      binary angle, a full turn is 2^20, wraps
stored angle      16      binary angle, a full turn is 2^16
================  ======  =================================================

A complex value is a real word and an imaginary word. A row holds four complex
samples x0 to x3. R holds four real diagonal words (r00, r11, r22, r33) and six
complex off-diagonal terms (r01, r02, r03, r12, r13, r23). V holds 16 complex
terms V[r][c].

R word k occupies bits ``[16k+15:16k]`` of the 256-bit factor, in this order:
r00, r11, r22, r33, then real and imaginary words of r01, r02, r03, r12, r13,
r23. V term ``k = 4r + c`` occupies bits ``[24k+23:24k]`` of the 384-bit
vector word, real part in the low 12 bits. ``factor_ram0`` holds factor bits
127:0 and ``factor_ram1`` bits 255:128; ``vector_ram0`` to ``vector_ram2``
hold vector bits 127:0, 255:128 and 383:256.

The diagonal of R is never negative. Bits 14:0 of a diagonal word hold its
value (0 to 32767) and bit 15 of diagonal word c holds bit c of the entry's
4-bit refresh count, which schedules the re-orthonormalization pass.

Row scaling and the bound on R
------------------------------

A row sample s enters the slot as ``(s + 16) >>> 5`` (row shift of 5 bits,
rounded half up). With forgetting factor ``lambda = 1 - 2^-m`` the factor
obeys ``R^H R = sum lambda^2k x_k^H x_k``, so its Frobenius norm is at most
``|x|max / sqrt(1 - lambda^2)``. A full-scale row has norm ``sqrt(8)`` times
full scale. At the largest shift, m = 7, ``1/sqrt(1 - lambda^2) = 8.03`` and
the bound is ``sqrt(8) * 8.03 / 32 = 0.71`` of full scale, so every R word
stays in range. Every R word is also saturated when it is written back, to
``[-32767, 32767]`` for off-diagonal words and ``[0, 32767]`` for the diagonal.

CORDIC arithmetic
-----------------

The arithmetic follows the circular CORDIC of *Hardware implementation of
generic CORDIC algorithm on FPGA* (Şahin and Kır Savaş), section 2 for the
vectoring and rotation modes and the constant gain. Every unit performs 16
micro-rotations, i = 0 to 15, two in each of 8 pipeline stages, the second
steered by the sign produced by the first.

Loading a lane
   An R or row word w enters a lane as ``w << 4``. A V word v enters as
   ``v << 8``, so 1.0 is 2^18 in a lane.

Angle table
   ``A[i] = round(atan(2^-i) * 2^20 / (2 pi))``: 131072, 77376, 40884, 20753,
   10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

Vectoring (``cordic_vec``, lanes x and y, angle z)
   Pre-rotation: if x < 0 and y >= 0, then (x, y, z) = (y, -x, 2^18); if x < 0
   and y < 0, then (x, y, z) = (-y, x, -2^18); otherwise z = 0. Then for each i,
   d = +1 if y < 0 and -1 otherwise, ``x' = x - d (y >>> i)``,
   ``y' = y + d (x >>> i)`` and ``z' = z - d A[i]``. The results are the
   magnitude x (before gain correction), the angle z of the input vector, the
   pre-rotation code and the 16 directions d.

Rotation (``cordic_rot``, two lane pairs (x0, y0) and (x1, y1))
   Both pairs are rotated by the same angle with the same direction sequence.
   The directions come from one of two sources:

   * *follow*: the vectoring unit's pre-rotation and directions of the same
     step. Polarity ``neg`` applies them as they are, which rotates by minus
     the vectoring angle (as the vectoring unit rotated its own input).
     Polarity ``pos`` applies the inverse pre-rotation and negated
     directions, which rotates by plus that angle.
   * *replay*: a stored angle t (20 bits). Pre-rotation: if t >= 2^18 then
     (x, y) = (-y, x) and t = t - 2^18; if t < -2^18 then (x, y) = (y, -x) and
     t = t + 2^18. Then for each i, d = +1 if t >= 0 and -1 otherwise, with
     the same x and y updates and ``t' = t - d A[i]``. This rotates by +t.

   A pair is routed in one of two ways: *pair* mode rotates the complex pair
   (u, w) by a real angle, using (Re u, Re w) and (Im u, Im w) as the two lane
   pairs; *phase* mode multiplies two complex values by one phase, using
   (Re c, Im c) of each value as a lane pair.

Gain correction
   One shift-add stage multiplies every rotated lane and the vectoring
   magnitude by ``C = 2^-1 + 2^-3 - 2^-6 - 2^-9 - 2^-13 - 2^-15 - 2^-16 -
   2^-20`` = 0.6072531 (the 16-step gain inverse is 0.6072529, so the
   relative error is 2.3e-7). The exact sum ``S = v C 2^20`` is formed and
   rounded: ``(S + 2^19) >>> 20``.

Storing a lane
   An R or row word is ``sat16((lane + 8) >>> 4)``, a V word
   ``sat12((lane + 128) >>> 8)``. A diagonal word is also clamped at 0.
   A stored angle is ``(z + 8) >>> 4`` taken modulo 2^16, and it is replayed as
   ``a << 4``.

The Givens engine and the step
------------------------------

A slice has 12 slots. Each slot holds one entry: R (256 bits), V (384 bits),
a row register (128 bits, which also holds the sweep's scratch values), the
entry's tag and its configuration snapshot. The engine serves the slots
round-robin, one slot a cycle, so each slot gets a turn every 12 cycles. In its
turn a slot issues one *step*: at most one vectoring operation and up to
``N_ROT`` = 4 rotation operations, with operands read from the slot's
registers. A step takes exactly 12 cycles from the operand read to the
registered results in the slot, so the results of one step are in place at the
slot's next turn and no two steps of a slot ever overlap.

=====  =====================================================================
cycle  work
=====  =====================================================================
0      operand selection from the slot, into the operand registers
1      pre-processing: forgetting factor, sum and difference of the
       diagonal terms, vectoring pre-rotation
2-9    vectoring stages 1 to 8 (micro-rotations 2s-2 and 2s-1)
3-10   rotation stages 1 to 8, one cycle behind, so that each stage takes
       its two directions from a register
11     gain correction, rounding and write-back into the slot
=====  =====================================================================

The step schedule is a table of step descriptors in ``sweep_seq``, identical
to ``model/schedule.py``. Each descriptor names the vectoring operands, the
rotation operands with their mode, direction source and polarity, and the
destination of every result, including the column exchange of the sweep.

Fold of one row
~~~~~~~~~~~~~~~

For column j = 0 to 3 the fold takes two steps:

``phase j``
   Vectoring of x_j, which leaves |x_j| in the real word of x_j and zero in
   its imaginary word. Follow-neg rotations in phase mode turn x_(j+1) to x_3
   by the same phase (two values a rotator, so at most two rotators).

``magnitude j``
   Vectoring of (r_jj', |x_j|), where ``r' = r - (r >>> m)`` applies the
   forgetting factor of the slot's snapshot. The magnitude becomes r_jj and
   x_j becomes zero. Follow-neg rotations in pair mode turn the pairs
   (r_jk', x_k) for k = j+1 to 3 (at most three rotators).

Each R word enters the engine exactly once in a fold, so the forgetting factor
is applied once for each row. A fold is 8 steps.

One sweep pivot
~~~~~~~~~~~~~~~

A sweep uses the adjacent pivots (0,1), (2,3), (1,2), (0,1), (2,3), (1,2), and
exchanges the two columns (and the two rows) after each pivot, so every pair
of the original columns meets once and R stays upper triangular. For pivot
(p, q = p+1), with a = r_pp, b = r_pq and d = r_qq:

``P1`` phase
   Vectoring of b leaves |b| in its real word. Follow-neg rotations turn
   column q of R above row p and column q of V by the phase; follow-pos
   rotations turn row q of R right of column q by the opposite phase. This
   keeps d real and needs at most three rotators.
``P2``
   Vectoring of (d - a, |b|) gives M1 and the angle alpha, kept in the row
   register.
``P3``
   Vectoring of (d + a, |b|) gives M2 and the angle beta. The write-back forms
   the two rotation angles from alpha and beta, and the singular values
   ``(M2 + M1) / 2`` and ``(M2 - M1) / 2``, which become the new diagonal
   words (exchanged) and clear b.
``P4``, ``P5``
   Replay rotations by the right angle turn the column pairs (r_ip, r_iq)
   for i < p and (V[r][p], V[r][q]) for every r; replay rotations by the left
   angle turn the row pairs (r_pk, r_qk) for k > q. Six pairs in all, four in
   P4 and two in P5. Results are written to the exchanged positions.

A pivot is 5 steps and a sweep 30. The reference model checks numerically
that the rotated 2x2 block is diagonal to within rounding, that R is upper
triangular after every pivot, and that the singular values it writes equal
the ones the rotations produce. The exact angle formulas and the column order
of V after one and after two sweeps are given by ``model/schedule.py`` and
repeated in the table below once it is settled.

Re-orthonormalization
~~~~~~~~~~~~~~~~~~~~~

Quantized rotations make V drift from unitary as a random walk, about 3e-4
per term per refresh, which would reach 0.3 after 10^6 refreshes. Every 16th
refresh of an entry (when its refresh count is 15) the slot runs a
re-orthonormalization pass after the sweeps:

1. The new R is written to ``factor_ram0/1`` and the slot's R registers are
   reused to hold 16 stored angles.
2. *Decompose* (16 steps): row operations bring V to upper-triangular form
   with a real positive diagonal, column by column: a phase operation on row c
   makes V[c][c] real, then for each row r > c a phase operation makes V[r][c]
   real and a real Givens rotation of rows c and r clears it. Each operation
   is one vectoring step with follow-neg rotations of the rest of the rows
   concerned, and its angle is stored.
3. The last decompose step writes the identity into V.
4. *Rebuild* (16 steps): the inverse operations, replayed from the stored
   angles in reverse order, are applied to the identity. Because V equals
   ``P^H T`` with T close to the identity, the rebuilt ``P^H`` is unitary up to
   the rounding of 16 rotations and differs from V by the drift alone.

The pass costs 32 steps every 16 refreshes, two steps a refresh on average.
The reference model runs 10^6 refreshes of one entry in closed loop with a
fixed channel and asserts the bound given in the table of results below.

Entry life cycle and ordering
-----------------------------

Rows are estimates of the precoded channel, measured with the V that the block
last sent for that entry. Each entry has a 2-bit generation: 0 means V = I,
and every refresh moves it to 1 if it was 0 or 2, and to 2 if it was 1. The
generation is sent in the output tag and echoed by the PHY in the row tag. A
row is accepted only if its generation equals its entry's.

Dispatch classifies each row in this order:

1. A row whose generation differs from the entry's is *stale*: dropped and
   counted.
2. A row whose entry is in the prefetch register, or in a slot that has not
   begun its sweep, goes to the pending-row buffer (8 rows shared by the
   slots) and is folded by that slot before it sweeps. If the buffer is full
   the row is dropped and counted as an *overflow*.
3. A row whose entry is in a slot that has begun its sweep, or whose result
   is waiting to be sent, is *late*: dropped and counted, because the new V
   will make it stale.
4. Any other row loads its entry from the RAMs into the prefetch register,
   and from there into the next free slot.

The generation is updated in the write-back cycle, when the slot writes R and
V to the RAMs and hands the result to the result register. A slot whose
result register is full waits, and no row is ever held inside the slice.

At the end of its folds a slot takes the oldest pending row of its entry, if
any, and folds it too. Only then does it sweep.

Post-reset clear
~~~~~~~~~~~~~~~~

After ``rst_core_n`` ends each slice writes R = 0 (with refresh count 0),
V = I and generation 0 to its 256 entries, in address order, and sends each
entry's V = I with generation 0 and tone ``{group, 4'b0000}``, so that the PHY
and the block agree on every entry after any reset. ``row_ready`` is low until
the clear has finished. With ``vec_ready`` high the clear takes 1,024 results,
about 1,030 core cycles.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

Each slot copies the forgetting-factor shift m (0 to 7) and the sweep count
(1 or 2) when it loads an entry. A register write, or a reset of ``clk_reg``
alone, changes only entries loaded afterwards.

Refresh time
------------

An entry with one row and one sweep costs 8 + 30 = 38 steps, and 40 on average
with the re-orthonormalization pass. The shared prefetch register lets a slot
start its next entry on the turn after its write-back. Twelve slots finish
twelve entries in 40 turns of 12 cycles, so a slice refreshes the 32 tone
groups of one station in about ``32 x 40 = 1,280`` cycles, and the four slices
work in parallel. The testbench's sustained workload measures the figure
``refresh_cycles``: the mean number of core cycles per station refresh (128
tone groups, one row and one sweep each) over its steady state.

Resets
------

Each clock domain has its own active-low reset pin, asynchronous at the pin and
synchronized by a two-flop ``reset_sync`` in its domain. Logic behind it uses
synchronous reset. In ``test_mode`` the synchronizer is bypassed so that scan
controls the reset.

=============  =========================================================  ==================
reset          what it clears                                             minimum length
=============  =========================================================  ==================
rst_core_n     intake FIFO, slices (slots, pipelines, prefetch, pending   4 clk_core cycles
               buffer, result), collector, counters; the slices then
               run the post-reset clear
rst_reg_n      AXI4-Lite slave, configuration and command toggle          4 clk_reg cycles
rst_fab_n      both fabric pipeline stages                                4 clk_fab cycles
=============  =========================================================  ==================

The synchronized reset asserts two cycles of its clock after the pin falls and
ends two cycles after the pin rises. Every ready output of a domain is low from
the cycle its synchronized reset asserts until the first cycle after it ends.
A reset of one domain alone never issues a command: the ``clk_core`` copy of
the command toggle is reloaded from the ``clk_reg`` toggle during either reset
and in the cycle after it, and AXI writes are held off while the core is in
reset.
