Floorplan and clocking
======================

Limpkin-SVD is built as four hardened ``svd_slice`` partitions in a 2x2 array
around a centre column that holds the top's logic. Each slice keeps its
five SRAMs in one row along its north edge and its Givens engine next to its
pin edge, and all pin edges face the centre column. The sizes below are
derived from the first synthesis (`Specification <specification.html>`__,
"Cell inventory") and from the ASAP7 track pitches, and the outline is
frozen with the RTL.

Slice outline
-------------

The slice is a rectangle with a width to height ratio of 1.6 and a starting
utilization of 52%. Its core area is

   A = (cell area + 5 x 1,404 um2) / 0.52

where 1,404 um2 is the outline of one ``fakeram_256x128`` (16.72 x 84 um).
With the 18,485 um2 of standard cells of the first synthesis, A is about
49,050 um2. This gives a core of 280.152 x 175.230 um and a die of
282.312 x 177.390 um. The height also has a lower limit, because the macros
are 84 um tall and the routing band under them must be at least 45 um (see
below). The slice must therefore be at least 129 um tall, and the frozen
outline is well above that.

Macro row
~~~~~~~~~

The five macros stand in a row flush with the west and north edges. A
``fakeram_256x128`` has all its signal pins on M4 along its west edge, so the
macros are mirrored in pairs and two pin edges share one channel. The
positions below are offsets from the slice's north-west corner before they
are snapped to the placement grid.

===============  ===========  ==========  =====================================
instance         orientation  x (um)      pins face
===============  ===========  ==========  =====================================
vector_ram0      MY           0.0         channel A
vector_ram1      R0           38.7        channel A
vector_ram2      MY           55.4        channel B
factor_ram0      R0           94.2        channel B
factor_ram1      MY           110.9       the engine, to the east
===============  ===========  ==========  =====================================

The bank is 5 x 16.72 + 2 x 22 = 127.6 um wide. The engine, the 12 slots, the
dispatch logic and the result register are placed east of it, in a region
about 155 x 177 um next to the pin edge, and in the 45 um band under the bank.
The slot bits that belong to one macro are placed in the band directly under
that macro, which keeps the read-modify-write wires short.

Channel and band widths
~~~~~~~~~~~~~~~~~~~~~~~

Each macro has 267 signal pins (128 data in, 128 data out, 8 address, chip
enable, write enable, clock), so a pair of macros that shares a channel sends
about 520 wires out of it. The macros block M1 to M4, so these wires leave by
the channel's south mouth on the vertical layers M3 and M5. Under the bank they
turn east on M2 and M4. The widths below are planned on 75% of each layer's
tracks (layer adjustment 0.25, the platform's), and M2 loses about one track
in 7.5 to the M2 follow-pin rails. The slice's route steps later give the
global router the whole of M4 and M5, which carry no cell pins, and keep the
quarter on M2 and M3 for pin access (``flow/svd_slice/grt_layers.tcl``,
``runs/slice_congestion.rst``), so the table's 70% target stays the stricter
yardstick.

=====================  =====  ========  ===============  =====  ===========
region                 width  layers    adjusted tracks  wires  utilization
=====================  =====  ========  ===============  =====  ===========
channel, first plan    15 um  M3, M5    546              520    95%
channel                22 um  M3, M5    802              520    65%
band, first plan       33 um  M2, M4    1,111            1,040  94%
band                   45 um  M2, M4    1,515            1,040  69%
=====================  =====  ========  ===============  =====  ===========

The pitches are 36 nm on M2 and M3 and 48 nm on M4 and M5. The target is at
most 70% of the adjusted tracks, so the channels are 22 um wide and the band
at least 45 um tall. The slice's global-route congestion report confirms both
widths.

The read and write registers of a pair are set down in rows just under its
channel's mouth, 40 um deep, and held there during global placement
(``flow/svd_slice/channel_registers.tcl``). Global placement estimates a net
as if the bank were not there. Left free, it places the write registers
beside the slots east of the bank, and their buses then run over the SRAMs,
where no horizontal layer is left. The channel itself keeps the SRAMs'
clock buffers and the hold buffers of their inputs.

Slice pins and layers
~~~~~~~~~~~~~~~~~~~~~

All signal pins are on the east edge, about 580 pins (row, result,
configuration, status, scan, clock and reset) on 177 um, which is about 6.4
M4 tracks a pin. The slice routes on M1 to M5 and its power pins are M5
straps.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The top's registers that serve a slice are placed in the centre column, across
at most 44 um from the slice's pin edge. Their clock to output, about 100 um
of M4 and M5 wire with one repeater, and the 30 ps of register skew allowed at
a port come to about 135 ps at SS with the derates.

=============================================  ========  ======
ports                                          func      shift
=============================================  ========  ======
``row_*``, ``res_*``                           350 ps    4 ns
``cfg_*``, ``sts_*``, ``rst_core_n``, scan     600 ps    4 ns
=============================================  ========  ======

The row and result budget of 350 ps covers that path with room for the top's
hold buffers. The other ports come from ``regs``, the counters, the reset
synchronizer or the top's west pins, up to 150 um away. The ``cfg_*`` ports
also start on ``clk_reg`` with its 50 ps window, so they get 600 ps. In
``shift`` a slice's ports get 4 ns against the block's 3 ns at its pins
(`Integration notes <integration.html>`__, "Port budgets"), which leaves the
top's wiring between a pin and a slice 1 ns. The flat timing check across the
hierarchy confirms that the two sides of each boundary add up.

Top outline
-----------

``u_slice0`` (north-west) and ``u_slice2`` (south-west) are placed R0, and
``u_slice1`` (north-east) and ``u_slice3`` (south-east) are placed MY, so each
slice's pin edge faces the centre column.

=========================  =================================================
dimension                  derivation
=========================  =================================================
die width, 628.668 um      2 x 282.312 (slices) + 44 (column) + 20 (four
                           gaps of 5 um, between the die edge, the slices
                           and the column), on the site grid
die height, 374.760 um     2 x 177.390 (slices) + 10 (horizontal channel) +
                           10 (5 um margins at the north and south edges),
                           on the row grid
centre column, 44 um       two intake macros side by side (33.4 um) and
                           their shared channel
=========================  =================================================

The slices are placed on a 0.432 x 2.16 um grid, which widens the horizontal
channel to 10.5 um.

Each channel between slices is a plain channel of at most 12 um. The column
holds the intake and its two macros in its north half, under the PHY pins on
the north edge, and the collector in its south half, over the precoder pins on
the south edge. The ``regs`` block is placed on the column's west side at the
height of the horizontal channel, next to the AXI4-Lite pins on the west edge.

The two intake macros stand side by side with their pin edges facing a shared
channel of about 10.5 um. Only 16 bits of ``intake_ram1`` carry data, so the
channel carries about 300 wires. Using both of its mouths it stays at about
40% of its adjusted tracks. The column's logic takes a small part of the
13,700 um2 that the column has left beside its macros.

The top routes on M1 to M7 and keeps M8 and M9 for power.

Fabric bus
~~~~~~~~~~

The 300-bit fabric bus enters on the west edge and leaves on the east edge at
the height of the horizontal channel. Its first pipeline stage is placed in
the west half of the channel and its second in the east half, so each of the
three segments is about a third of the die width (210 um).

In a 10 um channel, M2 and M4 give 336 adjusted tracks, so the bus alone would
use 89% of them while M2 also serves the pin access of the 602 stage flops.
The long segments therefore run on M4 and M6 and M2 is left to the cells. M6 is
used over the channel and over the edges of the slices next to it, which route
only up to M5. The top's M6 straps leave a gap there for the bus. The split
between M4 and M6 is set so that neither layer passes 70% of its adjusted
tracks, and it is confirmed by the top's global-route congestion report.

As routed, M4 passes that share at the west cut (a quarter of the die width
from the west edge). On the signal route's guides of top run 11, 144 nets
cross it on M4, which is 88% of the 165 tracks that the router keeps in the
10.5 um channel after holding back a quarter of them. At the east cut 122
nets cross (74%). The route holds, because the tracks held back are real
tracks that the detailed router may use, and the channel routes in detail
without a violation (top runs 9 and 11). The margin at the west cut is 21 of
the kept tracks (12%), or 75 of the channel's 219 M4 tracks (34%). The
figure is measured again on the closure run (``flow/limpkin_svd/channel.py``
on the signal route's ``route.guide``).

Clocking
--------

===========  ========  ============================  ==============================
clock        period    source                        domain
===========  ========  ============================  ==============================
clk_core     1.25 ns   PLL 3.2 GHz divided by 4,     intake, slices, collector
                       outside the block
clk_reg      2.5 ns    clk_core divided by 2, own    AXI4-Lite slave, register file
                       input pin, rising edges
                       aligned with clk_core
clk_fab      1.428 ns  asynchronous                  fabric pipeline only
all, shift   10 ns     scan clock                    scan chains
===========  ========  ============================  ==============================

``clk_core`` is distributed from one spine in the centre column, which feeds
the clock pin of each slice and the leaf buffers of the column. A slice builds
its own tree from its clock pin. The top's registers that talk to a slice are
balanced against the slice's insertion delay, the mean clock arrival at the
slice's registers, which the slice's views give beside their Liberty files
(``svd_slice_slow.arrival``). The slice's port budgets count from the same
mean. SRAM clock pins are on the tree of the registers that
drive them.

``clk_reg`` is timed as a clock related to ``clk_core``, without
synchronizers. It is closed with a source-latency window of +-50 ps against
``clk_core`` so that a lag in the SoC's divider does not consume the hold
margin between ``regs`` and the core. The window is added to the setup and
hold uncertainty between the two clocks only, because a source latency on
``clk_reg`` would also be charged against the AXI4-Lite ports, whose data
follow ``clk_reg``. ``clk_fab`` reaches only ``fab_pipe``, and
no signal crosses between it and the other clocks.

All clock wire above the leaf buffers (the trunks) runs on M4 and M5 in a slice
and on M6 and M7 in the top, and at least 95% of it must lie on those layers at
each level.

Slice clock trunk
~~~~~~~~~~~~~~~~~

The slice's clock enters at its east pin edge, about mid-height. The entry
buffers carry it west to the root of the register tree, which the tree builder
sets at the centre of the registers, under the bank's east half. The trunk
then splits in an H-tree over the register and clock-gate clusters of the
engine and the slots, and the SRAMs' clock pins hang on the leaf nets of the
registers that drive them. Every trunk buffer is a BUFx24 (LVT).

A trunk stage is a BUFx24 driving its wire and the two buffers of the next
level (4.5 fF). At SS its output slew is about 9.5 ps + 0.63 ps/fF, and a
wire of length L adds 2.2 r L (c L / 2 + 4.5 fF) at its far end. With the
34 ohm/um that slice run 13 measured on its routed trunk and 0.18 fF/um, the
stage length is

=======  ===========  ==========  ==========
L (um)   drive (ps)   wire (ps)   far end
=======  ===========  ==========  ==========
40       16.9         24.2        41.1 ps
45       17.4         28.8        46.2 ps
48       17.7         31.7        49.4 ps
=======  ===========  ==========  ==========

so a trunk buffer drives at most 45 um of wire to each of its loads. On M4
and M5 alone, about 20 ohm/um, the same stage gives 34 ps. The tree builder
characterizes its buffers on the M5 wire estimate (``CLOCK_RC_LAYER``) and
keeps its branches shorter than that, so the stage length is a check on the
routed tree rather than a setting: the clock report after the global route
(``flow/common/clock_report.tcl``) lists every trunk net whose driver is
more than 45 um from a load.

The trunk is routed before the signal nets, on both levels and in two
passes. The trunk nets (those that drive only clock buffers, inverters,
delay cells and clock gates) are routed globally on an empty grid, held to
the level's two trunk layers, and then in detail. The leaf nets follow on
the floorplan's layer ranges. The signal nets are then routed around both,
and the router counts the clock's wires as used tracks and keeps them
(``flow/common/global_route_clock.tcl``, ``clock_route.tcl`` and
``global_route_signal.tcl``). Routed together with the signal nets, the
trunk detours round the congested engine (up to 4.5 times its span, partly
on M2 and M3, in slice run 13). The trunk needs a pass of its own because
the router holds a net to the clock layers only when no register clock pin
is among its loads, and a clock gate's clock pin counts as one. In a single
pass the nets into the slots' word clock gates therefore leave the trunk
layers (842 um on M2 and M3 in slice run 14), as do the top's nets into its
clock gates (``runs/top_trunk.rst``).
After the top's tree, buffers of the tree builder that stand within 6 um of
all their loads are taken out (``flow/common/clock_collapse.tcl``): their
nets are little more than via stacks below the trunk layers, and a buffer
behind a clock gate stays, since the gate cannot drive its loads itself. The
detailed route starts from the clock-first global route through the
project's own step (``flow/common/detail_route.tcl``), because ORFS's route
step either routes its own global route again or refuses a database whose
clock nets have wires. On the top, clock-first routing keeps
96.2% of the trunk on M6 and M7 through the detailed route (top run 11).
The slew limit is 50 ps on clock nets and 100 ps on data nets at
every corner. Clock gates are ICGx1 cells, with the test enable driven by
``scan_en``.

Timing margins
~~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and the 7% end-of-life
derate on top, so a late cell delay is scaled by 1.05 x 1.07 = 1.1235. The
setup uncertainty is 3% of the period (37.5 ps at 1.25 ns), which leaves

   (1,250 - 37.5) / 1.1235 = 1,079 ps

of underated SS cell delay in a ``clk_core`` cycle. The deepest path in the
design is one CORDIC stage: clock to output, two micro-rotations (the second
steered by the sign of the first) and setup. It must fit in that figure with
at most 25% SLVT cells. The SRAMs have only a typical view, so any figure
that rests on their timing is an estimate.

Hold is checked at SS and at FF with 5% OCV and 10 ps uncertainty. The flow's
SDC leaves ``scan_en`` and ``test_mode`` free, so that registers behind
clock gates are timed and their shift hold is repaired. Only the sign-off
modes hold them by case analysis.

Power grid
----------

A slice has M1 and M2 follow-pin rails and M5 straps. M4 carries the SRAMs'
own power pins, which the M5 straps join where they cross the macros. The M5
straps are also the slice's power pins. The top adds M6 and M7 straps that reach down to the slices and the
column, and an M8 and M9 mesh fed at the SoC's bump sites (see the
`Integration notes <integration.html>`__).

A slice is allowed 1.0% static IR drop and the top 2.0% (`Integration notes
<integration.html>`__, "IR drop"), and each SRAM is counted at 3.5 mW
(17.5 mW in a slice, 77 mW in the block).

Scan
----

All flops are on scan chains, stitched by location with a project script
because the flow's scan insertion does not work on ASAP7 (see `Scan
<scan.html>`__). A slice's chains start and end at its pin edge. The top's
ports for the north slices' chains (bits 0 to 15) are on the north edge beside
the PHY pins, and those for the south slices (bits 16 to 31) are on the south
edge beside the precoder pins. ``scan_en``, ``test_mode`` and the top's own
chains are on the west edge above the clocks.
