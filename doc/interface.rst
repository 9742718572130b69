Limpkin-SVD interface
=====================

This page gives every port and register of ``limpkin_svd`` and of the
``svd_slice`` partition, and what you see at them when requests meet.

Top-level ports
---------------

All valid/ready interfaces transfer a word in a cycle where both are high at
the rising edge of their clock. A sender keeps valid and data stable until the
transfer.

==================  =====  ====  ========  ==================================================
port                dir    bits  clock     description
==================  =====  ====  ========  ==================================================
clk_core            in     1               core clock, 800 MHz
clk_reg             in     1               register clock, 400 MHz, divided from clk_core,
                                           rising edges aligned
clk_fab             in     1               fabric clock, 700 MHz, asynchronous
rst_core_n          in     1     async     core reset, active low
rst_reg_n           in     1     async     register reset, active low
rst_fab_n           in     1     async     fabric reset, active low
row_valid           in     1     clk_core  PHY row valid
row_ready           out    1     clk_core  PHY row ready
row_data            in     144   clk_core  PHY row, see below
vec_valid           out    1     clk_core  precoder stream valid
vec_ready           in     1     clk_core  precoder stream ready
vec_data            out    400   clk_core  V and tag, see below
s_axi_awaddr        in     12    clk_reg   AXI4-Lite write address
s_axi_awvalid       in     1     clk_reg
s_axi_awready       out    1     clk_reg
s_axi_wdata         in     32    clk_reg
s_axi_wstrb         in     4     clk_reg
s_axi_wvalid        in     1     clk_reg
s_axi_wready        out    1     clk_reg
s_axi_bresp         out    2     clk_reg   always OKAY (0)
s_axi_bvalid        out    1     clk_reg
s_axi_bready        in     1     clk_reg
s_axi_araddr        in     12    clk_reg
s_axi_arvalid       in     1     clk_reg
s_axi_arready       out    1     clk_reg
s_axi_rdata         out    32    clk_reg
s_axi_rresp         out    2     clk_reg   always OKAY (0)
s_axi_rvalid        out    1     clk_reg
s_axi_rready        in     1     clk_reg
fab_in_valid        in     1     clk_fab   fabric bus in (west)
fab_in_data         in     300   clk_fab
fab_out_valid       out    1     clk_fab   fabric bus out (east), two cycles later
fab_out_data        out    300   clk_fab
scan_en             in     1               scan shift enable
test_mode           in     1               test mode: reset synchronizers bypassed
scan_in             in     36              scan chain inputs
scan_out            out    36              scan chain outputs
==================  =====  ====  ========  ==================================================

Row format
~~~~~~~~~~

===============  ======================================================
bits             field
===============  ======================================================
32k+15 : 32k     real part of sample x_k (k = 0 to 3)
32k+31 : 32k+16  imaginary part of sample x_k
143 : 141        station
140 : 130        tone index; the tone group is tone[10:4]
129 : 128        generation, echoed from the V that the row was measured with
===============  ======================================================

Output format
~~~~~~~~~~~~~

===============  ======================================================
bits             field
===============  ======================================================
24k+11 : 24k     real part of V[r][c], k = 4r + c, Q1.10
24k+23 : 24k+12  imaginary part of V[r][c]
399 : 384        tag: station, tone index, generation of this V
===============  ======================================================

A refresh result carries the tone index of the last row folded into it.
The post-reset clear sends V = I for every entry with generation 0 and tone
``{group, 4'b0000}``.

Slice ports
-----------

==================  =====  ====  =====================================================
port                dir    bits  description
==================  =====  ====  =====================================================
clk_core            in     1     core clock
rst_core_n          in     1     synchronous reset from the top's synchronizer,
                                 registered once inside
row_valid           in     1     row from the intake
row_ready           out    1
row_data            in     144   as at the top
res_valid           out    1     result to the collector
res_ready           in     1
res_data            out    400   as vec_data; tone[5:4] is zero in clear results
                                 and the collector fills it with the slice index
cfg_ff_shift        in     3     forgetting-factor shift m
cfg_sweeps          in     1     0: one sweep, 1: two sweeps
sts_row_accepted    out    1     pulse: a row was taken from row_*
sts_row_stale       out    1     pulse: a stale row was dropped
sts_row_late        out    1     pulse: a row for a sweeping entry was dropped
sts_row_overflow    out    1     pulse: a row found the pending buffer full
sts_result          out    1     pulse: a refresh result was handed on
sts_clearing        out    1     level: the post-reset clear is running
scan_en             in     1
test_mode           in     1
scan_in             in     8
scan_out            out    8
==================  =====  ====  =====================================================

Registers
---------

AXI4-Lite, 32-bit data, 12-bit byte address. Accesses to unlisted addresses
read 0 and ignore writes; every response is OKAY.

=======  ===========  ====  =======================================================
offset   name         mode  fields
=======  ===========  ====  =======================================================
0x000    ID           RO    0x4C53_5644
0x004    CONFIG       RW    [2:0] ff_shift (reset 4), [8] two_sweeps (reset 0)
0x008    COMMAND      WO    [0] clear_counters: writing 1 clears every counter once
0x00C    STATUS       RO    [0] core in reset, [1] clear running, [2] any slot busy
0x010    ROWS_IN      RO    rows accepted from the PHY
0x014    ROWS_STALE   RO    stale rows dropped
0x018    ROWS_LATE    RO    rows dropped because their entry was sweeping
0x01C    ROWS_OVFL    RO    rows dropped because the pending buffer was full
0x020    VECS_OUT     RO    transfers on vec_* (clear results included)
=======  ===========  ====  =======================================================

Counters are 32 bits, count on ``clk_core`` and wrap.
