Top run 5: the register clock and the gated registers balanced
==============================================================

Run 5 rebuilt the top's tree on the placement of run 4 (slice run 12's tree
views) twice, each time with ``do-cts`` at 4 threads, and read each tree with
``make top-modes MODE_ODB=4_cts.odb`` (placement parasitics, slice views:
estimates). Setup at SS, hold at FF, func mode.

Changes
-------

5a. ``clock_balance.tcl`` delays the whole ``clk_reg`` tree by a chain of
    BUFx24 on its clock input until its mean register latency is that of
    ``clk_core`` (run 4: 573 ps against 1,163 ps at SS; 21 buffers). Hold
    repair after the tree no longer uses the HB delay cells.
5b. As 5a, and the 797 hold buffers of the placement's repair (made against
    ideal clocks) are taken out before the repair after the tree, and a
    chain ahead of each clock gate brings its registers to the mean of the
    free registers of its clock (8 buffers ahead of 6 gates of ``clk_core``,
    3 of ``clk_reg``).

Results
-------

===================  ==========  ==========  ==========
figure               run 4       5a          5b
===================  ==========  ==========  ==========
clk_core setup       -280.1 ps   -143.6 ps   -214.7 ps
clk_core hold (FF)   -39.9 ps    -132.8 ps   -113.8 ps
clk_reg setup        -286.8 ps   -23.7 ps    +31.6 ps
clk_reg hold (FF)    -57.5 ps    -20.5 ps    -51.6 ps
hold buffers         \-          95          192
===================  ==========  ==========  ==========

Cause of what is left
---------------------

The clock paths of 5a (``report_checks -format full_clock_expanded``) show that the tree builder split ``clk_core`` about 100 ps after the
input into a subtree for the clock gates behind 19 delay buffers and one for
the free registers behind 27, each balanced on its own against the slices'
insertion delay. At FF a gated intake register was clocked at 585 ps and the
free leaf that clocks the intake SRAMs at 761 ps, and none of that path was
common to the two, so the derates charged every path between them for all
of it. The worst path of 5a, ``row_data[56]`` into ``u_intake.in_entry``,
carried 12 hold buffers (580 ps at SS) against its input budget, which is
counted from a register's clock pin that shares none of the path either.

Balancing the gates against the free registers (5b) moved them by 20 to
50 ps at SS and could not remove that: the registers must share their clock
path. Run 6 takes the slices off the tree instead.
