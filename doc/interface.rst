Limpkin-SVD interface
=====================

``limpkin_svd`` takes channel-estimate rows from the PHY on one valid/ready
port, sends steering matrices to the precoder on another, passes the fabric
bus through from west to east, and has its registers on AXI4-Lite. Each of
its four ``svd_slice`` partitions owns a quarter of the tone groups. The
arithmetic behind the ports is given in the
`Specification <specification.html>`__.

Top-level ports
---------------

A valid/ready interface transfers a word at a rising edge of its clock where
both valid and ready are high. The sender must keep valid and data stable
until the transfer.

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
140 : 130        tone index (the tone group is tone[10:4])
129 : 128        generation, echoed from the V that the row was measured with
===============  ======================================================

Output format
~~~~~~~~~~~~~

===============  ======================================================
bits             field
===============  ======================================================
24k+11 : 24k     real part of V[r][c], k = 4r + c, Q1.10
24k+23 : 24k+12  imaginary part of V[r][c]
399 : 397        station
396 : 386        tone index
385 : 384        generation of this V
===============  ======================================================

A refresh result carries the tone index of the last row folded into it. The
post-reset clear sends V = I with generation 0 for each entry, with the tone
index ``{group, 4'b0000}``.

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
res_sent            in     1     pulse, one cycle after the transfer on vec_* of
                                 the oldest result that the collector took from
                                 this slice
cfg_ff_shift        in     3     forgetting-factor shift m
cfg_sweeps          in     1     0: one sweep, 1: two sweeps
sts_row_accepted    out    1     pulse: a row was taken from row_*
sts_row_stale       out    1     pulse: a stale row was dropped
sts_row_late        out    1     pulse: a late row was dropped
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

The registers are on AXI4-Lite with 32-bit data and a 12-bit byte address.
A read of an unlisted address returns 0 and a write to one is ignored. Every
response is OKAY.

=======  ===========  ====  =======================================================
offset   name         mode  fields
=======  ===========  ====  =======================================================
0x000    ID           RO    0x4C53_5644
0x004    CONFIG       RW    [2:0] ff_shift (reset 4), [8] two_sweeps (reset 0)
0x008    COMMAND      WO    [0] clear_counters: writing 1 clears every counter
                              once; reads 0
0x00C    STATUS       RO    [0] core in reset, [1] clear running
0x010    ROWS_IN      RO    rows transferred on row_* (stale, late and
                              overflowed rows included)
0x014    ROWS_STALE   RO    stale rows dropped
0x018    ROWS_LATE    RO    late rows dropped (entry sweeping, or its result
                              waiting to be sent)
0x01C    ROWS_OVFL    RO    rows dropped because the pending buffer was full
0x020    VECS_OUT     RO    transfers on vec_* (clear results included)
=======  ===========  ====  =======================================================

The counters are 32 bits wide. They count on ``clk_core`` and wrap.

Where requests meet
-------------------

The rules below give what you see at the ports when two requests meet on one
entry, register or resource. Where the order is free, the testbench must
accept any order.

Rows for one entry
~~~~~~~~~~~~~~~~~~

A row whose generation differs from its entry's is stale. It is dropped and
counted in ROWS_STALE, and it never changes a result.

A row can arrive while its entry is already in flight. If the entry is in the
prefetch register, or in a slot that has not begun its sweep, the row goes to
the pending-row buffer and is folded into that entry before the sweep, so the
result reflects both rows. If the slot has begun its sweep, or the entry's
refresh result is still waiting to be sent, the row is late (`Specification
<specification.html>`__, "Entry life cycle"). It is dropped and counted in
ROWS_LATE, and a row that the slice takes in the cycle of that result's
transfer on ``vec_*`` is still late.

The pending-row buffer holds 8 rows shared by the 12 slots of a slice. A row
that finds it full is dropped and counted in ROWS_OVFL. No row is ever held in
a slice, so one busy entry never stops the intake.

Intake
~~~~~~

The intake stages rows in a 256-row FIFO and sends them to the slices in
arrival order. It holds up to 260 rows (two in its input buffer, 256 in the
FIFO and two in its output stage). ``row_ready`` is low while the input
buffer is full, during a core reset and the cycle after it, and until the
post-reset clear ends (`Specification <specification.html>`__, "Post-reset
clear"). A row waits at the head of the FIFO while its slice is not ready,
which also holds the rows behind it. The FIFO writes and reads one
single-port SRAM pair on alternate cycles when both are due, so it takes 0.5
rows a cycle sustained. A row reaches its slice 4 cycles after its transfer at
the earliest.

Results
~~~~~~~

The collector takes results from the four slices round-robin and holds two
of them, the one on ``vec_*`` and one behind it. After it takes a result of
slice k, it offers the next take to slices k+1, k+2, k+3 and k, in that order
(modulo 4), and takes the first that has a result. After a core reset it
behaves as if slice 0 had been taken last. During the
post-reset clear every slice always has a result waiting when its turn
comes, so the clear results come from slices 1, 2, 3, 0, 1, 2 and so on. Otherwise the
order of results from different slices depends on their timing. Results
from one slice leave in the order of its slots' write-backs (`Specification
<specification.html>`__, "Entry life cycle"), which need not be the order of
the rows.

Fabric bus
~~~~~~~~~~

A word on ``fab_in_*`` appears on ``fab_out_*`` exactly two ``clk_fab``
cycles later. ``fab_out_data`` keeps the last word sent while
``fab_out_valid`` is low. The synchronized fabric reset asserts two
``clk_fab`` cycles after ``rst_fab_n`` falls and ends two cycles after it
rises. ``fab_out_valid`` is low from the first edge of the synchronized reset
until the first word sent after it ends, whatever ``fab_in_valid`` does in
that time. The sender must hold ``fab_in_valid`` low while ``rst_fab_n`` is
low and for two cycles after, because the bus has no ready and a word sent
then is lost.

Registers and traffic
~~~~~~~~~~~~~~~~~~~~~

A write to CONFIG during traffic applies to entries that enter a slot after
it. Entries already in a slot finish with the values they copied when they
entered it. An entry in the prefetch register takes the values current when
it moves into a slot. A reset of ``clk_reg`` alone acts in the same way with
the reset values.

The address and data channels of a write are accepted separately. Behind a
response that waits, the slave holds one more write (its address and data)
and one more read address, and takes no further request until that response
has been taken. ``s_axi_bvalid`` rises, and the write takes effect, one
``clk_reg`` cycle after the later of the two write handshakes, or at the edge
where the previous write response is taken if that is later.
``s_axi_rvalid`` rises one cycle after the read address handshake, or at the
edge where the previous read response is taken if that is later, and the read
returns the register's value at that edge. When both rise at the same edge on
one register, the read returns the value before the write. A counter read
sees a COMMAND clear if and only if its ``s_axi_rvalid`` rises at least two
``clk_reg`` cycles after the write's ``s_axi_bvalid``.

Byte strobes apply. CONFIG bits 2:0 need ``wstrb[0]`` and bit 8 needs
``wstrb[1]``. COMMAND needs ``wstrb[0]``.

Writing 1 to COMMAND bit 0 clears all counters once. An event that meets the
clear in the same core cycle is not counted.

While the core is in reset (STATUS bit 0 set) and in the cycle after,
``s_axi_awready`` and ``s_axi_wready`` stay low, so a write, including a
command, waits and takes effect once the core is out of reset. Because the
hold-off passes through a ``clk_reg`` register, a write can still be accepted
in the first ``clk_reg`` cycle of a core reset. Such a write is held. It takes
effect, and its ``s_axi_bvalid`` rises, at the first ``clk_reg`` edge after
the core cycle that follows the reset. A reset of either domain alone never
issues a command.
