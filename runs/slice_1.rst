Slice run 1: floorplan, scan swap and placement
===============================================

This is the first run of svd_slice through placement, from the netlist of the
first synthesis (``runs/slice_synth_first.rst``). The steps were run by the
targets of ``flow/svd_slice/Makefile`` (floorplan, place, then report), with
NUM_CORES = 8.

Floorplan
---------

``outline.tcl`` sized the core from 18,485 um2 of cells and the five SRAMs at
52%, which gave a core of 280.152 x 175.230 um in a die of 282.312 x 177.390
um. ``macros.tcl`` placed the SRAM row flush with the west and north core
edges::

   Macros: vector_ram0 MY at 1.080 92.304
   Macros: vector_ram1 R0 at 39.832 92.304
   Macros: vector_ram2 MY at 56.552 92.304
   Macros: factor_ram0 R0 at 95.304 92.304
   Macros: factor_ram1 MY at 112.024 92.304

The two shared channels are 22.032 um wide and the band under the row is
91.2 um tall, twice the 45 um that the plan asked for, because the core grew
with the cell count.

The first power grid failed. Its M4 straps ran east-west like the M2 rails,
so pdngen found no via from M2 to M4 and then could not reach the rails under
the M4 straps from M5 either::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.6110) - (281.2320, 2.9790) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The core M4 straps were removed. The rails now drop from the M5 straps, M4
carries only the SRAMs' own supply bars (joined by the M5 straps above them),
and the M4 tracks stay free for the SRAM pins and the channel wiring.

Scan swap
---------

``scripts/scan_swap.tcl`` replaced 19,145 DFFHQNx1 by SDFHx1 in the floorplan
step (two flops had been removed as dead logic). SI is tied to the flop's own
D and SE to ``scan_en``. Utilization rose from 52% to 55% (25,441 to
26,836 um2).

Placement and timing
--------------------

Global placement took 946 s. Timing-driven placement reported a worst slack
of -600 ps, and its buffering raised the area to 29,815 um2 (61%). After
detailed placement the worst slack at SS was -305.5 ps, and repair_timing
(834 s) brought it to -153 ps with VT swaps and sizing, then added 664 hold
buffers::

       0* | ... | -305.527 |   -69784.9 | -2632953.8 |  20727 | u_givens.g_rot\[1\].u_rot.g_stage\[5\].u_stage.y1_out\[21\]$_DFF_P_/D
    final | ... | -153.063 |   -60370.4 | -2121855.8 |  20474 | u_givens.g_rot\[3\].u_rot.g_stage\[7\].u_stage.y1_out\[20\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

==========================  ============  ================
figure                      after DP      after repair
==========================  ============  ================
setup WNS at SS             -305.5 ps     -158.2 ps
setup TNS at SS             -2,633 ns     -2,230 ns
failing endpoints           20,727        20,474
hold WNS at SS / FF                       +10.5 / +0.2 ps
area                        29,850 um2    29,921 um2 (61%)
cells                                     162,620
SLVT share                                13.7%
==========================  ============  ================

The target of -62 ps on ``clk_core`` is missed by 96 ps. Two groups of paths
hold nearly all failing endpoints, and both come from the RTL:

Rotation CORDIC stages (1,505 endpoints, worst -158 ps after repair)
   From ``u_givens.u_vec.g_stage[k].u_stage.dir_out[0]`` to
   ``u_givens.g_rot[r].u_rot.g_stage[k].u_stage.{x,y}{0,1}_out[*]``. The
   direction bit of the vectoring stage fans out to every lane of all four
   rotators. Its buffer tree alone takes 238 ps (five buffers, 22 fF on one
   net) before the XNOR that negates the operand. Two dependent 22-bit
   add/subtract chains then follow, about 950 ps. One direction register per
   rotator (or per lane pair), kept apart in synthesis, would remove most of
   the buffer tree.

Gain correction and write-back (8,784 endpoints, worst -155 ps after repair)
   From ``u_givens.g_rot[r].u_rot.g_stage[8].u_stage.{x,y}{0,1}_out[*]``
   through the gain stage's shift-add and rounding (about 25 cells, 900 ps)
   and the write-back selection into
   ``g_slot[s].u_bank.g_word[w].value[*]`` of all twelve slots, whose last
   buffer drives 23 loads. The gain correction and the write-back do not fit
   one cycle together. A register between them costs the step schedule one
   cycle.

Slew
----

The repaired placement has 20 slew violations on data nets, the worst 143.7
ps against the 100 ps limit (``_172321_/A``), and three ``res_data`` outputs at
111 to 112 ps. They are left to the repair after the clock tree.

Placement gate
--------------

``make -C flow/svd_slice place-ci`` runs the gate (``check.tcl``) on the
globally placed database. On this run's database it first failed, correctly,
because ORFS connects the supplies of new cells only in its final report::

   Check: 71834 supply pins unconnected
   FAIL supply: 71834 supply pins of instances are unconnected
   FAIL supply: VDD: PSM-0069

``supply.tcl`` now runs ``global_connect`` after global placement, detailed
placement and repair. The gate was then seen to pass on the connected
database, and to fail on each kind of bad input:

=========================================  ==========================================================
input                                      result
=========================================  ==========================================================
SDC naming a missing port (``row_dta``)    ``FAIL sdc: get_ports row_dta matches nothing``
SDC without the ``res_*`` output delays    ``Warning: There are 401 unconstrained endpoints``, exit 1
vector_ram1 moved onto vector_ram0         ``FAIL macros: ... overlaps ...`` and ``is PLACED, not fixed``
new cells not connected to the supplies    ``FAIL supply: 71834 supply pins of instances are unconnected``
=========================================  ==========================================================

Not checked
-----------

No clock tree was built, so every figure uses ideal clocks, and port budgets
count from the clock edge, not from the mean arrival. The SRAM timing rests on
the typical-only fakeram view and is an estimate. The RTL was the working
tree of the time, not a committed version.
