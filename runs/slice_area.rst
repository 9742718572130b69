Slice area
==========

The first synthesis of ``svd_slice`` gave 136,123 cells against a ceiling of
48,000 (runs/slice_synth_first.rst). This run finds where the cells are and
removes what can go without a change of function or of the 12-cycle step.

Where the cells are
-------------------

``scripts/slice_cells.tcl`` runs the synthesis recipe of
``flow/common/synth.tcl`` on its own and keeps the modules named in ``KEEP``
apart, so that ``stat`` counts each one. Logic cells leave out buffers and
ties, as the size check does. You can repeat the flat count and the breakdown
with::

   OUT=build/slice_cells ABC_AREA=1 yosys -c scripts/slice_cells.tcl
   python3 scripts/cell_count.py build/slice_cells/stat.txt

   KEEP="cordic_vec* cordic_rot* cordic_gain* slot_bank* entry_ram* dispatch* result_reg*" \
     OUT=build/slice_cells_hier ABC_AREA=1 yosys -c scripts/slice_cells.tcl

The kept modules cannot share logic with their neighbours, so the hierarchical
total is larger than the flat one. The sequencer and the operand and
write-back selection of ``givens`` stay in the top, because the step table's
masks only reach the selection once the two are flattened together.

==========================  ========  =================  ==================
module (logic cells)        copies    Kogge-Stone,       Brent-Kung,
                                      speed script       area script
==========================  ========  =================  ==================
``cordic_rot``              4         19,138             16,125
``cordic_vec``              1         9,876              7,712
``cordic_gain``             17        1,036              1,492
``slot_bank``               12        1,593              1,593
``entry_ram``               1         6,836              6,855
``dispatch``                1         3,517              3,656
``result_reg``              1         805                808
top (``givens`` selection,  1         25,549             27,436
``sweep_seq``, status)
total                                 159,863            155,615
==========================  ========  =================  ==================

The four rotators and the vectoring unit hold 72,000 of the 155,600
hierarchical logic cells, 4,830 of them flops. Each of their 22-bit add-subtract operations maps to about 190
cells of NAND, NOR, AOI, OAI and inverters, because ABC minimizes area and
delay and not the number of cells. A slot bank is already minimal (768 flops,
56 clock gates and one cell).

Changes measured
----------------

The two changes below were measured on a copy of the RTL and the recipe.
They are not in the design yet, because together they are worth only about
3% of the cells and the placed timing of the whole slice with them has not
been run. The slice is placed with the first recipe (runs/slice_*.rst).

The flow's Kogge-Stone carry map was dropped from ``flow/common/synth.tcl``, so
adders keep Yosys's Brent-Kung chains. The area script in ABC
(``ABC_AREA = 1``), which the CORDIC units were timed with, takes another
3,300 cells off. It must be set in ``flow/svd_slice/config.mk``.

Rotators 2 and 3 no longer have their own replay angle path. In every replay
step of the table they replay the same angle as rotator 0, so they take its
replay pre-rotation and directions, as they take the vectoring unit's in
follow mode. ``REPLAY_SOURCE`` in ``svd_pkg`` names the source of each
rotator, and ``sweep_seq`` stops the elaboration if the table breaks this. The
check was seen to fire with rotator 1 pointed at rotator 0 (step 17 replays
RIGHT on rotator 0 and LEFT on rotator 1). A rotator without the angle path
has 14,806 logic cells and 898 flops in place of 15,892 and 1,074.

========================================  =========  ========  ========  ======
flat slice                                cells      logic     std-cell  flops
                                                     cells     area um2
========================================  =========  ========  ========  ======
first synthesis, flow                     136,123              18,485    19,147
Kogge-Stone map, speed script             135,268    125,351   18,404    19,145
Brent-Kung, speed script                  131,077    121,343   18,037    19,145
Brent-Kung, area script                   122,709    118,044   16,688    19,145
same, shared replay directions            125,622    120,987   16,774    18,739
========================================  =========  ========  ========  ======

The standard-cell area leaves out the five SRAMs (6,880 um2). ABC maps the
flat slice as one netlist and its count moves by about 3,000 cells for small
changes elsewhere. The replay change removes 2,172 logic cells when the
rotators are mapped on their own, but the flat count came out 2,900 higher.
With the gain change below in both runs it came out 330 lower. Read the flat
figures to about 3,000 cells.

All five cases of ``tests/unit/slice/run.sh`` pass, plain and with stalls and
stale rows, after each change.

Tried and not kept
------------------

The gain stage was written as a carry-save tree of the nine rows (eight terms
and one constant that holds the rounding and the sign corrections) with one
carry-propagate adder. It matches the old stage for all 2^22 inputs and is
1,321 logic cells against 1,492 on its own with the area script, but the flat
slice came out only 135 cells smaller, within the noise above, so it was
dropped.

A 22-bit add-subtract was built from ``FAx1`` cells as a carry-select adder
over ripple blocks of 3, 3, 3, 4, 4 and 5 bits. It cuts a rotation stage from
1,878 to 1,254 logic cells, but ``cordic_rot`` then misses the cycle by 953 ps
after synthesis. The ``FAx1`` carry output takes 60 to 120 ps a bit and the
sign bit of a shifted operand drives up to 32 adder inputs::

   g_stage[8].u_stage.u_y0_first.g_block[3].g_chain[1].g_bit[0].u_full_adder/CON  122.1  712.2
   g_stage[8].u_stage.u_y0_first.g_block[3].g_chain[1].g_bit[3].u_full_adder/CON   61.5  912.5
   g_stage[8].u_stage.x0_out[18]$_DFF_P_/D                                              2149.1
                                                                           -953.0   slack (VIOLATED)

A copy of the libraries with every cell area set to 1 makes ABC count cells.
It takes 10% off a rotation stage and was not pursued.

Consequence
-----------

The slice stays at about 118,000 to 121,000 logic cells, above the 72,000
that the size check allows and far above the 48,000 ceiling. The CORDIC add
and subtract alone, about 290 operations of 22 bits that must each finish in
half a cycle, takes about 67,000 cells besides the flops with the mappings that meet
timing. The
ceiling cannot be met by mapping alone. Either the planned size is corrected
to the measured figure, or the add-subtract needs a cell-count mapping that
still meets the stage budget. The specification's planned size is corrected
to the first synthesis's count, and the size check stays open with this
figure.

Not checked
-----------

Timing was not run on the shared replay directions. The direction registers
of rotator 0 now drive three rotators in place of one, which adds a buffer
level to the replay select path. That path had 139 ps of placed slack in
runs/cordic_alone.rst. The area script was not timed on the whole slice, and
the top level, which uses the same synthesis recipe, was not synthesized
again.
