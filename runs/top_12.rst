Top run 12: early port registers delayed, far flops buffered in groups
======================================================================

Run 12 repeats top run 11 from the tree on, on the same placement and the
same slice tree views (estimates), with the two tree changes that run 11's
clock misses led to (``runs/top_11.rst``): leaf-reach buffers one for each
group of far flops, and delay buffers ahead of port registers that are more
than 30 ps early against their clock's mean.

After the tree (placement estimate): 12 leaf-reach buffers (9 in run 11),
and 13 buffers ahead of early port registers on five clk_core leaves::

   Clock balance: clk_core port registers on clknet_leaf_13_clk_core_regs 717.3 ps against 820.4 ps, 3 buffers, now 800.8 ps
   Clock balance: clk_core port registers on clknet_leaf_2_clk_core_regs 720.4 ps against 820.4 ps, 3 buffers, now 812.2 ps
   Clock balance: clk_core port registers on clknet_leaf_4_clk_core_regs 713.8 ps against 820.4 ps, 3 buffers, now 796.4 ps
   Clock balance: clk_core port registers on clknet_leaf_3_clk_core_regs 713.1 ps against 820.4 ps, 3 buffers, now 795.4 ps
   Clock balance: clk_core port registers on clknet_leaf_1_clk_core_regs 788.7 ps against 820.4 ps, 1 buffers, now 817.7 ps

The global route step took 38 min 33 s (7.5 GB), the detailed route 30 min
23 s at 6 threads (15.1 GB, 0 violations), and the flow's final report gives
setup -1.4 ps at SS. ``scripts/clock_tree.tcl`` on the routed database: 176
trunk nets, 96.1% of their wire on M6 and M7, PASS.

``signoff run signoff/limpkin_svd.toml --only slack,clocks,electrical -j 6``
on the routed base database, before the ECO (``build/so_s10_top12``):

==============  ======================================  ==================================
check           run 11 (before the ECO)                 run 12 (before the ECO)
==============  ======================================  ==================================
clocks          port skew 84.9 ps, clock slew 68.6 ps   pass (24 items)
setup, SS       +15.2 ps                                -0.5 ps, ``scan_in[31]`` into
                                                        ``u_slice3/scan_in[7]``, 1 endpoint
hold, shift     -179.6 ps at SS (reset synchronizers,   -182.5 ps at SS, the same
                the ECO's delay cells not yet in)
data slew       390 pins at SS (output ports)           381 pins at SS (output ports)
==============  ======================================  ==================================

The clocks check passes on the routed top with both changes. Hold at the
reset synchronizers and the output ports' slew are the ECO's to fix, as on
run 11; the ECO was not run on this database. All figures rest on the slice
tree's views and are estimates until the top is laid out on the final
slice's views.
