Project checks
==============

The sign-off command judges each level on its own. Six scripts cover what
it does not measure: control outputs after reset, the layers and balance of
the clock trees, timing across the boundary between the top and its slices,
the top's side of each slice input against the slice's own budgets, the
slices' utilization and the SLVT share of each level. Each script prints its
progress and a table, ends with a line ``NAME PASS`` or ``NAME FAIL``, and
exits non-zero on a failure. A missing file, tool or report section, or a line that cannot be
read, is a failure.

===================================  ==========================================  =====================
script                               measures                                    target
===================================  ==========================================  =====================
``scripts/reset_x.py``               every control output of ``limpkin_svd``     known (0 or 1) in
                                     after each reset of minimum length          every sampled cycle
``scripts/clock_tree.tcl``           share of the clock trunk wire on the        at least 95%
                                     level's top two layers, skew and
                                     insertion delay per clock and corner
``scripts/flat_timing.tcl``          setup and hold of the four slices and the   no negative slack,
                                     top in one netlist, and of the paths into   99% of nets annotated
                                     and out of each slice
``scripts/flat_timing_budgets.tcl``  the top's arrival at every slice input      no negative slack
                                     against the slice's own input budgets
``scripts/utilization.py``           cell and macro area over the core area      52% at the start
                                                                                 (slices)
``scripts/vt_share.py``              SLVT cells over all logic cells of a        at most 25%
                                     netlist, taps and fillers left out
===================================  ==========================================  =====================

The hand-off views have checks of their own, one script a view.
``make check-handoff`` runs all but the GDS check, which is
``make check-handoff-gds``. ``make checks`` runs both after the checks
above, and runs every check even when an earlier one fails.

==================================  ==========================================  =====================
script                              measures                                    target
==================================  ==========================================  =====================
``scripts/handoff_gds.py``          the merged GDS: four ``svd_slice``          every cell as in the
                                    placements, each of the slice's cells with  slice's own GDS, 22
                                    the shapes of the slice's own GDS, the      SRAM placements
                                    SRAMs placed
``scripts/handoff_check_lef.py``    each port's edge and layer against the      all ports; supplies
                                    Interface, supply pins, obstructions        on M8 and M9 only,
                                                                                obstructions M1 to M7
``scripts/handoff_check_pins.py``   the pin order against the LEF               pin for pin
``scripts/handoff_compare.py``      the aged SS and the FF model's port arcs    within the tolerance
                                    against the routed top in the same          of the Integration
                                    settings                                    notes
``scripts/handoff_check_sdc.tcl``   each mode's SDC read into a fresh STA with  no warning, no
                                    the netlist and hand-off Liberty            unconstrained
                                                                                endpoint
==================================  ==========================================  =====================

``make check-handoff-test`` damages each view in a copy (a pin moved to
another layer, a pin left out of the order, setup values shifted by 100 ps,
an output delay removed, a reference pin renamed) and requires each check to
fail with its own message. ``make check-handoff-gds-test`` does the same for
the GDS check, with the slice cell emptied and a kit cell's shapes doubled.
The damaged model must also give the compare's own line for a setup arc
outside the tolerance, so that a compare that stops before its first arc
does not count.

The compare reads its tolerances from the table under "Timing model
accuracy" in the `Integration notes <integration.html>`__, which it finds by
the table's header. A missing table, a row it cannot read or a missing arc
type fails. ``make check-handoff-compare-test`` runs the compare alone on
arcs in ``tests/cases``: a model within the tolerance must pass, the same
model with one setup arc 100 ps late must fail on that arc's line and no
other, and a copy of the table with an unreadable row must fail before any
arc is compared.

On top run 9's ECO database the GDS, LEF, pin-order and SDC checks passed,
and each failed on its damaged copies. The compare has not run on a routed
database.

``make checks`` runs all of them but the GDS check on the final databases and
netlists, and ``make signoff`` runs them after the sign-off command.

Control outputs after reset
---------------------------

``reset_x.py`` runs a four-state simulation of the top in Icarus. Every
register starts unknown, all three resets are held low while their clocks
run, and each reset pin is released after the minimum length that the
`Specification <specification.html>`__ gives under "Resets". From then on the
testbench ``tests/reset_x/reset_x_tb.sv`` samples each control output at
every falling edge of its own clock, for 1,200 cycles of each clock. That
window covers the post-reset clear, so the rise of ``row_ready`` at its end
is checked too. All valid inputs are held low and all ready inputs high.

The control outputs are read from the port table of the
`Interface <interface.html>`__: every output except the data buses and
``scan_out``, which carries shift data only. The script fails when the
testbench's list differs from the document's.

=========  =============================================================
clock      control outputs
=========  =============================================================
clk_core   ``row_ready``, ``vec_valid``
clk_reg    ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bresp``,
           ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rresp``,
           ``s_axi_rvalid``
clk_fab    ``fab_out_valid``
=========  =============================================================

The synthesized netlists are simulated, not the RTL. Icarus 13 cannot read
the RTL, because it does not support unpacked array parameters
(``rtl/cordic_stage_vec.sv`` and ``rtl/cordic_rot.sv``). A netlist is also
the stricter test, because its gates propagate unknowns where an ``if`` in
RTL would take one branch. The script writes ``build/reset_x/cells.v`` from
the ASAP7 models, which exist for RVT only, by renaming each cell for the
LVT and SLVT names that the netlists use. The models' timing checks are left
out and their delayed pin copies tied to the pins, because Icarus leaves
those copies floating. The SRAM and the clock gate come from ``tb/models``.
The simulation has no delays, and the pre-scan netlists have no clock
buffers. A final netlist can be given in their place.

Run it from the project's root::

   python3 scripts/reset_x.py
   python3 scripts/reset_x.py --top-netlist TOP.v --slice-netlist SLICE.v

It takes about 4 minutes. To see the check fail, remove the reset of one
register from a copy of the top's netlist and simulate that copy::

   python3 tests/reset_x/break_reset.py TOP.v u_regs.s_axi_bvalid build/reset_x_bad/top.v
   python3 scripts/reset_x.py --top-netlist build/reset_x_bad/top.v --work build/reset_x_bad

Clock trunks, skew and insertion delay
--------------------------------------

``clock_tree.tcl`` reads a level's database after clock tree synthesis.
A clock net is a trunk net when all its loads are clock buffers, inverters
or clock gates. A net with any flop, SRAM or slice clock pin among its loads
is a leaf net. The script sums the wire of each net by layer, from its routed
wires where it has them and else from its global-route guides, and prints
which it used. Each shape counts its length less its width. The share of
trunk wire on the level's two trunk layers must be at least the target.

The script also sets each trunk net's length against its plan, the
rectilinear minimum spanning tree over its pins (at most 1.5 times the
shortest rectilinear tree), for the trunk nets planned at 5 um or more. It
prints the median and 95th percentile of routed over planned length, the
number of nets over 1.5, and the five furthest from their plan. This is
information for the run records; it decides nothing.

For each corner the script starts a session of its own, because the SDC
sets the aging derate from the corner. The session reads the platform's
Liberty for the corner, each macro's view for the corner (or the SRAM's only
view), the level's SDC in the ``func`` mode and the SPEF, and propagates the
clocks. The latency of a sink is the late arrival of the rising clock edge
at a register or macro clock pin. The table gives the least, mean and
largest latency of each clock and their spread as the skew. Without a SPEF
the parasitics are estimated from placement, and the table says so.

=========================  ============================================  ===================
variable                   meaning                                       default
=========================  ============================================  ===================
``CLOCK_TREE_DATABASE``    the level's database                          (required)
``CLOCK_TREE_SDC``         the level's SDC                               (required)
``CLOCK_TREE_LAYERS``      trunk layers (``M4 M5``, ``M6 M7``)           (required)
``CLOCK_TREE_TARGET``      least trunk share                             0.95
``CLOCK_TREE_SPEF``        the level's SPEF                              estimate
``CLOCK_TREE_VIEWS``       folders with ``MACRO_CORNER.lib`` views       none
``CLOCK_TREE_CORNERS``     corners                                       slow typical fast
=========================  ============================================  ===================

For the routed top, for example::

   CLOCK_TREE_DATABASE=build/limpkin_svd/results/asap7/limpkin_svd/base/6_final.odb \
   CLOCK_TREE_SDC=constraints/limpkin_svd.sdc CLOCK_TREE_LAYERS="M6 M7" \
   CLOCK_TREE_VIEWS=build/svd_slice/views \
   CLOCK_TREE_SPEF=build/limpkin_svd/results/asap7/limpkin_svd/base/6_final.spef \
   openroad -no_splash -exit scripts/clock_tree.tcl

Flat timing
-----------

``flat_timing.tcl`` times the top with its four slices as one design in
OpenSTA. It reads the platform's Liberty for one corner and the SRAM's view,
the slice's netlist and the top's, links the hierarchy, and reads the top's
SDC, the top's SPEF and the slice's SPEF once for each instance
(``read_spef -path u_slice0`` and so on). It then reports the worst and total
negative slack of setup and hold for each clock. Every mode and corner is
timed in a session of its own, and ``FLAT_JOBS`` sessions run side by side,
each writing its log under ``FLAT_WORK``. The slow corner carries the aging
derate, as the SDC sets it for the slow role.

Each session also gives, for every slice, the worst setup and hold slack of
the paths that cross into it and of those that cross out of it. A path into
a slice passes a leaf pin on the inside of one of the slice's inputs, and a
path out of it a leaf pin or port on the outside of one of its outputs, so
the worst slack at those pins is the worst of the crossing paths. The
slice's clock input is left out. A second table gives these figures, and the
script fails when a session reports another number of boundaries than two a
slice.

Setup is judged at the slow corner and hold at the slow and fast corners,
for the clocks and for the slice boundaries alike. The typical corner is
reported only. A boundary with no timed path at a judged corner fails. A
session fails when the SPEFs leave more than 1% of the nets unannotated
(``report_parasitic_annotation``). The total negative slack counts at most
100,000 endpoints of each clock. On the placed levels a session took 5 to
10 minutes.

In the ``shift`` mode ``test_mode`` holds the SE pin of every clock gate at 1,
and OpenSTA passes no clock edge through such a gate, so the registers behind
it would go untimed. Each ``shift`` session therefore holds those SE pins at 0
and prints how many it released. The gate's clock arc is the same, and ENA
is then left free.

========================  ==============================================  ========================
variable                  meaning                                         default
========================  ==============================================  ========================
``FLAT_TOP_NETLIST``      the top's final netlist                         (required)
``FLAT_SLICE_NETLIST``    the slice's final netlist                       (required)
``FLAT_TOP_SPEF``         the top's SPEF                                  (required)
``FLAT_SLICE_SPEF``       the slice's SPEF                                (required)
``FLAT_SDC``              the top's SDC                                   constraints/limpkin_svd.sdc
``FLAT_MODES``            modes                                           func shift
``FLAT_CORNERS``          corners                                         slow typical fast
``FLAT_ANNOTATED``        least share of annotated nets                   0.99
``FLAT_PARASITICS``       ``spef``, or ``placement`` for a dry run        spef
``FLAT_CLOCKS``           ``propagated``, or ``ideal`` in a dry run        propagated
``FLAT_TOOL``             the timer of each session                       sta
``FLAT_JOBS``             sessions run side by side                       3
``FLAT_WORK``             session logs and dry-run files                  build/flat_timing
========================  ==============================================  ========================

For sign-off::

   FLAT_TOP_NETLIST=build/limpkin_svd/results/asap7/limpkin_svd/base/6_final.v \
   FLAT_SLICE_NETLIST=build/svd_slice/results/asap7/svd_slice/base/6_final.v \
   FLAT_TOP_SPEF=build/limpkin_svd/results/asap7/limpkin_svd/base/6_final.spef \
   FLAT_SLICE_SPEF=build/svd_slice/results/asap7/svd_slice/base/6_final.spef \
   sta -no_splash -exit scripts/flat_timing.tcl

Before the routed databases exist, ``FLAT_PARASITICS=placement`` with
``FLAT_TOP_DATABASE`` and ``FLAT_SLICE_DATABASE`` gives a dry run. It writes
each level's netlist and a SPEF estimated from its placement under
``FLAT_WORK`` (``build/flat_timing``), then times those. The estimates need
``openroad``, which the script starts itself, and their figures are not those
of sign-off. The table and the last lines say so. Levels without a clock
tree can be timed with ``FLAT_CLOCKS=ideal``. A session of four placed slices
and the top holds about 4 GB, so run such a dry run with ``FLAT_JOBS=1``
beside other work.

Slice input budgets
-------------------

``flat_timing_budgets.tcl`` holds the top's side of every slice input to the
slice's own port budgets. At the top each slice is a macro with its Liberty
view, and the setup and hold values of the view's inputs keep their library
values, so the top's own checks there carry no OCV or aging on the slice's
side (`Integration notes <integration.html>`__, "Timing at the slice
boundaries"). The slice closes its side of each input against the ``-max``
and ``-min`` input delays of ``constraints/svd_slice.sdc`` with its full
derates. The check closes the other side. At every slice input the latest
arrival at SS must come no later than the ``-max`` budget after the slice's
reference, and the earliest arrival at SS and FF no earlier than the ``-min``
budget after it. The reference is the slice's clock edge at its clock pin
plus the slice's mean clock arrival at its registers, which the views write
beside each Liberty file (``svd_slice_CORNER.arrival``). The slice's own
budgets count from the same point. Note that the views write the mean
without derates, whereas the slice's own session takes its reference
register's late arrival for ``-max`` and its early arrival for ``-min``, with
the slice's derates. The check is therefore stricter than the slice needs,
by up to about 12% of the mean arrival for setup at SS and 5% for hold.

The script times the top's database as sign-off does, in one session for
each mode and corner, with the platform's Liberty, the slice's view of the
corner, the top's SPEF and SDC, and propagated clocks. The Liberty check at
each slice input gives the capture edge at the slice's clock pin, with the
top's derates and with the common clock path's pessimism removed. Its slack
is converted as follows.

=====  ==============================================================
check  budget slack
=====  ==============================================================
setup  slack + setup value - period + mean arrival + ``-max`` budget
hold   slack + hold value - mean arrival - ``-min`` budget
=====  ==============================================================

The clock uncertainty is set to zero, because the slice charges its own,
except for the 50 ps window between ``clk_reg`` and ``clk_core``, which the
``cfg_*`` inputs see. OpenSTA's output delays and data checks with a
reference pin are not used for this. The first take the late clock at the
pin for setup and remove no common path, and the second check hold against
the launching clock's next edge. In ``shift`` the clock gates are released
as in flat timing.

The budgets are read from the slice's SDC in each mode, which the script
evaluates with stand-ins for its commands. An unknown command, or a
``set_input_delay`` with an option other than ``-clock``, ``-reference_pin``,
``-max`` and ``-min``, stops the check. The clock pin and the pins that the
slice holds by case analysis (``scan_en``, ``test_mode``) are left out.
Every other input must have a budget, and every input with a check in the
view must have a timed path or be constant. Inputs without a check in the
view are listed and left out, such as the 32 ``row_data`` bits of each slice
that the slice does not read. A budget group in which no pin has a check
fails.

============================  ==========================================  ===========================
variable                      meaning                                     default
============================  ==========================================  ===========================
``BOUNDARY_DATABASE``         the top's database                          (required)
``BOUNDARY_SPEF``             the top's SPEF                              (required)
``BOUNDARY_VIEWS``            the slice's views and mean arrivals         build/svd_slice/views
``BOUNDARY_SDC``              the top's SDC                               constraints/limpkin_svd.sdc
``BOUNDARY_SLICE_SDC``        the slice's SDC                             constraints/svd_slice.sdc
``BOUNDARY_SLICES``           slice instances                             u_slice0 to u_slice3
``BOUNDARY_WINDOW_CLOCKS``    the two clocks with the 50 ps window        clk_reg clk_core
``BOUNDARY_MODES``            modes                                       func shift
``BOUNDARY_CORNERS``          corners                                     slow fast
``BOUNDARY_PARASITICS``       ``spef``, or ``placement`` for a dry run    spef
``BOUNDARY_CLOCKS``           ``propagated``, or ``ideal`` in a dry run   propagated
``BOUNDARY_SLICE_ARRIVAL``    the slice's mean arrival in ps, in place    from the views
                              of the views' files
``BOUNDARY_THREADS``          threads of each session                     1
``BOUNDARY_WORK``             session logs                                build/boundary_budgets
============================  ==========================================  ===========================

``make check-boundary`` runs it on the top's ECO database with the slice's
final views. ``make check-boundary-test`` runs it with a copy of the slice's
SDC whose near budget is -1,000 ps and whose result handshake has a hold
budget of 2,000 ps. It must fail with a setup line for ``row_data`` at SS
and a hold line for ``res_ready`` at FF.

A dry run needs ``BOUNDARY_PARASITICS=placement``. Views written before the
slice has a tree have no mean arrival, and their budgets count from the
ideal clock, so give ``BOUNDARY_SLICE_ARRIVAL=0`` with them. A top without a
tree can be timed with ``BOUNDARY_CLOCKS=ideal``. OpenSTA then takes the
view's clock tree path off each capture edge at a macro, which the script
puts back.

Utilization
-----------

``utilization.py`` divides the area of the standard cells and macros by the
core area, the ratio that sizes the slice's outline in `Floorplan and
clocking <floorplan.html>`__ and that OpenROAD reports as the design's
utilization. Fillers are left out. A slice must start at 52% within 2 points,
so the check reads the slice's floorplan database. The script also prints the
cells' share of the core outside the macros, for information. The top has no
utilization target and is reported only::

   openroad -python -no_splash -exit scripts/utilization.py --level svd_slice \
     --database build/svd_slice/results/asap7/svd_slice/base/2_floorplan.odb

The share outside the macros cannot reach 52%, because the outline's formula
counts the macros in both the area and the core. With ``--target 0.45`` the
floorplan of slice run 13 fails (52.8% against 45% +- 2%).

SLVT share
----------

``vt_share.py`` counts the cells of each threshold flavour in a netlist (or a
Yosys cell report) by their name's suffix, leaves out taps, fillers and
decaps, and fails when SLVT cells are more than 25% of the rest, when a file
is missing or when it finds no ASAP7 cell. ``make check-vt`` reads both
levels' final netlists. CI runs ``make check-vt-test``, which must see the
script fail on ``tests/cases/vt_share_slvt_heavy.v`` (three of four cells
SLVT).

What has been run
-----------------

On the final databases
~~~~~~~~~~~~~~~~~~~~~~

Slice run 13 and top run 9 (the top's ECO database, with the routed slice's
netlist, SPEF and views) gave:

==============  ==========================================  =======================================  =======
check           input                                       result                                   verdict
==============  ==========================================  =======================================  =======
reset_x         both final netlists                         every control output known, 400 s        PASS
scan_shift      both final netlists (``make scan-final``)   every chain of both levels, 271 s        PASS
clock_tree      routed slice                                87.7% on M4 and M5; clk_core 550.9 to    FAIL
                                                            2,031.3 ps at SS
clock_tree      routed top                                  88.1% of 5,720 um on M6 and M7           FAIL
flat_timing     both final netlists and SPEFs, six          clk_core setup -2,485.6 ps, hold         FAIL
                sessions three at a time                    -1,309.7 ps at SS; 12 min 42 s
utilization     slice floorplan                             52.8% with the macros                    PASS
utilization     same, ``--target 0.45``                     52.8% against 45%                        FAIL
vt_share        both final netlists                         slice 14.3%, top 18.6%                   PASS
==============  ==========================================  =======================================  =======

Slice boundaries before the final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice boundary checks and the model compare have not run on a routed
database. They were tried on databases built for them at three threads: a
slice placed by ``make slice-place`` (global placement, no tree), its views
written from that placement
(``make -C flow/svd_slice views VIEW_ODB=3_3_place_gp.odb``), and the top
placed on those views by ``make top-detail-place``. Every figure
below comes from placement parasitics and ideal clocks, so none of them is a
sign-off figure.

===================  ==========================================  ========================================  =======
check                input                                       result                                    verdict
===================  ==========================================  ========================================  =======
flat_timing_budgets  placed top and slice views, dry run with    setup at SS in ``func``: ``row_data``     FAIL
                     ideal clocks and a slice arrival of 0,      -71.4 ps, ``res_ready`` -353.3,
                     four sessions, 39 s                         ``rst_core_n`` -296.3, ``scan_in``
                                                                 -246.1; in ``shift``: ``res_ready``
                                                                 -720.5, ``rst_core_n`` -913.5,
                                                                 ``scan_in`` -346.1; hold at least
                                                                 +33.2 ps
flat_timing_budgets  same, budgets of ``check-boundary-test``    ``row_data`` setup -1,421.4 ps at SS,     FAIL
                                                                 ``res_ready`` hold -1,904.5 ps at FF
flat_timing_budgets  same, without the slice's mean arrival      stopped: ``svd_slice_slow.arrival`` is    FAIL
                                                                 missing
flat_timing          placed slice and top, dry run with ideal    out of ``u_slice0`` and ``u_slice1``      FAIL
                     clocks, slow and fast, one session at a     setup -79.1 and -73.2 ps at SS in
                     time, 11 min 15 s                           ``func``, every other boundary met,
                                                                 hold at least +58.7 ps; ``clk_core``
                                                                 setup -145.7 ps, hold -16.4 ps at FF
flat_timing          same, ``shift`` at SS with the clock gates  hold into ``u_slice0`` +151.0 ps,         PASS
                     left held                                   against +125.8 ps with 2,851 gates
                                                                 released
handoff_compare      arcs of ``tests/cases``                     matching model passed, damaged model      PASS
                     (``make check-handoff-compare-test``)       failed on ``setup row_in`` (+101.2 ps),
                                                                 unreadable table failed
handoff_compare      models of the placed top with its SPEF      FF: 18 of 18 arcs within the tolerance;   FAIL
                     estimated from placement, against the       SS: 17 of 18, ``setup vec_in`` +12.5 ps
                     same database (``make handoff-lib``,        where the unbuffered clock arrives
                     ``make check-handoff-lib``)                 after 63 ns
handoff_compare      same, SS model with every setup value       four ``FAIL setup`` lines, +100.4 to      FAIL
                     100 ps later (``check-handoff-test``'s      +112.5 ps, as the test requires
                     damage)
===================  ==========================================  ========================================  =======

In ``shift``, the tester's ``rst_core_n`` and ``scan_in`` ports reach the
slices' inputs through the reset bypass and the scan wiring. The top's wiring
there has the 1 ns between the block's budget and the slice's (`Floorplan and
clocking <floorplan.html>`__, "Slice port budgets"). The shift figures above
were measured with a slice budget of 3 ns. ``res_ready`` follows
``rst_core_n`` there through the reset gating. In ``func``, ``scan_in`` has
500 ps at the block's pin and 600 ps at the slice's, which leaves 100 ps for
the top's wiring. The misses in ``func`` on ``rst_core_n`` and ``res_ready``
come from the placed top's reset wiring (896 ps from the reset synchronizer
to ``u_slice3``), and the flat run's ``clk_core`` figures from a slice
without a tree.

On inputs that must fail
~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on the development databases, before either level was
routed.

==============  ==========================================  ========================================  =======
check           input                                       result                                    verdict
==============  ==========================================  ========================================  =======
reset_x         pre-scan netlists (1_2_yosys.v), the top's  ``s_axi_bvalid`` unknown in all 1,200     FAIL
                without the reset of                        samples
                ``u_regs.s_axi_bvalid``
clock_tree      slice after the tree, not routed            no wires or guides                        FAIL
flat_timing     both levels after the tree, dry run, slice  3.13% of nets annotated                   FAIL
                SPEF cut to 200 nets
==============  ==========================================  ========================================  =======

Mutant analysis
---------------

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 in
control logic at each level, and a mutant counts as caught when a testbench
run fails or hangs. The slice has no testbench of its own at sign-off. It is
judged with the top-level testbench, in which all four slices carry the
mutant, so a slice mutant is seen only through the top's ports. The table
gives every survivor of the current draws, the case that now catches it, or
the reason why no input can show it. The numbers are those of
``mutants/mutants.csv`` in the check's output folder.

=====  ======  ==============================================  ================================
level  number  mutant                                          result
=====  ======  ==============================================  ================================
top    2       ``givens.sv:106``, bit 8 of the V word          cannot be observed (V bound)
               saturation constant 2,047, ``u_slice2``
top    28      ``givens.sv:211``, ``source_q[0]`` stuck at 1   cannot be observed (operand is
               in the replay decode of rotator 3,              always zero)
               ``u_slice3``
top    91      ``dispatch.sv:249``, ``insert`` stuck at 1 in   cannot be observed (free place)
               the entry write of pending place 3,
               ``u_slice2``
slice  8       ``result_reg.sv:61``, the oldest handed         caught by the ``late`` case
               result's place empties in every cycle
slice  29      ``sweep_seq.sv:768``, a finished slot 3 never   caught by the ``starve`` case
               blocks the write-back of a later slot
slice  94      ``sweep_seq.sv:738``, ``ROT_OFF`` of an idle    cannot be observed (idle turn)
               turn becomes follow-pos
slice  99      ``svd_slice.sv:291``, ``sts_result`` stuck at   not at the top's ports, caught
               0                                               by the slice development test
slice  102     ``entry_ram.sv:85``, ``stage_vector`` stuck at  cannot be observed (overwritten
               1                                               before any read)
slice  103     ``dispatch.sv:269``, ``sts_row_overflow``       not at the top's ports
               loses its reset
slice  104     ``svd_slice.sv:291``, ``sts_clearing`` loses    not at the top's ports
               its reset
=====  ======  ==============================================  ================================

The counts after the directed cases come from the sign-off mutant check of
both levels with the cases below in place. The reasons for the mutants marked
as not observable rest on the arguments below, and those mutants were not
simulated one by one. Note that the runs ``fabric`` and ``reset_min`` also
send the ``burst`` case, so the check may name one of them as the run that
failed.

Mutants caught by directed cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice 8 empties the oldest handed result's place in every cycle, so a
result stops counting as waiting once the collector has taken it, and a row
behind it loads the entry again. The ``late`` case sends rows behind results
that wait in either place of the collector. Slice 29 keeps a finished slot 3
from blocking a later slot's write-back, so slot 3 can lose its turn for
good when the result register is freed at the same phase of the ring each
time. The
``starve`` case steps the phase at which ``vec_ready`` frees the register,
so that each slot in turn is the one that would starve.

Three further cases catch faults that no current draw holds. They are
described below by the fault.

A fault that changes the vectoring pre-rotation for x < 0 and y < 0, only
where bit 18 of -y is set, acts only on a V element whose imaginary part is
at or below -1.0 while its real part is negative, because that bit is 1.0 in
a V word. R words and row samples do not get there, since the
vectorings of P2, P3 and the fold's magnitude steps have a y or an x that is
never negative, and no vectoring of the 4,000 channels that were run through
the model for 34 refreshes took the path outside the re-orthonormalization
pass. The last decompose step of that pass vectors V[3][3], which has
magnitude 1.0 with whatever phase is left over, and about one channel in a
hundred puts that phase just past -90 degrees. The ``reorth`` case
therefore has a second entry in each slice whose channel seed (160, 1923,
2193 and 2264) does this in both passes. With the fault, entry 405 of slice
1 differs from its 16th output on.

A fault that makes slot 1 take a row into its fold only while slot 5 folds
is caught by the ``pair`` case. A second row that reaches an entry while the
entry is still in the prefetch register never asks the slots, so the case
sends 24 blocks in which each slice gets a row and, 48 cycles later, a
second row for the same entry, when the entry has left the prefetch register
and its slot folds.
A block starts 271 cycles after the previous one, 7 cycles past a multiple
of the 12-cycle turn, so the loads step through every slot of each slice
twice. With the fault, both rows that reach slot 1 are dropped as late.
The last wave of the ``burst`` case also sends rows into a fold, and it
fails as well when the fault is in every slice.

A fault that lets a pending row at place 7 pass for the oldest of its entry,
although a row of the same entry at place 5 is older, is caught by the
``burst`` case. It ends with a wave in each slice in which the last wave
entry holds places 0 to 4 and 6 of the pending-row buffer and a new entry
holds places 5 and 7. With the fault the new entry folds its rows in the
wrong order, and its result carries the tone of the wrong row.

Mutants that cannot be observed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The V word saturation (top 2) is never reached. V starts as the
identity, rows enter only R, and every operation on V is a rotation, which
keeps the length of each column of V within the drift bound of the
`Specification <specification.html>`__, "Re-orthonormalization". A V word
is at most the length of its column, about 1.02, or 1,045 in Q1.10. The
largest V word after any step in the model, over 1,000 channels and 34
refreshes each, was 1,035. The mutant moves the limit from 2,047 to 1,791,
which no V word comes near.

Rotator 3 follows with positive polarity in one step only, P1 of pivot
(1,2), where it turns r23 by the phase of r12 (top 28 makes that step a
replay). Both sweeps run the pivots in the order (0,1), (2,3), (1,2), and P3
of pivot (2,3) clears r23 just before, so r23 is exactly zero when pivot
(1,2) reads it. Zero rotates to zero in any mode. The rotation of r23 in
that step therefore does no work in the present sweep order, and any fault
in it is invisible.

The pending place whose entry field top 91 writes without an insert is the
lowest free place, because that is where ``insert_index`` points. The search
never reads the entry of a free place, and the insert that later takes the
place writes the field again. The same mutant on place 0 would show, since
``insert_index`` is also 0 when the buffer is full.

Slice 94 gives an idle turn the follow-pos mode instead of off. An idle
turn reads no operands and writes no slot word, because the write-back
select follows the same run condition one cycle later, and each rotator
stage carries the mode of its own step, so the wrong mode never reaches a
later step.

Slice 99 stops the ``sts_result`` pulses. The top leaves ``sts_result`` and
``sts_row_accepted`` unconnected, because VECS_OUT counts the transfers on
``vec_*`` and ROWS_IN the rows taken by the intake, so no run of the
top-level testbench can see them. The slice development test
(``tests/unit/slice/run.sh``) counts both pulses against the results and
rows that it transfers, and fails on this mutant.

Slice 102 makes the factor write at the start of the re-orthonormalization
pass write the slot's V into the vector RAMs too. The entry stays in its slot
until its write-back, which writes all 384 bits again, and a row for an entry
that is in a slot is never fetched, so the extra write is never read.

Slices 103 and 104 remove the reset of ``sts_row_overflow`` and
``sts_clearing``. The slice registers the top's synchronized reset once, so
its own reset starts one cycle after the top's, and the two flags can differ
only in that first cycle of the slice's reset. The top holds its flag
registers, its counters and ``row_ready`` in reset then, because the reset
lasts at least 4 cycles (`Specification <specification.html>`__, "Resets"),
so the pins are not visible at the top's ports.

The current draws, from the CI run on commit f7551e5, leave the counts
below. Every mutant left is one that no input at the top's ports can show.

=====  ======================
level  caught (all, control)
=====  ======================
top    28 of 30, 19 of 20
slice  30 of 30, 15 of 20
=====  ======================
