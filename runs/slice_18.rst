Slice run 18: the closure run's slice on the mended RTL
=======================================================

Run 18 is the slice's part of the closure run after two RTL mends: the
result register now goes to the finished slots in ring order, and a row
whose entry's refresh result waits to be sent is dropped as late, with the
new slice input ``res_sent`` (commit b5346e7). Both change the slice's
netlist, so every step ran again from synthesis: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder. The flow's scripts and
settings are those of slice run 17 (``runs/slice_17.rst``). The first start
on commit b5346e7 was stopped in its placement at 03:12, because the project
checks' rules were then moved from the Makefile, which every step reads, to
``mk/checks.mk``, which only the hand-off and later steps read. The second
start began at 03:12 on commit 7f7184f and kept the first start's
synthesis and floorplan, whose content stamps were unchanged.

=====================  ===========  ========  =============================================
step                   time         peak      result
=====================  ===========  ========  =============================================
synthesis                                     24,333.9 um2 (Yosys)
``slice-final-place``  28 min 35 s  2.5 GB    design area 28,516 um2 (58%)
``slice-final-cts``    35 min 32 s  3.7 GB    word gates' split: 74 nets, 316 buffers;
                                              tree nets split: 7, 40 buffers; hold
                                              repair stopped at -69.8 ps on
                                              ``u_result.res_data[367]`` SI (RSZ-0064)
                                              with 91 hold buffers; 29,985 um2 (61%)
``slice-final-grt``    59 min 57 s  32.6 GB   trunk 95.5% on M4 and M5 after the leaf
                                              pass (2,019 trunk nets), leaf pass 0
                                              violations; signal route 1,383,359 um,
                                              14 extra iterations, no overflow; setup
                                              -302.65 ps (TNS -84.75 ns), hold -82.71
                                              ps on the global route's parasitics
=====================  ===========  ========  =============================================

The global route against slice run 17's (both on the global route's
parasitics, the flow's corners):

=============================  ======================  ======================
global route                   slice run 17            slice run 18
=============================  ======================  ======================
trunk wire on M4 and M5        95.3%                   95.5%
clk_core latency at SS         410.2 to 507.0 ps       393.5 to 511.2 ps
signal route                   1,403,867 um, 19        1,383,359 um, 14
                               extra iterations        extra iterations
setup (TNS)                    -149.72 ps (-15.74 ns)  -302.65 ps (-84.75 ns)
hold                           -64.10 ps               -82.71 ps
step                           55 min 33 s, 31.6 GB    59 min 57 s, 32.6 GB
=============================  ======================  ======================

The worst setup path is again inside the engine, from
``u_givens.turn_copy[0][36]`` to ``u_givens.operand[5][9]``. Two of its
stages carry most of the loss on the global route's wire: a BUFx4f
(``place76083``, 166 ps) and an AO22x1 (``_232202_``, 151 ps, with 224 ps of
wire delay at its input). That input is on ``net64880``, which a BUFx24
(``place64881``) at (208, 89) um drives to four loads, one of them at (45,
86) um. The router takes it down to the band at y = 27 to 30 um under the
SRAM row and back, so the net carries 59.2 fF and a slew of 674 ps at the
AO22x1. The repair after the tree had left -26.3 ps on the placement
estimate. The worst hold path is a scan input port into
``u_result.res_data[367]``, the one that the tree step's hold repair could
not mend. Setup is twice as far from closure as run 17's at the same step,
with no change to the engine or the flow, so the loss comes from where this
placement put the engine's operand selection.

The same net read back from the written guides (``read_guides``, then
``estimate_parasitics -global_routing``, in a session of its own) carries
3.5 fF, and the whole slice then shows setup -8.9 ps. Parasitics estimated
from guides read back from a file therefore miss the router's detours, and
the slew counts that slice run 17's record gives for the two global routes
(221 and 49 pins), which were read that way, understate them in the same
manner. Only the route's own session, or the extraction after the detailed
route, gives the detours.

The detailed route started at 05:16 at 12 threads. At 05:41, 25 minutes into
its first pass (19,664 violations at half of it), the kernel's OOM killer
ended it at 41.5 GB of resident memory, while a testbench run with its
mutant proofs (about 7.5 GB) ran beside it. The step failed, and the markers
of the place, tree and global-route steps stand, so the next start on the
same inputs begins with the detailed route. It needs the machine alone.

Third and fourth starts
-----------------------

Two changes that every step reads followed. The block's shift budgets went
back to 3 ns at its pins, which the sign-off limits require, and a slice's
shift budget rose from 3 to 4 ns instead (``constraints/svd_slice.sdc``), so
that the top's wiring between a pin and a slice has 1 ns in shift. The
slice's run list for the sign-off bench took the two new testbench cases
(``designs/svd_slice.json``). Neither changes the slice's netlist or its
constraints in the flow's mode, but both are inputs of every step, so the
run started again from synthesis at 06:29 on commit f338da3 and, once more,
at 06:50 on commit f7551e5.

The fourth start repeated the first's synthesis (24,333.9 um2), placement
(28,516 um2) and tree (29,985 um2, the same splits, hold repair ending at
-69.8 ps with 91 hold buffers): ``slice-final-place`` passed in 35 min 27 s
with synthesis and ``slice-final-cts`` in 38 min 57 s, both beside a CI run.
Its global route started at 08:04 and was stopped at 08:09, because the
session ended before it could finish. The markers of the place and tree
steps stand on commit f7551e5's inputs, so the next start on the same
inputs begins with the global route and then the detailed route, which
needs the machine alone.

Fifth start: global and detailed route
--------------------------------------

The run resumed at 08:47 on commit e299345, whose inputs for every step up
to the ECO are those of f7551e5, so it began with the global route. The
global route repeated the first start's to the figure (1,383,359 um, setup
-302.65 ps, TNS -84.75 ns, hold -82.71 ps) in 59 min 42 s at a peak of
32.3 GB. The detailed route at 12 threads had the machine to itself for its
first passes:

==========================  ==================  ==================
detailed route              slice run 17        slice run 18
==========================  ==================  ==================
violations after pass 1     73,215              71,132
after passes 2, 3, 4        13,737, 9,889,      12,621, 8,957,
                            3,430               2,573
after 30 passes             53                  21
left in the report          40 shorts on M2     13 shorts, 4 metal
                            against clock       spacing, 3 end-of-line
                            wires, 7 M3         keep-out, 1 end-of-line
                            spacing, 6 more     spacing
antenna violations          0                   0
signal wire                 not recorded        1,201,263 um
step with final report      2 h 40 min,         3 h 15 min,
                            44.8 GB             44.8 GB
==========================  ==================  ==================

The last 40 minutes of the step shared the machine with a CI run in a clean
clone, which slowed the late passes.

The flow's final report on the routed slice's extraction:

======================  ============================  ============================
routed slice            slice run 17                  slice run 18
======================  ============================  ============================
setup (TNS)             -225.8 ps (-46.6 ns),         -378.0 ps (-205.7 ns),
                        1,273 endpoints               4,050 endpoints
hold (TNS)              -49.3 ps, 552 endpoints       -58.4 ps (-19.4 ns),
                                                      1,550 endpoints
pins over the slew      2,793                         2,326 (worst 782.9 ps)
limit
pins over capacitance   1                             0
design area             31,045 um2 (63%)              31,477 um2 (64%)
======================  ============================  ============================

The worst setup path is the one of the global route, from
``u_givens.turn_copy[0][36]`` to ``u_givens.operand[5][9]``, and the worst
hold path the scan input into ``u_result.res_data[367]`` SI that the tree
step's hold repair left. Fewer pins are over the slew limit than on run 17,
but setup misses at three times as many endpoints, so more of the engine's
paths carry a detoured net.

Where the routed slice fails setup
----------------------------------

The failing endpoints of the extraction, by the unit that launches and the
unit that captures (slow corner, read in a session of its own on the routed
database, ``6_final.spef`` for both corners):

===========================  =========  ============  ==========
launch to capture            endpoints  median slack  worst
===========================  =========  ============  ==========
engine to slots' words       3,002      -36.4 ps      -196.6 ps
result register to entry     484        -41.0 ps      -78.1 ps
SRAMs
engine to engine             374        -109.7 ps     -378.0 ps
engine to result register    89         -90.7 ps      -373.5 ps
sweep sequencer, other       101        -9.6 to       -102.9 ps
                                        -18.5 ps
===========================  =========  ============  ==========

Three quarters of the misses are the engine's write-back into the slots'
word registers. The launch and capture clocks of such a path arrive within
2 ps of each other at their late values (about 607 ps), but they part at the
third buffer after the clock port: the engine's registers hang on the
register tree (``clk_core_regs``, behind three delay buffers), the slots'
words on the gated bank trees. The OCV and aging derates therefore act on
almost the whole of both latencies, and the reconvergence credit is only
16.7 ps. On the worst slot path the capture clock counts 470.3 ps early
against a launch at 603.9 ps late, and the data path itself, from a rotation
stage's output through 15 gates and a buffered wire of about 200 ps to the
bank, takes 1,104 ps. The placement estimate failed setup at only 155
endpoints, so the routed wire on these long nets and the derated clock
difference between the two trees together make the loss.

ECO, first round: repair
------------------------

``slice-final-eco`` started at 13:01. Its repair (``eco_repair_1.log``) on
the routed extraction for both corners::

   eco: round 1, extracted: 2347 pins over the slew limit, 0 over the capacitance limit, 4050 setup and 1520 hold endpoints failing
   eco: 21 violations left by the last detailed route (.../base/5_route_drc.rpt), on 30 nets
   eco: after repair_design: 138 pins over the slew limit, 0 over the capacitance limit, 3219 setup and 1803 hold endpoints failing

``repair_design`` inserted 3,573 buffers in 3,110 nets and resized 1,434
cells. The setup repair then held the worst slack at -54.3 ps (at
``g_slot[8].u_bank.g_word[46].value[4]``) for most of its 2,000 moves, but
took the failing endpoints from 3,219 to 153 and the total from -34.8 to
-1.4 ns. The rest of the round::

   eco: after setup repair: 163 pins over the slew limit, 0 over the capacitance limit, 153 setup and 1803 hold endpoints failing
   eco: hold repair stopped at its cap (RSZ-0060)
   eco: after hold repair: 163 pins over the slew limit, 0 over the capacitance limit, 162 setup and 0 hold endpoints failing
   eco: leftover hold, pass 1: 0 endpoints failing, 0 HB4 added
   eco: 25 more nets of the detailed route's violations to route again
   eco: 21661 cells changed, 11685 of them new, moved or of another layout
   eco: 19854 nets to route again, 79 of them clock nets

On the extraction, with the changed nets on the placement estimate, setup
ends at -34.3 ps (TNS -1.57 ns, 162 endpoints) and hold at +7.3 ps, after
1,824 hold buffers at the repair's 1% cap. The round releases 19,854 nets,
against run 17's 16,097. Run 17's first repair had reached +0.1 ps; the
endpoints left here are slot words fed from the engine, whose loss sits in
the clock derates between the two trees (above) more than in the data
path's cells.

ECO, first round: global route
------------------------------

The round's global route (``eco_route_1_1.log``) took the 19,854 released
nets and 1,174 more scan-enable nets, 21,028 in all, through its 40
congestion passes in 30 min 26 s:

=======================  ======================  ======================
ECO global route         slice run 17            slice run 18
=======================  ======================  ======================
nets                     16,099                  21,028
overflow                 1,461 (M2 499, M3 300,  42 (M2 15, M4 25,
                         M4 525, M5 137)         M5 2)
wire of released nets    538,672 um              525,832 um
run time                 44 min                  30 min 26 s
=======================  ======================  ======================

The markers of the round's repair and global route stand
(``eco_done_r1_repair``, ``eco_done_r1_route``). The run was stopped by
process group at 14:18 as the round's detailed route began, which needs the
machine alone, so the next start on the same inputs resumes there.

ECO, first round: detailed route
--------------------------------

The run resumed at 15:30 on commit 56c1bed with the same step inputs; the
round's repair and global route were put back from their markers. The
detailed route's pin access took 4 min, its first pass 13 min (112,469
violations, peak 46.5 GB) and its second 12 min (9,879, peak 46.8 GB). In
its third pass the router stopped with DRT-1231 on
``u_givens.u_vec.g_stage[5].u_stage.x_out[19]$_DFF_P_/D``, a register that
the repair had not changed. The step released the four nets of that cell,
but the next try's global route found its marker standing and put back the
route without them, so the second and third tries ran the same route into
the same stop (15:31 to 17:06, 31 min a try). The run was stopped in the
fourth try.

The detail step now removes the round's global-route marker when it adds
nets, and writes them also to a copy named by the repair's resume key,
which a resumed repair leaves in place (commit 7942f82). The copy for this
round was written by hand from ``eco_access_nets.txt`` (the same four nets)
and the route marker removed, and the run started again at 17:11. The
tries since then:

====  ==========  ==============================  =========================================
try   global      detailed route                  stop
      route
====  ==========  ==============================  =========================================
1     21,031      112,194 / 9,773 / ...           pass 3, DRT-1231 on
      nets, 43    (pin access and two passes      ``u_givens.g_rot[3].u_rot.g_stage[3].``
      overflow    in 30 min)                      ``u_stage.x1_out[12]$_DFF_P_/SI``
2     20 min      111,720 / 10,112 / 6,420 /      pass 7, DRT-1231 on
                  2,532 / 1,740 / 1,386           ``u_givens.g_rot[3].u_rot.``
                                                  ``angle_stage[0][118]$_DFF_P_/SI``
3     20 min      110,766 / 9,866 / 5,989 /       pass 16, DRT-1231 on
                  2,384 / 1,555 / 1,300 / ...     ``g_slot[6].u_bank.g_word[6].``
                  / 864 / 859                     ``value[0]$_DFFE_PP_/SI``
====  ==========  ==============================  =========================================

Each try's route step released the stopped cell's four nets with the
others, so the route changed and the router went further each time. Every
stop so far is on the D or SI input of a scan register, the first three in
the engine, the fourth in a slot's bank. Around the first two, within 3 um and in the rows on either side,
the routed slice and the ECO's repaired database differ only in the fillers
(the ECO removes them before it routes), so neither the registers nor their
neighbours were changed; before the route, both pins held one preferred
access point in the database.

The ECO's route also converges more slowly than the whole route did. After
15 passes the third try held 859 violations, falling by 5 to 25 a pass;
the slice's own detailed route held 190 after 15 passes and 21 after 30.
Its global route left 43 overflow (the whole route's none); the nets that
keep their wires, the clock nets among them, likely fix where the released
ones can go, which has not been measured.

The fourth try's global route took 21,040 nets (the third try's stopped
cell's nets included) and left 47 overflow; its marker stands. The run was
stopped by process group at 21:02, as that try's detailed route began. A start on the same inputs resumes at that
detailed route, with four tries of its own.

ECO, first round: every signal net routed from guides
-----------------------------------------------------

From commit 259066e the detail step routes every signal net from guides:
each signal net that kept its wires takes back the guides of the slice's
own global route from the repaired database (``6_eco_repair.odb``) and
loses its wires, and the clock nets keep theirs, as in the whole route. On
this round's ``6_eco_grt.odb``, 155,027 nets took back 1,175,268 guides and
3,980 clock nets kept their wires; no net of two or more pins was left
without either. The route step's script changed only in a comment, so its
marker was rewritten by hand with the new resume key
(``5c7e8a98055484041af7e1f28de31923``; ``6_eco_grt.odb`` is the same file
as the kept ``6_eco_grt_r1.odb``), and the run started again at 21:42 with
the fourth try's global route in place.

The first start of that route, at 12 threads, was stopped by the kernel for
want of memory at 21:59, near the end of its first pass (49.0 GB resident;
at 90% of the pass it held 28.5 GB and had 46,077 violations). At each tenth
of the pass it held 2 to 3 GB more than the whole route of slice run 18 at
the same point, and 5.3 GB against 3.6 GB before the pass began; the whole
route peaked at 44.8 GB. From commit ea82cea the detail step routes at 10
threads, and the run started again at 22:12.

Commit ba456a1, pulled into the run's checkout during that route, limits
the route of every signal net to the first round; later rounds route only
their released nets. The first round's route runs the script of commit
ea82cea, whose first round does the same, and its marker, written when it
ends, carries the resume key of ba456a1's scripts.

At 10 threads the route held the same memory at each tenth of its first
pass (28.4 GB at 90%) and was stopped by the kernel again at 22:34, at
46.7 GiB resident: the router keeps a batch of routed regions in memory
until the batch ends, whatever its thread count, as the slice's whole
routes had shown. The machine was given 16 GiB of swap (a swap file), the
detail step went back to 12 threads (commit 8efc3ef), and the run started
again at 22:45.

ECO, first round: the route of every net from the kept guides
-------------------------------------------------------------

With swap, the detailed route of every signal net from guides (the
released nets' from the ECO's global route, the others' taken back from
the slice's own) ran from 22:45 to 23:58 and ended with 2 violations after
30 passes (pass 0: 71,387 violations in 13 min 47 s, peak 47.7 GB; 40 after
8 passes, 3 after 29). Its total wire length was 1,331,323 um against the
whole route's 1,205,571 um, 81,000 um of the difference on M5.

The second round's repair read its extraction: setup -1,091.5 ps (TNS
-463.1 ns, 4,224 endpoints), hold -36.9 ps (119 endpoints), 2,826 pins
over the slew limit, where the same database on the placement estimate had
-35.0 ps (95 endpoints). The worst path, into u_givens.g_rot[2].u_rot's
x1_stage, runs through net70944, driven by place70945 (BUFx24): 108.1 fF,
634 ps of wire and 1.9 ns of slew at its sink. That net is one of the
released ones; its three pins lie within 56 by 43 um, but the ECO's global
route gave it 158 guides over 664 um, from y 3 to 177 um. The global route
had routed the 21,040 released nets around the wires of all others (47
overflow), and detoured them where the kept wires left no room. The run
was stopped at 00:03 in the second round's repair.

From commit b550dc3 the first round's global route takes the wires off
every signal net, keeps the clock nets' wires, and routes all signal nets
with the whole route's settings, and the detailed route routes them all;
later rounds route their released nets alone. The run started again at
00:04 with the repair's marker standing.

The first start on b550dc3 (00:04) routed 175,988 nets globally in 3 min
47 s with no overflow (1,416,942 um; the whole route 1,383,359 um), and its
detailed route ended its first pass with 64,417 violations in 13 min 55 s,
then stopped with DRT-0206 (checkConnectivity) on _124575_, a clock net
whose wires it had kept although the repair had released it: the repair
had moved the net's ICGx1 by 1.35 um, and the wires no longer reached its
GCLK pin. From commit 11f8328 the released clock nets (79) lose their wires
and are routed with the signal nets; the run started again at 00:43.

On 11f8328 the global route took 176,067 nets in 3 min 40 s with no
overflow (1,418,006 um). The detailed route's first pass ended with 76,553
violations, and the passes after it with 15,207, 10,805, 4,247, 2,341,
1,639, 1,227, 1,012, 843, 683, 488, 382, 285, 258, 237 and 193 (16 passes
by 02:30; the first three took 12 to 14 min each, the later ones 2 to 5;
the first pass peaked at 46.8 GB, with swap in use).

Passes 17 to 30 left 171, 209, 143, 129, 127, 126, 122, 106, 99, 97, 63,
61, 61 and 38 violations, and the route ended with 36 after antenna repair
at 03:37 (the slice's whole route: 21), with no antenna violation; passes
from the 23rd took about 7 minutes each. The second round's repair read
its extraction at 03:44: setup -276.1 ps (TNS -108.3 ns, 2,051 endpoints),
hold -30.0 ps (89 endpoints), 1,215 pins over the slew limit, where the
routed slice's extraction had -378.0 ps (4,050), -58.4 ps (1,550) and 2,326
and the same database on the placement estimate -35.0 ps (95 endpoints).
The run was stopped at 03:44 in that repair; the first round's markers
stand (``eco_done_r1_detail`` at 03:36).

Sixth start: a new build folder
-------------------------------

The machine's build folder was lost before the next session, so the run
started again from synthesis at 06:22 on commit 690327e, with 16 GiB of swap
in place. Commits made while it ran changed only the ECO's scripts (its
later rounds no longer repair setup, b3dda51), comments, documents, the
slice's sign-off configuration and the project checks' rules, none of them
an input of the steps before the ECO. The steps repeated the fifth start's
figures exactly:

=====================  ===========  ========  =============================================
step                   time         peak      result
=====================  ===========  ========  =============================================
synthesis                                     24,333.9 um2 (Yosys)
``slice-final-place``  44 min 53 s  2.5 GB    28,516 um2 after detailed placement, 28,537
                                              um2 after its timing repair (58%), beside a
                                              CI run
``slice-final-cts``    39 min 42 s  3.7 GB    7 tree nets split with 40 buffers, 91 hold
                                              buffers (RSZ-0064 left), 29,985 um2 (61%),
                                              beside a CI run
``slice-final-grt``    63 min 10 s  32.0 GB   trunk 95.5% on M4 and M5 (2,019 trunk nets),
                                              1,383,359 um, setup -302.65 ps (TNS -84.75
                                              ns), hold -82.71 ps
=====================  ===========  ========  =============================================

The detailed route started at 08:50 at 12 threads with the machine to
itself.

The detailed route repeated the fifth start's passes (71,132, 12,621,
8,957, 2,573 after the first four) and ended with 21 violations;
``slice-final-route`` passed in 10,511 s with the final report, at a peak of
44.8 GB. The ECO started at 11:45 and was stopped in its first round's
repair when the session ended; its figures are those of the fifth start
above.
