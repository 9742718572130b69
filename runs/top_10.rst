Top run 10: on slice run 14's views, clock in trunk and leaf passes
===================================================================

Run 10 lays the top out again on the views and GDS written from slice run
14's routed database (``clk1``), with the top's clock routed as
``runs/top_trunk.rst`` decided: the flow's repair on the global route, the
trunk nets routed alone on M6 and M7 and then in detail, the leaf nets, and
the signal nets around both. It is the first top run with the collapse of
stacked tree buffers after the tree (``flow/common/clock_collapse.tcl``).
The databases were lost with the machine they were built on; the figures
below are those of the run's logs and sign-off reports as they were read.

Stages
------

=========================  ==================================================
stage                      result
=========================  ==================================================
tree                       41 stacked tree buffers collapsed, 1,024 hold
                           buffers of the placement removed before the repair
global route, trunk pass   155 trunk nets, 95.8% of their guides on M6 and M7
leaf pass                  trunk wire 96.5% on M6 and M7 (clock report, from
                           the nets' wires)
signal global route        604,531 um; setup -90.7 ps and hold -13 ps at SS
                           on its parasitics
detailed route             0 violations, 53.7 min at 6 threads, 16.0 GB peak
finish                     6.8 min; setup -107.7 ps at SS, TNS -424.6 ps
=========================  ==================================================

Sign-off checks on the routed top
---------------------------------

``signoff run signoff/limpkin_svd.toml --only slack,clocks,electrical`` on
the routed base database, before the top's ECO (``build/so_top10_timing``):

==============  ===========================================================
check           run 10
==============  ===========================================================
setup, SS       -49.7 ps (func)
hold, shift     -194.8 ps at SS, ``rst_reg_n`` into
                ``u_reg_reset_sync.stage1_n``: the ECO's delay cells ahead
                of the synchronizers' first stages were not yet in
port skew       79.4 ps at ``u_core_reset_sync.stage2_n`` (limit 62.5 ps)
clock slew      56.0 ps at TT at ``u_fab_pipe.west_valid``
electrical      open
==============  ===========================================================

The top's ECO (``make top-eco``) was not run on this database.

Clock trunk: the detailed route discarded the clock passes
----------------------------------------------------------

``scripts/clock_tree.tcl`` on the routed database read 87.7% of the trunk
wire on M6 and M7 (155 trunk nets, 169 leaf nets), FAIL, where the clock
report of the leaf pass had read 96.5% from the same nets' wires. The cause
was found on the next top layout, on the same steps: ``make
top-final-route`` called ORFS's ``do-route``, which runs ORFS's own global
route (``do-5_1_grt``) from the tree before the detailed route. That global
route, with its repair, overwrote ``5_1_grt.odb``: of its 330 clock nets, 0
had wires, against 330 in ``5_0_clock_route.odb``, and its log is the stock
step's (``repair_design``, then the incremental routes). Run 10's detailed
route therefore routed the stock global route, and neither the clock passes
nor the signal route around them reached it; its trunk share is the stock
route's. The step now runs only the stages after the global route
(``do-5_2_route`` onwards).

Collapse behind clock gates
---------------------------

After the collapse, one ICGx1 drove four BUFx24 directly, and the clock
slew at their loads came to 155 ps. The collapse now takes out a tree
buffer only when the net into it is driven by a buffer, so a clock gate
keeps the buffer behind it.
