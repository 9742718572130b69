Slice run 15: rebuilt to the signal route, repair on the global route tried
===========================================================================

Run 15 builds the slice again from synthesis on the present flow, variant
``base``: placement, tree, the clock's trunk pass and leaf pass, and the
signal route. It is the first slice run with the trunk routed in a pass of
its own, and the first try of a timing repair on the global route's
parasitics, which would let the slice be routed in detail once with its
detours already buffered, in place of the routed ECO that slice ECO 14 found
needs a second global and detailed route of every signal net. The run was
not routed in detail.

Stages
------

Steps of ``make signoff`` through ``scripts/signoff_steps.sh``, 8 threads:

=====================  ================  =========  ==========================================
step                   time              peak       result
=====================  ================  =========  ==========================================
``slice-final-place``  34 min 35 s       2.5 GB     setup +2.6 ps at SS after the repair,
                                                    148,301 cells, SLVT 15.7%
``slice-final-cts``    29 min 59 s       3.7 GB     the repair after the tree took 21.6 min
trunk pass             32 min            28.1 GB    1,615 trunk nets; 90.9% of their global
                                                    route on M4 and M5, then their detailed
                                                    route
leaf pass              35 min            30.6 GB    trunk wire 95.2% on M4 and M5, from the
                                                    wires; clk_core 414.6 to 501.4 ps at SS
                                                    (no clock wire in the estimate)
signal route           75 min            6.1 GB     1,574,766 um, overflow 4 after 50 extra
                                                    iterations; setup -1,643.4 ps, hold
                                                    -60.6 ps at SS on its parasitics (TNS
                                                    -837.4 ns)
=====================  ================  =========  ==========================================

The trunk share after the leaf pass, 95.2%, meets the required 95% before
the signal nets are routed; run 14, with every clock net in one pass, had
91.3%. It still has to come through the detailed route.

Repair on the global route: three tries
---------------------------------------

All three ran in the signal route's session or on its database
(``5_1_grt_signal.odb``, kept).

1. In the session, with the registers, clock gates and tree cells held as
   do-not-touch, the step stopped before the repair: looked up by name, 96 of
   the 3,623 clock nets, those with brackets in their names, were not found.
   On the top's global route, tried next, do-not-touch registers refused the
   hold repair's buffers at their D pins (RSZ-3006), so the step no longer
   holds them.
2. In a session of its own on ``5_1_grt_signal.odb``: the router reads no
   routes from a database whose clock nets have wires (``grt::have_routes``
   false, EST-0005). With the guides written out and read back as routes,
   ``repair_design`` stopped on RSZ-0074 (a net's route tree did not reach
   its pins), on the top's global route.
3. In the session again, the global route as the repair's parasitics
   source: ``repair_design`` worked through 9,000 of 166,702 nets in 13
   minutes, because each change is routed again at once; a pass would take
   about four hours. It was stopped.

A fourth form is in the flow now and has run only on the top's global route:
the estimate is written as a SPEF and read back for each corner, the
placement is the source for changed nets, as in the routed ECO, and the
changed nets are routed once, incrementally, after the repair. On the top it
read within 0.4 ps of the estimate and ended at +0.6 ps of setup after the
incremental route (77 cells changed, 44 nets routed again).

Two readings of the slice's global route were wrong and are not figures of
the design: with the clock's extraction read after the estimate, setup read
+165.3 ps and 35 slew pins, because ``read_spef`` left every other net
without parasitics. The step now reads the estimate alone, on which the
clock's wire counts as ideal.

What is next
------------

The slice's signal route is repeated with the repair of the fourth form,
then routed in detail once, then its ECO on the extraction for what is
left, with hold (the repair on the global route leaves hold to the ECO).

Signal route again, with the repair on its snapshot
---------------------------------------------------

The signal route was repeated from ``5_0_clock_route.odb`` with
``GRT_REPAIR = 1`` (``flow/common/global_route_signal.tcl``, 8 threads). The
route itself repeats the first: 50 extra iterations in 3,752 s, 1,574,766 um,
overflow 4 (M2 1, M4 3), setup -1,643.4 ps on its estimate. The repair of
``flow/common/grt_repair.tcl`` then took about 8 minutes, and the step ended
71 minutes after it started, peaking under 5 GB. Its own figures (``eco:``
lines; pins over the limits at SS, endpoints failing at SS and FF):

==============================  =====  ===  =======  ====  ===========
point                           slew   cap  setup    hold  worst setup
==============================  =====  ===  =======  ====  ===========
global route, estimate          5,373  30   2,377    144   -1,643.4 ps
snapshot read back (SPEF)       5,196  30   2,120    167   -1,635.1 ps
after repair_design             159    0    511      172   -935.1 ps
after repair_timing -setup      102    0    0        172   +20.2 ps
after the incremental route     483    0    478      147   -1,073.8 ps
==============================  =====  ===  =======  ====  ===========

``repair_design`` inserted 3,651 buffers in 3,235 nets and resized 1,274
cells; ``repair_timing`` resized 468 (414 of them Vt swaps) and inserted 32.
In all 11,066 cells were new, moved or resized, and the incremental route
rerouted 7,266 nets with 5 extra iterations, leaving no overflow. The
snapshot read back within 8.3 ps of the estimate.

The repair's own figures rest on the placement's estimate for the nets it
makes, and the incremental route gave those nets longer wire than that: the
worst setup fell back from +20.2 ps to -1,073.8 ps, though far fewer
endpoints fail than before (478 against 2,377) and the slew misses fell from
5,373 to 483. The log holds no path after the incremental route, so the
nets that lost it are not named; the step now prints the worst path there.

The route's detours, read from the guides of every signal net (guide length
against the half-perimeter of the net's pins):

==============================  ==================  ==================
                                before the repair   after the repair
==============================  ==================  ==================
signal nets                     162,024             165,703
guide length / half-perimeter   1.365               1.253
nets detoured (over 2 times,    1,004 (93,245 um    453 (33,822 um
more than 20 um over)           over)               over)
==============================  ==================  ==================

The repair's incremental route rerouted many of the detoured nets shorter.
The 453 left are all nets that the repair did not touch, and none of the
repair's new nets is among them. They crowd at the bank's south-east corner
(x 100 to 140 um, y 80 to 100 um; 72 nets and 10,500 um of the excess in
two 20 um tiles): drivers in the pocket east of ``factor_ram1``'s pin edge
(x 130 to 143 um, y 95 to 105 um), most of them the placer's BUFx12f and
BUFx16f repair buffers, feeding loads in the band under the bank 40 to 55 um
to the south-west (``net69993``: 443.8 um of guides for a 67.7 um
half-perimeter). The wire has to leave the pocket round the bank's corner,
where the band's horizontal tracks are full, so it turns back east and
south. This is the same corner that run 13's record names
(``runs/slice_congestion.rst``).

The database went on to the detailed route as it is (``5_1_grt.odb``).

Detailed route: the first try killed for memory
-----------------------------------------------

``make slice-final-route`` (``flow/common/detail_route.tcl``, 8 threads,
glibc's allocator) on ``5_1_grt.odb``. Pin access took 9 min 29 s. The
first pass grew as run 13's did, 13.2 GB at 10%, 26.5 GB at 20%, 35.2 GB at
30% and 45.1 GB at 90%, and ended with 124,602 violations, about twice run
14's 58,294. The second pass started from there and grew again, to 46.9 GB
at 10%, and the kernel killed the router at 49.0 GB (``Out of memory:
Killed process ... openroad.bin``, 55 minutes in). Nothing else ran beside
it.

Slice run 14 had reached its end at 44.2 GB because the router ran with
jemalloc preloaded, which gives memory back between a pass's stages; this
try ran without it, because the flow did not preload it. The slice's route
step now preloads jemalloc and stops if the library is missing
(``flow/svd_slice/Makefile``, ``ROUTER_ENV``), and the ECO's detailed route
does the same.

Detailed route with jemalloc, 10 threads
----------------------------------------

The same route again at 10 threads with jemalloc: the first pass peaked at
45.3 GB and ended after 33 min with the same 124,602 violations; from its
middle on the memory fell back to 5 to 18 GB between stages. The second
pass rose to 44.8 GB at its middle and fell to 17.3 GB after it. The peaks
come within 3 GB of the machine's memory, so nothing may run beside this
step.

The route did not converge, and why
-----------------------------------

==============================  ===============  ====================
violations after                run 14           run 15 (repair on
                                                 the global route)
==============================  ===============  ====================
pass 0                          58,294           124,602
pass 1                          7,821            56,329
pass 2                          5,434            53,889 at 40%
==============================  ===============  ====================

The second pass kept nearly all the violations that the first left, where
run 14's fell to a tenth, so the route was stopped at 40% of its third pass
(1 h 26 min in), well short of an end within the session. The router wrote
no violation report (it writes one every fifth pass), so the cause was read
from the database instead.

The clock's trunk and leaf nets are routed in detail before the signal
route, and the router keeps their wires. The repair on the global route
then added 3,683 cells and moved or resized 2,090 others, and legalized
them among those wires. ``scripts/clock_pin_conflicts.py`` compares
``5_1_grt_signal.odb`` with ``5_1_grt.odb`` and reads the clock nets' wire
shapes on M1 to M3 against the changed cells' signal pins:

===============================================  ======
changed cells (new, moved or of another master)  5,773
of them under clock wire on M1 to M3             1,067
with clock wire over one of their signal pins    949
  overlaps on M2 / M3                            1,153 / 633
===============================================  ======

A pin under a kept clock wire has its access blocked by a net that the
router does not rip up, which is the likely cause of the violations that no
pass removes. The cells crowd where the engine does (x 60 to 140 um,
y 40 to 80 um). Run 14 had no such cells: every cell stood before its clock
was routed. The repair on the global route therefore has to release the
clock leaf nets whose wires cover a changed cell's pins, and route them
again with the signal nets it changes, before the route is judged again;
that is not yet done. The first pass's 124,602 violations, twice run 14's,
fit the same cause.

The repair now releases those clock nets
----------------------------------------

``flow/common/grt_repair.tcl`` now finds, after legalizing the changed
cells, each clock net whose wire on M1 to M3 covers a changed cell's signal
pin, takes its wire off, and disconnects and connects again one of its sink
pins, which marks the net for the incremental route; the step stops if a
released net comes out of that route without guides. It ran once, on the
top's global route in the variant ``grtt`` (top run 11's placement and
clock passes, 8 threads; log ``grt_release_test.log``): 11 clock nets
released, all routed again, and
``scripts/clock_pin_conflicts.py`` against the signal route's database:

=====================================  ==============  ===============
                                       repair before   repair with the
                                       the change      release
=====================================  ==============  ===============
changed cells                          53 (22 new)     53 (22 new)
with clock wire over a signal pin      4               0
=====================================  ==============  ===============

It has not yet run on the slice, where the repair changes a hundred times
as many cells.

On the slice the release stopped
--------------------------------

The slice's signal route was run once more with the release (same route,
4,008 s for its 50 extra iterations at 8 threads beside a CI run; the
repair's figures up to the legalization repeat the table above). The
release found 1,231 clock nets with wire over a changed cell's signal pin,
and after the incremental route 276 of them had no guides, so the step
stopped as it is written to::

   grt repair: 1231 clock nets with wire over a changed cell's signal pin released
   Error: grt repair: 276 released clock nets got no route, clknet_5_25__leaf_clk_core_regs clknet_0__124253_ _124278_ ...

The marking reached 955 nets and missed 276, among them leaf nets of the
register tree, roots of gated trees and clock-gate outputs; why the router
did not take those has not been found. ``5_1_grt.odb`` is still the
database without the release. Next: find which nets the incremental route
does not hold and mark or route them another way (or route the leaf nets
with the signal nets instead of in a pass of their own), then route the
slice in detail.

Why 276 released nets got no route
----------------------------------

The global router routes a net that it is told has changed only where the
net's pins have moved on its grid: it compares the pins' grid positions
with those it saved when the net was first marked, and a net whose
positions match keeps its old route and guides (OpenROAD's global router,
``updateDirtyNets``). It takes the wire off every marked net either way.
A sink pin that is disconnected and connected again changes no position, so
a released net was routed again only if the repair had also moved one of
its own pins across a grid cell: 955 of 1,231 were, 276 were not, and those
had neither wire nor guides, since the signal route gives none to a net
with wires. The same rule takes the wire off the clock net of any register
that the repair only swaps to another threshold voltage, without a new
route.

The release therefore runs in two incremental routes now
(``flow/common/grt_repair.tcl``): before the first, each released net loses
one sink pin, so that its pins have changed and it is routed without that
pin; before the second the pin is back, the pins have changed again, and
the net is routed whole. The clock net on the clock pin of every changed
cell (a register or clock gate resized, swapped or moved) is released as
well. The step stops if any clock net has neither wire nor guides after
the second route; on the top's global route (variant ``grtt``) one wire
taken off by hand stopped it as written::

   Error: grt repair: 1 clock nets have neither wire nor route, _06158_

Signal route with the two-phase release
---------------------------------------

The signal route ran a third time from ``5_0_clock_route.odb`` (8 threads,
66 min 23 s for the route, 77 min for the step; under 5 GB). The repair's
figures up to the legalization repeat the first table. Then:

==============================  =====  ===  =======  ====  ===========
point                           slew   cap  setup    hold  worst setup
==============================  =====  ===  =======  ====  ===========
after repair_timing -setup      102    0    0        172   +20.2 ps
after the incremental routes    589    0    441      489   -1,085.7 ps
==============================  =====  ===  =======  ====  ===========

``grt repair: 1320 clock nets released``; the first incremental route
rerouted 8,586 nets, the second the 1,320 clock nets, both without
overflow, and every clock net came out with its wire or guides.
``scripts/clock_pin_conflicts.py`` against ``5_1_grt_signal.odb``: of the
5,773 changed cells, 34 stand under clock wire on M1 to M3 and none has
clock wire over a signal pin (949 before). Clock at SS on the global
route's parasitics (kept wires count as ideal): clk_core latency 428.9 to
538.6 ps at 19,344 pins, against 409.5 to 498.1 ps before the repair. The
trunk read 92.5% on M4 and M5 after the release, from wires where it kept
them and guides where it was routed again; a guide counts its pin's grid
cell on the lower layers, so the figure that counts is the routed one.

The worst path after the incremental routes names the net that loses the
setup the repair won: from ``place69994`` (BUFx16f, x 135.4 um, y 102.6 um,
in the pocket east of ``factor_ram1``'s pin edge) to ``_168660_`` (x 80.7 um,
y 90.5 um, in the band under the bank), ``net69993`` has 824.1 um of guides
(205 um on M2, 239 on M3, 201 on M4, 177 on M5) for 111.8 fF, and its wire
adds 1.35 ns. Before the repair the same net had 443.8 um. It is the corner
that the detour analysis above names: the repair's estimate takes the new
and changed nets as straight, and the incremental route, which routes them
around every other net's route, sends the pocket's nets round the bank's
corner again. The database went on to the detailed route as it is; the
rest is the routed slice's ECO's.

Detailed route after the two-phase release: still not converging
-----------------------------------------------------------------

``make -C flow/svd_slice detail-route THREADS=10`` (jemalloc) on that
database. With no clock wire over any changed cell's pin, the passes came
out as before:

==============================  ===============  ===============  ===============
violations after                run 14           run 15, clock    run 15, clock
                                                 wire over pins   nets released
==============================  ===============  ===============  ===============
pass 0                          58,294           124,602          121,654
pass 1                          7,821            56,329           53,162
==============================  ===============  ===============  ===============

After pass 1 (by layer): M2 14,600 shorts and 11,106 end-of-line
keep-outs, M3 2,295 and 3,698, M4 4,345 and 3,551. The route was stopped
there (1 h in, peak 45.4 GB). The clock wire over the pins was therefore not
what kept the violations; the route differs from run 14's by the repair's
3,683 new and 2,090 moved or resized cells and by the incremental route,
which routed 8,586 changed nets around every other net's route with five
extra iterations. Its own congestion report counts only the nets it
rerouted, so it shows no overflow whatever the grid cells hold.

Next try: the repaired netlist routed again whole
-------------------------------------------------

The signal route now starts from a database named by ``SIGNAL_ROUTE_ODB``
and clears every guide first. It runs again on the repaired netlist
(``5_1_grt_repaired.odb``, the repair's database after the two-phase release),
so that every signal net and the released clock nets are routed together
with the signal route's 50 extra iterations, as run 14's were.

The repaired netlist routed again whole: not routable
-----------------------------------------------------

``flow/common/global_route_signal.tcl`` with ``SIGNAL_ROUTE_ODB =
5_1_grt_repaired.odb`` (8 threads): every guide cleared, then the signal
route's 50 extra iterations over all nets without wires (the signal nets and
the 1,320 released clock nets), 81 min 23 s:

====================  ======================  ======================
                      first signal route      repaired netlist
                      (before the repair)     routed again whole
====================  ======================  ======================
nets routed           162,024                 167,023
wire                  1,574,766 um            1,663,535 um
usage M2 / M3         59.8% / 55.5%           61.4% / 57.1%
usage M4 / M5         45.6% / 27.0%           47.0% / 29.1%
overflow at the end   4 (M2 1, M4 3)          465 (M2 47, M3 30,
                                              M4 292, M5 96)
setup at SS           -1,643.4 ps             -2,502.0 ps
hold at SS            -60.6 ps                -563.4 ps
clk_core latency      409.5 to 498.1 ps       431.9 to 1,091.8 ps
trunk on M4 and M5    95.2% (wires)           94.2%
====================  ======================  ======================

The repair's 3,683 new cells and 5.6% more wire leave the engine with more
demand than the router can place in 50 iterations, and the released clock
nets, routed now among the signal nets, were detoured like them (latency
to 1,091.8 ps). The repaired netlist is therefore not routed in detail.

What the route of run 15 shows
------------------------------

Both ways of routing the repaired netlist fail where the engine is full: the
incremental route leaves the detailed router violations that its passes do
not clear, and a whole route overflows. The buffers that the detours need
stand in the cells' densest place, so a repair at global route, like the
routed ECO (slice ECO 14, 7,520 buffers), adds to the congestion that made
the detours. The repair on the global route is off again
(``GRT_REPAIR = 0``, ``flow/svd_slice/config.mk``); the slice is routed as
run 14 was, whose detailed route reached 0 violations, and its ECO repairs
on the extraction. What the slice needs first is a placement that leaves
the engine room for the repair's cells and shorter horizontal wire, which
is the work of ``runs/slice_congestion.rst``.

Signal route with timing-critical nets first: no effect
-------------------------------------------------------

The detours land on the slice's worst paths (``net69993`` adds 1.35 ns), so
the signal route was repeated from ``5_0_clock_route.odb`` without the
repair, with the placement's parasitics estimated before the route and
``-critical_nets_percentage 10`` added to the router's arguments, which is
meant to let the nets of the worst slack go first in the congestion passes
(8 threads, 3,747 s). The result equals the first route to the figure:
1,574,766 um, overflow 4, setup -1,643.41 ps and hold -60.57 ps at SS on its
parasitics, clk_core 409.5 to 498.1 ps. The option changed nothing on this
database, and why was not found; the flow does not use it. The database
(``5_1_grt.odb``) is the slice's route without the repair, from which its
detailed route starts.
