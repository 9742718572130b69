Slice run 13: run 12 rebuilt and routed
=======================================

Run 13 is run 12's settings and RTL, built again from an empty build folder
on a fresh 15-core, 48 GB machine, and carried through detailed routing. A
48 GB swap file under ``/var/cache`` gives the router room beyond the
memory (the machine's setting, not the project's).

Stages and times
----------------

=====================================  ========  ==========================================
stage                                  threads   time
=====================================  ========  ==========================================
synthesis to repaired placement,       8         29 min (``make -C flow/svd_slice place``)
with the placement report
clock tree and repair after it         8         23 min
timing views of the tree, 3 corners    8         2 min 13 s (one openroad run a corner)
global route                           8         65.6 min (``global-route``)
detailed route                         10        2 h 53 min (pin access 15 min 44 s)
final report and GDS                   10        12 min 14 s
=====================================  ========  ==========================================

The placement repeats run 12 to the picosecond (setup +2.6 ps, hold +14.0 /
+0.3 ps at SS / FF, the same worst endpoint of every unit), so placement is
deterministic at a fixed thread count. The tree, built at 8 threads against
run 12's 6, added 536 hold buffers (run 12: 537) and again stopped with
RSZ-0064. The global route again ended with no overflow (1,635,355 um,
run 12: 1,633,348 um).

Detailed route and memory
-------------------------

Pin access took 15 min 44 s at 2.2 GB. The first pass then grew to 13.2 GB
at 10%, 26.1 GB at 20%, 36.4 GB at 70% and 43.7 GB at its peak, and ended
after 36 min 21 s with 57,250 violations. Run 12 at the same 10 threads had
held 13.3 and 26.0 GB at 10 and 20%. This run set MALLOC_ARENA_MAX = 4 for
the router, to see whether the growth was the allocator's per-thread arenas:
it was not, the figures are the same, so the memory is the routed design
itself (about 26 kB a micron of wire; the routed top holds 14.9 GB for
565,091 um). Beside the top's ECO route (12 to 15 GB), up to 25 GB of the
slice's memory went to swap.

The route ended with no violation after eight passes, 2 h 53 min in all:

==========  ============
pass        violations
==========  ============
0           57,250
1           12,911
2           11,384
3           648
4           44
5, 6        13
7           0
==========  ============

1,326,934 um of wire. The process peaked at 47.8 GB (its own figure, swap
included); from pass 1 on it held 32 to 36 GB. This is the slice's first
detailed route: R7's channel and band widths hold to the end of routing.

A make target run during the route found no content stamps for the slice
(the stages had been run through ``flow/svd_slice``'s own targets) and
started the slice again from synthesis, which removed the floorplan and
placement databases before it was stopped. The route, which had read its
database, was not touched, and the synthesized netlist was written again
from the same RTL and script. The placement of this run can be rebuilt
exactly (see above).

Final report and GDS
--------------------

``make -C flow/svd_slice finish`` (10 threads): 12 min 14 s, most of it the
extraction of 1,613,120 wires. The final netlist has 165,900 cells
(``scripts/vt_share.py``: 14.3% SLVT).

Clock tree after routing
------------------------

The routed tree gives clk_core 550.9 to 2,031.3 ps of insertion delay at SS.
The latest register's clock path (``u_entry_ram.stage_factor_data[144]``)
spends its time in the wire of two trunk nets::

   Fanout   Cap   Slew   Delay    Time
        2  76.2   17.8    30.4   336.3 ^ clkbuf_0_clk_core_regs/Y
        2  12.1   58.3   446.7   783.1 ^ clkbuf_1_0_0_clk_core_regs/Y
       11 124.2   24.5    51.1   980.1 ^ clkbuf_5_15__f_clk_core_regs/Y
       21  15.0  113.3   998.6  1978.7 ^ clkbuf_leaf_90_clk_core_regs/Y

Both nets are routed far longer than their pins are apart, and partly on M2
and M3 although the clock nets' layer range (M4 to M5) is stored in the
database:

===================================  ==========  ===========  ==================================
net                                  pins apart  routed       layers (um)
===================================  ==========  ===========  ==================================
``clknet_0_clk_core_regs``           70 um       318 um       M2 27, M3 65, M4 66, M5 160
``clknet_5_15__leaf_clk_core_regs``  127 um      460 um       M2 29, M3 119, M4 160, M5 151
===================================  ==========  ===========  ==================================

The detours are already in the global route's guides (387 and 555 um), and
the extracted wire has 10.4 and 15.6 kOhm, about 34 Ohm per micron. The
global route's own parasitics (``estimate_parasitics -global_routing`` on
``5_1_grt.odb``) give the same picture before detailed routing, 2,187.7 ps
at the SRAM ``factor_ram1``, so clock fixes can be judged at global route.
The tree after its own step, on placement estimates, had spread 380.6 ps
(slice run 12). The global router took 50 congestion iterations and gave
the clock nets no preference, so they were detoured round the engine like
any other net, on the two layers that the engine fills most.

A tree built again from the same placement with a 40 um distance between
buffers (``CTS_BUF_DISTANCE``, variant ``clk40``) came out the same as this
one, with the same buffer counts at every level, so its global route was
stopped. Setting the clock layer range again in the global route's session
changes nothing either: on the top it gave the same guides.

Whole sign-off run
------------------

``signoff run signoff/svd_slice.toml -j 5`` (``build/so_slice13_full``):

===========  =======  ==========================================================
check        verdict  figure
===========  =======  ==========================================================
size         FAIL     127,490 logic cells against at most 72,000 (48,000
                      planned)
structure    FAIL     33 unread inputs: the four low bits of each row sample,
                      which the row shift's rounding never reads, and
                      ``test_mode``; listed with their reasons since, and the
                      check then passed alone (``build/so_slice13_structure``)
slack        FAIL     func setup -2.486 ns at SS (9,753 of 40,063 endpoints,
                      TNS -2,399 ns), -1.941 ns at TT, -1.695 ns at FF; hold
                      -1.310 ns at SS, -1.196 ns at FF (both modes); output
                      hold -99.4 ps at FF; shift setup met
electrical   FAIL     7,304 pins over the slew limit at SS (worst 3.576 ns),
                      33 over the capacitance limit (worst 126.2 fF)
gatesim      FAIL     every test from the first random start, on the
                      synthesized and the final netlist alike; the all-ones
                      start and the two other random starts pass (a bench
                      fault, fixed since: see below)
power        PASS
ir           PASS     worst static drop 5.40 mV (0.77%) on VDD, against 1.0%
lvs          PASS     metal and vias traced to the cells' pins (the kit has no
                      LVS deck)
drc          PASS     the kit's deck on the routed slice's GDS
===========  =======  ==========================================================

Lock, design, bench, coverage, equiv, rtl, crossings, placement, macros,
grid, routing, parasitics, corners, sdc, constrained and exceptions passed.

The mutant check had not ended when this record was written (59 minutes into the run).

Causes found so far:

* The clock tree after routing spreads clk_core from 550.9 to 2,031.3 ps at
  SS (``scripts/clock_tree.tcl`` on the routed slice: skew 1,480 ps, 87.7% of
  the trunk wire on M4 and M5 against 95%). Hold misses of more than a
  nanosecond, on scan hops and slot-to-operand paths, follow from it, and so
  do most setup misses. No repair runs after the tree's (the flow's repair
  in the global-route step stalled at this size, ``runs/slice_12.rst``).
* The detailed route detoured nets through the congested engine:
  ``net62846`` has 647 um of wire between pins 39 um apart, and its BUFx3
  driver sees 123.2 fF.
* The gate-level miss was the bench's. From a random start with both fabric
  valid flops set, the first clk_fab edge loads a power-up word into
  ``fab_out_data`` before the synchronized reset acts, and the fabric checker
  took the power-up output as a delivered word. The RTL alone failed the same
  way from 3 of 20 random starts. The checker now follows the output until
  its checks start; the slice's gate-level check then passed on both
  netlists (``build/so_slice_gatesim``, 24 of 25 items, the last being the
  pending row it made obsolete).
