Top run 11: the clock passes reach the detailed route
=====================================================

Run 11 lays the top out on the views of slice run 15's tree (``make -C
flow/svd_slice views VIEW_ODB=4_cts.odb``), so its timing figures are
estimates: the slice's clock latency in those views comes from the
placement's wire estimate, not from the routed slice. Its purpose was the
top's own clock: the collapse that keeps buffers behind clock gates, and the
trunk share on the routed top, which run 10 lost. All stages at 4 to 6
threads, beside the slice's global route.

Two faults of the route steps, found and fixed
----------------------------------------------

1. ``make top-final-route`` called ORFS's ``do-route``, which starts with
   ORFS's own global route from ``4_cts.odb``. It overwrote the clock-first
   ``5_1_grt.odb`` with the stock route: 0 of its 330 clock nets had wires
   (330 in ``5_0_clock_route.odb``), and its log was the stock step's, with
   its repair. This is why run 10's trunk read 87.7% routed against 96.5%
   after its leaf pass (``runs/top_10.rst``). The first detailed route of run
   11 was stopped when this was found.
2. With the step fixed to start after the global route, ORFS's detailed-route
   script stopped at once: ``grt::have_routes`` is false on a database in
   which some nets have wires, however many nets have guides (330 wired clock
   nets, 31,627 nets with guides). Both levels now route in detail through
   ``flow/common/detail_route.tcl``, which runs the same detailed route,
   antenna repair and checks without that test.

Stages
------

=====================  ==========================================================
stage                  result
=====================  ==========================================================
tree                   38 stacked trunk buffers collapsed (clock gates keep the
                       buffer behind them), 956 placement hold buffers removed,
                       9 leaf-reach buffers, clk_reg delayed by 9 buffers to
                       clk_core's mean register latency (820.4 ps, estimate)
global route           stock route with repair 4 min 37 s; trunk pass 163
                       trunk nets, 95.6% of their guides on M6 and M7; leaf
                       pass 96.2% from the wires; signal route 599,441 um, 36 s;
                       25 min 31 s for the step, 8.0 GB peak
detailed route         0 violations, 32 min 31 s at 6 threads, 15.0 GB peak
finish                 setup +14.4 ps at SS (flow's report, estimate)
=====================  ==========================================================

Clock trunk on the routed top
-----------------------------

``scripts/clock_tree.tcl`` on ``6_final.odb`` with its SPEF, from the wires::

   clock_tree: ... 163 trunk nets and 167 leaf nets, lengths from routed wires
   layer    trunk (um)    leaf (um)
   M2             31.1       1414.4
   M3             81.3       1359.9
   M4             40.8         25.2
   M5             33.2          1.3
   M6           3049.2          1.1
   M7           1607.7          0.0
   clock_tree: trunk wire on M6 and M7 96.2% (at least 95%) PASS

The trunk came through the detailed route as the leaf pass laid it
(96.2% there too).

Sign-off checks before the ECO
------------------------------

``signoff run signoff/limpkin_svd.toml --only slack,clocks,electrical -j 4``
on the routed base database (``build/so_s10_top_tree``, tree views):

==============  ===============================================================
check           run 11 (estimate on the tree's views)
==============  ===============================================================
setup, SS       +15.2 ps, func and output budgets met
hold, shift     -179.6 ps at SS, ``rst_reg_n`` into
                ``u_reg_reset_sync.stage1_n`` (3 endpoints): the ECO's delay
                cells are not in the base database
port skew       84.9 ps at SS at ``u_core_reset_sync.stage2_n``, clocked at
                641.4 ps against the mean of 726.3 ps, 2 of 704 port registers
clock slew      68.6 ps at TT at ``u_fab_pipe.out_valid`` (2 pins)
data slew       390 pins at SS, worst ``scan_out[22]`` 0.47 ns: the output
                ports' buffers, which the ECO moves to the ports
==============  ===============================================================

The top's ECO (``make top-eco``) then ran on this database: 364 output-port
buffers moved to their ports, seven HB4 cells ahead of the reset
synchronizers, 7,105 cells new or resized and 13,053 nets routed again (its
GDS merge stopped, as it must without the slice's GDS). The same checks on
the ECO database (``build/so_s10_top_eco``):

==============  ===============================================================
check           run 11 ECO (estimate on the tree's views)
==============  ===============================================================
setup, SS       -36.2 ps, ``u_slice0/row_ready`` into ``_11814_/ENA`` (6
                endpoints); output budget -76.9 ps at ``scan_out[31]`` from
                ``u_slice3/scan_out[7]`` (5 endpoints)
hold            +17.8 ps, every mode and corner
port skew       85.9 ps, as before the ECO
clock slew      68.6 ps at TT, as before the ECO
data slew       252 pins at SS (13 at TT, 5 at FF), worst 0.206 ns at
                ``hold24919/A``
==============  ===============================================================

The ECO closes hold, the reset synchronizers' shift hold with it, and takes
the port buffers' slew away, but the nets that its repair made on the
placement's estimate again exceed the slew limit once routed, and the two
setup classes of top run 9 come back: the slice's late ``row_ready`` and
its late scan outputs, which rest on the slice's views.

Causes of the two clock misses
------------------------------

* Clock slew: the leaf-reach step put one BUFx24 at the centre of all far
  flops of a leaf. ``u_fab_pipe.west_valid`` (x = 212.2 um) and
  ``u_fab_pipe.out_valid`` (x = 388.5 um) stand 176 um apart in the channel,
  so their buffer at x = 299.6 um drove 88 um of wire to each. The step now
  groups the far flops by place, one buffer to each group within 40 um.
* Port skew: the core reset synchronizer stands at the west edge by its
  reset pin, on a leaf of its own (``clknet_leaf_13_clk_core_regs``, three
  flops). The tree builder balanced that leaf within its own subtree, but the
  top's registers are delayed to the slices' latency, and the synchronizer
  was not. Its first stage takes the reset pin and its second drives a
  ``scan_out`` chain end, so both count as port registers. After the tree,
  leaves whose port registers are more than 30 ps early against their
  clock's mean now get delay buffers ahead of those registers' clock pins
  (``clock_balance_ports`` in ``flow/limpkin_svd/clock_balance.tcl``). On the
  same placement (top run 12) it added 13 buffers on five clk_core leaves,
  the synchronizer's among them (717.3 to 800.8 ps against 820.4 ps,
  placement estimate).

Fabric channel
--------------

The signal route's guides (``flow/limpkin_svd/channel.py`` on
``route.guide``) use 88% of the kept M4 tracks at the channel's west cut and
74% at the east (run 9: 86% and 71%); the detailed route has no violation
there::

   layer  cut (um)  nets  kept tracks  use
   M2        157.2   179           59  306%
   M2        471.5   162           59  277%
   M4        157.2   144          165   88%
   M4        471.5   122          165   74%
   M6        157.2    78          241   32%
   M6        471.5    25          241   10%

M2 and M6 moved against the earlier runs that reported them (top run 3: M2
47 and 54 nets, M6 123 and 97): more nets cross the cuts on M2 and fewer on
M6. The cause is not traced; the clock's wires, which the signal route now
finds in place, run on M6 and M7 through the channel and are one candidate.
