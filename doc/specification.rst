Limpkin-SVD specification
=========================

Limpkin-SVD keeps the channel state of 8 stations over the 128 tone groups of
a 160 MHz channel. For each station and tone group (an *entry*) it holds the
upper-triangular factor R of the 4x4 effective channel and its right singular
vectors V. Rows of decision-directed channel estimates arrive from the PHY.
Each row is folded into R with a forgetting factor, one or two two-sided
Jacobi sweeps then reduce the off-diagonal part of R and rotate V, and the new
V goes out to the precoder. One sweep does not diagonalize R from a far
start. V converges over successive refreshes instead, because each row is
measured with the V last sent (see `Convergence`_). The block runs at 800 MHz
on ASAP7 with the long-life timing grade.

The ports and registers are given in the `Interface <interface.html>`__, and
the outlines, clocks and timing margins in
`Floorplan and clocking <floorplan.html>`__. The bit-accurate reference model
in ``model/`` implements the rules on this page. Where the two differ, the
model is corrected to this page.

Levels and units
----------------

=========  ============  =====================================================
level      module        units
=========  ============  =====================================================
top        limpkin_svd   intake, collector, regs, fab_pipe, reset_sync,
                         clock_gate, sram_256x128, four svd_slice
partition  svd_slice     entry_ram, dispatch, sweep_seq, givens
                         (cordic_vec, ``N_ROT`` cordic_rot, gain stages),
                         result
=========  ============  =====================================================

Tone group g (``tone[10:4]``) is owned by slice ``g mod 4`` (``tone[5:4]``),
so consecutive groups go to different slices. Inside a slice the entry address
is ``{station[2:0], tone[10:6]}``, which gives 256 entries a slice.

Number formats
--------------

============  ====  ========================================================
quantity      bits  format
============  ====  ========================================================
row sample    16    two's complement, full scale 2^15
R word        16    two's complement, diagonal words as described below
V word        12    two's complement Q1.10 (1.0 = 1024), which holds +1.0
                    and -1.0 exactly
CORDIC lane   22    two's complement, 2 guard bits above the 16-bit word and
                    4 below
angle         20    binary angle, 2^20 to a full turn, wrapping
stored angle  16    binary angle, 2^16 to a full turn
============  ====  ========================================================

A complex value is a real word and an imaginary word. A row holds four complex
samples x0 to x3. R holds four real diagonal words (r00, r11, r22, r33) and
six complex off-diagonal terms (r01, r02, r03, r12, r13, r23). V holds 16
complex terms V[r][c].

R word k occupies bits ``[16k+15:16k]`` of the 256-bit factor, in the order
r00, r11, r22, r33, then the real and imaginary words of r01, r02, r03, r12,
r13 and r23. V term ``k = 4r + c`` occupies bits ``[24k+23:24k]`` of the
384-bit vector word, with the real part in the low 12 bits.

==============  ====================
macro           bits held
==============  ====================
factor_ram0     factor 127:0
factor_ram1     factor 255:128
vector_ram0     vector 127:0
vector_ram1     vector 255:128
vector_ram2     vector 383:256
==============  ====================

The diagonal of R is never negative. Bits 14:0 of a diagonal word hold its
value (0 to 32767), and bit 15 of diagonal word c holds bit c of the entry's
4-bit refresh count, which schedules the re-orthonormalization pass.

Row scaling and the bound on R
------------------------------

A row sample s enters the slot as ``(s + 16) >>> 5``, a shift of 5 bits
rounded half up. The forgetting factor is ``lambda = 1 - 2^-m``, applied as
``r - (r >>> m)``, with m from 0 to 7.

The bound on R follows from the recursion. After n rows the factor obeys
``R^H R = sum lambda^2k x_k^H x_k``, so its Frobenius norm, and with it each
R word, is at most ``|x|max / sqrt(1 - lambda^2)``. A full-scale row has a
norm of ``sqrt(8)`` times full scale, and the row shift divides it by 32. The
worst case is the largest shift, m = 7, where ``1/sqrt(1 - lambda^2) = 8.03``
and the bound is ``sqrt(8) x 8.03 / 32 = 0.71`` of full scale. All R words
therefore stay in range. Rounding can still add a few LSBs, so each R word
is also saturated at write-back, to ``[-32767, 32767]`` for off-diagonal words
and to ``[0, 32767]`` for diagonal words.

CORDIC arithmetic
-----------------

The arithmetic follows the circular CORDIC of *Hardware implementation of
generic CORDIC algorithm on FPGA*, section 2, for the vectoring and rotation
modes and the constant gain. Each unit performs 16 micro-rotations, i = 0 to
15, two in each of 8 pipeline stages, with the second steered by the sign
from the first.

Loading a lane
   An R or row word w enters a lane as ``w << 4``. A V word v enters as
   ``v << 8``, so 1.0 is 2^18 in a lane.

Angle table
   ``A[i] = round(atan(2^-i) * 2^20 / (2 pi))``: 131072, 77376, 40884, 20753,
   10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

Vectoring (``cordic_vec``, lanes x and y, angle z)
   Pre-rotation: if x < 0 and y >= 0, then (x, y, z) = (y, -x, 2^18). If
   x < 0 and y < 0, then (x, y, z) = (-y, x, -2^18). Otherwise z = 0. Then,
   for each i, d = +1 if y < 0 and -1 otherwise, ``x' = x - d (y >>> i)``,
   ``y' = y + d (x >>> i)`` and ``z' = z - d A[i]``. The results are the
   magnitude x before gain correction, the angle z of the input vector, the
   pre-rotation code and the 16 directions d.

Rotation (``cordic_rot``, lane pairs (x0, y0) and (x1, y1))
   Both pairs are rotated by the same angle with the same direction sequence,
   which comes from one of two sources.

   * *Follow* takes the pre-rotation and directions of the vectoring unit in
     the same step. Polarity ``neg`` applies them unchanged and rotates by
     minus the vectoring angle, as the vectoring unit rotated its own input.
     Polarity ``pos`` applies the inverse pre-rotation and negated directions
     and rotates by plus that angle.
   * *Replay* takes a stored angle t (20 bits). Pre-rotation: if t >= 2^18,
     then (x, y) = (-y, x) and t = t - 2^18. If t < -2^18, then
     (x, y) = (y, -x) and t = t + 2^18. Then, for each i, d = +1 if t >= 0
     and -1 otherwise, with the same x and y updates and ``t' = t - d A[i]``.
     This rotates by +t.

   The lanes are routed in one of two ways. *Pair* mode rotates the complex
   pair (u, w) by a real angle, using (Re u, Re w) and (Im u, Im w) as the two
   lane pairs. *Phase* mode multiplies two complex values by one phase, using
   (Re c, Im c) of each value as a lane pair.

Gain correction
   One shift-add stage multiplies each lane by ``C = 2^-1 + 2^-3 - 2^-6 -
   2^-9 - 2^-13 - 2^-15 - 2^-16 - 2^-20`` = 0.6072531. The inverse gain of 16
   micro-rotations is 0.6072529, so the relative error is 2.3e-7. The exact
   sum ``S = v C 2^20`` is formed and rounded as ``(S + 2^19) >>> 20``. The
   vectoring unit corrects its magnitude after the last stage. A rotation
   unit corrects its four lanes after the pre-rotation and ahead of the first
   micro-rotation, so the rotated lanes leave the last stage corrected. A lane
   that the pre-rotation negates enters the sum inverted, with one more
   ``C 2^20`` for its +1, which gives exactly the gain of the negated lane.

Storing a lane
   An R or row word is stored as ``sat16((lane + 8) >>> 4)`` and a V word as
   ``sat12((lane + 128) >>> 8)``. A diagonal word is also clamped at 0. A
   stored angle is ``(z + 8) >>> 4`` modulo 2^16, and it is replayed as
   ``a << 4``.

The Givens engine
-----------------

A slice has 12 slots. Each slot holds one entry: R (256 bits), V (384 bits),
a row register (128 bits, which also holds the sweep's scratch values), the
entry's tag and its configuration snapshot. The engine serves the slots
round-robin, one slot a cycle, so each slot gets a turn once in 12 cycles. In
its turn a slot issues one *step*: at most one vectoring operation and up to
``N_ROT`` = 4 rotation operations, with operands read from the slot's
registers.

Twelve-slot interleave
~~~~~~~~~~~~~~~~~~~~~~

A step takes exactly 12 cycles from the operand read to the registered
results in the slot. The results of one step are therefore in place at the
slot's next turn, and two steps of one slot never overlap, so the engine
needs no hazard check or bypass and issues one step every cycle.

=====  ====================================================================
cycle  work
=====  ====================================================================
0      operand selection from the slot into the operand registers
1      pre-processing: forgetting factor, sum and difference of the
       diagonal terms, vectoring pre-rotation
2      rotation pre-rotation and gain correction
2-9    vectoring stages 1 to 8 (micro-rotations 2s-2 and 2s-1 in stage s)
3-10   rotation stages 1 to 8, one cycle behind, so that each stage takes
       its two directions from a register of its own
10     vectoring gain correction
11     rounding and write-back into the slot
=====  ====================================================================

The step length follows from the stage budget. Sixteen micro-rotations are
needed for 16-bit words. One CORDIC stage (clock to output, two dependent
22-bit add-subtract operations and setup) fits in the 1,079 ps of underated
delay that a ``clk_core`` cycle leaves at SS, which is derived in
`Floorplan and clocking <floorplan.html>`__. Two micro-rotations a stage are
as deep as that budget allows. Eight stages, one cycle of operand selection,
one of pre-processing, the one-cycle lag of the rotators and one cycle of
rounding and write-back give 12 cycles, and the slot count is set equal to it. An extra
pipeline stage anywhere in the step would make a slot read its operands before
its previous step has written them.

Two kinds of register are duplicated for fan-out, and the copies hold the same
value in every cycle. Each rotator registers the directions of every stage
itself, one register for each lane pair, from the vectoring stage's
unregistered directions one cycle ahead, so no direction bit drives more than
one lane pair. The engine keeps eight copies of the turn ring for the slot
read, each reset and rotated as the sequencer's ring is. The slice testbench
compares every copy with the sequencer's ring in every cycle.

Step schedule
~~~~~~~~~~~~~

The step schedule is a table of step descriptors in ``sweep_seq``, identical
to the one in ``model/schedule.py``. Each descriptor names the vectoring
operands, the rotation operands with their mode, direction source and
polarity, and the destination of each result, including the column exchange
of the sweep. No step has more than four rotations, and each follow rotation
shares its step with the vectoring that steers it.

Fold of one row
~~~~~~~~~~~~~~~

For column j = 0 to 3 the fold takes two steps.

``phase j``
   Vectoring of x_j leaves the magnitude of x_j in its real word and zero in
   its imaginary word. Follow-neg rotations in phase mode turn x_(j+1) to x_3
   by the same phase, two values a rotator, so at most two rotators are used.

``magnitude j``
   Vectoring of (r_jj', the magnitude of x_j), where ``r' = r - (r >>> m)``
   applies the forgetting factor of the slot's snapshot. The magnitude
   becomes r_jj and x_j becomes zero. Follow-neg rotations in pair mode turn
   the pairs (r_jk', x_k) for k = j+1 to 3, using at most three rotators.

Each R word enters the engine once in a fold, so the forgetting
factor is applied once for each row. A fold is 8 steps.

One sweep pivot
~~~~~~~~~~~~~~~

A sweep uses the adjacent pivots (0,1), (2,3), (1,2), (0,1), (2,3), (1,2) and
exchanges the two columns (and the two rows) after each pivot. Each pair of
the original columns meets once, and R stays upper triangular. For the pivot
(p, q = p+1), with a = r_pp, b = r_pq and d = r_qq, the steps are the
following.

``P1`` phase
   Vectoring of b leaves the magnitude of b in its real word. Follow-neg
   rotations turn column q of R above row p and column q of V by the phase.
   Follow-pos rotations turn row q of R right of column q by the opposite
   phase. This keeps d real and needs at most four rotators.
``P2``
   Vectoring of (d - a, b) gives the magnitude M1 and the angle alpha, which
   are kept in the row register.
``P3``
   Vectoring of (d + a, b) gives the magnitude M2 and the angle beta. The
   write-back forms the right and left rotation angles from alpha and beta,
   and the singular values ``(M2 + M1) / 2`` and ``(M2 - M1) / 2``, which
   become the new diagonal words in exchanged positions and clear b.
``P4``, ``P5``
   Replay rotations by the right angle turn the column pairs (r_ip, r_iq) for
   i < p and (V[r][p], V[r][q]) for all r. Replay rotations by the left
   angle turn the row pairs (r_pk, r_qk) for k > q. There are six pairs, four
   in P4 and two in P5, and the results are written to the exchanged
   positions.

A pivot is 5 steps and a sweep 30. The two vectorings of P2 and P3 replace an
explicit solution of the 2x2 problem, because the half-sum and half-difference
of their angles are the two rotation angles and their magnitudes give the
singular values directly.

Pivot arithmetic
~~~~~~~~~~~~~~~~

M1 and M2 are gain-corrected lanes. Because the magnitude of b is never
negative, both angles are taken into [-2^18, 3 x 2^18) by adding 2^20 to a
20-bit angle below -2^18, which keeps them in 21 bits (the angle of
(d - a, b) can lie just past half a turn). The sweep keeps its scratch
values in the row register, right aligned in the 32 bits of a sample: M1
(22 bits) in place of x0, alpha (21 bits) of x1, the right angle (20 bits) of
x2 and the left angle (20 bits) of x3.

The write-back of P3 forms, with 21-bit sums and arithmetic shifts:

=================  ================================================
quantity           rule
=================  ================================================
D, S               D = alpha - beta, S = alpha + beta
E                  1 if D > 2^18, else 0
right angle        (D >>> 1) - E x 2^18
left angle         (S >>> 1) - E x 2^18
larger value       clamp((M2 + M1 + 16) >>> 5, 0, 32767)
smaller value      clamp((M2 - M1 + 16) >>> 5, 0, 32767)
r_pp, r_qq         larger, smaller if E = 0, otherwise smaller, larger
b                  cleared
=================  ================================================

P4 and P5 turn the pairs (r_ip, r_iq) and (V[r][p], V[r][q]) by the right
angle and (r_pk, r_qk) by the left angle, and write each result to the
exchanged position. The right angle never exceeds a quarter turn in
magnitude, so every pair of columns moves. After one sweep, column k of V
holds the vector that was in column 3 - k, and a second sweep restores the
order. With one sweep per refresh the column order of V at the output
therefore alternates from one refresh to the next, and the singular values
are not sorted.

Note that P1 of pivot (1,2) uses all four rotators. It turns five values by
minus the phase (r02 and column 2 of V) and one (r23) by plus the phase.

The reference model checks numerically that the rotated 2x2 block is diagonal
to within rounding, that R is upper triangular after each pivot, and that
the singular values it writes equal the ones the rotations produce.

Re-orthonormalization
~~~~~~~~~~~~~~~~~~~~~

Quantized rotations make V drift from unitary. Without a correction, the
largest term of V^H V - I reaches 0.21 after 2,000 refreshes and 0.59 after
20,000 in the reference model. To hold the
drift, every 16th refresh of an entry (when its refresh count is 15) the slot
runs a re-orthonormalization pass after the sweeps.

1. The new R is written to ``factor_ram0`` and ``factor_ram1``, and the
   slot's R registers are reused to hold 16 stored angles.
2. *Decompose* (16 steps) brings V to upper-triangular form with a real
   positive diagonal by row operations, column by column. A phase operation
   on row c makes V[c][c] real. Then, for each row r > c, a phase operation
   makes V[r][c] real and a real Givens rotation of rows c and r clears it.
   Each operation is one vectoring step with follow-neg rotations of the rest
   of the rows concerned, and its angle is stored.
3. The last decompose step writes the identity into V.
4. *Rebuild* (16 steps) applies the inverse operations to the identity,
   replayed from the stored angles in reverse order. Because V equals
   ``P^H T`` with T close to the identity, the rebuilt ``P^H`` is unitary up
   to the rounding of 16 rotations and differs from V by the drift alone.

The pass costs 32 steps every 16 refreshes, which is two steps a refresh on
average.

In the pass, decompose step k stores its angle in R word k, in factor order
from r00 to r23.im. R is written to the RAMs with the incremented refresh
count at the operand read of the first decompose step.

The model test ``test_drift_long_run`` runs 10^6 refreshes of one entry in
closed loop (fixed random 4x4 channel at about a quarter of full scale, noise
of +-16 LSB, m = 4, one sweep).

==============================================  ==========
result                                          value
==============================================  ==========
largest max abs(V^H V - I), 10^6 refreshes      0.0248
same, two sweeps (single run, not asserted)     0.032
asserted bound                                  0.037
without the pass, after 20,000 refreshes        0.59
==============================================  ==========

Convergence
~~~~~~~~~~~

Each refresh folds one row and runs one or two sweeps from the V of the
previous refresh, so V tracks the right singular vectors of the channel over
successive refreshes rather than within one. The table gives, for each m and
sweep count, how far V stays from them in closed loop. The figure is the
off-diagonal part of ``(H V)^H (H V)`` against the whole, in Frobenius norm,
which is 0 when V holds the right singular vectors of H. Each run refreshes
one entry 512 times from the post-reset state (R = 0, V = I), with one row a
refresh cycling through the four rows of a fixed random channel at about a
quarter of full scale, noise of +-16 LSB and the re-orthonormalization pass.
The settled figures are the largest over refreshes 256 to 511, as the median
and the worst of 20 channels. The table is printed by
``python3 -m model.convergence``.

===  ======  ==============  =============  =============================
m    sweeps  settled median  settled worst  refreshes to stay under 0.1
===  ======  ==============  =============  =============================
0    1       0.605           0.771          never
0    2       0.567           0.678          never
1    1       0.517           0.656          never
1    2       0.485           0.592          never
2    1       0.335           0.443          never
2    2       0.341           0.410          never
3    1       0.187           0.246          never
3    2       0.195           0.245          never
4    1       0.097           0.138          239 (worst never)
4    2       0.106           0.139          509 (worst never)
5    1       0.052           0.075          11 (worst 18)
5    2       0.056           0.082          11 (worst 22)
6    1       0.032           0.042          10 (worst 15)
6    2       0.035           0.054          11 (worst 18)
7    1       0.028           0.040          10 (worst 15)
7    2       0.031           0.039          11 (worst 15)
===  ======  ==============  =============  =============================

The block supports m = 4 (the reset value) and above, with one sweep or two. Below
4, R forgets a row within a few refreshes, before the four rows that span the
channel carry comparable weight, and V stays far from the singular vectors.
A second sweep does not improve the settled figure, because each refresh
already starts close to the answer.

Entry life cycle
----------------

Rows are estimates of the precoded channel, measured with the V that the
block last sent for their entry. Each entry has a 2-bit generation. Generation
0 means V = I, and every refresh moves it to 1 if it was 0 or 2, and to 2 if
it was 1. The generation is sent in the output tag and echoed by the PHY in
the row tag, and a row is folded only if its generation equals its entry's.

Dispatch classifies each row by the first rule that applies.

1. A row whose generation differs from its entry's is *stale*. It is dropped
   and counted.
2. A row whose entry is in the prefetch register, or in a slot that has not
   begun its sweep, goes to the pending-row buffer (8 rows shared by the
   slots) and is folded by that slot before it sweeps. If the buffer is full,
   the row is dropped and counted as an *overflow*.
3. A row whose entry is in a slot that has begun its sweep, or whose refresh
   result is waiting to be sent, is *late*. It is dropped and counted,
   because the new V will make it stale. A result waits from its write-back
   until its transfer on ``vec_*``, in the slice's result register or in the
   collector. Results of the post-reset clear never make a row late, because
   their generation 0 always stands for V = I.
4. Any other row loads its entry from the RAMs into the prefetch register,
   and from there into the next free slot.

At the end of its folds a slot takes the oldest pending row of its entry, if
there is one, and folds it too. Only then does it sweep.

The generation is updated in the write-back cycle, when the slot writes R and
V to the RAMs and hands the result to the result register. A slot whose
result register is full waits. When the register is free, it goes to the
first finished slot in ring order after the slot that wrote back last, so a
finished slot waits for at most 11 other write-backs. No row is ever held
inside the slice.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

Each slot copies the forgetting-factor shift m (0 to 7) and the sweep count
(1 or 2) when it loads an entry from the prefetch register. A register write,
or a reset of ``clk_reg`` alone, changes only entries that enter a slot
afterwards.

Resets
------

Each clock domain has its own active-low reset pin, asynchronous at the pin
and synchronized by a two-flop ``reset_sync`` in its domain. The logic behind
it uses synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. In ``test_mode`` the synchronizer is bypassed so that scan controls the
reset.

==========  ==================================================  =================
reset       what it clears                                      minimum length
==========  ==================================================  =================
rst_core_n  intake FIFO, slices (slots, pipelines, prefetch     4 clk_core cycles
            register, pending buffer, result), collector and
            counters, then the post-reset clear
rst_reg_n   AXI4-Lite slave, configuration and command toggle   4 clk_reg cycles
rst_fab_n   both fabric pipeline stages                         4 clk_fab cycles
==========  ==================================================  =================

The synchronized reset asserts two cycles of its clock after the pin falls
and ends two cycles after the pin rises. Each ready output of a domain is
low from the cycle its synchronized reset asserts until the first cycle after
it ends.

A reset of one domain alone never issues a command. The ``clk_core`` copy of
the command toggle is reloaded from the ``clk_reg`` toggle during either reset
and in the cycle after it, and AXI writes are held off while the core is in
reset.

Post-reset clear
~~~~~~~~~~~~~~~~

After ``rst_core_n`` ends, each slice writes R = 0 (with refresh count 0),
V = I and generation 0 to its 256 entries in address order. It also sends
each entry's V = I with generation 0 and tone ``{group, 4'b0000}``, so that the
PHY and the block agree on all entries after any reset. ``row_ready`` is low
until the clear has finished, and rises once every slice has handed its last
clear result to its result register, so up to six clear results can still
wait for ``vec_ready``. With ``vec_ready`` high the clear takes 1,024
results, about 1,030 core cycles.

Main sizes
----------

Step budget and refresh time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry with one row and one sweep costs 8 + 30 = 38 steps, and 40 on
average with the re-orthonormalization pass. A slot spends one more turn on
each change of entry. In that turn it writes the finished entry back and
takes the next one from the shared prefetch register, whose words reach the
slot through the write-back port at the end of the step. An entry therefore
occupies a slot for 39 turns, and 41 on average with the pass. Twelve slots
finish twelve entries in 41 turns of 12 cycles, so a slice refreshes the 32
tone groups of one station in about ``32 x 41 = 1,312`` cycles. The four
slices work in parallel, so a station refreshes in about 1,312 cycles,
against the limit of 1,800. With two sweeps an entry costs 71 turns on
average.

The testbench's sustained workload measures the figure ``refresh_cycles``,
the mean number of core cycles per station refresh (128 tone groups, one row
and one sweep each) over its steady state. It is taken from the last output of the
first refresh of every entry to the last output of the second, divided by 8
station refreshes. No entry reaches its re-orthonormalization pass in those
three refreshes, so the expected figure is ``32 x 39 = 1,248`` cycles. The
testbench measured 1,236 (run ``+test=workload`` of the sign-off bench
check).

Number of rotators
~~~~~~~~~~~~~~~~~~

``N_ROT`` stays at 4. The schedule is written for four rotators, so each
step of the fold, the pivot and the re-orthonormalization pass fits in one
turn. With fewer rotators each step that has more rotations than rotators
must be split, and the rotations moved out of their step need a stored angle
in place of the follow directions.

========  ================  ==================  ===================
N_ROT     steps an entry    refresh (cycles)    margin to 1,800
========  ================  ==================  ===================
4         41                1,312               27%
3         48.4 at least     1,548 at least      14% at most
2         53.6 at least     1,714 at least      5% at most
========  ================  ==================  ===================

The figures for 2 and 3 count only the split steps and leave out the angle
storage. Each rotator removed saves about 3,500 cells (four 22-bit lanes of 8
stages), but the slots, which hold about 9,400 flops, do not depend on
``N_ROT``. No value from 2 to 6 brings the slice near the estimate of 24,000
cells, so the refresh margin decides, and the refresh limit does not follow
``N_ROT``.

Cell inventory
~~~~~~~~~~~~~~

The slice at ``N_ROT`` = 4 is counted by its first synthesis (run record
``runs/slice_synth_first.rst``) and broken down by module in
``runs/slice_area.rst``.

====================================================  ===========
item                                                  cells
====================================================  ===========
whole slice, first synthesis                          136,123
of which buffers left by ABC                          9,796
of which flops                                        19,147
of which clock gates                                  709
four rotation CORDICs and the vectoring CORDIC        about 72,000
17 gain stages                                        about 11,600
slot banks, 12 x 768 flops                            about 9,600
operand and write-back selection, step table          about 25,000
entry RAM control, dispatch, result                   about 11,000
====================================================  ===========

The module figures come from a synthesis that keeps the modules apart, so
they add up to more than the flat count. The standard cells take 18,485 um2.
The five SRAMs take 7,020 um2 of outline (6,880 um2 in their Liberty area),
and the outline is sized on the former.

The plan's inventory counted about 44 cells for each 22-bit add-subtract of
the CORDIC lanes. A mapping that finishes two of them in one cycle at SS with
the aging derate takes about 190, and a chain of full-adder cells, which is
that small, misses the cycle by about 950 ps. The planned size of the slice
is therefore corrected to the measured 136,000 cells (about 126,000 logic
cells without buffers), against the requirements' estimate of 24,000. The
planned size of 126,000 logic cells replaces the first estimate in the
sign-off limits, which allow 1.5 times it, and the frozen netlist's 127,490
logic cells are within that (the analysis is in ``runs/slice_area.rst``).
The top's own logic synthesizes to 7,943 cells (top run 9).

The outlines, macro placement and channel widths are derived from these
figures in `Floorplan and clocking <floorplan.html>`__.
