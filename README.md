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

The picture is the top after placement on the slice abstract (runs/top_1.rst).
The block is not signed off: it has been placed at both levels, but not yet
taken through the clock tree, routing or a full sign-off run.

The design is described in `doc/`: the specification (`doc/specification.rst`),
the ports and registers (`doc/interface.rst`), the floorplan and clocking
(`doc/floorplan.rst`), integration notes (`doc/integration.rst`) and the
review table (`doc/design_review.rst`). Runs are recorded in `runs/`.

## Targets and results

Figures come from the runs named in the last column. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV, the 7% aging derate and 3% uncertainty, before
the clock tree. Figures that rest on the typical-only SRAM view or on the
slice abstract are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clk_core, slice, placed | WNS >= -62 ps at this stage | -158 ps, TNS -2,230 ns | runs/slice_1.rst |
| clk_core, top, placed and globally routed | WNS >= -62 ps at this stage | +254 ps (estimate, slice abstract) | runs/top_1.rst |
| clk_fab, top, globally routed | >= 0 | +179 ps (estimate) | runs/top_1.rst |
| refresh time, `FIGURE refresh_cycles` | <= 1,800 cycles | 1,236 cycles | bench run `+test=workload` |
| testbench | 12 runs, < 40 s | 12 pass, 21 s of simulation | sign-off bench check |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | sign-off mutant check |
| V drift, 10^6 refreshes of one entry | bound stated by the model | 0.0248 (bound 0.037) | `model/tests`, test_drift_long_run |
| slice size | 48,000 cells (estimate 24,000) | 136,123 cells, 18,485 um2 | runs/slice_synth_first.rst |
| SLVT share, slice | <= 25% | 20.5% synthesis, 13.7% placed | runs/slice_1.rst |
| slice outline | 1.6:1 at 52% | 282.3 x 177.4 um die | runs/slice_1.rst |
| top die, channels | channels <= 12 um | 628.7 x 374.8 um, channel 10.5 um | runs/top_1.rst |
| fabric channel, M4 use | <= 70% of kept tracks | 103% | runs/top_1.rst |
| slew at placement, slice | 100 ps data | 20 nets over, worst 143.7 ps | runs/slice_1.rst |
| clock trunks on top two layers, IR drop, hold, DRC, LVS | requirements | not run | |


## What is open

- Slice timing misses the placement target by 96 ps. Two RTL path groups
  cause it (runs/slice_1.rst): the vectoring unit's direction bits fan out to
  every lane of the four rotators, and the gain correction and the write-back
  into twelve slots share cycle 11. Both need RTL changes.
- The slice is 2.8 times the 48,000-cell ceiling. The CORDIC add-subtract
  logic alone takes about 72,000 cells at this clock (runs/slice_area.rst),
  and the planned size in the specification is corrected to the measured
  count. The sign-off size check will fail until the engine is made smaller.
- The slice's global route overflows over the SRAM row, because placement
  fills the SRAM channels with engine logic (runs/slice_2.rst). Soft
  blockages over the channels cut the overflow from 24,991 to 15,012 but left
  the placed slack at -209 ps (runs/slice_3.rst).
- The fabric bus uses 103% of the kept M4 tracks in the horizontal channel.
  Moving it to M6 by a routing adjustment cost 315 ps on clk_fab
  (runs/top_2.rst).
- Scan chains are not stitched (every flop is a scan flop with SI tied to D).
  `signoff/pending` lists this for the floorplan check.
- Not yet built or run: clock trees, routing, GDS, the slice's timing views
  from a routed database, the full sign-off run, the four-state reset
  simulation, scan shift simulation, flat timing, IR drop and the clock-trunk
  share.
- Mutant 25 (a rotator's follow-pos mode taken as replay in one slice)
  survives although the step table uses that mode. Why no output changes has
  not been found yet.

## Using the repository

You need the tools installed on the team's machines: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5 and Icarus Verilog, and Python 3.11 with the
packages in `model/requirements.txt`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off tool's lock, design, bench
and mutant checks on both levels, the slice's flow through global placement
with its constraint and supply gate, `signoff run --early` on both levels and
the floorplan check. In a clean clone on 8 threads it took 50 minutes, most of it
the two mutant checks and the slice's synthesis and global placement, so it
is well over the 20 minutes aimed at. Other targets:

| target | what it does |
|---|---|
| `make model-test` | reference model tests, including the 10^6-refresh drift run |
| `make bench` | sign-off bench check on both levels |
| `make slice-place`, `make top-place` | flow to global placement |
| `make slice-views` | the slice's LEF and Liberty for the top |
| `make top-detail-place` | top placement with the slice views |
| `make signoff-early` | constraints and taps before routing, both levels |
| `make check-floorplan` | floorplan and scan targets on the placed slice |
| `make handoff` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order); they need a routed top, which does not exist yet |

Build results go to `build/`. On a team machine make `build` a link to a
folder under `/var/cache` by hand, so that results survive a new checkout.
Stages are redone when the content of their inputs changes.
