Top run 6: the slices' clock on a trunk of its own
==================================================

Run 6 rebuilt the top's tree on the placement of run 4 with the slices'
clock pins taken off the clock net before the tree (``slice_clock.tcl``).
The tree builder then builds the top's registers alone, with no insertion
delay to meet. After the tree a trunk of BUFx24, one every 80 um at most,
carries ``clk_core`` from the input to the four slice pins (one to three
buffers each after the trunk), and one chain on the clock input delays the
whole top tree until its mean register latency equals the arrival at the
slice pins plus the slice view's late clock-tree path (593.9 ps at SS). The
balancing of run 5b follows. ``do-cts`` at 4 threads took 3 min 20 s.

Tree
----

======================================  =====================
figure (SS, placement parasitics)       value
======================================  =====================
top registers, chain of 1               753.0 ps
slice registers (pin + 593.9 ps)        950.0 ps
chain on the clock input                8 BUFx24
top registers after the chain           942.8 ps (run 5: 1,195.6 ps)
clk_reg chain                           13 BUFx24, 953.7 ps
hold buffers after the tree             3,172
======================================  =====================

The top registers and the slices now part at the clock input, and all top
registers share the chain and the input's repeaters.

Timing by mode
--------------

``make top-modes MODE_ODB=4_cts.odb`` (estimates on the slice's tree views):

=============================  =============  ===========
figure                         run 5b         run 6
=============================  =============  ===========
func, clk_core setup (SS)      -214.7 ps      -85.3 ps (``scan_out[33]``)
func, clk_core hold (FF)       -113.8 ps      -58.3 ps (``u_slice0/scan_in[7]``)
func, clk_reg setup (SS)       +31.6 ps       +54.7 ps
func, clk_reg hold (FF)        -51.6 ps       +10.6 ps
func, clk_fab setup / hold     +207.2 / +9.4   ps  +207.5 / +10.0 ps
shift, worst hold (SS)         -209.9 ps      -168.4 ps (``u_reg_reset_sync.stage1_n``)
=============================  =============  ===========

The flow's session loads both corners with the slow corner's aging derate,
so its FF hold figures are more pessimistic than sign-off's, which times FF
alone. Shift-mode hold on the reset synchronizers' first stages is not seen
by the flow, whose constraints hold no mode: the reset pins are data inputs
only in shift. The route of this database follows in the first full pass.
