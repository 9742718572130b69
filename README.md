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
(runs/top_3.rst). Both levels are placed and meet the placement target at SS,
both have a clock tree and a global route without overflow, and the top is
routed on the slice tree's views. The block is not signed off: the slice's
detailed route has not been completed, so neither level has a GDS with its
slices, and the full sign-off run of each level is still to come.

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
| top route | no violations | 0 after 4 detailed-route passes, 563,921 um, no opens or shorts | runs/top_7.rst |
| top, routed, func (partial sign-off) | setup and hold met at every corner | setup -42.7 ps at SS (TNS -101.2 ps), hold -37.7 ps at FF (TNS -190.8 ps) (estimates) | runs/top_7.rst |
| top, routed, shift (partial sign-off) | hold met | after the ECO: -37.7 ps at FF on scan inputs into the slices only (before: -180.2 ps at SS at the reset synchronizers) | runs/top_7.rst |
| top clock trunk on M6 and M7 | at least 95% | 88.5% | runs/top_7.rst |
| slice detailed route, GDS of both levels, IR drop, DRC, LVS, full sign-off | requirements | not run: the slice's first routing pass needs about the whole 48 GB machine | runs/slice_12.rst |

## What is open

- The slice's detailed route has not been completed. Its global route with
  the tree has no overflow after 42 extra iterations (runs/slice_12.rst), once
  the tree's non-default rules are taken off the clock nets. The first
  detailed route, at 10 threads, ran out of the machine's 48 GB in its first
  pass (46.7 GB); at 6 threads the first pass takes over an hour. Without it
  there is no slice GDS, no views from a routed slice, no top GDS, no full
  sign-off run on either level and no run of the project's checks on final
  netlists (`make checks`). RTL freeze is not declared.
- The repair that the flow runs inside the global-route step stalled at the
  slice, so the step only routes (SKIP_INCREMENTAL_REPAIR) and timing after
  routing is not repaired. The slice's tree still misses hold by 95.6 ps at
  FF and its skew is 380.6 ps (runs/slice_12.rst); a scripted repair on the
  routed database is still to be written.
- The top is routed (run 7: no overflow, no detailed-route violation) on
  the views of the slice's tree, and a partial sign-off run of it fails
  slack, clocks and electrical: func setup -42.7 ps at SS from clk_core into
  clk_reg, func and shift hold -37.7 ps at FF on scan inputs into the
  slices (the shift hold at the reset synchronizers, -180.2 ps, is mended by
  the scripted ECO, `make top-eco`), port skew
  62.6 ps against 62.5 ps, and 960 pins over the slew limit that no repair
  after the global route has fixed. Power and IR drop wait for the slice's
  GDS. Its clock trunk has 88.5% of its wire on M6 and M7 against 95%
  (runs/top_7.rst).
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
| `make signoff` | every level to GDS (slice, its views and GDS from the routed database, top), a whole sign-off run of each and the project's checks, with each step's time; not yet run through |
| `make checks` | the project's own checks on the final databases: reset, clock trees, flat timing, utilization, SLVT share |
| `make handoff` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order); they need a routed top, which does not exist yet |

Build results go to `build/`. On a team machine make `build` a link to a
folder under `/var/cache` by hand, so that results survive a new checkout.
Stages are redone when the content of their inputs changes.
