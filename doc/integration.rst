Integration notes
=================

Limpkin-SVD is a hard macro of 628.668 x 374.760 um that the SoC places three
times, once for each radio. Each copy is self-contained. It takes rows from
its radio's PHY on the north edge, sends steering matrices to its precoder on
the south edge, has its registers on AXI4-Lite on the west edge, and passes
the 300-bit fabric bus through from the west edge to the east edge. The ports
are listed in the `Interface <interface.html>`__, and the inside of the block
in `Floorplan and clocking <floorplan.html>`__.

The figures in this guide come from top run 9 (the top's ECO database, laid
out on the views of the routed slice) and from slice run 13, both laid out
before the RTL mends of commit b5346e7, and each figure names its run. The
block is not signed off, and the items that are still open are listed at the
end.

Outline and placement
---------------------

The outline was frozen with the RTL. It matches the abstract that top run 9
wrote from its ECO database.

=====================  ==========================================================
item                   value
=====================  ==========================================================
die                    628.668 x 374.760 um (235,599.6 um2)
core                   (1.080, 1.080) to (627.588, 373.680)
north edge             PHY rows (``row_*``) and scan bits 0 to 15, on M5
south edge             precoder stream (``vec_*``) and scan bits 16 to 31, on M5
west edge              clocks, resets, AXI4-Lite, ``fab_in_*``, ``scan_en``,
                       ``test_mode`` and scan bits 32 to 35, on M4
east edge              ``fab_out_*``, on M4
signal layers          M1 to M7
supply layers          M8 and M9 (mesh), with the M9 straps as supply pins
=====================  ==========================================================

Every signal pin lies on the die edge. The position of each pin is given in
the pin table of the hand-off views.

Orientation
~~~~~~~~~~~

Place each copy in R0 or MX. Both keep the AXI4-Lite, clock and reset pins on
the west edge and let the fabric bus run from west to east, so copies in
either orientation can be chained on the bus. MX moves the PHY rows to the
south edge and the precoder stream to the north edge, for a radio whose PHY
lies below the block. MY and R180 reverse the fabric bus and move the
register and clock pins to the east edge, so they are not supported. The
rotations by 90 degrees are not allowed, because ASAP7 fixes the preferred
direction of each layer, and the block's M4 pins, M5 pins and M9 straps would
then run across it.
Give the orientation of each copy explicitly when you place it, because the
abstract carries no SYMMETRY statement.

The timing model and the parasitics are the same in R0 and MX, because
mirroring changes no wire. They assume only what the block's constraints
give at its ports: a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on
each output. The bump sites under `Power`_ mirror with the block, so its IR
analysis holds in MX as well.

Halo and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keep your standard cells at least 1 um from the outline, the same halo that
the top keeps around its own slices and SRAMs. The block's own rows start
1.080 um inside its edge.

Route no signal over the block. M1 to M7 carry its signal wiring, including
the clock trunks on M6 and M7, and its parasitics were extracted with nothing
above M7. M8 and M9 carry its supply mesh. Your own M8 and M9 supply straps
may continue across the block only on the positions of its straps.

Copies joined on the fabric bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric pins take a 29 um band at the same height on both edges (y 172.6
to 201.4 um on the west edge and 173.4 to 202.2 um on the east edge), but the
bit order differs between the two edges. A channel between two copies must
therefore give each of the 301 wires a vertical jog. On M3 (36 nm pitch) and
M5 (48 nm pitch), with 70% of the tracks in use, that takes at least 9 um.
R0 copies whose origins are 650 um apart leave a 21.3 um channel and stay on
one 50 um bump grid.

The port budgets assume a register of yours on each side of the bus. Joined
pin to pin, the budgets guarantee only that the first copy's output is valid
735.1 ps after the clock edge at its port registers (1,428 ps less the 650 ps
budget and 42.9 ps of setup uncertainty) and that the second copy needs at
most 685.1 ps from its pin to its register. Together that is 35.1 ps more
than the 1,385.1 ps that a cycle leaves after the uncertainty, before any
wire or skew between the copies. Time such a connection with both copies'
timing models, or put a ``clk_fab`` register of yours between them.

Power
-----

The block has an M8 and M9 mesh that you feed from bumps directly above its
M9 straps. The sites below are the ones that the block's IR analysis uses.
They are given in the block's own coordinates.

========================  ===========================================================
item                      value
========================  ===========================================================
M9 straps                 25 for each rail, 1.6 um wide, from y = 1.071 to 373.689 um
M9 strap centres          VDD at x = 18.58 + 25k um, VSS at x = 6.08 + 25k um
                          (k = 0 to 24)
M8 straps                 1.6 um wide, a VDD and VSS pair every 20 um
bump pads                 16 um, on M9, 91 for each rail on a 50 um grid, one over
                          every other strap of its rail
VDD pad centres           x = 18.58 + 50i um, y = 26.071 + 50j um
VSS pad centres           x = 6.08 + 50i um, y = 51.071 + 50j um
                          (i = 0 to 12, j = 0 to 6)
feed points               three for each pad, at the centre and 6 um either side
                          along the strap
========================  ===========================================================

In an MX copy each site's y becomes 374.760 - y. On one 50 um bump grid, R0
copies therefore stand at origins that differ by whole multiples of 50 um,
and an MX copy's origin lies 27.382 um above an R0 copy's origin, modulo
50 um.

Current
~~~~~~~

The sign-off power check of top run 9 gives 323.1 mW at TT (0.7 V) over the
testbench's sustained workload in the functional mode. Of this, 303.0 mW are
the four slices (75.76 mW each, from slice run 13), 7.0 mW the two intake
SRAMs at 3.5 mW each and 13.0 mW the top's own logic. That is 461.5 mA on
each rail for one copy, 1.38 A for three, and 5.1 mA on average through each
pad. The activity comes from a simulation without cell delays, so glitch
power is not included, and the SRAM figures rest on their typical-only model,
so these figures are estimates.

IR drop
~~~~~~~

The static IR-drop limit is 3% of the supply on each rail, 21.0 mV at 0.7 V.
It is shared out as 1.0% in a slice (from the slice's supply pins to its
cells) and 2.0% in the top (from the bump sites to the slices' pins and the
top's cells), because the drops of the two levels add. The split takes the
whole 3%, so none of it is left for your grid. The analysis holds each bump
site at the ideal supply, and the drop in your package, bumps and grid up to
the block's M9 straps comes on top of it.

=====================  ======  ===========  ===========  =========================
level                  share   VDD          VSS          source
=====================  ======  ===========  ===========  =========================
slice                  1.0%    0.77%        0.71%        slice run 13, sign-off
top                    2.0%    1.88%        1.33%        top run 9's ECO database,
                                                         sign-off 1.6d
both levels, added     3.0%    2.65%        2.04%
=====================  ======  ===========  ===========  =========================

The worst drops of the two levels lie in different places, so their sum is a
bound. The 0.35% on VDD and 0.96% on VSS that the sum leaves unused rest on
the estimated power above. They are margin, not a share that you can plan
with. The top's figures come from the sign-off command's IR check on top run
9's ECO database (``build/so_top9_ir_retry``); its worst VDD point is the
clock buffer of an intake SRAM in the column's north end.

Clocks
------

===========  ========  ====================================================
clock        period    what you supply
===========  ========  ====================================================
clk_core     1.25 ns   the baseband PLL's 3.2 GHz divided by 4
clk_reg      2.5 ns    ``clk_core`` divided by 2, on its own pin, with its
                       rising edges within +-50 ps of the matching
                       ``clk_core`` edges at the block's pins, at every corner
clk_fab      1.428 ns  the fabric clock, asynchronous to the other two
===========  ========  ====================================================

``clk_reg`` and ``clk_core`` are timed as related clocks, and no signal
between them passes through a synchronizer. The block's constraints charge
the +-50 ps window as 50 ps of extra setup and hold uncertainty on the paths
between the two clocks, in both directions. A larger offset at the pins
violates setup or hold between the register file and the core.
``clk_fab`` clocks only the two fabric pipeline stages, and no signal crosses
between it and the other clocks. You can stop it, or never start it, without
effect on the other domains. ``fab_out_*`` is then unknown until a fabric
reset with the clock running. In the ``shift`` mode all three clocks run at
10 ns.

Drive each clock pin with a transition of at most 50 ps, the limit that the
block holds on its own clock nets. It was closed with a
``BUFx2_ASAP7_75t_R`` at each pin.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the delay from each clock pin to the registers that the pin
clocks, in top run 9's ECO database with its extracted parasitics and the
block's constraints in the ``func`` mode. The minimum is the earliest rising
edge, the maximum the latest, and the mean is the mean over the registers of
each one's midpoint between its early and late edge. At SS the late edges
include the 7% aging derate. The means are the references from which the
port budgets count, and they equal the clock arrival figures of top run 9's
whole sign-off run.

===========  ==========  ======  ========  =========  ========
clock        registers   corner  min (ps)  mean (ps)  max (ps)
===========  ==========  ======  ========  =========  ========
clk_core     1,611       SS      756.8     911.3      1,014.3
clk_core     1,611       TT      574.5     663.1      729.0
clk_core     1,611       FF      471.7     540.7      604.8
clk_reg      73          SS      825.4     944.4      1,088.1
clk_reg      73          TT      622.5     679.9      777.0
clk_reg      73          FF      508.0     549.5      638.7
clk_fab      604         SS      529.4     602.4      679.0
clk_fab      604         TT      393.6     436.0      488.4
clk_fab      604         FF      317.2     353.4      403.0
===========  ==========  ======  ========  =========  ========

The two intake SRAMs on ``clk_core`` see 856.7 to 1,035.7 ps at SS.
``clk_core`` also reaches the four slices' clock pins at 263.1 to 389.6 ps
at SS. Their own trees, taken from their timing views without OCV or aging,
bring the slices' registers to 717.0 to 2,249.5 ps (mean 992.1 ps) at SS, an
estimate. Those registers meet the block's ports only on scan bits 0 to 31.

To repeat the measurement from the project's root (three sessions, about
one minute at two threads)::

   openroad -no_splash -exit scripts/insertion_delay.tcl

The script reads ``build/limpkin_svd/results/asap7/limpkin_svd/eco`` unless
``INSERTION_RESULTS`` names another folder.

What you must balance
~~~~~~~~~~~~~~~~~~~~~

You must keep the rising edges of ``clk_reg`` within +-50 ps of those of
``clk_core`` at the block's pins. Inside the block the two trees are balanced
to each other (the means at SS differ by 33.1 ps), and that difference is
part of the block's own timing.

Balance the registers of yours that talk to the block to the mean insertion
delay of their clock at each corner, because every port budget counts from
that mean. A register of yours whose clock edge comes later than the mean
gains the difference on a path from an output of the block and loses it on a
path into an input. For hold the reverse applies.

Resets
------

Each clock domain has its own active-low reset pin. The pin is asynchronous
and is synchronized by two flops in its domain, and the logic behind the
synchronizer is reset synchronously. The reset therefore acts only while its
clock runs. The internal reset asserts two cycles of that clock after the pin
falls and ends two cycles after the pin rises. At power-up, hold all three
pins low with the clocks running for at least the minimum length.

===========  =================  ==============================================
reset        minimum length     what it clears
===========  =================  ==============================================
rst_core_n   4 clk_core cycles  intake FIFO, slices, collector and counters,
                                then the post-reset clear
rst_reg_n    4 clk_reg cycles   AXI4-Lite slave, configuration and command
                                toggle, back to their reset values
rst_fab_n    4 clk_fab cycles   both fabric pipeline stages
===========  =================  ==============================================

You can assert the resets in any order, together or one at a time, and each
one alone leaves the other domains running. A reset of one domain alone
never issues a register command.

=============  ===================================================================
reset          ports during the reset
=============  ===================================================================
rst_core_n     ``row_ready`` and ``vec_valid`` are low. ``s_axi_awready`` and
               ``s_axi_wready`` are low while the core is in reset and in the
               cycle after, so an AXI write waits and takes effect afterwards.
               STATUS bit 0 reads 1.
rst_reg_n      ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
               ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A response that is
               outstanding when the reset asserts is lost, so assert
               ``rst_reg_n`` with the AXI master's own reset or while the bus
               is idle.
rst_fab_n      ``fab_out_valid`` is low from the first edge of the internal
               reset until the first word sent after it ends.
=============  ===================================================================

Every ready output of a domain is low from the cycle its internal reset
asserts until the first cycle after it ends. The data outputs
(``vec_data``, ``fab_out_data`` and ``s_axi_rdata``) are not reset. They keep
their last value, and after power-up they are unknown until the first
transfer.

After ``rst_core_n`` each slice clears its 256 entries and sends V = I with
generation 0 for each of them, 1,024 results in all. With ``vec_ready`` held
high this takes about 1,030 core cycles, and ``row_ready`` stays low until it
ends. The PHY must use generation 0 for every entry after it sees these
results, because rows with any other generation are dropped as stale.

The fabric bus has no ready. The sender must hold ``fab_in_valid`` low while
``rst_fab_n`` is low and for two ``clk_fab`` cycles after it rises, because a
word sent in that time is lost. A word appears on ``fab_out_*`` two
``clk_fab`` cycles after it is taken on ``fab_in_*``.

Port budgets
------------

The block was closed to the budgets below. Each is an external delay counted
from the mean clock arrival at the block's port registers, given under
`Insertion delay`_. Each input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and each output to drive 10 fF. Every minimum external
delay is 0, so hold at the block was checked with no delay on your side.

====================  ======  ========  ===========================  ==========================
interface             edge    clock     ports                        budget in ``func``
====================  ======  ========  ===========================  ==========================
PHY rows in           north   clk_core  ``row_valid``, ``row_data``  input 500 ps
PHY rows ready        north   clk_core  ``row_ready``                output 550 ps
precoder stream       south   clk_core  ``vec_valid``, ``vec_data``  output 600 ps
precoder ready        south   clk_core  ``vec_ready``                input 550 ps
AXI4-Lite             west    clk_reg   ``s_axi_*``                  1,000 ps each way
fabric in             west    clk_fab   ``fab_in_*``                 input 700 ps
fabric out            east    clk_fab   ``fab_out_*``                output 650 ps
scan data in          north,  chain's   ``scan_in``                  input 500 ps
                      south,  clock
                      west
scan data out         north,  chain's   ``scan_out``                 output 550 ps
                      south,  clock
                      west
resets                west              ``rst_*_n``                  1,250 ps to the first
                                                                     synchronizer stage
====================  ======  ========  ===========================  ==========================

In the ``shift`` mode every port gets 3 ns each way at 10 ns. The
synchronizers are bypassed there, so each reset pin is timed as an input of
its own clock with the same 3 ns. ``scan_en`` and ``test_mode`` are held
constant in both modes and are not timed.

Timing model
------------

Time the SoC's paths to and from the block with its Liberty models rather than
with the budgets alone.

* For setup, use ``limpkin_svd_slow_aged.lib`` at SS (0.63 V, 100 C). Its
  late cell delays carry the 7% end-of-life derate of the long-life grade, in
  the setup and clock-to-output arcs and in the latest clock tree path, so do
  not age the block again.
* For hold, use ``limpkin_svd_fast.lib`` at FF (0.77 V, 0 C), which carries
  no aging.
* Apply your own OCV and clock uncertainty to the models' arcs as to any cell.
  The block was closed with 5% OCV on cells and nets, 3% of the period as
  setup uncertainty and 10 ps as hold uncertainty.
* Propagate the clocks. Each clock pin carries the block's clock tree as
  clock tree paths, which you can compare with the insertion delays above.

The SRAM macros have only a typical timing view. The models carry a further
10% spread on the SRAMs' own delays (0.90 early, 1.10 late) for it, and any
arc that passes through an SRAM is an estimate.

==========================  ==================  ======================  ==========================================
view                        corner              use it for              derates it contains
==========================  ==================  ======================  ==========================================
limpkin_svd_slow_aged.lib   SS, 0.63 V, 100 C   setup, clock to output  7% end-of-life factor on every late cell
                                                                        delay, SRAM spread 0.90 early and 1.10 late
limpkin_svd_fast.lib        FF, 0.77 V, 0 C     hold                    SRAM spread only
==========================  ==================  ======================  ==========================================

Each input has a setup and a hold value against the clock that captures it,
each output a clock-to-output table over its load, and each clock pin the
earliest and latest insertion delay of the top's tree (a slice counts at its
clock pin). The setup and hold values are scalars, taken with an ideal input
transition. The scan ports have no arcs, because ``scan_en`` and
``test_mode`` are held at 0 in ``func``. Shift timing is delivered as the
netlist, SPEF and ``limpkin_svd_shift.sdc``.

The models leave the following to you, so that they are not counted twice:

- OCV of 5% early and late on cells and nets, applied to the model instance
  like any other cell,
- clock uncertainty (3% of the period for setup, 10 ps for hold),
- the 50 ps window between ``clk_reg`` and ``clk_core`` (see Clocks),
- input drivers and output loads.

``write_timing_model`` sets every ``set_timing_derate`` of the session aside
while it times the block. The aging therefore reaches the model through
copies of the cell Liberty files with a process scale factor on cell delays
(``scripts/handoff_liberty.py``), and the session times early paths at the
operating condition ``fresh`` and late paths at ``aged``. Slews and timing
checks keep their library values, as under ``set_timing_derate -cell_delay``.

Timing at the slice boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block, the top level is timed with each slice as a macro, from
the slice's own Liberty views. These are written from the routed slice, one
corner a session, and carry no OCV or aging. The top's cell derates apply to
their delay arcs, such as a slice's clock to output, but the setup and hold
value of a slice input is a timing check, which keeps its library value
under ``-cell_delay``. That value contains the slice's internal data path and
capture clock, so the top's own checks at the slice inputs carry no OCV or
aging on the slice's side. At SS this makes setup optimistic by about 5% of
the slice's capture latency plus 12.35% of its internal data delay, and hold
at FF by about 5% of both.

The top's side of every slice input is therefore held to the slice's own
port budgets (``make check-boundary``, see `Project checks <checks.html>`__),
and the slice closes its side of the same budgets with its full derates.
The derates are not built into the views instead, because a scaled Liberty
copy carries a derate through ``write_timing_model`` on cell delays only.
That would leave the slice's wires without their 5%, and the top would then
need derates of 1.0 on the slices. Flat timing of the top with its four
slices also gives the worst slack of the paths into and out of each slice.

The views carry the SRAMs' spread for their typical-only view (0.90 early,
1.10 late) through a scaled copy of the SRAM's Liberty, as the hand-off
models do. No port arc of the slice passes through an SRAM delay arc, so the
spread does not change the views' values. On a placed slice, the slow view
came out the same with and without it.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

``make check-handoff-lib`` times the routed database (its SPEF, the same
constraints and derates) and the model in a wrapper in the same settings:
every port's input or output delay at 0 against its own clock, no
uncertainty, no input transition and 10 fF on each output. It compares, for
each port group and capture or launch clock, the worst setup, hold and
clock-to-output value, and each clock's earliest and latest insertion delay.
The model may differ from the database by no more than the table below,
which the check reads from this page. A later (larger) value is pessimistic
for setup and clock to output.

===============  ================  ==============
arc              model earlier by  model later by
===============  ================  ==============
setup            5 ps              5 ps
hold             5 ps              5 ps
clock to output  5 ps              3%
clock insertion  5 ps              5 ps
===============  ================  ==============

The table below gives the worst differences measured on the ECO database of
top run 9, across the four port groups on each side and the three clocks.
No passing ``make check-handoff-lib`` stands behind these figures, and the
comparison is repeated on the final database.

===============  ==================  ==================
arc              SS, aged model      FF model
===============  ==================  ==================
setup            +0.6 to +2.4 ps     0.0 ps
hold             +0.7 to +1.1 ps     0.0 ps
clock to output  +8.5 to +33.7 ps    +3.2 to +13.3 ps
clock insertion  -0.1 to +1.0 ps     -0.1 to 0.0 ps
===============  ==================  ==================

At SS the model's aging comes from the scaled libraries and the database's
from ``set_timing_derate``, which the delay calculator applies after its
effective-capacitance iteration rather than inside it, hence the picosecond
differences there. The clock-to-output arcs come out later than the database
at both corners, by up to 1.6% at SS, and also with no load on the outputs.
The model builds each table from the port's arrival with no load and the
driver's own table, and the cause of the offset has not been isolated. It
errs on the safe side for setup, so it is allowed up to 3%.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPEF is extracted from the routed top by OpenRCX with the platform's
extraction rules and its via resistances, as sign-off does. ASAP7 has one set
of rules and no RC corners, so ``limpkin_svd_slow.spef``,
``limpkin_svd_typical.spef`` and ``limpkin_svd_fast.spef`` hold the same
extraction.

``limpkin_svd_func.sdc`` and ``limpkin_svd_shift.sdc`` are written by
``write_sdc`` from a session with both corners loaded. Each port delay counts
from the clock pin of the register nearest the mean clock arrival of its
clock at both corners, named in ``-reference_pin``. The derates are those of
the setup corner. At FF use 1.05 for the late cell derate (1.155 on
``fakeram_256x128``), because the block is aged only at SS.

Scan
----

Every flop of the block is on one of 36 chains, and each chain stays within
one clock domain. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Bits 0
to 31 pass through the four slices, eight to a slice in instance order, and
bits 32 to 35 are the top's own chains. The lengths come from the chain files
of slice run 13 and top run 9, which the shift simulation of both final
netlists passed.

=================  ======================  ========  ===================================
``scan_in`` bits   ports                   clock     length (flops)
=================  ======================  ========  ===================================
8s to 8s + 4       north for slices 0      clk_core  2,417, chains 0 to 4 of slice s
                   and 1, south for 2
                   and 3
8s + 5 to 8s + 7   as above                clk_core  2,418, chains 5 to 7 of slice s
32 and 33          west                    clk_core  805 and 806
34                 west                    clk_reg   73
35                 west                    clk_fab   604
=================  ======================  ========  ===================================

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run all three clocks at
10 ns (100 MHz). A full load takes 2,418 shift cycles. Every scan flop has an
inverting output, so a bit reaches ``scan_out[k]`` inverted when chain k has
an odd number of flops. ``test_mode`` also bypasses the reset synchronizers,
so the tester drives each reset directly.

In functional operation ``scan_en`` and ``test_mode`` are static controls and
must be held at 0. The functional sign-off holds them by case analysis, so no
path from either pin is timed in that mode. Change them only while all three
resets are held, and release the resets with the minimum lengths above.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the top's ECO
database (``build/limpkin_svd/results/asap7/limpkin_svd/eco``). The figures
on this page come from the views of top run 9.

===============================  ===================================================
file                             content
===============================  ===================================================
``limpkin_svd.gds``              layout of the whole block with the four slices'
                                 layout merged, and the SRAMs as the kit's
                                 abstract, which has no layout
``limpkin_svd.lef``              abstract with the outline, the pins and the
                                 obstructions
``limpkin_svd_slow_aged.lib``    timing model at SS with the end-of-life derate,
                                 for setup
``limpkin_svd_fast.lib``         timing model at FF, for hold
``limpkin_svd.v``                gate-level netlist of the top, with the slices
                                 and SRAMs as instances
``limpkin_svd_slow.spef``        parasitics of the top's routing at SS
``limpkin_svd_typical.spef``     parasitics of the top's routing at TT
``limpkin_svd_fast.spef``        parasitics of the top's routing at FF
``limpkin_svd_func.sdc``         the block's constraints in the ``func`` mode
``limpkin_svd_shift.sdc``        the block's constraints in the ``shift`` mode
``limpkin_svd_pins.csv``         every pin with its edge, order, direction, layer
                                 and position
===============================  ===================================================

Note that the platform has one extraction rule set, so the wire capacitance
is the same at every corner (106.2 pF in top run 9's sign-off).

Open items
----------

The block is not signed off until both levels pass a whole sign-off run. The
items still open are listed in ``signoff/pending``, each with its key, figure
and cause, and are not repeated here. The project's own checks and their
latest results are in `Project checks <checks.html>`__.

The following were not run or are covered only in part:

* The capture cycle of a scan test (``scan_en`` at 0 with ``test_mode`` at 1)
  is not a sign-off mode and was not timed.
* The kit's DRC deck ran on 479 of the top die's 2,394 windows, with the
  slice's layout merged.
* The kit has no LVS deck. The LVS check traced the layout's metal and vias
  to the cells' pins and to the slices' pins, and each slice was traced in
  its own run.
* The SRAMs have no layout and only a typical timing view, so every power,
  IR and SRAM timing figure that rests on them is an estimate.
