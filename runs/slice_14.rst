Slice run 14: clock routed first
================================

Run 14 takes slice run 13's tree (``4_cts.odb``, the same placement and the
same clock tree) and routes it again in a new order: the clock nets alone,
globally and then in detail, and the signal nets afterwards around their
wires. Its variant is ``clk1``.

Why the clock comes first
-------------------------

In run 13 the global router gave the clock nets no precedence. It detoured
trunk nets round the congested engine, up to 4.5 times their span and partly
on M2 and M3, and the routed tree spread from 551 to 2,031 ps at SS
(``runs/slice_13.rst``). The trunk runs through the band under the SRAMs,
where the engine is densest: the root ``clkbuf_0_clk_core_regs`` stands at
(142, 88) and its two loads at (106, 88) and (176, 88), 4 um below the bank.
``clknet_0_clk_core_regs`` had guides from y = 0 to y = 127 um for pins on
one row.

The router has no priority for clock nets, but it does two things that serve:
it routes only the nets named by ``grt::add_net_to_route`` when given any, and
in a full route it skips nets that already have wires and counts those wires
as used tracks. The detailed router keeps wires that are clean. The slice's
global route step is therefore three sessions:

=======================  =============================================  ============
session                  what it does                                   time
=======================  =============================================  ============
``global_route.tcl``     pin access, then the 3,623 clock nets alone    7 min 13 s
                         on an empty grid (M4 and M5 above the leaf
                         buffers)
``clock_route.tcl``      detailed route of the clock nets, which are    about 18 min
                         the only nets with guides
``global_route_signal``  full global route of the 162,024 signal nets   78 min
=======================  =============================================  ============

Two simpler ways failed first. Made dirty for an incremental route after the
clock pass, the signal nets crashed the router (``addDirtyNet`` on a net it
had never loaded), and with the clock routes read back as guides it rerouted
no net at all (GRT-0009, 0 nets).

Clock on the global route
-------------------------

With the clock nets routed alone, the trunk nets' global routes came to
23,183 um for 17,566 um of pin span (multi-pin nets, so a Steiner tree is longer than
the span). On the global route's parasitics, at SS:

===========================  ===========================  =========================
                             run 13 (routed with signals) run 14 (clock first)
===========================  ===========================  =========================
clk_core latency             up to 2,187.7 ps (GRT)       552.6 to 700.8 ps
                                                          (mean 596.2), 19,344 pins
``clknet_0_clk_core_regs``   387 um of guides, y 0-127    71.7 um for 70.2 um span
trunk on M4 and M5 (guides)  87.7%                        not measured (see below)
===========================  ===========================  =========================

The clock report first gave 100% on M4 and M5 here. That figure was wrong:
the report indexed the router's per-layer lengths by routing level, while
the router lists them by the technology's layer number, so every layer
counted as M4 or M5 (``runs/top_trunk.rst``). The share after the detailed
route below comes from the wires' own layers and stands.

Clock detailed route
--------------------

The detailed router, given guides for the clock nets only, routed only them:
66,285 um, 5,959 violations after the first pass, then 43, 5 and 0. All
3,623 clock nets have wires. It held 30.4 GB at 8 threads at the end of its
first pass, although it laid only 4% of the slice's wire: the router's memory
follows the area it has worked through, not the wire it lays (the ECO's route
of slice ECO 13 held 35 GB a fifth of the way through its first pass).

``scripts/clock_tree.tcl`` on the routed clock (``5_0_clock_route.odb``):

=====  ==========  =========
layer  trunk (um)  leaf (um)
=====  ==========  =========
M2     451.2       20,717.1
M3     1,373.4     18,050.0
M4     12,289.1    3,702.7
M5     6,966.0     2,180.0
=====  ==========  =========

The trunk is 91.3% on M4 and M5 against the required 95%. The rest is the
access of each trunk buffer's M1 pins, about 1.1 um of M2 and M3 for each of
the 1,615 trunk nets, which are 13 um long on average. The latency on
placement estimates is 545.7 to 692.5 ps (146.7 ps of skew).

Signal global route
-------------------

The signal nets routed with the clock wires as obstructions:

==============================  ====================  ====================
                                run 13                run 14
==============================  ====================  ====================
wire (signal and clock)         1,635,355 um          1,576,080 um (signal)
extra iterations                42                    50, overflow 2 on M4
time                            52 min (route only)   78 min
usage M2 / M3 / M4 / M5         60 / 54 / 47 / 27%    60 / 56 / 46 / 27%
==============================  ====================  ====================

The parasitics of the global route give, at SS, setup -2,181.8 ps (TNS
-724 ns) and hold -60.6 ps. The clock nets are routed in detail there and
get no estimate, so their wire counts as ideal in this figure; the latency
above is the clock's. The worst path is a data path, which spends 1.77 ns in
two wires::

   place68616/Y (BUFx5)    94.42 fF   slew   56.5   ->  place68612/A  slew 1,981.8  +664.1 ps
   place60790/Y (BUFx6f)  127.12 fF   slew   40.8   ->  _229868_/B1   slew 3,308.8  +1,103.3 ps

These are repair buffers of the placement whose nets the global router
detoured through the engine. The clock is no longer the slice's largest
miss: the signal detours are, and they come from the engine's congestion,
which run 14 does not change (``runs/slice_congestion.rst``).

Repair in the global-route step
-------------------------------

The flow's repair after the global route stalled on slice run 12 (67,000 of
166,846 nets in 20 minutes) and has been skipped since
(``SKIP_INCREMENTAL_REPAIR``). The router's code shows why: after a repair,
``global_route -end_incremental`` routes the nets that the repair touched
and then, while any overflow is left and congestion is not allowed, adds
every net that crosses an overflowing edge and routes them again, up to 30
times. The flow's script calls it without ``-allow_congestion``, so on the
slice, whose global route ends with an overflow of 0 to 2 after 42 to 50
iterations, each repair round routes tens of thousands of nets again. The
slice's ECO stage (``flow/svd_slice/eco.tcl``, slice ECO 13) therefore
repairs on the extracted parasitics of the routed slice instead, and its
global route, capped at five passes with ``-allow_congestion``, routes only
the nets that the repair released (24,067 nets in 2 min 23 s). The repair
on the global route's parasitics is not run, because the signal detours that
set the slice's timing come from the placement, which a repair there would
only buffer.

Tree changes tried and not kept
-------------------------------

A tree built from the same placement with the trunk's derived stage length
(``-distance_between_buffers 45``, variant ``clk2``) had the same H-tree
segments as run 13. The same run made the four entry buffers from the clock
pin BUFx24 in place of the tree builder's BUFx3 and BUFx6f (SLVT), and its
repair after the tree then added 4,115 hold buffers against 536. Neither
change is kept.

Detailed route
--------------

``make -C flow/svd_slice detail-route VARIANT=clk1 THREADS=8``, with jemalloc
preloaded for the router (``LD_PRELOAD``), then ``finish``:

==========================  ==========================  ==========================
                            run 13 (10 threads)         run 14 (8 threads)
==========================  ==========================  ==========================
passes to 0 violations      8 (57,250 after the first)  9 (58,294, 7,821, 5,434,
                                                        416, 32, 10, 7, 7, 0)
time                        2 h 53 min                  1 h 48 min
memory, peak                47.8 GB (swap beside)       44.2 GB, no swap
wire                        1,326,934 um                1,335,829 um
final report                12 min 14 s                 11 min 46 s, 6.2 GB
==========================  ==========================  ==========================

The first pass grew to 43.7 GB at 8 threads as run 13 did at 10, so the
thread count does not set the route's memory. With jemalloc the memory was
given back between the pass's stages (15 to 36 GB from 50% on), but the peak
was the same. Nothing large ran beside the route, and it used no swap.

The clock wires came through the detailed route as they were laid. On the
extracted route, with ``scripts/clock_tree.tcl``:

=============================  ===========================  ===========================
                               run 13                       run 14
=============================  ===========================  ===========================
clk_core latency at SS         550.9 to 2,031.3 ps          543.8 to 699.1 ps (mean
                                                            591.0), 155.4 ps of skew
trunk on M4 and M5             87.7%                        91.3%
=============================  ===========================  ===========================

The flow's final report gives setup -2,235.8 ps at SS (TNS -830 ns), on
paths through the detoured signal nets, as on the global route. The slice
still needs the congestion fix of ``runs/slice_congestion.rst`` and its ECO.

Sign-off checks on the routed slice
-----------------------------------

``signoff run signoff/svd_slice.toml --only slack,clocks,electrical -j 6``
on ``clk1`` (``build/so_slice14_timing``, 21 min):

============  ===================================  ===================================
check         run 13 (whole run)                   run 14
============  ===================================  ===================================
setup, SS     -2.486 ns, 9,753 endpoints,          -2.236 ns, 3,131 endpoints,
              TNS -2,399 ns                        TNS -829.6 ns
hold          -1.310 ns at SS, -1.196 ns at FF     -95.3 ps at SS, -62.7 ps at FF,
                                                   on ``scan_in[7]`` into ``u_dispatch``
clocks        open: port skew 207.6 ps, clock      pass (11 items)
              slew 100.5 ps at TT
electrical    7,304 slew pins (worst 3.576 ns),    7,013 slew pins (worst 3.314 ns),
              33 capacitance pins                  34 capacitance pins
============  ===================================  ===================================

Routing the clock first closed the slice's clock items and took hold from
-1.3 ns to under -0.1 ns. Setup and slew are the signal detours' and stay
open. The ECO stage was not run on this database.

