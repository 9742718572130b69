Top run 7: the delay cells back in the hold repair
===================================================

Route of run 6
--------------

The flow's global route of run 6's tree (4 threads, clock nets without
their non-default rules) ended after 30 extra iterations and 41 minutes
with an overflow of 2,813 (M2 370, M3 384, M4 418, M5 511, M6 689, M7 441),
and the step then stopped with GRT-0116 in the incremental route that
follows even when no repair runs. A three-iteration look at the same
database (overflow 3,489) put 3,113 of the overflow within x = 280 to 360 um
and y = 320 to 375 um, the north end of the centre column, where the row
inputs enter and meet the intake's registers and its two SRAMs. That box
held 3,737 of the tree's 4,919 hold cells, all BUFx2, against 26 before the
tree: with buffers alone, every row input and every SRAM write bit took a
string of them.

Change
------

Hold repair after the tree may use the HB delay cells again. Run 4 had
barred them because seven HB4 cells on an SRAM's write data missed setup by
280.1 ps at SS, but that tree clocked the SRAM about 175 ps after its data
registers at FF; the tree of run 6 balances them. ``do-cts`` at 4 threads,
2 min 27 s.

Results
-------

``make top-modes MODE_ODB=4_cts.odb`` (placement parasitics, slice tree
views: estimates):

================================  ============  ==========
figure                            run 6         run 7
================================  ============  ==========
hold cells after the tree         4,919         2,088 (1,791 HB4, 297 BUFx2)
of them at the column's north     3,737         1,436
func, clk_core setup (SS)         -85.3 ps      -85.3 ps (``scan_out[33]``)
func, clk_core hold (FF)          -58.3 ps      -58.3 ps (``u_slice0/scan_in[7]``)
func, clk_core hold (SS)          -13.0 ps      -16.6 ps (``u_intake.in_entry``)
func, clk_reg setup (SS)          +54.7 ps      -10.9 ps (``u_regs.wready_q``)
func, clk_reg hold (FF)           +10.6 ps      -1.3 ps
func, clk_fab setup / hold        +207.5 / +10  .0 ps  +202.0 / +10.0 ps
shift, worst hold (SS)            -168.4 ps     -168.4 ps (``u_reg_reset_sync``)
================================  ============  ==========

The global and detailed route of this database were started at 4 threads.

Route
-----

Global route (4 threads, no repair in the step): no overflow after three
extra iterations, 2 min 59 s. Detailed route (4 threads, 14.8 GB): 6,105,
1,079, 735, 25 and 0 violations after passes 0 to 4, 33 min 23 s, no
antenna violation. ``do-finish`` then wrote ``6_final.odb`` and its SPEF;
the flow's own supply analysis of the final report gave a worst drop of
13.0 mV on VDD and 13.9 mV on VSS (its default sources, not the bumps).
The flow's final netlist was refused by Yosys at sign-off, because the
scan-enable tree named each buffer like its net (``net600_tree_*``), and
those 32 nets had no parasitics. The final report now renames such
instances, and ``scan_enable.tcl`` no longer makes them. No GDS was written:
the slice has none yet.

Partial sign-off
----------------

``signoff run signoff/limpkin_svd.toml --only placement,macros,grid,routing,
antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions -j 8 --out build/so_top_route7b`` on that database, with the
views of slice run 12's tree (estimates for every path into a slice; paths
through the SRAMs rest on their typical view). SIGNOFF FAIL, a partial run:

=============  =======  ===============================================
check          verdict  figure
=============  =======  ===============================================
placement      PASS     25,451 placed cells, taps within 12.4 um
macros         PASS
grid           PASS     both supplies fed and in one piece
routing        PASS     0 opens, 0 shorts, 0 rule violations, 563,921 um
parasitics     PASS     (failed before the rename: 32 nets)
corners, sdc,  PASS
constrained,
exceptions
slack          FAIL     see below
clocks         FAIL     port skew 62.6 ps at SS (at most 62.5 ps, one
                        register, ``u_intake.row_accepted``); clock slew
                        134.0 ps at TT at ``u_fab_reset_sync.stage1_n``
                        (25 pins over 50 ps)
electrical     FAIL     slew: 960 pins over 100 ps at SS, worst 1.007 ns
                        at ``wire12689/A`` (a repeater of the flow's
                        repair before the tree); the step after the global
                        route repairs nothing
power, ir      ERROR    the slice view has no GDS yet
antenna        N/A      the kit has no antenna rules
=============  =======  ===============================================

========================  ==========  ==========  =====================================
slack                     WNS         TNS         worst path
========================  ==========  ==========  =====================================
func setup, SS            -42.7 ps    -101.2 ps   ``u_regs.vecs_out[30]`` to
                                                  ``u_regs.s_axi_rdata[30]`` (clk_core
                                                  to clk_reg)
func output setup, SS     -18.5 ps    -18.5 ps    ``scan_out[33]``
func hold, SS             +6.9 ps     0
func hold, TT             -9.3 ps     -16.3 ps    ``scan_in[15]`` to ``u_slice1/scan_in[7]``
func hold, FF             -37.7 ps    -190.8 ps   same, 16 endpoints
shift setup, SS           +2,762 ps   0
shift hold, SS            -180.2 ps   -362.9 ps   ``rst_reg_n`` to
                                                  ``u_reg_reset_sync.stage1_n``
shift hold, FF            -100.6 ps   -390.5 ps   same, 19 endpoints
========================  ==========  ==========  =====================================

Clock trunks
------------

``scripts/clock_tree.tcl`` on the routed top (routed wires, the top's SPEF,
the slice tree's views): 88.5% of the 4,628 um of trunk wire on M6 and M7
(at least 95%, FAIL), with 532 um of trunk wire on M2 to M5, where the
trunk's buffers reach their pins. Mean latency at SS: clk_core 1,000.4 ps,
clk_reg 972.9 ps, clk_fab 653.3 ps. The script's clk_core spread (604.5 ps at
SS) counts the slices' clock pins, which the trunk feeds about 550 ps ahead
of the top's registers by design; the sign-off clock check gives 103.8 ps of
skew among the top's own registers.

.. image:: img/limpkin_svd_route.png

The routed top (``flow/limpkin_svd/picture.py`` on ``6_final.odb``): the
four slices, the intake (orange) between its two SRAMs at the column's north
end, where run 6 overflowed, the fabric stages (red) in the channel, the
register block (violet) and the collector (green).

Project checks on the routed top
--------------------------------

``scripts/vt_share.py`` on ``6_final.v``: 25,451 cells, LVT 59.9%, RVT
24.5%, SLVT 15.6% (at most 25%, PASS). ``scripts/utilization.py`` on
``6_final.odb``: standard cells 3,399.2 um2, 11.2% of the core outside the
macros, 88.5% with the slices and SRAMs (no target at the top). The reset,
flat-timing and slice-level checks wait for the routed slice.

ECO on the routed top
---------------------

``flow/limpkin_svd/eco.tcl`` (``make top-eco``) starts from a copy of the
routed ``6_final.odb``, takes the fillers out, puts HB4 delay cells ahead of
the D pins of the three reset synchronizers' first stages
(``insert_buffer -load_pins``), legalizes the new cells with every other
cell locked, destroys the wires of the nets it cut, and routes them again
(incremental global route, detailed route: 0 violations, about 10 minutes
at 4 threads, most of it the router's first pass over the whole die), then
fills and writes ``6_1_fill.odb`` for the final report.

The first round (7a: two, one and one cells) took shift hold at SS from
-180.2 ps (TNS -362.9 ps) to -16.1 ps (TNS -20.2 ps), and at FF the worst
shift hold is now the scan inputs into the slices (-37.7 ps, as in func).
Func slack did not change. The committed script has three, two and two
cells (7b).

The second round (7b, the committed script: three, two and two cells),
partial sign-off ``--out build/so_top_eco``: shift hold at SS passes; the
only hold misses left in either mode are the scan inputs into the slices
(-37.7 ps at FF, TNS -190.8 ps, 16 endpoints; -9.3 ps at TT). Func setup
-42.7 ps at SS (TNS -101.1 ps) and output setup -18.5 ps are unchanged, and
routing still passes with no opens, shorts or rule violations.
