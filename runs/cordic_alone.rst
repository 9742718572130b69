CORDIC units alone
==================

This run synthesizes one ``cordic_vec`` and one ``cordic_rot`` on their own
for ASAP7, places each in a small core and times both at SS (0.63 V, 100 C)
with the aging derate. It answers the architecture risk that two
micro-rotations, the second steered by the sign of the first, must fit one
1.25 ns cycle once the derate applies and SLVT is limited.

Unit timing
-----------

Cycles are counted as in the step table of the specification. An input is
applied in cycle 1 and sampled at the end of it. An output listed for cycle
*n* is a register output that is stable for all of cycle *n* and is replaced
by the next step's value in cycle *n* + 1.

=========================  =====  ============================================
signal                     cycle  note
=========================  =====  ============================================
``cordic_vec`` ``x_in``,   1      combinational from the pre-processing; the
``y_in``                          pre-rotation follows in the same cycle
``prerot``                 2      0 none, 1 for (y, -x), 2 for (-y, x)
``directions[2s-1:2s-2]``  s + 2  stage s, bit set for d = +1
``magnitude``, ``angle``   10     before gain correction
``cordic_rot`` lanes,      1      registered at the end of cycle 1
mode, ``replay_angle``
``follow_prerot``          2      connect ``prerot`` directly
``follow_directions``      s + 2  connect ``directions`` directly
rotated lanes              11     before gain correction
``cordic_gain``            0      combinational, no register
=========================  =====  ============================================

The rotation unit rotates its lanes one cycle behind the vectoring unit, so
every rotation stage takes its two directions from registers in either mode.
In replay mode its own angle path runs in step with the vectoring unit and
produces the directions one cycle ahead of the lanes. You can put the gain of
the magnitude in cycle 10 or cycle 11, and the gain of the rotated lanes goes
in cycle 11 ahead of the store rounding.

What was run
------------

The scripts are in ``flow/cordic_alone``. The Makefile drives
OpenROAD-flow-scripts through synthesis, floorplan and global and detailed
placement, then times the synthesized netlist in OpenSTA and the placed
database in OpenROAD::

   make -C flow/cordic_alone UNIT=cordic_vec THREADS=2 timing
   make -C flow/cordic_alone UNIT=cordic_rot THREADS=3 timing

The reports go to ``build/cordic_alone/reports/cordic_alone``. Synthesis uses
Yosys with ``read_slang``, no adder map, ``SYNTH_ARGS = -noabc``, the
delay-driven ABC script (``ABC_AREA = 1``) at the 1,250 ps target, LVT and RVT
cells, and ``DFFHQx4`` on the don't-use list. The constraints set a 1,250 ps
clock, 37.5 ps of setup uncertainty, a late cell derate of 1.1235 (5% OCV
times 7% aging), an early cell derate of 0.95 and net derates of 1.05 and
0.95. Inputs are driven by a ``DFFHQNx1`` and outputs carry 10 fF. The
vectoring operands get an input delay of 550 ps, which stands for the
forgetting factor or the pre-add ahead of the pre-rotation. Synthesized timing
has no wire load. Placed timing uses the platform's layer RC and
``estimate_parasitics -placement`` with an ideal clock. The core is sized for
50% utilization.

Results
-------

Both units meet setup at SS with the aging derate, without SLVT cells and
without extra pipeline stages.

=============================  ===========  ===========
figure                         cordic_vec   cordic_rot
=============================  ===========  ===========
cells after synthesis          7,760        16,398
cells after placement          8,371        17,465
cell area after placement      946 um2      1,951 um2
flip-flops                     528          1,074
SLVT share                     0%           0%
core                           43 x 42 um   62 x 61 um
worst stage slack, synthesis   +392 ps      +347 ps
worst stage slack, placed      +134 ps      +139 ps
worst input slack, placed      +10 ps       +166 ps
=============================  ===========  ===========

The placed figures include the floorplan's timing repair and the placement's
design repair. The worst input path of ``cordic_vec`` is the pre-rotation
behind the 550 ps allowance. ABC does not see input delays and maps the
negation there as a ripple of OR gates. After the floorplan repair it still
takes 644 ps from the port, which leaves 10 ps. The worst input path of
``cordic_rot`` runs from ``follow_directions`` through the direction select
into the lanes.

Placed stage slack:

=====  ==========  ==========
stage  cordic_vec  cordic_rot
=====  ==========  ==========
1      +141 ps     +186 ps
2      +139 ps     +161 ps
3      +134 ps     +175 ps
4      +168 ps     +152 ps
5      +175 ps     +139 ps
6      +198 ps     +152 ps
7      +140 ps     +148 ps
8      +159 ps     +152 ps
=====  ==========  ==========

The worst vectoring stage (stage 3, placed) splits as follows. The sign of y
leaves its register and is buffered out to 44 bits in 273 ps. The first
micro-rotation then takes about 390 ps, the second direction is buffered in
70 ps, and the second micro-rotation takes about 330 ps, for an arrival of
1,063 ps against a required time of 1,197 ps::

   g_stage[2].u_stage.y_out[21]$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_L)  114.6  114.6
   place878/Y (BUFx5_ASAP7_75t_R)                                    74.3  273.1
   place640/Y (BUFx5_ASAP7_75t_R)                                    69.5  731.0
   _13220_/Y (XOR2x2_ASAP7_75t_L)                                    45.5 1062.8
   g_stage[3].u_stage.x_out[16]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)          1062.9
                                                                    133.7   slack (MET)

The worst rotation path starts at the mode register of stage 5, goes through
the direction select and a three-level buffer tree to 88 lane bits (347 ps),
and arrives at 1,057 ps.

Changes that decided the result
-------------------------------

The first RTL wrote each micro-rotation as ``d ? a - b : a + b``. Yosys kept a
separate adder and subtractor behind a multiplexer for most of them. Writing
the step as one adder with the operand inverted and a carry-in, as
``add_or_subtract`` does in both stage modules, gave smaller and faster logic.
The flow's Kogge-Stone carry map and SLVT cells were dropped for the same
reason. All rows below are synthesized ``cordic_vec`` without wire load.

==========================================  =======  ======  =====  ======
RTL and settings                            cells    area    SLVT   slack
==========================================  =======  ======  =====  ======
two adders, Kogge-Stone, speed script,      10,761   1,279   35.5%  +336
LVT RVT SLVT
one adder, same settings                    10,005   1,256   24.7%  +198
one adder, Kogge-Stone, LVT RVT             10,006   1,048   0%     -28
one adder, Kogge-Stone, delay script,       11,787   1,115   0%     +434
LVT RVT
two adders, Brent-Kung, delay script,       9,825    1,173   0%     +247
LVT RVT
one adder, Brent-Kung, delay script,        7,760    916     0%     +392
LVT RVT (kept)
one adder, stock full-adder map,            5,032    657     7.3%   -657
LVT RVT SLVT
==========================================  =======  ======  =====  ======

Area is in um2 and slack in ps. For ``cordic_rot`` the kept settings give
16,398 cells against 20,890 with the Kogge-Stone map, speed script and SLVT,
and 19,313 with the two-adder RTL. The full-adder map with LVT and RVT gives
10,125 cells at -472 ps.

Cell count against the plan
---------------------------

The timing risk is retired, but the size is not. One vectoring unit and four
rotation units come to about 78,000 placed cells and 8,750 um2 of cells. The
specification's inventory allows about 12,700 cells for the add and subtract
logic of all 18 lanes, which is about 44 cells for each 22-bit adder. Only a
ripple of full-adder cells is that small, and it misses the cycle by 470 to
660 ps because the second micro-rotation must wait for the sign of the first.
The kept mapping spends about 145 cells on each adder. The slice's ceiling of
48,000 cells cannot hold these units together with the slots, so ``N_ROT``, the
adder structure or the slice budget must be revisited at the first slice
synthesis.

What was not checked
--------------------

Hold, the fast corner, routing and extracted parasitics were not run, and the
clock was ideal. The vectoring unit's direction outputs were timed into a
10 fF load, not into four rotation units. The 550 ps allowance for the
pre-processing ahead of the pre-rotation is an estimate, and it leaves only
10 ps once placed. If the pre-processing needs more, the negation in the
pre-rotation must be built as a parallel-prefix incrementer or folded into
stage 1. The gain stage was not timed on its own. It feeds the store rounding
in cycle 11 and is timed when the slice is synthesized.
