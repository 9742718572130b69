Top clock trunk: routed first, in two passes
============================================

Top run 9 put 88.1% of its trunk wire on M6 and M7 against the required
95% (``scripts/clock_tree.tcl``). These runs route top run 9's repaired
global route (``5_1_grt.odb``, tree and cells unchanged) with the slice's
clock-first method and read where the rest of the trunk wire lies. They
decided the top's global-route step (``make top-final-grt``) and the
collapse of stacked tree levels after the top's tree
(``flow/limpkin_svd/post_cts.tcl``). Each ran at 4 threads.

One pass for every clock net (variant ``cf``)
---------------------------------------------

All 374 clock nets were routed globally on an empty grid, then in detail
(9 min 33 s, 0 violations), then the signal nets around them. The trunk
came out at 86.6% on M6 and M7, below run 9. The clock report lists why::

   Clock report: trunk nets 209, span 4754 um, routed 4881 um (1.03), on M6 and M7 86.6%

The nets with the most trunk wire below M6 were nets into clock gates and
nets between buffers of the gated groups, routed wholly on M2 to M5
(``clknet_0__06159_``: 35.4 um, none of it on M6 or M7; its guides lay on
M1 to M5 only). The global router holds a clock net to the clock layers
only when no register clock pin is among its loads
(``GlobalRouter::isNonLeafClock``), and the clock pin of a clock gate is a
register clock pin in the library. Those nets therefore took the signal
range, M2 to M7, and on an empty grid the router chose the short way.

Trunk pass, then leaf pass (variant ``cf2``)
--------------------------------------------

The trunk nets (those that drive only clock buffers, inverters, delay cells
and clock gates, as the project's check counts them) were routed first,
with the signal range set to M6 and M7 for that pass, then in detail; then
the leaf nets on the floorplan's ranges; then the signal nets. Every trunk
net's guides lay on M6 and M7 apart from the pin stacks, and after the
trunk's detailed route::

   Clock report: trunk nets 209, span 4754 um, routed 4926 um (1.04), on M6 and M7 94.8%

======================  ========  ========  ========
trunk wire              run 9     cf        cf2
======================  ========  ========  ========
on M6 and M7            88.1%     86.6%     94.8%
M2 / M3 / M4 / M5 (um)  (guides)  51 / 119  56 / 123
                                  / 227     / 51
                                  / 257     / 28
======================  ========  ========  ========

The rest is short nets. 111 of the 209 trunk nets are under 6 um long and
hold 137.9 of the 257.8 um below M6: a small gated group gets an H-tree of
its own from the tree builder, and the buffers of its lower levels stand
beside the buffers they drive (``clknet_3_1_0__06158_``: 3.3 um, three
pins, all of it the pins' via stacks on M2 and M3). Without those nets the
trunk would lie 97.5% on M6 and M7.

What followed
-------------

* ``make top-final-grt`` routes the top's trunk and leaf nets in passes of
  their own after the repair on the first global route
  (``flow/common/global_route_clock.tcl``, ``clock_route.tcl``,
  ``global_route_signal.tcl``); the slice does the same, since its nets into
  the slots' word clock gates took M2 and M3 in slice run 14.
* After the top's tree, a buffer of the tree builder whose loads are all
  clock buffers or clock gates within 6 um of it is taken out and its loads
  join its input net (``flow/common/clock_collapse.tcl``). On run 9's tree
  that is 41 buffers; the gated groups are balanced against the core clock
  after it, as before.
* The clock report after the global route counted every layer as trunk
  layer: it indexed the router's per-layer lengths by routing level, while
  the list is indexed by the technology's layer number, which counts the
  cut and implant layers too. Slice run 14's "100% on M4 and M5 on the
  global route" came from that count and does not stand; its figure after
  the detailed route (91.3%, from the wires' own layers) does.
