# Limpkin-SVD

Limpkin-SVD is the beamforming steering-matrix updater of a Wi-Fi 7 access
point. It keeps the triangular factor R and the right singular vectors V of
the 4x4 channel for 8 stations and the 128 tone groups of a 160 MHz channel,
folds decision-directed channel rows from the PHY into R with a forgetting
factor, runs two-sided Jacobi sweeps on R, and sends the refreshed V to the
precoder. It is built for ASAP7 at 800 MHz under a long-life timing grade
(7% aging derate on top of 5% OCV), as four hardened `svd_slice` partitions
and the top `limpkin_svd`, with 22 `fakeram_256x128` SRAMs.

The block is not signed off. The last finished layouts, and the hand-off
views written from them (GDS, LEF, Liberty and netlist), are those of slice
run 13 and top run 9, laid out before the two RTL mends of commit b5346e7
(RTL freeze). Those views therefore still let a finished slot wait without
bound for the result register, still fold a late row into an entry whose
result waits to be sent, and lack the slice input `res_sent`. The closure
run, `make signoff` from an empty build folder, lays out the mended RTL
(slice run 18, `runs/slice_18.rst`). Its sixth start, from an empty build folder, repeated the
fifth start's figures through the routed slice and stopped in the ECO's
first repair. The slice's ECO,
its views, the top, both sign-off runs, the hand-off views and the project's
checks have not yet run to the end on the mended RTL. The open items are the
slice's timing and transitions after routing (`svd_slice:slack`,
`:electrical`), the slice's clock-pin slew (`svd_slice:clocks`), and the
top's slew misses and its level (`limpkin_svd:electrical`, `:levels`), each
with its figure and cause in `signoff/pending`.

![Routed top level: four slices with their SRAM rows, the two intake SRAMs and the top's logic in the centre column, the fabric bus in the horizontal channel](runs/img/limpkin_svd_routed.png)

The picture is the hand-off GDS of the top (top run 9's ECO with slice run
13's layout merged, before the RTL mends), drawn by `scripts/picture_gds.py`. The routed slice, with
its SRAM row, the engine's and slots' registers and the clock trunk, is in
`runs/img/svd_slice_routed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`),
the ports and registers (`doc/interface.rst`), the floorplan and clocking
(`doc/floorplan.rst`), scan (`doc/scan.rst`), integration notes
(`doc/integration.rst`), the project's own checks (`doc/checks.rst`) and the
review table (`doc/design_review.rst`). Runs are recorded in `runs/`, with
one line each in `runs/runs.csv`; the whole sign-off runs are also in
`runs/signoff.csv`.

## Targets and results

Each figure names the run that made it. Slice run 13 and top run 9 are the
last whole sign-off runs. Slice run 14 routed slice run 13's tree again with
the clock first and has been judged by the sign-off slack, clocks and
electrical checks. Slice run 18 is the closure run's slice on the mended
RTL, routed, before its ECO, and its figures come from the flow's final
report on its extraction, not from the sign-off command. Timing is aged
setup at SS (0.63 V, 100 C) with 5% OCV, the 7% aging derate and 3%
uncertainty, and hold at FF. Figures that rest on the typical-only SRAM view
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| aged setup, slice, func | no negative slack | -2.236 ns (TNS -829.6 ns), 3,131 of 40,063 endpoints (run 13: -2.486 ns, 9,753); -378.0 ps (TNS -205.7 ns, 4,050 endpoints) in the flow's final report on slice run 18 before its ECO | slice run 14, sign-off slack check; slice run 18 |
| aged setup, slice, shift | no negative slack | +5.912 ns | slice run 13, whole run |
| hold, slice | no negative slack | -95.3 ps at SS, -62.7 ps at FF, both modes (run 13: -1.310 and -1.196 ns); -58.4 ps at SS (1,550 endpoints) in the flow's final report on slice run 18 before its ECO | slice run 14, sign-off slack check; slice run 18 |
| aged setup, top, func | no negative slack | -27.9 ps (TNS -0.087 ns); -72.4 ps on the `scan_out` output budget (top run 9); +5.0 ps, output budgets met, after top run 12's ECO on the slice tree's views (estimate) | top run 9, whole run; top run 12 ECO, sign-off slack check |
| aged setup, top, shift | no negative slack | +2.598 ns | top run 9, whole run |
| hold, top | no negative slack | -27.3 ps at FF, both modes (`scan_in` into the slices) (top run 9); +16.3 ps after top run 12's ECO (slice tree views, estimate) | top run 9, whole run; top run 12 ECO, sign-off slack check |
| data transition | 100 ps | slice 7,013 pins over (worst 3.314 ns), 34 over capacitance; slice run 18 before its ECO 2,326 (worst 782.9 ps), none over capacitance, in the flow's final report; top 43 pins over (worst 0.163 ns) on run 9, 32 (worst 0.160 ns) after run 12's ECO in two rounds, 15 after a third (the ECO's own extraction) | slice runs 14 and 18, top runs 9 and 12 |
| clock transition | 50 ps | slice passes (run 13: 100.5 ps at 184 pins); top 53.9 ps at TT (1 pin) on run 9, passes on run 12 (slice tree views, before its ECO) | slice run 14 and top run 12 sign-off clocks checks, top run 9 |
| port skew | 62.5 ps | slice passes (run 13: 207.6 ps); top 72.2 ps (1 of 704) on run 9, passes on run 12 (slice tree views, before its ECO) | slice run 14 and top run 12 sign-off clocks checks, top run 9 |
| clock trunk on the top two layers | at least 95% | slice 91.3% routed (run 13: 87.7%), 95.5% on slice run 18's global route (from the wires); top 88.1% (run 9), 96.2% routed on the slice tree's views (run 11) | slice runs 14 and 18, top runs 9 and 11 |
| slice clock latency | one tree, balanced | 543.8 to 699.1 ps at SS, extracted, with the clock routed first (run 13: 550.9 to 2,031.3 ps) | slice run 14 |
| static IR drop | 1.0% in a slice, 2.0% in the top | slice 0.77%; top 1.88% VDD and 1.33% VSS | slice run 13, top run 9 (sign-off 1.6d, `build/so_top9_ir_retry`) |
| SLVT share | at most 25% | slice 14.3% of 165,900 cells, top 18.6% of 31,940 | slice run 13, top run 9 |
| outline | slice at most 50,080 um2, top at most 235,600 um2 | slice 282.312 x 177.390 um (50,079 um2), top 628.668 x 374.760 um (235,600 um2) | frozen outlines |
| channels | at most 12 um | 10.5 um | top run 9 |
| fabric channel, M4 | at most 70% of kept tracks | 88% at the west cut, 74% at the east | top run 11 |
| refresh time (`FIGURE refresh_cycles`) | at most 1,800 cycles | 1,236 cycles | sign-off bench check, CI run on commit f7551e5 |
| scan | 8 chains a slice, 4 at the top, shift at 100 MHz | 36 of 36 chains shift through on both final netlists | `make scan-final` on slice run 13 and top run 9 |
| DRC and LVS | clean | both levels pass | slice run 13, top run 9 |
| slice size | 126,000 logic cells planned, at most 1.5 times | 127,490 logic cells | `signoff run --only size` |
| flat timing across the hierarchy | no negative slack | clk_core setup -2,485.6 ps and hold -1,309.7 ps inside the slices; clk_reg +2.8 ps, clk_fab +134.7 ps | top run 9 with slice run 13 |
| testbench, mutants, coverage | all pass, 85% and 70% of mutants, 90% coverage | pass; top 28 of 30 and 19 of 20, slice 30 of 30 and 15 of 20; lines and branches top 98.9% and 97.6%, slice 98.6% and 97.1% | sign-off function checks, CI run on commit f7551e5 |
| CI | 20 minutes | 43.4 minutes in a clean clone with an empty HOME (commit 977561a, 15 of 15 steps) | `.ci/run` |

Figures from the trial netlist, the placed levels and the trees are in their
run records (`runs/slice_*.rst`, `runs/top_*.rst`).

## RTL freeze

The RTL was frozen at the state of `rtl/` in commit 2a66815. Since then an
RTL change needs a reason from a report, a review or a failing test. Two
have been made, in commit b5346e7, each with a testbench case that fails on
the earlier RTL: finished slots could wait without bound for the result
register when `vec_ready` freed it at the same phase of the slot ring each
time (`+test=starve`), and a row for an entry whose refresh result was
still waiting to be sent loaded the entry again instead of being dropped as
late (`+test=late`).

| level | die (um) | core (um) | starting utilization |
|---|---|---|---|
| `svd_slice` | 282.312 x 177.390 | (1.080, 1.080) to (281.232, 176.310) | 52.8% of the core with the five macros, frozen netlist at floorplan |
| `limpkin_svd` | 628.668 x 374.760 | (1.080, 1.080) to (627.588, 373.680) | set by the four slices, the centre column and a 10.5 um channel |

## What is closed and what is open

Closed on the present RTL: the bench, mutant and coverage checks (CI run on
commit f7551e5) and the slice's size at its corrected plan. Closed on the
layouts before the RTL mends (slice run 13, top run 9), and to be shown
again on the closure run's: equivalence and gate-level simulation, both
outlines, DRC and LVS of both levels, the macros and the power grid, the
slice's IR drop, the SLVT share, scan shift through all 36 chains, and the
hand-off views' GDS, LEF and pin-order checks. CI passes (15 of 15 steps).

Open:

- The slice's timing after routing. The routed slice of run 18 ends its
  detailed route with 21 violations, and its extraction fails setup at
  4,050 endpoints (-378.0 ps, TNS -205.7 ns) and hold at 1,550 (-58.4 ps),
  with 2,326 pins over the slew limit (`runs/slice_18.rst`). Three quarters
  of the setup misses are the engine's write-back into the slots' word
  registers, whose launch and capture clocks part at the third buffer after
  the clock port (the engine's registers on the register tree, the words on
  the gated bank trees). The OCV and aging derates therefore act on nearly
  all of both latencies, and the reconvergence credit is 16.7 ps. The ECO's
  first round repairs on that extraction and routes every signal net again.
  On the fifth start it ended with 36 violations, and its own extraction
  failed setup by 276.1 ps (TNS -108.3 ns, 2,051 endpoints) and hold by
  30.0 ps (89 endpoints), with 1,215 pins over the slew limit. Later rounds
  mend slew, capacitance, hold and the route's violations, and leave setup
  as the first round routed it, because their nets are routed around the
  kept wires of all others and the detours cost more than a setup move
  gains. On the worst engine-to-word path the launch clock counts 603.9 ps
  late and the capture clock 470.3 ps early, so a tree in which the engine's
  registers and the banks share their path down to the last 100 ps or so
  would take back up to about 100 ps there (an estimate from the derates; no
  such tree has been built). The engine's own worst paths (-378.0 ps) lose
  their time in detoured wire instead, which a tree does not mend.
- The slice's clock-pin slew: 605 word clock gate pins over 50 ps at TT on
  slice run 16's routed tree, read outside the sign-off command. The tree
  step now splits those nets (slice run 18: 74 nets, 316 buffers); the
  routed result has not been read.
- The slice's detailed route leaves violations: the clock nets keep their
  wires while the signal nets are routed, and slice runs 16, 17 and 18 ended
  at their 30-pass limit with 24, 53 and 21 violations (run 18: 13 shorts,
  8 spacing). Each round of the slice's ECO after the first routes the
  last route's violation nets again.
- The top has not been laid out on the mended RTL. Its latest figures are
  top run 12's ECO on the slice tree's views (`runs/top_12.rst`): setup
  +5.0 ps, hold +16.3 ps, 32 slew pins after two rounds (estimates).
- The slice boundary at the top. The slice's views time the top's paths to
  a slice's inputs without OCV or aging on the slice's side, because a
  view's setup and hold values are check arcs, which the top's cell derates
  do not reach. `make check-boundary` holds the top's arrival at every slice
  input to the slice's own budgets, and flat timing reports the worst slack
  into and out of each slice by mode and corner. Both have run only on
  placed levels with ideal clocks (`doc/checks.rst`), not on routed ones.
- The hand-off model's accuracy check has run on fixtures and on a placed
  top, not on a final database.
- Clock trunk wire on the top two layers: slice 95.5% on slice run 18's
  global route, top 96.2% on the routed top of run 11; not yet measured on
  routed closure databases.
- Flat timing across the hierarchy fails with the slice's own timing.
- The fabric bus uses 88% of the kept M4 tracks at the channel's west cut
  (top run 11; Floorplan and clocking, "Fabric bus").
- `make signoff` has not run through in one piece. The slice's steps take
  about nine hours to the end of its ECO's first round (`runs/slice_18.rst`),
  so the run spans several starts, each resuming from the first step that
  has not passed (Using the repository). A new build folder starts it again
  from synthesis.
- The `starve` case's bound on a result's wait is tight at short
  `vec_ready` periods (398 cycles of margin at one cycle in 24), and the
  rule that a row taken in the transfer cycle of its entry's result is
  still late is checked to the cycle only in the slice's unit bench, not in
  the sign-off bench. The sign-off bench's runs take 43 s in all, over the
  40 s above which the tool notes that gate-level simulation and mutants
  slow down.
- Survivors of the mutant check that no input at the top's ports can show,
  with the reason for each, are listed in `doc/checks.rst`.

## Using the repository

You need the tools installed on the team's machines: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5 and Icarus Verilog, Python 3.11 with the
packages in `model/requirements.txt`, and jemalloc (`libjemalloc.so.2`, Debian
package `libjemalloc2`), which the slice's detailed route preloads.

The slice's detailed route holds about 45 GB at the end of its first pass
whatever its thread count (44.8 GB in slice run 18), so nothing large may
run beside it. It runs with jemalloc preloaded, because glibc's allocator
keeps the first pass's memory into the second and outgrows the machine's
memory (slice run 15). The first round of the slice's ECO routes every
signal net again and needs more than the machine's 47 GiB at the end of its
first pass (slice run 18), so the machine that runs `make signoff` has
16 GiB of swap (for example
`fallocate -l 16G FILE; chmod 600 FILE; mkswap FILE; swapon FILE`).
`make signoff` runs its steps one at a time. The slice's route steps run at
12 threads (`SLICE_ROUTE_THREADS`), and the detailed route takes 2 h 40 min
to 3 h 15 min with the final report (slice runs 17 and 18).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off tool's lock, design, bench,
mutant and coverage checks on both levels, the slice's flow through global
placement with its constraint and supply gate, the scan shift simulation of
the placed slice (and of a copy with one chain broken, which must fail),
`signoff run --early` on both levels, the floorplan check's own tests and the
floorplan check on the placed slice, the SLVT check on a netlist that must fail it, and the hand-off compare on its fixtures (a matching model, a damaged one and an unreadable tolerance table). The steps run side by side on 8 cores, each held to its own CPUs: the
slice's flow through global placement and then its two scan runs on three,
the bench, mutant and coverage checks on five, and, when both are done, the
early sign-off of the placed slice, the floorplan check and the small steps
(the CI lanes of the Makefile give every step's threads). Each step's output
is kept in `build/ci/STEP.log`, and its last lines are printed when the step
fails. In a clean clone with an empty HOME (commit 977561a), beside the end
of the slice's detailed route and the start of its ECO, all 15 steps passed
in 43.4 minutes, against 52.0 minutes one step after another, with the
top's and the slice's bench and mutant runs at 15.0 and 9.4 minutes. It is
still over the 20 minutes aimed at, because the
slice's flow through global placement alone takes 18 to 30 minutes (16 of them in global placement, which
gains nothing from more threads) and the two scan runs of the placed slice
add 9 minutes after it. Other targets:

| target | what it does |
|---|---|
| `make model-test` | reference model tests, including the 10^6-refresh drift run |
| `make bench`, `make coverage` | sign-off bench and mutant checks, and the coverage check, on both levels |
| `make slice-place` | slice synthesis, floorplan and global placement, with the CI gate |
| `make -C flow/svd_slice synth floorplan place` | the slice's stages through timing repair after placement, with the per-unit report; `VARIANT=name` keeps a run apart, `THREADS=n` sets the threads (8) |
| `make -C flow/svd_slice grt cts views` | the slice's global-route look with its pictures, its clock tree, and its LEF and Liberty views (`VIEW_ODB=4_cts.odb` for views with the tree) |
| `make top-detail-place` | top synthesis, floorplan, placement and timing repair on the slice's views |
| `make top-modes`, `make top-report`, `make top-picture` | the placed top's slack in the func and shift modes, its global route and fabric channel, and a picture of the placed top (`runs/img/limpkin_svd_place.png`) |
| `make signoff-early` | constraints and taps before routing, both levels |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets on the placed slice and top |
| `make top-eco` | the scripted ECO on the routed top (`flow/limpkin_svd/eco.tcl`), with its final report; its database gives the top's final views |
| `make signoff` | every level to GDS (the slice with its clock routed first and its ECO, its views and GDS, the top with its ECO), a whole sign-off run of each, the hand-off views and the project's checks, as steps that resume after a stop (`SIGNOFF_FLAGS=--record` records the runs) |
| `make scan-final` | scan shift through every chain of the routed slice and of the top's ECO database with the routed slice's netlist |
| `make checks` | the project's own checks on the final databases: reset, clock trees, flat timing, the slice input budgets, utilization, SLVT share, and the hand-off views' checks (`make check-handoff`, `make check-handoff-gds`), each run even when another fails |
| `make handoff` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) from the top's ECO database |
| `make check-handoff`, `make check-handoff-test` | the hand-off views' own checks (LEF sides and layers, pin order, timing model against the routed top, standalone SDC), and each check on a damaged view, which must fail |
| `make check-handoff-gds`, `make check-handoff-gds-test` | the merged GDS against the slice's own GDS, and the check on an emptied slice cell and on a doubled kit cell, which must fail |
| `make pictures` | the routed pictures in `runs/img` (needs ImageMagick's `convert`) |

`make signoff` runs each stage as a step of its own and records each step's
log, time and peak memory in `build/signoff_steps`. A step that passed on
the same inputs is skipped, so the run resumes after a stop and its records
can be committed while it runs. A step's inputs are the committed files that
it or an earlier step reads (the documents are none, save the three that the
hand-off checks read), with the comment lines of scripts, make files,
constraints and configurations left out, so that a change to comments alone
runs nothing again. `SIGNOFF_STEPS_DRY=1 make signoff` lists the steps that
would run without running them. A table in `scripts/signoff_steps.sh` names the files
read only from a later step on, so that a change to, say, the slice's ECO
script runs the ECO and what follows again, not the placement. Any change to
the RTL, the slice's constraints, the Makefile or a flow setting starts it
again from synthesis.

The stages of `make slice-place` and `make scan-slice` follow content
stamps: after running the slice through
`make -C flow/svd_slice` alone, or after any change under `flow/svd_slice`,
those targets start it again and remove its later databases.

Build results go to `build/`. On a team machine make `build` a link to a
folder under `/var/cache` by hand, so that results survive a new checkout.
Stages are redone when the content of their inputs changes.
