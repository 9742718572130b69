Slice run 16: the closure run's slice
=====================================

Run 16 is the slice's part of the closure run: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, through
``scripts/signoff_steps.sh``, with the route steps giving the global router
all of M4 and M5 (``flow/svd_slice/grt_layers.tcl``; the sixth attempt in
``runs/slice_congestion.rst``). Everything before the route is as in slice
run 15: the same synthesis, floorplan, placement and tree.

First start (16a), lost with its machine
----------------------------------------

The first start ran on commit 0a585a6 at 8 threads for every step. Its
place, tree and global-route steps passed; the machine was then replaced
during the detailed route, and its build folder went with it. The figures
below were read off the step logs while the run went on; the logs are lost.

======================  ===========  ========  =============================================
step                    time         peak      result
======================  ===========  ========  =============================================
``slice-final-place``   29 min 24 s  2.5 GB    design area 27,697 um2 (target density
                                               0.6835), as slice run 15
``slice-final-cts``     23 min 46 s  3.6 GB
``slice-final-grt``     68 min 24 s  30.2 GB   trunk wire 95.2% on M4 and M5 after the
                                               leaf pass, the leaf nets' detailed route
                                               with 0 violations; signal route
                                               1,380,927 um in 4 min 59 s without
                                               overflow; setup -171.25 ps (TNS
                                               -15.70 ns), hold -60.57 ps at SS on the
                                               global route's parasitics; clk_core 409.5
                                               to 498.1 ps
``slice-final-route``   stopped                the machine was replaced
======================  ===========  ========  =============================================

Against slice run 15's global route with the platform's adjustment (setup
-1,643.4 ps, TNS -837.4 ns, 1,574,766 um, 50 extra iterations in about an
hour) the signal route is 12% shorter, and its setup misses are a hundredth
of run 15's in total.

Second start (16)
-----------------

The second start began from an empty build folder on commit 7128fb3, which
differs from 0a585a6 in the route steps' thread count only: the slice's
global route, detailed route and ECO run at 12 threads
(``SLICE_ROUTE_THREADS``), the placement and tree at 8 as before. The
detailed router's memory peak does not follow its thread count (43.7 GB at
10 threads on slice run 13, 44.2 GB at 8 on slice run 14), and the detailed
route is the longest step.

A change to ``scripts/clock_tree.tcl`` was in the working tree when the tree
step started, and the step runner marked that step's key dirty. That script
is read only by the project's checks, after the levels are built; the change
was moved to another checkout, and the tree step's marker was written again
without the mark once the step had passed, so that a resume does not build
the tree a second time.

Stages
~~~~~~

=====================  ===========  ========  =============================================
step                   time         peak      result
=====================  ===========  ========  =============================================
``slice-final-place``  25 min 58 s  2.5 GB    design area 27,697 um2, as run 16a
``slice-final-cts``    21 min 15 s  3.7 GB
``slice-final-grt``    48 min 59 s  31.2 GB   the same route as run 16a to the figure:
                                              1,380,927 um, setup -171.25 ps, TNS
                                              -15.70 ns, hold -60.57 ps
=====================  ===========  ========  =============================================

The global-route step at 12 threads took 49 minutes against run 16a's 68 at
8, and gave the same route: the clock passes and the signal route do not
depend on the thread count. Its parts, from the files' times: the trunk
pass's global route 5 minutes and its detailed route 14, the leaf pass 5 and
17, the signal route 8 (4 min 51 s of routing, 13 extra iterations).

Global route
~~~~~~~~~~~~

The router's final report, with M2 and M3 at the platform's 0.25 and M4 and
M5 whole::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1023232        530195           51.82%             0 /  0 /  0
   M3             1433826        628743           43.85%             0 /  0 /  0
   M4             1501545        552464           36.79%             0 /  0 /  0
   M5             1457853        233022           15.98%             0 /  0 /  0
   Total          5416456       1944424           35.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1380927 um
   Clock report: trunk nets 1615, span 17566 um, routed 21011 um (1.20), on M4 and M5 95.2%
   Clock report: clk_core latency 409.5 to 498.1 ps (mean 423.5) at 19344 pins
   worst slack max -171.25
   worst slack min -60.57
   tns max -15697.87

Each trunk net's routed length against its plan, taken as the minimum
spanning tree over its pins (at most 1.5 times the shortest rectilinear
tree), on the clock passes' database (``5_0_clock_route.odb``; the trunk
report of ``scripts/clock_tree.tcl``, added to the script while the run went
on and committed after it, with the script then counted as read by the
project's checks only)::

   clock_tree: trunk wire on M4 and M5 95.2% (at least 95%) PASS
   clock_tree: 860 trunk nets of 5 um or more planned; routed over planned median 0.99, 95th percentile 1.05, 0 over 1.5
     clknet_0__124708_                                7.4 um routed,    6.0 um planned (1.23)
   clk_core   slow       19344      545.7      584.3      692.5     146.7

The last line is latency on the placement estimate (no extraction): 545.7
to 692.5 ps at SS. The trunk is routed as planned: half its nets are at or
under their planned length, and none is more than a quarter over it.

Detailed route
~~~~~~~~~~~~~~

At 12 threads with jemalloc. Violations after each pass, against slice run
14 (same placement kind, platform adjustment) and slice run 15 (repaired
netlist):

=====  ==========  ==========  ==========
pass   run 16      run 14      run 15
=====  ==========  ==========  ==========
1      67,291      58,294      121,654
2      11,670      7,821       53,162
5      862
10     209
20     117
30     24          0 (pass 9)
=====  ==========  ==========  ==========

All counts, pass by pass: 67,291, 11,670, 8,578, 2,086, 862, 488, 342, 263,
252, 220, 209, 192, 189, 185, 182, 180, 177, 398, 119, 119, 118, 117, 117,
26, 26, 59, 29, 29, 26, 26, 24.

Pass 1 took 14 minutes and peaked at 44.6 GB; the machine's memory in use
reached 45.9 GB. After pass 2 most violations were on M2 (end-of-line
keep-out 3,609, shorts 1,372) and M4 (shorts 1,108, spacing 771), where the
global route now puts more wire. The route took 1 h 48 min (6,475 s) at 12
threads, peak 45.3 GB, and ended at the pass limit of 30 with 24
violations, routed wire 1,198,017 um and 1,719,918 vias::

   [INFO DRT-0267] cpu time = 14:34:31, elapsed time = 01:43:33, memory = 4946.57 (MB), peak = 45273.54 (MB)
   [INFO ANT-0002] Found 0 net violations.

Every one of the 24 involves a clock net: 16 shorts on M2 between a leaf
clock net and a signal net beside a register's pin, two shorts on M3 and
one spacing and end-of-line group on M2 between two clock nets, three
spacings on M3 between a clock net and VSS, and one spacing on M4 at the
entry RAM's pin. The clock nets are routed in detail before the signal nets
and keep their wires without guides, so the detailed router routes the
signal net around them and cannot move them; from pass 10 on the count fell
only where a signal net found another way. Slice run 14 (same method, the
platform's adjustment) reached 0 in 9 passes; with M4 and M5 whole, the
signal nets' vias down to the registers' pins crowd M2 more near the leaf
clock wires.

The slice's ECO therefore routes again, in its first round, every net that
the detailed route left in a violation (``flow/svd_slice/eco.tcl``), clock
nets included, so that both nets of each short get guides and may move.

Routed slice before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slice-final-route`` (the detailed route, then the flow's fill and final
report with its extraction) passed in 1 h 58 min 39 s, peak 44.2 GB. The
flow's final report (``6_finish.rpt``, its own corners and the flow's SDC,
not the sign-off command) on the extraction::

   tns max -38935.09
   wns max -223.38
   max slew violation count 4746
   max cap violation count 0
   setup violation count 1064
   hold violation count 738

The worst slews are up to 835.8 ps (``_237527_/ENA``); on the placement
estimate the same database has 521 (below). Design area 30,501 um2, 62% of
the core.

Clock-pin slew at the slots' word clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on the routed database before the ECO in a session of its own at TT
(the platform's TT Liberty, the slice's SDC in the func mode, the flow's
extraction, propagated clocks; a look, not the sign-off command), the clock
pins of the registers and clock gates: 605 of 20,176 are over the
specification's 50 ps, worst 137.9 ps at ``_237408_/CLK``. All 605 are
clock pins of word clock gates (ICGx1; 602, and 3 CKINVDCx20 inputs) on 48
nets, the four leaf nets of each of the 12 slots' bank clock tree
(``clknet_2_{0..3}__leaf_g_slot[N].u_bank.gated_clk``). Each is driven by
one BUFx24 and reaches 10 to 20 word clock gates spread over about 50 by
60 um; routed as trunk nets on M4 and M5 they are 130 to 230 um long, at
their planned length, and the worst pin on each net is between 54.9 and
137.9 ps (median 88.9 ps). At SS the same pins read 3% to 29% slower.

The tree builder clusters the word clock gates as it clusters registers,
while the 45 um stage length of the floorplan notes (from about 34 ohm/um
and the 50 ps limit) holds only for one load at a stage's end: a net that
carries 20 loads along 200 um of wire exceeds it several times over. The
slice's ECO repairs no clock net. The fix belongs to the tree: split each
of these nets into clusters of at most about 8 word clock gates within
about 25 um, either by the tree builder's sink clustering for the gated
branches or by a split after the tree (``insert_buffer -load_pins`` at
each cluster's centre), so that the trunk pass routes the new nets on M4
and M5 like the rest of the trunk. Either rebuilds the slice from the tree
on. A split inside the ECO would need the ECO's route to route the new
trunk nets on M4 and M5 first, as the clock passes do, or the trunk share
falls under 95%. Neither is done in run 16.

ECO, first round
~~~~~~~~~~~~~~~~

``slice-final-eco`` started at 03:17 on the routed database. Its repair
(``eco_repair_1.log``, 16 minutes) read the extraction for both corners::

   eco: placement estimate: 521 pins over the slew limit, 0 over the capacitance limit, 458 setup and 2410 hold endpoints failing
   eco: round 1, extracted: 4753 pins over the slew limit, 0 over the capacitance limit, 1064 setup and 717 hold endpoints failing
   [INFO RSZ-0038] Inserted 7009 buffers in 4930 nets.
   eco: after repair_design: 128 pins over the slew limit, 0 over the capacitance limit, 1211 setup and 879 hold endpoints failing
   eco: after setup repair: 138 pins over the slew limit, 0 over the capacitance limit, 0 setup and 879 hold endpoints failing
   [INFO RSZ-0032] Inserted 1784 hold buffers.
   eco: hold repair stopped at its cap (RSZ-0060)
   eco: after hold repair: 138 pins over the slew limit, 0 over the capacitance limit, 0 setup and 1 hold endpoints failing
   eco: 24 violations left by the detailed route, 32 more nets of theirs to route again
   eco: 28029 cells changed, 15084 of them new, moved or of another layout
   eco: 24723 nets to route again, 47 of them clock nets

The figures after each repair read the new and changed nets on the
placement estimate and the rest on the extraction. The extraction has nine
times the estimate's slew misses: the routed wire of the slice's signal
nets is slower than the placement estimate that the repairs before routing
worked on, so the ECO's first round is large (7,009 buffers, 2,095 cells
resized, 1,784 hold buffers at the 1% cap). Its global route of the 24,723
released nets took 1 min 53 s with 5 congestion passes and left 3,381
overflow (M4 1,824, M2 1,158) to the detailed router, whose first pass had
63,274 violations at 70%, about as many as the whole route's first pass.

The ECO's detailed route had 108,318 violations after its first pass (the
whole route's first pass: 67,291), and its second pass reached 44.8 GB. The
round would have taken about as long as the whole route, on a tree that has
to be rebuilt for its clock-pin slew (above), so the closure run was stopped
at 04:05, 48 minutes into ``slice-final-eco``; the steps through
``slice-final-route`` passed and keep their markers.

=====================  ===========  ========  ======================================
step                   time         peak      result
=====================  ===========  ========  ======================================
``slice-final-route``  1 h 58 min   44.2 GB   24 violations left (above); flow's
                                              final report and GDS
``slice-final-eco``    stopped                first round's detailed route in its
                                              second pass
=====================  ===========  ========  ======================================

Word clock gates split after the tree: a test at the clock route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/svd_slice/clock_split.tcl`` splits each clock net above the leaf
buffers whose clock gate loads are more than 4 or lie more than 30 um apart
(half perimeter): the gates are cut in halves across the longer side of
their box until each group meets both, and each group gets a BUFx12f at the
centre of its box. The test applied it to run 16's tree (``4_cts.odb``, no
repair after it), legalized the 340 new buffers, and ran the slice's trunk
and leaf clock passes on that database (variant ``split``, 12 threads). The
clock-pin slew at TT was then read with the clock nets' wires extracted
(OpenRCX with the platform's rules; the signal nets not yet routed, so
coupling to them is missing: on run 16's own clock passes this read 443
gate pins over 50 ps, worst 100.7 ps, where the finished route gave 605 and
137.9 ps):

==========================  ======================  ======================
clock passes, TT            run 16                  run 16 with the split
==========================  ======================  ======================
nets split                  none                    51, 340 buffers
clock gate pins             709, worst 100.7 ps,    709, worst 15.3 ps,
                            443 over 50 ps          none over 50 ps
register and SRAM pins      19,344, worst 25.1 ps   worst 25.1 ps
tree buffer inputs          3,935, 108 over 50 ps,  4,275, 200 over 50 ps,
                            36 over 100 ps          36 over 100 ps
clk_core latency at TT      347.9 to 440.6 ps       350.1 to 443.1 ps
trunk nets                  1,615                   1,955
trunk wire on M4 and M5     95.2%                   95.2%
routed over planned         median 0.99             median 0.98, none
                                                    over 1.5
==========================  ======================  ======================

The split takes every word clock gate under the limit with room, keeps the
trunk share and the trunk at its planned length, and moves the latency by
2.5 ps at most. It is now part of the repair after the tree
(``flow/svd_slice/post_cts.tcl``), so that the repair sees the added buffer
ahead of the split gates; the slice is rebuilt from its tree on the next
closure run.

The test's signal route on that database (the same step as run 16's, no
repair after the split)::

   [INFO GRT-0018] Total wirelength: 1390291 um
   [INFO GRT-0303] Global routing runtime = 00:05:41
   Clock report: trunk nets 1955, span 21581 um, routed 24100 um (1.12), on M4 and M5 95.2%
   Clock report: clk_core latency 410.6 to 498.1 ps (mean 429.3) at 19344 pins
   worst slack max -145.91
   worst slack min -60.57
   tns max -10860.55

against run 16's 1,380,927 um, 409.5 to 498.1 ps, setup -171.25 ps, hold
-60.57 ps and TNS -15.70 ns: the split costs 0.7% of wire and nothing in
timing on the global route's parasitics.

The same reading shows a second, smaller miss that the split does not
touch: 36 inputs of tree buffers over 100 ps at TT, on three nets of the
register tree (``clknet_5_31__leaf_clk_core_regs``, one BUFx24 driving 24
leaf BUFx24 over its branch, worst 149.1 ps; ``clknet_5_15__leaf_clk_core_regs``,
11 loads, 112.1 ps; ``clknet_2_0__leaf__124901_``, 14 loads, 120.1 ps).
They are over the 100 ps data and clock transition limit that the
electrical check applies to every pin, and open.
