Top run 8: repair in the global route, and an ECO for the ports
===============================================================

Run 8 is run 7 built again from an empty build folder, on the views of slice
run 13's tree (run 12's settings rebuilt, ``runs/slice_13.rst``), with two
changes: the global-route step repairs slew and timing again, and the
scripted ECO on the routed database moves output-port buffers to their ports
and repairs slew, setup and hold before the reset synchronizers' delay cells
go in.

Stages and times
----------------

All at 4 threads, by the flow's own targets (``make top-detail-place``, then
``do-cts``, ``do-grt``, ``do-route``, ``do-finish``, then the ECO of
``make top-eco`` without its GDS step):

==================================  ===========  ====================================================
stage                               time         result
==================================  ===========  ====================================================
synthesis                           37 s         the top's own logic, slices as black boxes
floorplan to repaired placement     7 min 38 s
clock tree                          3 min 8 s    8 hold buffers in the repair after it
global route with repair            4 min 59 s   no overflow; see below
detailed route                      30 min 30 s  5,907 / 1,272 / 862 / 46 / 3 / 3 / 0 violations; 15.3 GB
final report                        3 min 29 s   565,091 um
ECO                                 36 min 34 s  1,265 cells new, moved or resized; 0 violations
==================================  ===========  ====================================================

Repair inside the global route
------------------------------

Run 7 had skipped it (SKIP_INCREMENTAL_REPAIR, set after the slice's stalled),
and its routed top then failed sign-off's electrical check with 960 pins
over the slew limit at SS and missed clk_core into clk_reg by 42.7 ps. On the
top the repair takes a minute: repair_design found 430 slew violations
(114 buffers, 108 cells resized); repair_timing then fixed six setup
endpoints and the hold of the scan inputs into the slices (worst -23.9 ps,
``u_slice0/scan_in[7]``, at the step's start) to within its 10 ps margin.

ECO
---

A first ECO round with the reset synchronizers' delay cells, then
repair_design and hold repair on the routed SPEF, routed clean (0
violations, 258 cells new or resized, 480 nets routed again). Its partial
sign-off (``build/so_top8_timing``) passed placement, grid, macros, routing,
parasitics, corners and every hold item, but left:

* setup -182.6 ps at SS (func, 15 endpoints, TNS -1.149 ns), from
  ``u_slice0/row_ready`` into a clock gate's enable, through an HB1 delay cell
  that repair_design had used as a buffer (the HB cells were free for the
  whole round);
* 583 pins over the slew limit at SS, the worst on output ports
  (``scan_out[30]`` 0.470 ns): the placer left output-port buffers 80 to
  150 um from their ports (``scan_out[30]``'s at (339.6, 103.7) for a port at
  (416.6, 0.0)), and repair_design does not buffer a port's own net;
* a gate-level simulation miss from one of the three random starts
  (``fab_out_data`` changed while ``fab_out_valid`` was low during the first
  fabric reset). The flow's routed database before the ECO passes all 24
  gate-level runs, and the same equivalence, size and structure checks
  (``build/so_top8_gatesim_base``).

The ECO of ``flow/limpkin_svd/eco.tcl`` now works in this order (helpers in
``flow/common/eco_repair.tcl``):

1. output-port buffers more than 25 um from their port move to within about
   10 um of it (364 of them), and their wires are taken off;
2. repair_design on the placement's estimates, with buffers only;
3. repair_timing for setup on the routed SPEF;
4. the HB delay cells are freed, the reset synchronizers get their HB4
   cells, and repair_timing repairs hold;
5. new, moved, resized and re-pinned cells are legalized with all others
   locked, and every signal net on their pins is routed again: a whole
   global route for the guides and a detailed route that keeps every wire
   left.

The incremental global route could not follow the moved and resized pins
(GRT-0703), hence the whole global route. A round that did not count pin
swaps as changes stopped the detailed route with a net whose wire missed a
swapped pin (DRT-0206); a cell's pin nets are now part of what the round
compares.

The last round (``build/limpkin_svd/logs/asap7/limpkin_svd/eco/eco.log``):
364 output-port buffers moved; repair_design found 339 slew violations on
the placement's estimates (793 buffers, 44 cells resized); setup repair
found three endpoints and resized one cell; hold repair found 20 endpoints
and added 18 cells beside the seven HB4 cells of the synchronizers. 1,688
nets were routed again: 4,030, 120, 87, 2, 2 and 0 violations after passes
0 to 5 (33 min 41 s in all with the global route, peak 13.9 GB), then the
final report (2 min 53 s).

Whole sign-off run
------------------

``signoff run signoff/limpkin_svd.toml -D results=<eco folder> -j 4``
(``build/so_top8_full``, 21 min 16 s), with the slice's views of slice run
13's tree (estimates for every path through a slice or an SRAM):
SIGNOFF FAIL. Passed: lock, design, bench, coverage, mutants, gatesim (24
of 24 runs), size (7,943 synthesized cells), equiv, rtl, structure,
crossings, placement, macros, grid, routing, parasitics, corners, sdc,
constrained, exceptions and goals.

===========  =======  ==========================================================
check        verdict  figure
===========  =======  ==========================================================
slack        FAIL     func SS setup -63.5 ps, TNS -0.170 ns (5 of 5,262
                      endpoints, ``u_slice0/row_ready`` into the intake's
                      clock-gate enables); output setup -15.5 ps
                      (``row_ready`` behind the synchronized core reset);
                      func TT +250.3 ps, FF +340.3 ps; shift SS setup
                      +5,388.7 ps; hold +19.9 ps at SS, +18.1 ps at TT,
                      +8.5 ps at FF, in both modes
clocks       FAIL     port skew 64.6 ps against 62.5 ps
                      (``u_intake.row_accepted``); clock slew 124.9 ps at TT
                      at ``u_fab_reset_sync.stage1_n`` (24 pins)
electrical   FAIL     205 pins over the slew limit at SS (23 at TT, 16 at
                      FF), worst 0.281 ns at ``slice_clk_trunk_1/A``: the
                      clk_core port net (32 fF) feeds both trunks unbuffered
power, ir,   ERROR    no GDS of the slice, so no top GDS
drc, lvs,
levels
record       ERROR    no recorded row yet
antenna      N/A      the kit has no antenna rules
===========  =======  ==========================================================

Every failing item stands in ``signoff/pending`` with its figure and cause.
The pins over the slew limit at SS are repair and hold cells in the column
(about 120), 20 of the collector's output registers, 20 port buffers and
the clock port's loads.

Project checks on this database
-------------------------------

* ``scripts/clock_tree.tcl`` (routed wires, the ECO's SPEF, slice tree
  views): 88.5% of the trunk wire on M6 and M7 (at least 95%, FAIL). Mean
  latency at SS: clk_core 991.2 ps, clk_reg 967.0 ps, clk_fab 640.0 ps;
  skew among the top's own clock pins is judged by sign-off's clocks check.
* ``scripts/vt_share.py``: 26,613 cells, 15.1% SLVT (PASS).
* ``scripts/utilization.py``: 11.7% of the core outside the macros (88.5%
  with them; the top has no target).

Whole run on the routed slice's views
-------------------------------------

Slice run 13's views were then written from its routed database, one
openroad run a corner (``make slice-final-views``, 4 min 27 s), the top's GDS
merged with the slice's (``do-gds`` of the ECO, 1 min 40 s), and the whole
run repeated (``build/so_top8_final``, -j 4). The slice's timing after routing
is far from closed (``runs/slice_13.rst``), and its views carry it to the
top:

===========  =======  ==========================================================
check        verdict  figure
===========  =======  ==========================================================
slack        FAIL     func SS setup -299.7 ps, TNS -1.604 ns (12 endpoints,
                      ``u_slice0/row_ready``); output setup -214.7 ps at SS
                      (``u_slice3/scan_out[7]`` to ``scan_out[31]``); hold
                      -178.7 ps at FF, -108.3 ps at SS on scan inputs into
                      the slices, both modes
macros       FAIL     the top was laid out on the tree's LEF of the slice,
                      which differs from the routed slice's in 11 items
lvs          FAIL     4 shorts, each between top nets over a slice's edge
                      (the same cause)
power, ir    PASS     worst static drop 13.6 mV (1.94%) on VDD, 10.0 mV on
                      VSS, against 2.0% at the top
electrical,  FAIL     as on the tree's views
clocks
===========  =======  ==========================================================

Every other check that had passed on the tree's views passed again
(gatesim 24 of 24, bench, coverage, routing, equiv). DRC, the mutant check and the level check had not ended when this record was written; their rows in ``signoff/pending`` say so.

Project checks on both final netlists
-------------------------------------

* ``make scan-final``: every chain of the routed slice (8) and of the top
  with the routed slice's netlist behind each slice (36) shifts through
  (8 min 10 s). PASS.
* ``make check-reset-x``: four-state Icarus run of both final netlists; no
  control output is unknown after the resets (8 min 23 s). PASS.
* ``make check-vt``: slice 14.3% SLVT of 165,900 cells, top 15.1% of 26,613.
  PASS.
* ``make check-flat-timing``: the flat run of both final netlists (four copies of the slice, 691,699 nets annotated from the two SPEF files, 99.37% of drivers) timed func at all three corners and shift at SS, and was stopped by its 45-minute limit during shift at TT, so it gave no verdict: a miss. It needs more time or one corner a run.
