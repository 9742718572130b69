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

================================  ==========  ==========
figure                            run 6       run 7
================================  ==========  ==========
hold cells after the tree         4,919       2,088 (1,791 HB4, 297 BUFx2)
of them at the column's north     3,737       1,436
func, clk_core setup (SS)         -85.3 ps    -85.3 ps (``scan_out[33]``)
func, clk_core hold (FF)          -58.3 ps    -58.3 ps (``u_slice0/scan_in[7]``)
func, clk_core hold (SS)          -13.0 ps    -16.6 ps (``u_intake.in_entry``)
func, clk_reg setup (SS)          +54.7 ps    -10.9 ps (``u_regs.wready_q``)
func, clk_reg hold (FF)           +10.6 ps    -1.3 ps
func, clk_fab setup / hold        +207.5 / +10.0 ps  +202.0 / +10.0 ps
shift, worst hold (SS)            -168.4 ps   -168.4 ps (``u_reg_reset_sync``)
================================  ==========  ==========

The global and detailed route of this database were started at 4 threads.
