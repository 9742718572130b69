Slice run 12: read registers under the mouths as well
=====================================================

Run 12 holds each channel's read registers in the rows below its write
registers during global placement (``channel_registers.tcl``, 28 rows 40 um
deep under each mouth, 768 cells a channel with the write inverters), and is
otherwise run 11 (``make -C flow/svd_slice place VARIANT=run12``, 8 threads,
20 min 9 s).

Results
-------

=======================================  ==============  ==============  ==============
figure                                   run 10          run 11          run 12
=======================================  ==============  ==============  ==============
setup WNS at SS after repair             +0.8 ps         -1.4 ps         +2.6 ps
setup TNS at SS after repair             0               -0.00 ns        0
hold WNS at SS / FF after repair         +13.8 / +0.2    +11.0 / +0.1    +14.0 / +0.3 ps
hold buffers after repair                208             97              197
standard cells after repair              147,734         151,294         153,655
standard-cell area after repair          20,677 um2      20,458 um2      20,675 um2
SLVT share after repair                  15.7%           15.9%           15.7%
global-route overflow, 5 iterations      42,557          9,285           2,868
nets over the SRAMs on M2 to M4          694             178             61
=======================================  ==============  ==============  ==============

Each unit's worst register endpoint after repair::

   rotation    u_givens.g_rot[2].u_rot.g_stage[1].u_stage.x0_out[20]$_DFF_P_/D    10.30 (MET)
   vectoring   u_givens.u_vec.g_stage[1].u_stage.y_out[13]$_DFF_P_/D             91.52 (MET)
   slots       g_slot[2].u_bank.g_word[1].value[8]$_DFFE_PP_/D                   35.44 (MET)
   entry_ram   u_entry_ram.stage_vector_data[2]$_SDFFE_PP0P_/D                  210.81 (MET)
   dispatch    u_dispatch.older[6][0]$_DFF_P_/D                                  74.90 (MET)

Global route with five extra iterations::

   M2             1065419        572695           53.75%             6 /  0 / 2092
   M3             1485098        723095           48.69%             0 /  7 / 131
   M4             1141669        503849           44.13%             3 /  0 / 596
   M5             1095631        213953           19.53%             1 /  6 / 49
   Total          4787817       2013592           42.06%            10 / 13 / 2868

No SRAM bus crosses the bank any more apart from 2 write bits. The 61 nets
that still touch SRAM tiles are mostly engine nets near the bank's south-east
corner, whose pins lie just under the bank and just east of it, and the 5
SRAM clock pins. The overflow outside the SRAMs (657) sits at that corner,
100 to 140 um from the west edge and 40 to 100 um up, where the traffic
between the band and the engine passes.

This placement is the one taken on to the clock tree and routing.

Clock tree
----------

``make -C flow/svd_slice cts VARIANT=run12 THREADS=6`` took 22 min 40 s. The
repair after the tree could use the HB delay cells and added 537 hold
buffers, against 14,377 buffers in run 11, and again stopped with RSZ-0064.
Timed with ``make -C flow/svd_slice report VARIANT=run12
REPORT_ODB=4_cts.odb``::

   Report: setup WNS -13.3 ps, TNS -0.03 ns at slow
   Report: hold WNS -95.4 ps at slow, -95.6 ps at fast
     288.2 source latency u_entry_ram.stage_vector_data[334]$_SDFFE_PP0P_/CLK ^
    -458.6 target latency u_entry_ram.vector_ram2.u_ram/clk ^
    -225.6 hold skew

The area is 30,509 um2 (62%), and 182 pins miss the 100 ps slew limit. The
worst hold path is again a chain hop out of a slot register behind two clock
gates (267.6 ps at FF) into a write register of ``factor_ram1`` on a leaf
that spends 111.9 ps on its own wire (431.3 ps). The tree builder's balancing
put three delay buffers at the root of the register tree, which makes the
free registers later still.

The SRAMs' clock pins lie at their north ends, 97 to 140 um from the leaf
drivers, and ``vector_ram2`` is clocked 170 ps after its write registers. The
single buffer beside each pin had up to 287 ps of slew at its input. On this
database, a chain of BUFx24 every 40 um from the leaf's input net (4 or 5 a
pin) took every SRAM clock slew under the limit, but moved the latency of
``vector_ram2`` only from 458.6 ps to 440.7 ps at FF. ``sram_clock.tcl`` now
builds the chain. The SRAM clock's latency is still open.

Global route after the tree
---------------------------

The flow's global route of the tree's database (``make -C flow/svd_slice
global-route VARIANT=run12``, up to 50 iterations) overflowed far more than
the placement had, all over the engine on tiles of full capacity, and did not
converge, so it was stopped after 21 iterations:

=========================  =========
extra iterations           overflow
=========================  =========
5                          91,209
10                         99,140
15                         94,431
20                         93,488
=========================  =========

The tree had given 1,442 of its 3,614 clock nets a non-default rule with
double spacing, and clock nets may use only M4 and M5. Between rounds of
extra iterations the router gave up the rules one net at a time (GRT-0273).
With every rule taken off first (``flow/common/clock_ndr.tcl``, now the
stage's PRE_GLOBAL_ROUTE_TCL), a look with five extra iterations on the same
database gave::

   M2             1065429        594310           55.78%             6 /  0 / 2258
   M3             1485098        747744           50.35%             0 / 10 / 227
   M4             1141669        537070           47.04%             4 /  0 / 1821
   M5             1095631        246604           22.51%             1 /  3 / 86
   Total          4787827       2125728           44.40%            11 / 13 / 4392

The flow's global route with the rules taken off (8 threads) then ran 42
extra iterations in 51.5 minutes and ended with no overflow, 1,633,348 um of
wire and 165,791 nets::

   M2             1065429        642744           60.33%             0 /  0 /  0
   M3             1485098        805168           54.22%             0 /  0 /  0
   M4             1141669        539545           47.26%             0 /  0 /  0
   M5             1095631        295706           26.99%             0 /  0 /  0
   Total          4787827       2283163           47.69%             0 /  0 /  0

The repair that the flow runs inside the step (repair_design, then
repair_timing, each net it buffers routed again) stalled: after 67,000 of
166,846 nets it made no progress for over 20 minutes, every repaired net
running the router's congestion passes again (seen in a stack trace of the
process, ``FastRouteCore::run`` under ``updateDirtyRoutes``). The step was
stopped and run again with SKIP_INCREMENTAL_REPAIR = 1: the same route in
63.5 minutes, written as ``5_1_grt.odb``.

Detailed route
--------------

The first detailed route (10 threads) was killed by the kernel for memory
21 minutes in, at 80% of the first pass with 33,895 violations and 46.7 GB
in use on a 48 GB machine. At 6 threads, beside the top's detailed route
(14.8 GB), it held 12.3 GB at 10% of the first pass and 25.3 GB at 20%, and
was stopped there to keep the machine from running out; the first run had
held 34.2 GB at 40% and 45.1 GB at 80%. The router's memory grows with the
part of the first pass done, not with the threads, so the first pass of this
slice, 165,791 nets of 153,655 placed cells, needs about the whole machine.
The slice has no detailed route. The size that sets this is the same as the
size check's (2.8 times the planned 48,000 cells).
