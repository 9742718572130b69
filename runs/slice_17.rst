Slice run 17: the closure run's slice, second attempt
=====================================================

Run 17 is the slice's part of the closure run on commit 2d2ae39: ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder, through
``scripts/signoff_steps.sh``, started at 06:19. It differs from slice run 16
in the tree and in the repair after placement, both read from slice run 16's
databases as below. The route steps are those of run 16 (all of M4 and M5 to
the global router, 12 threads).

Why run 16's routed slice needed so large an ECO
------------------------------------------------

Slice run 16's extraction of the routed slice had 4,746 pins over the 100 ps
slew limit where the placement estimate of the same netlist had 521, and
the ECO's first round buffered 4,930 nets of the routed slice. Each of the
4,746 pins was read in one session at SS on both, the extraction first
(``report_check_types -max_slew -violators`` on the flow's SPEF), then the
placement estimate with the platform's wire values:

==========================================  ==================================
4,746 pins over the limit once routed       figure
==========================================  ==================================
routed slew over estimated slew             10th percentile 1.19, median 1.87,
                                            90th percentile 3.12
estimated slew                              10th percentile 50.4 ps, median
                                            74.0 ps, 90th percentile 94.0 ps
over the limit on the estimate too          172 (4%)
over 80 / 70 / 60 ps on the estimate        1,779 (37%) / 2,731 (58%) /
                                            3,567 (75%)
==========================================  ==================================

The worst are short nets detoured to several times their length: the
router's wire on ``net61337`` (a BUFx2 driving a BUFx2 55 um away, from the
band under the SRAM row into the channel between two SRAMs) is 199 um on
M2 to M5, and its load's slew is 673.2 ps against 72.2 ps on the estimate;
``net57460``, ``net65697``, ``net58512`` and ``net58958`` have the same
shape (44 to 56 um apart, 153 to 167 um of wire, 380 to 460 ps). Most of
the worst nets run from about (90, 90) um into the channels of the SRAM row
at x of about 130 um, where the channel's tracks are shared with the
channel registers' nets. The repair after placement chose the buffer
strength for the estimated length, so a net detoured threefold misses by
far; below those, the routed wire is systematically slower than the
estimate.

The repair after placement (``3_4_place_resized``) now aims 30% under the
slew limit and 20% under the capacitance limit (``SLEW_MARGIN`` and
``CAP_MARGIN`` in ``flow/svd_slice/config.mk``), the margins of the ECO's
first round. A trial on slice run 16's global placement
(``3_3_place_gp.odb``, the flow's resize step alone, variant ``margin``):

=====================  ======================  ======================
repair after placement  run 16 (no margins)     30% slew, 20% cap.
=====================  ======================  ======================
nets repaired           619                     2,961
buffers added           1,377                   6,615
cells resized           55                      685
design area after       (as run 16)             28,142 um2, 57%
=====================  ======================  ======================

The 58% of the routed misses whose estimate was over 70 ps are then
buffered before routing; the detoured ones are left to the ECO. Whether the
5,200 added buffers crowd the engine is judged at the run's global route.

Tree buffers over the transition limit
--------------------------------------

Slice run 16 left 36 tree buffer inputs over 100 ps at TT on three nets of
the register tree (``runs/slice_16.rst``), each a branch's last BUFx24
driving every leaf buffer of its branch:

=====================================  ======  =========================
net                                    loads   box of the loads
=====================================  ======  =========================
``clknet_5_31__leaf_clk_core_regs``    24      27 x 29 um, driver at a
                                               corner
``clknet_5_15__leaf_clk_core_regs``    11      58 x 81 um (two SRAM
                                               clock buffers far off)
``clknet_2_0__leaf__124901_``          14      31 x 13 um, driver 14 to
                                               44 um away
=====================================  ======  =========================

On run 16's tree the placement estimate with the clock wire on the trunk
layer gives the same worst figure as the extracted clock route (151.1 ps
against 149.1 ps at TT), so the estimate can judge a change here.

The first form tried copied the driver: the loads were cut in halves, a copy
of the driver at the centre of the far half drove it, and the parent net was
checked again in the next round. On run 16's tree it looked right (16
copies, worst 78.6 ps), but on the first start's own tree (below, variant
``ctstest``) it did not converge: the copies of ``clkbuf_5_15__f`` landed in
the leaf buffers' column 45 to 80 um from the parent's driver, the parent
net ``clknet_4_7_0_clk_core_regs`` grew to eleven loads over that span, and
its loads read 128.8 to 144.9 ps after four rounds. Copying moves the long
wire up a level instead of taking the loads off it.

The form in the run adds a stage, as the word gates' split does:
``clock_split_tree_buffers`` in ``flow/svd_slice/clock_split.tcl``, run in
the repair after the tree after the word gates' split, takes each clock net
whose loads are all buffers, inverters or delay cells and whose worst load
input is over 90 ps on the estimate (both corners), cuts its loads in halves
until each group has at most 6 within 30 um (half perimeter), and gives each
group, a single one too, a BUFx12f at its centre. The long wire from the
driver then carries one input per group, and every load of a split net has
one buffer more, so its branches stay equal. On run 16's tree, with the word
gates' split first:

====================================  ==============  ==============
tree buffer inputs, estimate          before          with the split
====================================  ==============  ==============
nets split (SS corners / TT)          none            4 / 3
buffers added (SS corners / TT)       none            18 / 12
worst at SS                           139.8 ps        89.6 ps
over 100 ps at SS                     21              0
worst at TT                           141.1 ps        87.6 ps
clk_core latency at SS                504.5 to        504.5 to
                                      638.5 ps        650.8 ps
clk_core latency at TT                377.6 to        377.6 to
                                      493.1 ps        498.3 ps
====================================  ==============  ==============

The four nets are ``clknet_5_15__leaf_clk_core_regs`` (4 groups),
``clknet_5_31__leaf_clk_core_regs`` (4), ``clknet_2_0__leaf__124901_`` (4)
and, at SS, one net of a slot's bank tree whose loads are now the word
gates' split buffers (6). The latest register is 12 ps later at SS; the
repair after the tree times the paths with the added stage.

The ECO's global route
----------------------

Slice run 16's ECO, first round, routed its 24,723 released nets globally
with 5 congestion passes in 1 min 53 s and left 3,381 overflow (M2 1,158,
M3 289, M4 1,824, M5 110) to the detailed router, whose first pass ended
with 108,318 violations, more than the whole route's first pass (67,291).
The same step on the same repaired database (``6_eco_repair.odb`` of run 16,
variant ``base_eco2``, 4 threads) with 40 passes:

=======================  ==================  ==================
ECO global route         5 passes (run 16)   40 passes
=======================  ==================  ==================
overflow                 3,381               115 (M2 15, M3 20,
                                             M4 67, M5 13)
wire of released nets    505,444 um          635,528 um
run time                 1 min 53 s          48 min 31 s
=======================  ==================  ==================

The released nets find room at the cost of 26% more wire, which the ECO's
later rounds read on their extraction. ``flow/svd_slice/eco.tcl`` now gives
the ECO's global route 40 passes, with a congestion report every 5; the
detailed route of that result was not run on run 16's database, since it
needs the machine to itself.

First start (17a): stopped in the tree step
-------------------------------------------

The first start on commit 2d2ae39 passed the placement in 31 min 40 s
(peak 2.5 GB; the repair after placement inserted 6,615 buffers in 2,961
nets as in the trial, design area 28,142 um2). The tree step stopped in the
repair after the tree::

   SRAM clock: u_entry_ram.vector_ram2.u_ram/clk driven by 4 BUFx24_ASAP7_75t_L from clknet_5_15__leaf_clk_core_regs over 140.5 um, nearest leaf driver 79.1 um away
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

The word gates' split (``insert_buffer``) was then the first change to the
netlist after the SRAM clock buffers, on the tree step's wire estimate from
before them; on a database read afresh the same split runs. The repair after
the tree now estimates the wires again after the SRAM clock buffers, before
the split. The step runner went on with the later steps after the failure;
the run was stopped during the top's global route.

Each step's key counted every file of the slice's flow, so a change to the
repair after the tree placed the slice again. The step table
(``scripts/signoff_steps.sh``) now lists the tree's scripts under the tree
step, the route scripts under the global and detailed route steps, and the
rest of the slice's flow as before, from the first step.

Second start (17)
-----------------

The second start began from an empty build folder on commit c94a0f1 at
07:47, with the tree's split and the step table as above; the commits after
it touch only records, the pending list and the step runner, which no step
reads.

=====================  ===========  ========  =============================================
step                   time         peak      result
=====================  ===========  ========  =============================================
``slice-final-place``  32 min 47 s  2.5 GB    repair after placement: 6,615 buffers in
                                              2,961 nets, design area 28,142 um2 (57%)
``slice-final-cts``    27 min 21 s  3.8 GB    word gates' split: 49 nets, 329 buffers;
                                              tree nets split: 5, 26 buffers; setup met
                                              on the estimate; hold -53.1 ps (TNS
                                              -3.79 ns) at a scan input, RSZ-0064
``slice-final-grt``    55 min 33 s  31.6 GB   trunk 95.3% on M4 and M5, 1,968 trunk
                                              nets routed at 1.11 times their span;
                                              leaf pass 0 violations; signal route
                                              1,403,867 um, 19 extra iterations,
                                              no overflow; setup -149.7 ps (TNS
                                              -15.74 ns), hold -64.1 ps at SS and FF
                                              on the global route's parasitics
=====================  ===========  ========  =============================================

The tree step's split, from its log::

   clock_split: 49 clock nets split, 329 buffers added
   clock_split: clknet_2_0__leaf__124901_: 14 buffer loads, worst input 95.2 ps, 4 groups
   clock_split: clknet_2_0__leaf_g_slot\[4\].u_bank.gated_clk: 9 buffer loads, worst input 94.0 ps, 8 groups
   clock_split: clknet_2_0__leaf_g_slot\[9\].u_bank.gated_clk: 8 buffer loads, worst input 95.6 ps, 6 groups
   clock_split: clknet_5_31__leaf_clk_core_regs: 24 buffer loads, worst input 96.5 ps, 4 groups
   clock_split: clknet_5_15__leaf_clk_core_regs: 11 buffer loads, worst input 145.0 ps, 4 groups
   clock_split: 5 tree nets split, 26 buffers added

The global route against slice run 16's (both on the global route's
parasitics, the flow's corners):

=============================  ======================  ======================
global route                   slice run 16            slice run 17
=============================  ======================  ======================
trunk wire on M4 and M5        95.2%                   95.3%
trunk nets                     1,615                   1,968
clk_core latency at SS         409.5 to 498.1 ps       410.2 to 507.0 ps
signal route                   1,380,927 um, 13        1,403,867 um, 19
                               extra iterations        extra iterations
setup (TNS)                    -171.25 ps (-15.70 ns)  -149.72 ps (-15.74 ns)
hold                           -60.57 ps               -64.10 ps
step                           49 min, 31.2 GB         55 min 33 s, 31.6 GB
=============================  ======================  ======================

The 5,200 more buffers of the repair after placement cost 1.7% of wire and
six more congestion passes, and left the route without overflow. Read on
each global route's own guides (``read_guides``, ``estimate_parasitics
-global_routing``, the SS Liberty alone, in a session of its own), run 16
has 221 pins over the slew limit and run 17 has 49, none over the
capacitance limit on either. The global route's wire is still shorter than
the detailed route's detours (run 16's extraction had 4,746), so this shows
the direction, not the ECO's size. The
detailed route started at 09:43.

The repair after the tree stopped short of its hold margin (RSZ-0064): 13,252
endpoints were within 10 ps of a hold miss after the setup repair, and the
last, ``u_dispatch.prefetch_tone[8]`` SI, stayed at -53.1 ps for the last
13,000 iterations. On slice run 16's extraction, 702 of the 717 hold misses
were scan inputs (SI), 526 of them launched by the slots' word registers,
and the worst was a scan input port into ``u_dispatch.older[2][6]``, whose
clock came late through the overloaded branch that the tree split now
relieves (the leaf buffer's delay was 72.8 ps there). The ECO repairs hold
on the extraction.

``slice-final-route`` ran its detailed route at 12 threads from 09:43
(peak 45.9 GB, in its first pass, as on run 16). Violations after each pass::

   73215 13737 9889 3430 1766 1190 893 764 674 570 452 341 320 314 263 247 246

slower to fall than run 16's (67,291, 11,670, 8,578, 2,086, 862, ... 24
after 30), with passes of about four minutes from the tenth on. After the
sixteenth pass, 170 of the 246 were shorts on M2. The route would have run
its 30 passes until about 12:15, and the run was stopped at 11:20 during
the seventeenth; the markers of the place, tree and
global-route steps stand, and a resume on the same inputs starts again from
the detailed route. Not yet read: whether the shorts are against kept clock
wires, as all 24 of run 16's were.

Third start (resume)
--------------------

The run was started again on the same inputs at 12:27 with ``make signoff
SIGNOFF_FLAGS=--record``. The step runner found the place, tree and
global-route steps passed on the same inputs and began with
``slice-final-route``. At the same 12 threads the detailed route repeated
the second start's passes exactly (73,215 after the first, 246 after the
sixteenth), which shows that a resume on the same commit gives the same
database. Violations after each of its 30 passes::

   73215 13737 9889 3430 1766 1190 893 764 674 570 452 341 320 314 263 247
   246 528 200 190 189 186 172 89 86 97 83 83 53 53

The route took 2 h 27 min to its last pass (peak 45.9 GB, in its third
pass). Of the 53 violations left, 40 are shorts on M2 between a signal net
and a kept leaf or gated-tree clock wire, one a short between two signal
nets on M2, seven M3 spacing misses against the supply rails and one an M4
spacing miss. The ECO's first round routes both nets of each again.

Before the ECO started, two changes went into its script, which only the
ECO step reads:

* Each of a round's three sessions (repair, global route, detailed route)
  keeps its results under the round's name with a marker holding the hash
  of the routed database and of the ECO's scripts, and a session whose
  marker matches puts them back and ends. A round on the slice takes about
  two hours, so a stop inside the ECO resumes at its last finished session
  instead of at the first round. The markers were seen to resume, and to
  refuse a changed routed database, on a scratch folder.
* Register inputs that still fail hold after ``repair_timing -hold`` (the
  tree step's repair had left ``u_dispatch.prefetch_tone[8]`` SI at -53.1
  ps, RSZ-0064) get an HB4 delay cell of their own beside the pin, in up to
  four passes, while the pin's setup slack exceeds 200 ps. On the top's
  tree database, as a trial of the procedure, the passes took 835 failing
  endpoints to 82, of which 72 were held back by their setup slack.

``slice-final-route`` passed in 2 h 39 min 38 s (peak 44.8 GB as GNU time
reads the step), the final report included. Its figures on the routed
slice's extraction (``6_finish.rpt``, the flow's corners), against run 16's
routed slice:

=============================  ======================  ======================
routed, before the ECO         slice run 16            slice run 17
=============================  ======================  ======================
detailed-route violations      24 after 30 passes      53 after 30 passes
setup (TNS, endpoints)         -223.4 ps (-38.9 ns,    -225.8 ps (-46.6 ns,
                               1,064)                  1,273)
hold (endpoints)               -104.7 ps (717)         -49.3 ps (552)
pins over the slew limit       4,746                   2,793
pins over the cap limit        0                       1
design area                    30,501 um2 (62%)        31,045 um2 (63%)
=============================  ======================  ======================

The worst setup path runs from ``u_givens.turn_copy[1][19]`` to
``u_givens.operand[4][15]`` inside the engine. The repair after placement
with its 30% slew margin took the routed slew misses down by 41%, and hold
halved; setup on the extraction is where run 16's was.

ECO, first round
----------------

``slice-final-eco`` started at 15:06. Its repair (``eco_repair_1.log``, 23
minutes) on the routed slice's extraction for both corners::

   eco: round 1, extracted: 2793 pins over the slew limit, 1 over the capacitance limit, 1273 setup and 534 hold endpoints failing
   eco: after repair_design: 91 pins over the slew limit, 0 over the capacitance limit, 985 setup and 669 hold endpoints failing
   eco: after setup repair: 139 pins over the slew limit, 0 over the capacitance limit, 0 setup and 670 hold endpoints failing
   [ERROR RSZ-0060] Max buffer count reached.
   eco: hold repair stopped at its cap (RSZ-0060)
   eco: after hold repair: 139 pins over the slew limit, 0 over the capacitance limit, 0 setup and 0 hold endpoints failing
   eco: leftover hold, pass 1: 0 endpoints failing, 0 HB4 added
   eco: 49 violations left by the detailed route, 61 more nets of theirs to route again
   eco: 19067 cells changed, 9157 of them new, moved or of another layout
   eco: 16097 nets to route again, 146 of them clock nets

Setup came to +0.1 ps and hold to +9.4 ps on the extraction, with the new
nets on the placement estimate. The hold repair reached its cap of 1% of
the cells with no endpoint failing (its margin is 12 ps), so the leftover
passes had nothing to do. The round releases 16,097 nets, against run 16's
24,723.

The round's global route of the 16,099 released nets ran its 40 congestion
passes in 44 min (``eco_route_1_1.log``) and ended with 1,461 overflow (M2
499, M3 300, M4 525, M5 137) and 538,672 um of wire; run 16's released nets
had reached 115 in the same passes. The congestion report's overflowing
cells lie between x of 80 and 140 um and y of 40 and 100 um, the band under
the SRAM row where run 16's detours ran (above), and 463 of the 1,334
reported cells have no free track at all.

Its detailed route (``eco_detail_1_1.log``, 12 threads, from 16:09) had
108,493 violations after its first pass and 14,800 after the second, as
run 16's ECO had (108,318 after the first), against the whole route's
73,215 and 13,737. In its third pass it stopped::

   [ERROR DRT-1231] Pin g_slot\[0\].u_bank.g_word\[6\].value\[6\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 457 DRT-1231

The ECO script catches DRT-1231 to release that cell's nets and route again,
but it looked for the pin in the Tcl error, which holds only the code, so
the step failed and the runner skipped the steps after it. The script now
reads the pin from the router's own line in the session's log. The change,
and the round-by-round routing of violation nets above, alter the ECO's
script, so the resume markers of the first round's repair and global route
no longer matched, and the ECO step was started again at 16:56 on the same
routed slice.

The cell that stopped the route, ``g_slot[0].u_bank.g_word[6].value[6]``
(SDFHx1), kept its place in the ECO; its neighbours within a few sites
include five new HB4 hold cells, a tree-split buffer and a repair buffer.
Its SE net (``net71111``, 22 pins) was not among the released nets. The
router's pin access alone (``pin_access`` on the repaired database before
its route, 4 threads, 938 s) found an access point on each of the cell's
pins, and on every signal pin of the slice, so the stop comes from the
detailed route's later passes, when it rips up and routes again a kept net
next to a released one. Releasing the cell's nets, as the ECO script now
does, is the remedy that the ECO on slice run 14 used for DRT-1231; whether
it serves here is not yet known.

Since two of two ECO routes on the slice stopped so, on an SE pin of a kept
net, the global route of each round now routes every net on an SE pin again
with the released nets (1,167 more nets on run 17's repaired slice, with
the 440 that the repair released already). The ECO script was split into a
script a session (``eco_step_repair.tcl``, ``eco_step_route.tcl``,
``eco_step_detail.tcl``), and each session's resume marker covers its own
script and those of the sessions before it, so that a change to the
detailed route's handling no longer runs the repair and the global route
again. With these changes the ECO step was started again at 17:15 on the
same routed slice; its first repair repeats the one above.

The restarted repair (23 min) gave the same figures as the first. The
global route of its released nets with the scan-enable nets (17,266 nets,
``eco_route_1_1.log``) took 45 min 46 s and left 1,538 overflow (M2 481,
M3 316, M4 607, M5 134) and 575,442 um of wire, against 1,461 and 538,672
um without the scan-enable nets. The repair and global-route markers of the
first round stand. The run was stopped at 18:21, as the round's detailed
route began, to end the session; a resume on the same inputs starts at that
detailed route, which needs the machine alone.
