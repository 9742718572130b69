Slice ECO 14: repair on slice run 14's routed database
======================================================

The slice's ECO stage (``flow/svd_slice/eco.tcl``, ``make -C flow/svd_slice
eco VARIANT=clk1``) ran on slice run 14, whose clock was routed first and
came through the detailed route as laid (``runs/slice_14.rst``). It is the
first run of the ECO on a routed slice with a sound clock; slice ECO 13 ran
on run 13, whose detoured clock left -1.31 ns of hold
(``runs/slice_eco13.rst``). 8 threads throughout.

Repair
------

On the routed database's extraction, read for both corners, then repaired
with the stage's margins (30% slew, 25% capacitance, 12 ps hold, at most
2,000 setup moves and 1% hold cells). 20 min 25 s, under 7 GB::

   eco: extracted: 7015 pins over the slew limit, 34 over the capacitance limit, 3132 setup and 655 hold endpoints failing
   eco: after repair_design: 177 pins over the slew limit, 0 over the capacitance limit, 1576 setup and 794 hold endpoints failing
   eco: after setup repair: 201 pins over the slew limit, 0 over the capacitance limit, 0 setup and 795 hold endpoints failing
   eco: after hold repair: 201 pins over the slew limit, 0 over the capacitance limit, 0 setup and 0 hold endpoints failing
   eco: 31094 cells changed, 16939 of them new, moved or of another layout
   eco: 27785 nets to route again, 38 of them clock nets

====================  ====================  =====================
at SS (flow's view)   run 14 extracted      after the repair
====================  ====================  =====================
setup WNS             -2,235.8 ps           +0.2 ps
setup endpoints       3,132                 0
hold WNS              -92.4 ps              +12.0 ps
slew pins             7,015                 201
capacitance pins      34                    0
cells added           -                     7,520 buffers, 168
                                            setup buffers, 846
                                            hold cells
====================  ====================  =====================

The figures after the repair rest on the placement estimate for every net
that the repair made or changed, which is why its route decides them.

Route of the released nets: two failures
----------------------------------------

The stage first routed only the 27,785 released nets around the wires of
the others (global route with 5 extra iterations, then the detailed
router). Both tries stopped in the detailed router's first pass::

   [ERROR DRT-1231] Pin u_dispatch.prefetch_row\[60\]$_DFFE_PP_/SE does not have access point

* First try, with the routed database's guides of every net still in it:
  the router read 1,711,872 guides, so it took every net as its own;
  38,482 violations at 30% of its first pass, 44.4 GB, stopped at 50%.
* Second try, with the guides of all but the released nets cleared: 427,749
  guides, 46.6 GB, the same error at the same point.

The cell is unchanged by the repair, in the same place and orientation, and
its scan-enable net ``net71165`` was not released: it keeps its wires, and
the router reaches its pin only when it rips the net up over a violation
nearby. A pin access run on the repaired database alone (``pin_access``)
found an access point for every signal pin, this one included, so the
access exists for the cell and is lost in the router's own handling of a
kept net. No setting of the router was found to change that.

Route of all signal nets
------------------------

The stage now takes the wires off every signal net, and off the clock nets
of cells that the repair resized or moved, and routes them as the slice's
own route does: global route with the slice's settings around the clock's
wires, then the detailed router with one round of antenna repair.

The first such route was stopped after 1 h 39 min, in the global route's
36th extra iteration, when it was clear that it could not finish with its
detailed route inside the session: each extra iteration took 1.2 minutes
at first and 3.7 minutes by then, against 78 minutes for all 50 on slice
run 14, whose netlist had 16,939 cells fewer. The route now writes its
global route (``6_eco_grt.odb``) before the detailed route, which is a step
of its own (``ECO_STEP=detail``), and was started again.
