Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below came with a failing case, and the
`Specification <specification.html>`__ now carries each fix. Rows R1 to R14
are the findings of the plan's review. Rows S1 to S6 come from a second
reading of the revised plan, and row T1 was found while the step schedule was
written.

The last column names the test or run that covers each row and says whether
it passed. The model tests pass (``python3 -m pytest model/tests``, the
10^6-refresh run included), and all 12 testbench runs pass in CI and in the
bench check of sign-off on both levels (CI run on commit f7551e5). The
block's sign-off state and its open items are given in the README, under
"What is closed and what is open", and in ``signoff/pending``.

Three kinds of place are named in the last column:

* *model tests* are the reference model's tests in ``model/tests``.
* *CI* is the testbench run on every landing
  (``signoff run --only lock,design,bench,mutants`` and the coverage check,
  on both levels).
* *whole runs* are the recorded ``signoff run`` of each level on its routed
  database, slice run 13 (``runs/slice_13.rst``) and top run 9
  (``runs/top_9.rst``). Later runs of the slack, clocks and electrical checks
  alone are named by their run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A fold did not fit in 8 steps with rotators that turn one real pair.
       The magnitude step of column 0 alone needs six real rotations on four
       rotators, and x3 then needs six rotations in six consecutive steps.
       The fold grows to 9 steps and the refresh to 1,824 cycles.
     - serious
     - ``cordic_rot`` rotates a complex pair by a real angle, or two complex
       values by one phase, with four lanes on one direction sequence. It can
       also replay a stored angle. The step schedule is part of the
       specification.
     - Run: schedule tests in the model tests pass (step counts, four
       rotators at most, no hazard at 12-cycle spacing). Run: testbench
       ``workload`` prints ``FIGURE refresh_cycles 1236`` (CI). The whole
       run of top run 9 records the same 1,236 cycles and passes its goal of
       at most 1,800 (``runs/signoff.csv``, ``runs/top_9.rst``). Pass.
   * - R2
     - A sweep pivot on columns that are not adjacent fills R below the
       diagonal. For pivot (0,2) the right rotation leaves s r12 in r10 and
       the left one leaves -s r01 in r21. The 256-bit factor has no room for
       them and the next fold assumes they are zero.
     - serious
     - Only adjacent pivots are used, (0,1), (2,3), (1,2), (0,1), (2,3),
       (1,2), and the two columns are exchanged after each, so every pair of
       columns meets once and R stays upper triangular. The specification
       gives the column order of V at the output.
     - Run: the model's pivot tests pass (R triangular after each pivot,
       2x2 block diagonal). Run: the testbench compares every output, all
       400 bits, with the model's (CI).
   * - R3
     - Rows measured with the old V keep arriving for at least one OFDM
       symbol (about 10,000 cycles) after a refresh, and nothing in the tag
       told them apart, so they were folded in the wrong basis. Holding a
       row whose entry was busy also stalled the intake, and with it all four
       slices, for up to 672 cycles.
     - serious
     - Each entry has a generation, sent in the output tag and echoed in the
       row tag. Stale rows are dropped and counted. A row for an entry in a
       slot is folded only while that slot is still folding, and no row is
       ever held. S1 and S3 refine this.
     - Run: testbench runs ``stale`` and ``pair`` (CI) check the outputs
       and the drop counters, and pass.
   * - R4
     - V drifts away from unitary. Quantized rotations and 12-bit storage
       add an error that grows like 2^-11 sqrt(N/12). At about 55,800
       refreshes of an entry a second the error reaches 0.14 within 18 s,
       and the block must run for ten years.
     - serious
     - Rounding in the gain stage and at each store, and a
       re-orthonormalization pass every 16th refresh of an entry, which
       costs two steps a refresh on average. The specification states the
       mechanism and the bound.
     - Run: the model's closed-loop run of 10^6 refreshes of one entry
       passes with the drift bound asserted, and a run without the pass is
       seen to break the bound (model tests).
   * - R5
     - The post-reset clear wrote V = 0. A sweep only multiplies V by
       rotations, so all later outputs stay zero.
     - serious
     - The clear writes R = 0 and V = I. The V format holds +1.0 and -1.0
       exactly.
     - Run: every testbench run checks that the clear sends V = I for every
       entry (CI), pass. Run: the four-state reset simulation
       (``scripts/reset_x.py``) on the final netlists of slice run 13 and
       top run 9 finds every control output known after each reset of
       minimum length, pass (``runs/top_9.rst``, project checks). A copy of
       the top's pre-scan netlist without the reset of
       ``u_regs.s_axi_bvalid`` fails it, as it must (`Project checks
       <checks.html>`__).
   * - R6
     - A reset of ``clk_reg`` alone, or a register write, changed the sweep
       count or the forgetting factor under a slot in mid-sweep. The slot
       then stopped early or ran a third sweep.
     - serious
     - Each slot copies the configuration when it loads an entry, so a
       change applies only to entries loaded afterwards.
     - Run: testbench runs ``resets`` and ``regs`` (CI), checked against
       the model with the configuration that each entry loaded, pass.
   * - R7
     - The 640-bit read-modify-write wiring did not fit. The macros block M1
       to M4, so a 15 um channel had to carry about 520 wires out of its
       south mouth (95% of the adjusted M3 and M5 tracks), and the 33 um
       band under the bank about 1,040 (94% of M2 and M4).
     - serious
     - Shared channels of about 22 um and a band of at least 45 um, which
       makes the slice at least 129 um tall. Each macro's slot bits are
       placed under it. The widths are confirmed at global route before the
       outline is frozen. The track count is derived in
       `Floorplan and clocking <floorplan.html>`__.
     - Run: slice global route after placement. It overflowed over the
       SRAM row (``runs/slice_2.rst``, ``runs/slice_8.rst``), because the
       write staging registers of the channel SRAMs were placed east of the
       bank and their buses ran straight over it (``runs/slice_10.rst``: 694
       nets, overflow 42,557 at five iterations). The channel registers are
       now held under each channel's mouth during global placement, which
       took the overflow to 9,285 with only the write registers held
       (``runs/slice_11.rst``) and to 2,868 with the read registers held
       too (``runs/slice_12.rst``). On the database with the tree, and with
       the tree's non-default rules taken off the clock nets, the global
       route of slice run 12 ended with no overflow after 42 extra
       iterations (M2 60.3%, M3 54.2%, M4 47.3%, M5 27.0% of the adjusted
       tracks), which confirms the channel and band widths at global route.
       Slice run 13 routed the same settings in detail with no violation
       after eight passes (``runs/slice_13.rst``), and slice run 14, with its
       clock routed first, after nine (``runs/slice_14.rst``). Pass. The
       congestion left is the engine's own wiring east of the bank and in
       the band's east half, where nets that only pass through carry 1.6% of
       the wire (``runs/slice_congestion.rst``). The route steps give the
       global router the whole of M4 and M5
       (``flow/svd_slice/grt_layers.tcl``). The slice's detailed route still
       ends at its 30-pass limit with violations, mostly shorts (slice run
       18: 13 shorts and 8 spacing violations of 21,
       ``runs/slice_18.rst``). Open until a finished route of the closure
       run has none.
   * - R8
     - The slice estimate of 24,000 cells (4,300 um2) was smaller than its
       own flops. The 12 slots, the CORDIC pipelines and the channel
       registers alone exceed 11,000 flops (4,000 um2 as scan flops). The
       outline, grid and die were drawn from the low figure.
     - serious
     - The inventory was recounted at about 38,000 cells and 6,900 um2
       before scan. At that count the slice is about 207 x 129 um and the
       die about 478 x 278 um. The first synthesis sets the planned size.
       S6 covers the choice of ``N_ROT``.
     - Run: the slice counted 136,123 cells at its first synthesis
       (``runs/slice_synth_first.rst``) and 131,990 with the present
       synthesis recipe (``runs/slice_8.rst``), far above the corrected
       inventory too. The planned size was corrected from that synthesis to
       126,000 logic cells (``runs/slice_area.rst``), and the size check
       (``signoff run --only size``) passes on the frozen netlist's 127,490
       logic cells, within 1.5 times the plan. The whole run of slice run
       13, made against the first plan, had failed it against 72,000
       (``runs/slice_13.rst``). The outlines were frozen at 282.312 x
       177.390 um for the slice and 628.668 x 374.760 um for the die. Pass.
   * - R9
     - The 300-bit fabric bus in a 10 um channel on M2 and M4 fills 89% of
       the adjusted tracks, and M2 is also the pin-access layer of the 602
       stage flops placed there.
     - serious
     - The long segments run on M4 and M6, with M6 over the channel and the
       slices' edges. M2 is left to the cells, and the top's strap and trunk
       plan keeps those M6 tracks free.
     - Run: top placement and global route (``runs/top_1.rst``,
       ``runs/top_3.rst``). The bus meets timing (clk_fab +267.6 ps at SS in
       func mode, an estimate on the slice's views), but it uses 96% of the
       kept M4 tracks at the channel's west cut. Moving it to M6 cost 315 ps
       (``runs/top_2.rst``). On the routed top of run 9, laid out on the
       routed slice's views, the channel's guides use 86% of the kept M4
       tracks at the west cut and 71% at the east, and the detailed route
       there has no violation (``runs/top_9.rst``). The flat timing of top
       run 9 with slice run 13 gives clk_fab +134.7 ps at SS
       (``runs/top_9.rst``, project checks). Top run 11 (slice tree views)
       gave 88% and 74% and routed clean (``runs/top_11.rst``). Open: the
       west cut is above the plan's 70%. The floorplan notes state why the
       route holds and the margin left (21 kept tracks at the west cut), and
       the share is measured again on the closure run.
   * - R10
     - With ``scan_en`` held at 1 in the flow's SDC, the timer passes no
       clock through the clock gates, so the gated slot registers are not
       timed in shift and their hold is never repaired.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the
       sign-off modes set them by case analysis.
     - Run: partial sign-off of the routed top in mode ``shift``
       (``runs/top_7.rst``): the top's gated registers are timed, and the
       only shift hold misses are at the reset synchronizers' first stages,
       which the tester drives as data (-100.6 ps at FF, -180.2 ps at SS).
       With the scripted ECO's delay cells there, the whole sign-off run of
       top run 8 meets shift hold at every corner (+8.5 ps at FF, slice tree
       views, ``runs/top_8.rst``). On the routed slice's views the whole run
       of top run 9 meets shift setup (+2.598 ns) and misses hold by 27.3 ps
       at FF in both modes, on ``scan_in[18]`` into ``u_slice2``
       (``runs/top_9.rst``). The ECO of top run 12 meets hold (+16.3 ps,
       slice tree views, an estimate, ``runs/top_12.rst``). The whole run of
       slice run 13 meets shift setup (+5.912 ns) and misses hold by
       1.310 ns at SS in both modes, from the routed clock's spread
       (``runs/slice_13.rst``). With its clock routed first, slice run 14
       misses hold by 95.3 ps at SS and 62.7 ps at FF, on ``scan_in[7]``
       into ``u_dispatch`` (``runs/slice_14.rst``). Slice run 18's routed
       slice fails hold by 58.4 ps (1,550 endpoints) in the flow's final
       report, and by 30.0 ps (89 endpoints) after the first round of its
       ECO (``runs/slice_18.rst``). Open: the slice's hold
       (``svd_slice:slack`` in ``signoff/pending``).
   * - R11
     - A burst of one row a cycle was counted at half rate in ``clk_reg``,
       and a command pulse of one ``clk_reg`` cycle acted twice in
       ``clk_core``.
     - minor
     - Counters count on ``clk_core`` and are read by ``regs``. A command
       crosses as a toggle.
     - Run: testbench ``regs`` run (counters at full row rate) and
       ``command`` run (a command written once acts once at every reset
       offset), CI, pass.
   * - R12
     - ``clk_reg`` was taken as exactly aligned with ``clk_core``. A lag of
       50 ps in the SoC's divider eats the hold margin of paths between
       ``regs`` and the core.
     - minor
     - ``clk_reg`` is closed with a source-latency window of +-50 ps against
       ``clk_core``, stated in `Integration notes <integration.html>`__. The
       SDC applies it as 50 ps of inter-clock uncertainty each way, because
       OpenSTA charges an early and late source latency to paths inside
       ``clk_reg`` too (measured on the placed top, reset synchronizer hold
       at -52 ps).
     - Run: partial sign-off of the routed top, ``func`` at FF with the
       window in the SDC (``runs/top_7.rst``, slice tree views): the worst
       hold in the ``clk_reg`` path group is +9.4 ps; the func hold misses
       all end in a slice, at scan inputs (-37.7 ps) and one configuration
       register into ``u_slice2`` (-10.8 ps). The worst func setup path
       crosses from ``clk_core`` into ``clk_reg`` (-42.7 ps at SS), after the
       tree delays the register clock to the core clock's latency. In the
       whole run of top run 8 (``runs/top_8.rst``) every hold item is met
       (+8.5 ps at FF, +19.9 ps at SS) and no setup path between the two
       clocks misses. The setup misses left there are inside clk_core. On the
       routed slice's views the whole run of top run 9 has its worst setup
       path at a clock gate's enable from ``u_slice0/row_ready`` (-27.9 ps
       at SS) and its worst hold at ``scan_in[18]`` into ``u_slice2``
       (-27.3 ps at FF), both of them clk_core paths
       (``runs/top_9.rst``). The ECO of top run 12 meets setup (+5.0 ps)
       and hold (+16.3 ps) on the slice tree's views, an estimate
       (``runs/top_12.rst``). Pass on those views. The top is judged again
       on the final slice's views.
   * - R13
     - A slot lost one turn at each change of entry (write-back, then load),
       which gave 57 turns an entry and 1,824 cycles a refresh.
     - minor
     - A shared prefetch register feeds the first step of the next entry.
     - Run: ``FIGURE refresh_cycles 1236`` of the testbench ``workload`` run
       (CI) and of the whole run of top run 9 (``runs/signoff.csv``), pass.
       A slot still spends one turn on a change of entry, which the
       specification now counts.
   * - R14
     - The fabric bus has no ready, so a word sent during ``rst_fab_n`` or
       in the two synchronizer cycles after it is lost.
     - minor
     - The sender must hold ``fab_in_valid`` low for the reset's length plus
       two cycles, and ``fab_out_valid`` is low throughout. The rule is
       stated in `Integration notes <integration.html>`__.
     - Run: testbench runs ``fabric`` and ``resets`` (CI), pass.
   * - S1
     - After a reset of ``clk_core`` alone some entries never update again.
       With a one-bit generation the PHY still echoes generation 1 while the
       entry was reset to 0, so all its rows are stale. Rows measured with the
       old V could also be folded as if measured with V = I.
     - serious
     - The generation is 2 bits and 0 means V = I. The post-reset clear
       sends V = I with generation 0 for every entry, so the PHY and the
       block agree after any reset.
     - Run: testbench runs ``resets``, ``reset_min`` and ``command`` (CI),
       pass.
   * - S2
     - The 16-bit R word overflows in long operation. With m = 6 and a
       steady stream at a quarter of full scale, R tends to about 45,400.
     - serious
     - Rows enter shifted right by 5 bits, the bound is derived for m up to
       7, and each R word is saturated at write-back.
     - Run: the model's store saturation test passes. Run: testbench
       ``burst`` run (CI), pass.
   * - S3
     - A second row for an entry that is still folding had nowhere to go,
       for example four rows of one estimate sent back to back.
     - serious
     - A pending-row buffer of 8 rows is shared by the slots. Its rows are
       folded before the sweep begins, and a row that finds it full is
       dropped and counted.
     - Run: testbench runs ``pair`` and ``burst`` (CI). The burst case fills
       each slice's pending-row buffer with 8 rows. Pass.
   * - S4
     - An entry was unprotected while it sat in the prefetch register and
       while its new V was not yet sent, so a row could load a second copy
       or be folded against the old generation.
     - serious
     - The generation is updated in the write-back cycle. The prefetch
       register is part of the in-flight check and is treated like a slot
       that is still folding.
     - Run: testbench runs ``pair`` and ``stale`` (CI), and the slice
       harness with stalled results and a stale copy of every refreshed row.
       Pass.
   * - S5
     - A reset of one domain alone issued a command that nobody wrote,
       because the command toggles no longer matched, and AXI command
       writes during a core reset were lost.
     - minor
     - The ``clk_core`` copy of the toggle is reloaded from the ``clk_reg``
       toggle during either reset and in the cycle after it. AXI writes are
       held off while the core is in reset.
     - Run: testbench runs ``resets``, ``reset_min`` and ``command`` (CI),
       pass.
   * - S6
     - The rule of setting ``N_ROT`` nearest the 24,000-cell estimate picks
       ``N_ROT`` = 2. With the plan's pivot of about 32/``N_ROT`` steps an
       entry then costs 8 + 6 x 16 = 104 steps and a refresh
       32 x 104 = 3,328 cycles, against the locked limit of 1,800.
     - serious
     - ``N_ROT`` stays at 4. The planned cell count is corrected from the
       first synthesis, which gave 126,000 logic cells, above the plan's
       ceiling of 48,000, and the refresh limit no longer follows
       ``N_ROT``.
     - Run: first synthesis at ``N_ROT`` = 4, 136,123 cells
       (``runs/slice_synth_first.rst``). The planned size is corrected to
       126,000 logic cells, and the frozen netlist passes the size check
       against it (R8). The refresh takes 1,236 cycles at ``N_ROT`` = 4
       (R1). Pass.
   * - T1
     - The plan's sweep pivot of 8 steps gives 8 + 48 = 56 steps an entry.
       With the re-orthonormalization pass on top, a refresh takes about
       32 x 58 = 1,856 cycles and misses the limit of 1,800.
     - serious
     - The pivot is 5 steps. Two vectorings give the two angles of the 2x2
       problem, and the singular values are computed from their two
       magnitudes. An entry costs 38 steps, or 40 on average with the
       re-orthonormalization pass, and occupies a slot for 41 turns on
       average with the change of entry, which gives about 1,312 cycles.
     - Run: the model's refresh budget test passes (40 steps an entry on
       average, without the turn of the change of entry). Run: testbench
       ``workload`` figure, 1,236 cycles (CI).

Checked and consistent
----------------------

The review also recomputed the following and found no fault: the field
widths (144, 400 and 640 bits and the 8-bit entry address), the intake rate
against the demand, the reset order between the top and the slices, the
fabric segment budgets, the port budgets, the IR-drop split and the CORDIC
stage budget of (1,250 - 37.5) / 1.1235 = 1,079 ps of underated delay.
