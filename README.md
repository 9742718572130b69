# Limpkin-SVD

Limpkin-SVD is the beamforming steering-matrix updater of a Wi-Fi 7 access
point. It keeps the triangular factor R and the right singular vectors V of
the 4x4 channel for 8 stations and the 128 tone groups of a 160 MHz channel,
folds decision-directed channel rows from the PHY into R with a forgetting
factor, runs two-sided Jacobi sweeps on R, and sends the refreshed V to the
precoder. It is built for ASAP7 at 800 MHz under a long-life timing grade
(7% aging derate on top of 5% OCV), as four hardened `svd_slice` partitions
and the top `limpkin_svd`, with 22 `fakeram_256x128` SRAMs.

![Placed top level: four slices around the centre column, fabric bus in the horizontal channel](runs/img/limpkin_svd_place.png)

The picture is the top after placement on the slice's placed views
(runs/top_3.rst). Both levels are routed with no detailed-route violation and
have a GDS, and each has had a whole sign-off run (runs/slice_13.rst,
runs/top_8.rst). The block is not signed off: both runs fail, the slice's
timing after routing by far, and every failing item is listed in
`signoff/pending` with its figure and cause.

The design is described in `doc/`: the specification (`doc/specification.rst`),
the ports and registers (`doc/interface.rst`), the floorplan and clocking
(`doc/floorplan.rst`), scan (`doc/scan.rst`), integration notes
(`doc/integration.rst`), the project's own checks (`doc/checks.rst`) and the
review table (`doc/design_review.rst`). Runs are recorded in `runs/`, with
one line each in `runs/runs.csv`.

## Targets and results

Figures come from the runs named in the last column. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV, the 7% aging derate and 3% uncertainty, before
the clock tree. Figures that rest on the typical-only SRAM view or on the
slice's views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clk_core, slice, placed | WNS >= -62 ps at this stage | +2.6 ps, TNS 0 | runs/slice_12.rst |
| clk_core, top, placed, func | WNS >= -62 ps at this stage | +2.6 ps on the placed slice's views, -1.1 ps on its tree's views (estimates) | runs/top_3.rst, runs/top_4.rst |
| clk_reg and clk_fab, top, placed, func | >= 0 | clk_reg +262.1 ps, clk_fab +267.6 ps (estimate) | runs/top_3.rst |
| refresh time, `FIGURE refresh_cycles` | <= 1,800 cycles | 1,236 cycles | sign-off bench check |
| testbench | 12 runs, < 40 s | 12 pass, 28.8 s of simulation | sign-off bench check |
| mutants caught | 85% of 30, 70% of 20 | top 28 of 30, 19 of 20; slice 29 of 30, 15 of 20 | sign-off mutant check, doc/checks.rst |
| coverage | 90% of lines and branches | top 98.8% and 97.5%, slice 98.5% and 96.9% | sign-off coverage check |
| V drift, 10^6 refreshes of one entry | bound stated by the model (0.037) | 0.0230 | `model/tests`, test_drift_long_run |
| slice size | 48,000 cells | 131,990 cells at synthesis, 153,655 placed | runs/slice_8.rst, runs/slice_12.rst |
| `N_ROT` | 2 to 6 | 4 | doc/specification.rst |
| SLVT share, slice | <= 25% | 20.3% synthesis, 15.7% placed | runs/slice_8.rst, runs/slice_9.rst |
| slice outline | 1.6:1 at 52% | 282.3 x 177.4 um die | runs/slice_1.rst |
| top die, channels | channels <= 12 um | 628.7 x 374.8 um, channel 10.5 um | runs/top_3.rst |
| fabric channel, M4 use | <= 70% of kept tracks | 96% at the west cut, 88% at the east | runs/top_3.rst |
| slice global route | no overflow | none after 42 extra iterations, with the tree (placed: 2,868 after 5; run 10: 42,557) | runs/slice_12.rst |
| slew at placement, slice | 100 ps data | 30 nets over, worst 104.1 ps | runs/slice_9.rst |
| scan chains | 8 a slice, 4 at the top | slice 8 of 8, 19,339 flops; top 36 of 36 chains, 2,288 flops | floorplan check |
| slice after the tree | setup and hold met | setup -13.3 ps, hold -95.6 ps at FF, skew 380.6 ps | runs/slice_12.rst |
| top after the tree, func | setup and hold met | setup -85.3 ps (`scan_out[33]`), hold -58.3 ps at FF (`u_slice0/scan_in[7]`), clk_reg -10.9 ps (estimates) | runs/top_7.rst |
| top global route | no overflow | none after 3 extra iterations (run 6 with buffers only for hold: 2,813 after 30) | runs/top_7.rst |
| slice route | no violations | 0 after 8 detailed-route passes (57,250 after the first), 1,326,934 um; 2 h 53 min at 10 threads, 47.8 GB at its peak | runs/slice_13.rst |
| top route | no violations | 0 after 6 passes, 565,091 um; the ECO's route 0 after 6 passes | runs/top_8.rst |
| top, whole sign-off run on the slice tree's views, func | setup and hold met at every corner | setup -63.5 ps at SS (TNS -0.170 ns, 5 endpoints), output setup -15.5 ps; hold +8.5 ps at FF (estimates on the slice tree's views) | runs/top_8.rst |
| top, whole sign-off run on the slice tree's views, shift | setup and hold met | setup +5,388.7 ps at SS, hold +8.5 ps at FF | runs/top_8.rst |
| top clock trunk on M6 and M7 | at least 95% | 88.5% | runs/top_8.rst |
| slice clock trunk on M4 and M5 | at least 95% | 87.7%; clk_core latency 550.9 to 2,031.3 ps at SS | runs/slice_13.rst |
| slice, whole sign-off run | SIGNOFF PASS | FAIL: setup -2.486 ns at SS (TNS -2,399 ns), hold -1.310 ns at SS and -1.196 ns at FF, 7,304 slew pins, size 127,490 logic cells, one random start of gate-level simulation | runs/slice_13.rst |
| top, whole sign-off run on the routed slice's views | SIGNOFF PASS | FAIL: setup -299.7 ps at SS (TNS -1.604 ns), hold -178.7 ps at FF on scan inputs, 4 LVS shorts over the slices' edges, LEF of the slice changed | runs/top_8.rst |
| static IR drop | slice 1.0%, top 2.0% | slice 0.77%, top 1.94% (VDD, SRAMs at 3.5 mW) | runs/slice_13.rst, runs/top_8.rst |
| SLVT share, final netlists | <= 25% | slice 14.3% of 165,900 cells, top 15.1% of 26,613 | runs/slice_13.rst, runs/top_8.rst |

## What is open

- Both levels are routed with no detailed-route violation, and each has had
  a whole sign-off run (runs/slice_13.rst, runs/top_8.rst); neither passes.
  Every failing item stands in `signoff/pending` with its figure and cause.
  RTL freeze is not declared: the slice's size and its utilization outside
  the macros still miss, and fixing either changes the netlist or the
  outline that a freeze would fix.
- The slice's detailed route needs more than the 48 GB of memory of a team
  machine: slice run 13 peaked at 47.8 GB at 10 threads and ran with a 48 GB
  swap file (`runs/slice_13.rst`); it takes about three hours.
- Slice timing after routing is not repaired. The flow's repair inside the
  global-route step stalled at the slice (runs/slice_12.rst), so the slice
  skips it, and no ECO has been written for the slice yet. Its clock tree
  spreads clk_core from 550.9 to 2,031.3 ps at SS, and 87.7% of its trunk
  wire lies on M4 and M5 against 95% (`scripts/clock_tree.tcl`).
- The top, after its scripted ECO (`make top-eco`), met hold and missed
  setup by 63.5 ps at SS on the views of the slice's tree. On the routed
  slice's views it misses setup by 299.7 ps and hold by 178.7 ps at FF on
  the scan inputs into the slices, because the slice's own timing after
  routing is not closed. It was laid out on the tree's LEF of the slice,
  which differs from the routed slice's, and its GDS has 4 shorts over the
  slices' edges (sign-off's LVS): the top must be laid out again on the
  final LEF. Clock-port slew and the clk_core port skew (64.6 ps against
  62.5 ps) are open too, and its clock trunk has 88.5% of its wire on M6
  and M7 against 95%.
- `make signoff` has not been run through in one piece. Its steps ran
  one by one from an empty build: the slice to GDS in about 5 h 50 min
  (synthesis to placement 29 min, tree 23 min, global route 66 min,
  detailed route 2 h 53 min, final report and GDS 12 min), the top to its
  ECO in 1 h 27 min, the whole sign-off runs 21 min (top) and over an hour (slice; its mutant check had not ended when this was written)
  (slice). On the final netlists the scan shift (`make scan-final`), the
  four-state reset run and the SLVT check pass; the flat timing run
  (`make check-flat-timing`) did not end within 45 minutes and gave no
  verdict.
- The slice is 2.8 times the 48,000-cell ceiling. The CORDIC add-subtract
  logic alone takes about 72,000 cells at this clock (runs/slice_area.rst),
  and the planned size in the specification is corrected to the measured
  count. The sign-off size check will fail until the engine is made smaller.
- The slice starts at 52.8% of the core with its macros, the ratio that sizes
  the outline, but at 45.0% of the core outside the macros, which the
  utilization check judges, so that check fails (`scripts/utilization.py` on
  slice run 12's floorplan).
- The fabric bus uses 96% of the kept M4 tracks at the channel's west cut
  (R9, runs/top_3.rst). Moving it to M6 by a routing adjustment cost 315 ps
  on clk_fab (runs/top_2.rst).
- Survivors of the mutant check that no input at the top's ports can show,
  with the reason for each, are listed in `doc/checks.rst`.

## Using the repository

You need the tools installed on the team's machines: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5 and Icarus Verilog, and Python 3.11 with the
packages in `model/requirements.txt`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off tool's lock, design, bench,
mutant and coverage checks on both levels, the slice's flow through global
placement with its constraint and supply gate, the scan shift simulation of
the placed slice (and of a copy with one chain broken, which must fail),
`signoff run --early` on both levels, the floorplan check's own tests and the
floorplan check on the placed slice, and the SLVT check on a netlist that must fail it. In a clean clone with an empty HOME on 8 threads it took 55.4 minutes (all 14 steps passed), most of it the two mutant checks and the slice's synthesis and global placement, so it is well over the 20 minutes aimed at. Other targets:

| target | what it does |
|---|---|
| `make model-test` | reference model tests, including the 10^6-refresh drift run |
| `make bench`, `make coverage` | sign-off bench and mutant checks, and the coverage check, on both levels |
| `make slice-place` | slice synthesis, floorplan and global placement, with the CI gate |
| `make -C flow/svd_slice synth floorplan place` | the slice's stages through timing repair after placement, with the per-unit report; `VARIANT=name` keeps a run apart, `THREADS=n` sets the threads (8) |
| `make -C flow/svd_slice grt cts views` | the slice's global-route look with its pictures, its clock tree, and its LEF and Liberty views (`VIEW_ODB=4_cts.odb` for views with the tree) |
| `make top-detail-place` | top synthesis, floorplan, placement and timing repair on the slice's views |
| `make top-modes`, `make top-report`, `make top-picture` | the placed top's slack in the func and shift modes, its global route and fabric channel, and the picture above |
| `make signoff-early` | constraints and taps before routing, both levels |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed slice and top |
| `make top-eco` | the scripted ECO on the routed top (`flow/limpkin_svd/eco.tcl`), with its final report; its database gives the top's final views |
| `make signoff` | every level to GDS (slice, its views and GDS from the routed database, top), a whole sign-off run of each and the project's checks, with each step's time; its steps have run one by one, not yet in one piece |
| `make scan-final` | scan shift through every chain of the routed slice and of the top's ECO database with the routed slice's netlist |
| `make checks` | the project's own checks on the final databases: reset, clock trees, flat timing, utilization, SLVT share |
| `make handoff` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order); they need a routed top, which does not exist yet |

The slice's detailed route needs about 48 GB at 10 threads (slice run 13
peaked at 47.8 GB with a swap file beside the machine's 48 GB); give the
machine swap before `make signoff`. The stages of `make slice-place` and
`make scan-slice` follow content stamps: after running the slice through
`make -C flow/svd_slice` alone, those targets start it again from synthesis
and remove its placement databases.

Build results go to `build/`. On a team machine make `build` a link to a
folder under `/var/cache` by hand, so that results survive a new checkout.
Stages are redone when the content of their inputs changes.
