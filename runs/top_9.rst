Top run 9: laid out on the routed slice
========================================

Run 9 lays the top out again from its floorplan on the LEF and views of the
routed slice (slice run 13), which run 8 had only been judged on. Four
changes go with it:

* The top's tree is balanced to the mean clock arrival at the slice's
  registers (669.1 ps at SS), which ``flow/svd_slice/views.tcl`` now writes
  beside each view (``svd_slice_CORNER.arrival``). The latest register of the
  routed slice is at 1,860 ps, and a first try that balanced to it delayed
  the top's registers to 2,190.6 ps: the hold repair after the tree then
  stopped at its buffer limit (RSZ-0060) with -1,028 ps left.
* The clk_core trunk to the slices starts with a buffer beside the port, so
  the port's own net no longer runs 80 um to the first trunk buffer (run 8:
  0.281 ns of slew at SS).
* Flops more than 40 um from their clock driver get a BUFx24 at their centre
  after the tree. Nine were added; one of them takes the fabric reset
  synchronizer, which run 8 clocked through 112 um of wire.
* Repair keeps 20% of the slew and capacitance limits in hand
  (``SLEW_MARGIN``, ``CAP_MARGIN``), and the ECO's slew repair 30%.

Stages and times
----------------

At 6 threads, by ``make top-final`` and then ``make top-eco``:

==================================  ============  ====================================================
stage                               time          result
==================================  ============  ====================================================
synthesis to repaired placement     about 13 min  17,362 repair buffers in 3,323 nets (run 8: 13,645)
clock tree                          3 min 45 s    chain of 12 buffers, top registers at 1,012.9 ps
                                                  against 999.8 ps; 783 hold buffers
global route with repair            8 min 9 s     no overflow; 173 buffers for 545 slew violations
detailed route                      32 min 12 s   7,585 / 1,644 / 1,076 / 17 / 4 / 4 / 0 violations;
                                                  15.8 GB; 574,277 um
final report and GDS                about 7 min
ECO                                 33 min 24 s   364 port buffers moved; 1,391 slew buffers; 40 hold
                                                  cells; 5,162 nets routed again, 0 violations
==================================  ============  ====================================================

The ECO's detailed route went 9,186 / 544 / 342 / 11 / 2 / 2 / 0. The final
netlist has 31,940 cells (``scripts/vt_share.py``: 18.6% SLVT).

Whole sign-off run
------------------

``signoff run signoff/limpkin_svd.toml -D results=<eco folder> --record -j 5``
(``build/so_top9``), on the routed slice's views and GDS:

===========  =======  ==========================================================
check        verdict  figure (run 8 on the same slice views)
===========  =======  ==========================================================
slack        open     func setup -27.9 ps at SS, 8 endpoints, TNS -0.087 ns
                      (-299.7 ps, TNS -1.604 ns), ``u_slice0/row_ready`` into a
                      clock gate's enable; output setup -72.4 ps at SS,
                      ``u_slice2/scan_out[0]`` to ``scan_out[16]`` (-214.7
                      ps); hold -27.3 ps at FF on ``scan_in[18]`` into
                      ``u_slice2`` in both modes (-178.7 ps)
electrical   open     43 pins over the slew limit at SS, worst 0.163 ns at
                      ``output999/A`` (214 pins, worst 0.281 ns)
clocks       open     port skew 72.2 ps at SS against 62.5 ps at
                      ``u_core_reset_sync.stage2_n``, 1 of 704 port registers;
                      clock slew 53.9 ps at TT at ``u_fab_pipe.west_valid``,
                      1 of 2,288 pins (124.9 ps at 24 pins)
macros, lvs  PASS     the routed slice's LEF in place (run 8: 11 LEF items and
                      4 shorts)
drc          PASS     the kit's deck on 479 of the die's 2,394 windows, with
                      the slice's GDS merged
levels       open     the slice does not pass its own whole run
ir           FAIL     61.1 mV (8.73%) on VDD, 60.9 mV on VSS, at the slices
===========  =======  ==========================================================

Lock, design, bench, coverage, mutants, gatesim (24 of 24), size, equiv,
rtl, structure, crossings, placement, grid, routing, parasitics, corners,
sdc, constrained, exceptions, power and goals passed. The run took 78 min
47 s, 79 min of it the DRC deck, and wrote the top's 17 figures to
``runs/signoff.csv`` (``--record``).

The IR figure is new, not a change of the grid. Run 8's analysis had no
power for the slices (0.0 W each, 19.3 mW in all), because the slice's power
comes from its recorded whole run, and ``runs/signoff.csv`` was first written
in this session. With the slices at 75.76 mW each the top draws 323 mW. The
analysis ties each slice's current to the middle of its 175 um M5 supply
pins (the currents in ``VDD.current.csv`` run along the straps from the M6
crossings at 81.2 and 104.9 um to 93.0 um, the slice's mid-height), which is
not how a slice loads its straps. ``doc/checks.rst`` gives the experiments
and the project's stand-in, ``scripts/ir_top.tcl``: 10.0 mV (1.43%) on VDD
and 7.9 mV (1.12%) on VSS with the pins cut into 5.94 um pieces, PASS. The
item stays open as a fault of the command's model.

Tried and not kept
------------------

A second ECO from the same routed database kept 40% of the slew limit and
30 ps of setup and hold in hand (``eco2``, 32 min 40 s). It found 1,963 slew
violations on the placement's estimates and added 2,014 buffers, 147 hold
endpoints and 140 hold cells, and routed 8,968 nets again (13,539 / 795 /
540 / 44 / 0 violations). Its sign-off run, stopped after the timing checks,
was worse on every count: setup -58.4 ps at SS (21 endpoints), hold
-44.5 ps at FF, 68 slew pins at SS with 0.221 ns at ``output990/A``. The
extra buffers move more cells and nets than they repair, so the first ECO's
settings stay, and the ECO database of record is the first one.

Project checks
--------------

==============  ==========================================  =======
check           figure                                      verdict
==============  ==========================================  =======
clock_tree      88.1% of 5,720 um of trunk wire on M6 and   FAIL
                M7 (run 8: 88.5%)
scan_shift      every chain of both final netlists, 271 s   PASS
reset_x         both final netlists, 400 s                  PASS
flat_timing     clk_core setup -2,485.6 ps and hold         FAIL
                -1,309.7 ps at SS inside the slices;
                clk_reg +2.8 ps, clk_fab +134.7 ps at SS;
                12 min 42 s
utilization     88.7% of the core with the macros (no       PASS
                target)
vt_share        18.6% SLVT of 31,940 cells                  PASS
ir_top          1.43% VDD, 1.12% VSS                        PASS
==============  ==========================================  =======

The low-layer trunk wire sits on short nets between clustered buffers, the
gated clocks' subtrees among them, which the global router takes on M4 and
M5 although their layer range (M6 to M7) is stored in the database. Setting
the range again in the session routes the same guides (83.4% of the clock
guides on M6 and M7 either way), so the cause is not the setting.

The fabric channel's guides (``channel.py``) use 86% of the kept M4 tracks
at the west cut and 71% at the east (run 3: 96% and 88%). The guides' M2
count (301%) includes the pin access of the 602 stage flops and is not a
track count; the detailed route had no violation there.

IR check again with sign-off 1.6d
---------------------------------

The ``tool:`` row on the top's IR check was tried again on the same ECO
database with sign-off 1.6d (``signoff run signoff/limpkin_svd.toml --only
ir``, ``build/so_top9_ir_retry``, 451 s)::

   PASS  ir           2 of 2 items passed, 451 s
   drop/VDD  1.8821 % (at most 2), 13.2 mV at sram_clkbuf0_u_intake.intake_ram0.u_ram (311.202, 369.09)
   drop/VSS  1.333 % (at most 2), 9.33 mV at clkbuf_leaf_12_clk_core_regs (316.548, 355.86)

The command no longer loads each slice at the middle of its supply pins, so
its figure stands for the top: the ``limpkin_svd:ir`` row and the stand-in
``scripts/ir_top.tcl`` (1.43% / 1.12% on this database) are withdrawn.
