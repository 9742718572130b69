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

ECO on run 12: repair on the extraction, then rounds on the ECO's own
----------------------------------------------------------------------

Top run 11's ECO buffered on the placement's estimate for every net, with a
30% slew margin, and left 252 pins over the slew limit at SS (worst
0.206 ns at ``hold24919/A``). Its worst net, ``_01361_``, is 8 um across with
three pins and carries 2.1 kOhm and 14.6 fF of routed wire in sign-off's
extraction: a detour that no estimate sees. ``flow/limpkin_svd/eco.tcl`` now
reads the routed extraction for each corner before it repairs, so that
only nets over, or near, the limit as routed are buffered, and then judges
its own route: it extracts the ECO's layout, repairs what is still over a
limit or failing with margins of 15%, and routes again.

The output-port buffers move before the extraction is read. Moved after it,
``repair_design`` stopped with ``[ERROR EST-0104] inconsistent parasitics
state``: the moved cells' nets wait for a parasitics update that the repair
will not start from. Their nets keep the extraction of their old route in
the first round; the second judges them on their new one.

The ECO's own figures (``eco:`` lines of its log, build folder
``limpkin_svd/logs/.../eco/eco.log``; slew counted at SS against the limit):

======================================  ==========  ========  ======  ======
point                                   slew pins   cap pins  setup   hold
                                                              fails   fails
======================================  ==========  ========  ======  ======
routed, extracted                       381         0         1       1
after repair_design (20% margins)       253         0         1       22
after setup and hold repair             253         0         0       0
round 1 routed (9,603 nets), extracted   631        0         0       0
round 2 repaired (15% margins)          5           0         0       0
======================================  ==========  ========  ======  ======

The 253 pins left after the first repair are the moved port buffers' nets,
which still carried their old route's extraction, and the ports' own nets,
which ``repair_design`` does not buffer. The first round's route of 9,603
nets detoured enough of them to leave 631 pins over; the second round
buffered or resized 389 nets (688 buffers, 315 cells resized), 1,368 cells
changed and 2,174 nets routed again. Both rounds took 44 min at 6 threads,
the detailed routes peaking at 17.4 GB.

``signoff run signoff/limpkin_svd.toml --only slack,clocks,electrical -j 6``
on the ECO's database (``build/so_s11_top_eco``):

==============  ===================================  ==================================
check           run 11's ECO (placement estimate)    run 12's ECO (two rounds)
==============  ===================================  ==================================
setup, SS       -36.2 ps (``u_slice0/row_ready``)    +5.0 ps, all endpoints met
output budget   -76.9 ps (``scan_out[31]``)          met
hold            +17.8 ps                             +16.3 ps
clocks          pass                                 pass (22 items)
data slew, SS   252 pins, worst 0.206 ns             32 pins, worst 0.160 ns
data slew, TT   13 pins                              7 pins
data slew, FF   5 pins                               4 pins
capacitance     0                                    0
==============  ===================================  ==================================

The 32 pins at SS are of two kinds. Twenty are on nets that the second
round made or resized and that its route detoured: repeater chains toward
the south output ports (``wire25850/A`` and six more, BUFx3 driving about
100 um of wire, 50 um by 47 um boxes), and three output-port buffers' own
inputs (``output999/A``, 71 um by 64 um). Twelve are on hold-cell chains that
the flow's hold repair built on the intake's scan inputs: HB1xp67 delay cells
driving 15 to 25 um of vertical wire (``hold21432/Y`` 0.159 ns). Each round's
route detours some of the nets it makes, in a falling share: 631 pins after
a round of 9,603 nets, 32 after one of 2,174. The ECO therefore runs its
later rounds until its extraction shows nothing to repair, at most four
(``ECO_ROUNDS``).

That loop then ran once from run 12's routed database again (same start,
same first two rounds, figures identical to the table above). Its own
extraction after the second round counted 32 pins over the limit, as
sign-off did:

==================================  ===========  ======  ======  ==========
round                               slew pins    setup   hold    changed
                                    (ECO's       fails   fails
                                    extraction)
==================================  ===========  ======  ======  ==========
2, routed and extracted             32           0       0
3, repaired                         5            0       0       157 cells,
                                                                 516 nets
3, routed and extracted             15           0       0
==================================  ===========  ======  ======  ==========

The misses halve in each later round, and each round leaves about five pins
that ``repair_design`` does not mend on the estimate. A later round takes 12
to 15 minutes, most of it the detailed router's first pass over the whole
top (about 10 minutes at 6 threads). The fourth round was stopped in its
repair to free the machine for the slice's detailed route, so this run has
no database and no sign-off figures of its own; the rounds as written would
end near 7 pins. All figures rest on the slice tree's views and are
estimates.
