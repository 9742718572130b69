# Limpkin-SVD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
THREADS ?= 4

# CI switches
# The function checks include the mutants unless MUTANTS=0.
MUTANTS ?= 1
comma := ,
FUNCTION_CHECKS := lock,design,bench$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

STAMPS := build/stamps
SLICE_WORK := build/svd_slice
TOP_WORK := build/limpkin_svd
SLICE_VARIANT ?= base
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/svd_slice/$(SLICE_VARIANT)
# The slice ECO writes the final slice views
SLICE_FINAL_VARIANT := $(SLICE_VARIANT)_eco
SLICE_FINAL := $(SLICE_WORK)/results/asap7/svd_slice/$(SLICE_FINAL_VARIANT)
TOP_RESULTS := $(TOP_WORK)/results/asap7/limpkin_svd/base
# The top ECO writes the final top views
TOP_FINAL := $(TOP_WORK)/results/asap7/limpkin_svd/eco
SLICE_VIEWS := $(SLICE_WORK)/views
TOP_VIEWS := build/handoff

# Source lists
json_list = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open("$(1)")); print(" ".join($(2)))')
TOP_RTL := $(call json_list,design.json,d["files"])
SLICE_RTL := $(call json_list,designs/svd_slice.json,d["files"])
BENCH_FILES := $(wildcard tb/*.sv tb/models/*.sv tests/cases/*)
COMMON_SYNTH := flow/common/synth.tcl
SLICE_FLOW := $(wildcard flow/svd_slice/*)
TOP_FLOW := $(wildcard flow/limpkin_svd/*)
TOP_OWN_RTL := $(filter-out $(SLICE_RTL),$(TOP_RTL))

# ORFS calls
# The whole don't-use list goes on the command line, because the platform
# sets DONT_USE_CELLS after reading the design config. DFFHQx4 is listed
# because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# Run a stage, dropping its stamp on failure so that it runs again
stage = $(1) || { rm -f $(2); exit 1; }

# Content stamps
# A stamp holds the sha1 of its inputs and is rewritten only when that
# changes, so a stage runs again when the content of its inputs changes and
# not because a fresh checkout has new dates. build/ is kept between
# checkouts. When the content changes, the old results of the stage are
# removed, because ORFS judges only the dates of the RTL and would keep a
# result of other settings or scripts.
define stamp
	@mkdir -p $(STAMPS)
	@new=$$(sha1sum $(sort $(2)) | sha1sum | cut -c1-40); \
	files="$(if $(3),$$(ls -d $(3) 2>/dev/null | sort))"; \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$new" ]; then echo $$new > $(1); echo "stamp $(notdir $(1)) changed"; \
	[ -z "$$files" ] || rm -f $$files; \
	else [ -z "$$files" ] || touch $$files; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: help
help:
	@echo "make model-test      reference model tests"
	@echo "make bench           design and bench checks on both levels (signoff)"
	@echo "make slice-place     svd_slice through global placement"
	@echo "make top-place       limpkin_svd through global placement"
	@echo "make signoff-early   constraints and taps on every level"
	@echo "make check-floorplan floorplan and scan targets on the placed slice (check-floorplan-top: the top)"
	@echo "make ci              what CI runs"
	@echo "make signoff         every level to GDS and a whole sign-off run"
	@echo "make handoff         GDS, LEF, Liberty, netlist, SPEF, SDC and pin order"

# Model
.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q model/tests

# Bench
.PHONY: bench bench-slice bench-top
bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/limpkin_svd.toml --only $(FUNCTION_CHECKS) --out build/signoff_limpkin_svd_db

bench-slice:
	$(SIGNOFF) run signoff/svd_slice.toml --only $(FUNCTION_CHECKS) --out build/signoff_svd_slice_db

# Line and branch coverage of the bench, 90% of each at both levels
.PHONY: coverage coverage-top coverage-slice
coverage: coverage-top coverage-slice

coverage-top:
	$(SIGNOFF) run signoff/limpkin_svd.toml --only coverage --out build/signoff_limpkin_svd_coverage

coverage-slice:
	$(SIGNOFF) run signoff/svd_slice.toml --only coverage --out build/signoff_svd_slice_coverage

# Slice stamps
$(STAMPS)/slice-synth.sha1: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(COMMON_SYNTH) flow/svd_slice/config.mk constraints/svd_slice.sdc,$(SLICE_RESULTS)/1_*)

$(STAMPS)/slice-floorplan.sha1: $(STAMPS)/slice-synth.sha1 FORCE
	$(call stamp,$@,$< $(SLICE_FLOW) $(wildcard scripts/scan_swap.*),$(SLICE_RESULTS)/2_*)

$(STAMPS)/slice-place.sha1: $(STAMPS)/slice-floorplan.sha1 FORCE
	$(call stamp,$@,$< $(SLICE_FLOW) $(wildcard scripts/scan_swap.* scripts/scan_stitch.*),$(SLICE_RESULTS)/3_*)

# Slice stages
# flow/svd_slice runs ORFS by dates. The stamps above refresh the dates of a
# stage's results whenever its inputs are unchanged, so that a fresh checkout
# does not make ORFS redo a stage whose content is the same.
$(SLICE_RESULTS)/1_synth.odb: $(STAMPS)/slice-synth.sha1
	$(call stage,$(MAKE) -C flow/svd_slice synth,$<)

$(SLICE_RESULTS)/2_floorplan.odb: $(STAMPS)/slice-floorplan.sha1 $(SLICE_RESULTS)/1_synth.odb
	$(call stage,$(MAKE) -C flow/svd_slice floorplan,$<)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(STAMPS)/slice-place.sha1 $(SLICE_RESULTS)/2_floorplan.odb
	$(call stage,$(MAKE) -C flow/svd_slice place-ci,$<)

.PHONY: slice-synth slice-floorplan slice-place slice-views
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_3_place_gp.odb

slice-views:
	$(MAKE) -C flow/svd_slice place views

# Slice abstract
# flow/svd_slice writes the LEF and one Liberty view per corner. Until then the
# top's floorplan uses a placeholder LEF of the planned size, with no timing.
SLICE_LEF := $(firstword $(wildcard $(SLICE_VIEWS)/svd_slice.lef) $(TOP_WORK)/placeholder/svd_slice.lef)

$(TOP_WORK)/placeholder/svd_slice.lef: rtl/svd_slice.sv rtl/svd_pkg.sv flow/limpkin_svd/placeholder_lef.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/limpkin_svd/placeholder_lef.py rtl/svd_slice.sv $@

# Top stamps
$(STAMPS)/top-synth.sha1: FORCE
	$(call stamp,$@,$(TOP_RTL) $(COMMON_SYNTH) flow/limpkin_svd/config.mk flow/limpkin_svd/blackbox.tcl constraints/limpkin_svd.sdc)

TOP_FLOORPLAN_FILES := $(addprefix flow/limpkin_svd/,config.mk outline.py macros.tcl pins.tcl pdn.tcl fastroute.tcl) \
	scripts/scan_swap.tcl
TOP_PLACE_FILES := $(addprefix flow/limpkin_svd/,config.mk regions.tcl fastroute.tcl scan_enable.tcl evict.tcl) \
	scripts/scan_stitch.tcl

$(STAMPS)/top-floorplan.sha1: $(STAMPS)/top-synth.sha1 $(SLICE_LEF) FORCE
	$(call stamp,$@,$< $(TOP_FLOORPLAN_FILES) $(SLICE_LEF) $(wildcard $(SLICE_VIEWS)/svd_slice_slow.lib $(SLICE_VIEWS)/svd_slice_fast.lib))

$(STAMPS)/top-place.sha1: $(STAMPS)/top-floorplan.sha1 FORCE
	$(call stamp,$@,$< $(TOP_PLACE_FILES))

# Top stages
# ORFS runs each step unconditionally here, so a result is remade only when
# its stamp changes. Each stamp holds the one before it, so a change upstream
# reaches every later stage.
# The top's config reads the slice's LEF for the outline, even for synthesis.
$(TOP_RESULTS)/1_2_yosys.v: $(STAMPS)/top-synth.sha1 | $(SLICE_LEF)
	$(call stage,$(call orfs,limpkin_svd) do-yosys-canonicalize do-yosys,$<)

# The netlist is linked to the slice's LEF in 1_synth.odb, so that step goes
# with the floorplan and follows the abstract.
$(TOP_RESULTS)/2_floorplan.odb: $(STAMPS)/top-floorplan.sha1 | $(TOP_RESULTS)/1_2_yosys.v
	$(call stage,$(call orfs,limpkin_svd) do-1_synth do-floorplan,$<)

$(TOP_RESULTS)/3_3_place_gp.odb: $(STAMPS)/top-place.sha1 | $(TOP_RESULTS)/2_floorplan.odb
	$(call stage,$(call orfs,limpkin_svd) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$<)

# Timing is repaired after detailed placement, and the repaired database
# becomes 3_place.odb, which the tree starts from.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call stage,$(call orfs,limpkin_svd) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing,$(STAMPS)/top-place.sha1)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

.PHONY: top-netlist top-synth top-floorplan top-place top-detail-place
top-netlist: $(TOP_RESULTS)/1_2_yosys.v
top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-detail-place: $(TOP_RESULTS)/3_place.odb

# Early sign-off
.PHONY: signoff-early signoff-early-slice signoff-early-top
signoff-early: signoff-early-slice signoff-early-top

signoff-early-slice: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/svd_slice.toml --early $< --out build/signoff_svd_slice_early

# Take the placed top when it exists, else its netlist.
signoff-early-top:
	@database=$(TOP_RESULTS)/3_3_place_gp.odb; \
	[ -f $$database ] || database=$(TOP_RESULTS)/1_2_yosys.v; \
	[ -f $$database ] || { echo "no top netlist or placement: run make top-synth"; exit 1; }; \
	echo "early sign-off of limpkin_svd on $$database"; \
	$(SIGNOFF) run signoff/limpkin_svd.toml --early $$database --out build/signoff_limpkin_svd_early

# Floorplan check
.PHONY: check-floorplan check-floorplan-top check-floorplan-test
# CI places only the slice, so the top's check runs on its own target.
check-floorplan: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level svd_slice --database $<

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level limpkin_svd --database $<

check-floorplan-test:
	$(PYTHON) -m pytest -q tests/floorplan

# Scan shift
# Every chain of the placed slice's netlist is shifted in simulation, then one
# chain is broken in a copy and must fail alone. The top's run shifts its own
# chains and the slices' bits through models of the slices' chains.
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py
.PHONY: scan-slice scan-slice-broken scan-top
scan-slice: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SCAN_SHIFT) --odb $< --top svd_slice --chains $(SLICE_RESULTS)/scan_chains.txt --work build/scan/svd_slice --threads $(THREADS)

scan-slice-broken: scan-slice
	$(SCAN_SHIFT) --netlist build/scan/svd_slice/svd_slice.v --top svd_slice --chains $(SLICE_RESULTS)/scan_chains.txt \
	  --work build/scan/svd_slice_broken --break-chain 5 --threads $(THREADS)

scan-top: $(TOP_RESULTS)/3_place.odb scan-slice
	$(SCAN_SHIFT) --odb $< --top limpkin_svd --chains $(TOP_RESULTS)/scan_chains.txt \
	  --macro svd_slice $(SLICE_RESULTS)/scan_chains.txt build/scan/svd_slice/svd_slice.v \
	  --work build/scan/limpkin_svd --threads $(THREADS)

# Shift the chains of the final netlists
# The routed slice is shifted alone, and the top ECO database with the routed
# slice netlist behind the chains of each slice.
.PHONY: scan-final
scan-final: $(SLICE_FINAL)/6_final.odb $(TOP_FINAL)/6_final.odb
	$(SCAN_SHIFT) --odb $(SLICE_FINAL)/6_final.odb --top svd_slice --chains $(SLICE_RESULTS)/scan_chains.txt \
	  --work build/scan/svd_slice_final --threads $(THREADS)
	$(SCAN_SHIFT) --odb $(TOP_FINAL)/6_final.odb --top limpkin_svd --chains $(TOP_RESULTS)/scan_chains.txt \
	  --macro svd_slice $(SLICE_RESULTS)/scan_chains.txt build/scan/svd_slice_final/svd_slice.v \
	  --work build/scan/limpkin_svd_final --threads $(THREADS)

# Placement report
# Slack by clock after placement and after global routing, the router's
# congestion report and the fabric channel's track use.
.PHONY: top-report
top-report: $(TOP_RESULTS)/3_place.odb
	$(call orfs,limpkin_svd) run RUN_SCRIPT=$(CURDIR)/flow/limpkin_svd/report.tcl RUN_LOG_NAME_STEM=top_report

# Timing by sign-off mode
# Setup and hold of each clock in func and shift on the repaired placement,
# read from the source constraints, since the flow's copy has no modes.
.PHONY: top-modes
# MODE_ODB=4_cts.odb reads the top with its tree.
MODE_ODB ?= 3_place.odb
top-modes: $(TOP_RESULTS)/3_place.odb
	for mode in func shift; do \
	  $(call orfs,limpkin_svd) run RUN_SCRIPT=$(CURDIR)/flow/limpkin_svd/mode_timing.tcl \
	    RUN_LOG_NAME_STEM=top_$${mode}_$(basename $(MODE_ODB)) MODE_ODB=$(MODE_ODB) TIMING_MODE=$$mode || exit 1; \
	done

# Placement picture
.PHONY: top-picture
top-picture: $(TOP_RESULTS)/3_place.odb
	@mkdir -p runs/img
	$(OPENROAD) -python -no_splash -exit flow/limpkin_svd/picture.py $< runs/img/limpkin_svd_place.png

# CI
# Each step runs even when another one fails, and the closing lines give every
# step's result and time, so that one CI run shows every failure. A step's
# output goes to build/ci/STEP.log, and its tail is printed when the step fails.
CI_STEPS := model-test bench-top bench-slice coverage-top coverage-slice slice-place scan-slice scan-slice-broken signoff-early-slice \
	top-netlist signoff-early-top check-floorplan-test check-floorplan check-vt-test
CI_LOGS := build/ci

# CI lanes
# CI takes 8 cores. taskset holds each step to its CPUs, so signoff run, whose
# -j is the number of CPUs it may use, and every tool below a step stay within
# them. Steps and threads:
#   CPUs 0-2  slice-place, then scan-slice and scan-slice-broken (THREADS=3)
#   CPUs 3-7  bench-top, bench-slice, coverage-top, coverage-slice (-j 5)
# and when slice-place and coverage-slice are both done:
#   CPUs 3-6  signoff-early-slice (-j 4)
#   CPU 7     check-floorplan, then the small steps (THREADS=1, -j 1)
# The slice's global placement averages under 2 cores even at THREADS=4, so
# the mutant checks get the larger share.
CI_SMALL_STEPS := model-test check-floorplan-test check-vt-test top-netlist signoff-early-top

# The placed slice's checks take slice-place's database as it is (make -o),
# because makes refreshing the same stamps and results at once would race, and
# a failed placement would otherwise be run again by each of them.
CI_PLACED := -o $(SLICE_RESULTS)/3_3_place_gp.odb

# Run steps one after another on the given CPUs, each with its own log
ci_steps = for step in $(1); do \
	  echo "== $$step started"; start=$$(date +%s); \
	  if taskset -c $(2) $(MAKE) --no-print-directory $$step $(3) > $(CI_LOGS)/$$step.log 2>&1; \
	  then result=passed; else result=FAILED; fi; \
	  seconds=$$(( $$(date +%s) - start )); echo "$$result $$seconds" > $(CI_LOGS)/$$step.result; \
	  echo "== $$step $$result ($$seconds s)"; \
	done

.PHONY: ci
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@begin=$$(date +%s); \
	$(call ci_steps,bench-top bench-slice coverage-top coverage-slice,3-7) & function=$$!; \
	$(call ci_steps,slice-place,0-2,THREADS=3); \
	{ $(call ci_steps,scan-slice,0-2,THREADS=3 $(CI_PLACED)); \
	  $(call ci_steps,scan-slice-broken,0-2,THREADS=3 $(CI_PLACED) -o scan-slice); } & \
	wait $$function; \
	$(call ci_steps,signoff-early-slice,3-6,$(CI_PLACED)) & \
	{ $(call ci_steps,check-floorplan,7,$(CI_PLACED)); $(call ci_steps,$(CI_SMALL_STEPS),7,THREADS=1); } & \
	wait; \
	passed=0; failed=0; failures=""; \
	echo "== CI steps"; \
	for step in $(CI_STEPS); do \
	  result="NOT RUN"; seconds=0; \
	  [ ! -f $(CI_LOGS)/$$step.result ] || read -r result seconds < $(CI_LOGS)/$$step.result; \
	  printf "  %-22s %-8s %5s s\n" $$step "$$result" $$seconds; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $$failures; do echo "== last lines of $(CI_LOGS)/$$step.log"; tail -n 40 $(CI_LOGS)/$$step.log 2>&1; done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	seconds=$$(( $$(date +%s) - begin )); \
	echo "$$passed passed, $$failed failed in $$((seconds / 60)) min $$((seconds % 60)) s"; \
	[ $$failed -eq 0 ]

# Full sign-off
# Every level is taken to GDS, the slice views are written from the routed
# slice (one openroad run a corner) with its GDS, and then each level gets a
# whole sign-off run and the project checks follow. scripts/signoff_steps.sh
# runs each step with its log, time and peak memory under build/signoff_steps
# and skips a step whose inputs are unchanged since it passed, so that the
# sequence resumes after a stop. The slice detailed route peaks at about
# 45 GB at any thread count (runs/slice_14.rst), so nothing large runs beside
# it, and the slice route steps take 12 of the 15 cores.
SIGNOFF_THREADS ?= 8
SLICE_ROUTE_THREADS ?= 12
SIGNOFF_FLAGS ?=
SLICE_FLOW_CALL = $(MAKE) -C flow/svd_slice VARIANT=$(SLICE_VARIANT)

.PHONY: signoff slice-final-place slice-final-cts slice-final-grt slice-final-route slice-final-eco \
	slice-final-views top-final-place top-final-cts top-final-grt top-final-route top-final-finish
slice-final-place:
	$(SLICE_FLOW_CALL) place THREADS=$(SIGNOFF_THREADS)

slice-final-cts:
	$(SLICE_FLOW_CALL) cts THREADS=$(SIGNOFF_THREADS)

slice-final-grt:
	$(SLICE_FLOW_CALL) global-route THREADS=$(SLICE_ROUTE_THREADS)

# Route the slice in detail and write the final report
# The extraction of the final report (6_final.odb and .spef) is where the ECO
# starts.
slice-final-route:
	$(SLICE_FLOW_CALL) detail-route THREADS=$(SLICE_ROUTE_THREADS)
	$(SLICE_FLOW_CALL) finish THREADS=$(SIGNOFF_THREADS)

# Run the slice ECO
# The ECO writes the final slice database, report and GDS in a variant of its
# own.
slice-final-eco:
	$(SLICE_FLOW_CALL) eco THREADS=$(SLICE_ROUTE_THREADS)

slice-final-views:
	$(MAKE) -C flow/svd_slice views VIEW_ODB=6_final.odb THREADS=$(SIGNOFF_THREADS) VARIANT=$(SLICE_FINAL_VARIANT)
	cp $(SLICE_FINAL)/6_final.gds $(SLICE_VIEWS)/svd_slice.gds

top-final-place: top-detail-place

top-final-cts:
	$(call orfs,limpkin_svd) NUM_CORES=$(SIGNOFF_THREADS) do-cts

# Route the top globally, clock nets first
# The stock ORFS global route repairs on its own parasitics first. The clock
# trunk and leaf nets are then routed in detail and the signal nets around
# them, as in the slice (flow/common/global_route_clock.tcl).
TOP_CLOCK_RUN = $(call orfs,limpkin_svd) NUM_CORES=$(SIGNOFF_THREADS) run
top-final-grt:
	$(call orfs,limpkin_svd) NUM_CORES=$(SIGNOFF_THREADS) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_0_grt_repair.odb
	for pass in trunk leaf; do \
	  $(TOP_CLOCK_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/global_route_clock.tcl CLOCK_ROUTE_PASS=$$pass \
	    RUN_LOG_NAME_STEM=5_0_grt_$$pass || exit 1; \
	  $(TOP_CLOCK_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/clock_route.tcl CLOCK_ROUTE_PASS=$$pass \
	    RUN_LOG_NAME_STEM=5_0_route_$$pass || exit 1; \
	done
	$(TOP_CLOCK_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/global_route_signal.tcl RUN_LOG_NAME_STEM=5_1_grt

# Route the top in detail from the clock-first route
# The route uses flow/common/detail_route.tcl and then the ORFS steps after
# it, because do-route starts with its own global route (do-5_1_grt), which
# would discard the clock passes and the signal route. Routed on the stock
# global route, the trunk came out at 87.7% on M6 and M7 against 96.5% after
# the leaf pass (runs/top_10.rst).
top-final-route:
	$(TOP_CLOCK_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	$(call orfs,limpkin_svd) NUM_CORES=$(SIGNOFF_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc

top-final-finish:
	$(call orfs,limpkin_svd) NUM_CORES=$(SIGNOFF_THREADS) do-finish do-gds

# Run the top ECO
# flow/limpkin_svd/eco.tcl starts from a copy of the routed top, and its GDS
# and final report are the final top views.
.PHONY: top-eco
top-eco:
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/
	$(call orfs,limpkin_svd) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/limpkin_svd/eco.tcl RUN_LOG_NAME_STEM=eco
	$(call orfs,limpkin_svd) FLOW_VARIANT=eco do-6_report do-gds

SIGNOFF_STEPS := slice-final-place slice-final-cts slice-final-grt slice-final-route slice-final-eco \
	slice-final-views top-final-place top-final-cts top-final-grt top-final-route top-final-finish top-eco \
	signoff-slice signoff-top handoff check-floorplan check-floorplan-top scan-final checks

.PHONY: signoff-slice signoff-top
signoff-slice:
	$(SIGNOFF) run signoff/svd_slice.toml -D results=$(SLICE_FINAL) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/limpkin_svd.toml -D results=$(TOP_FINAL) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff:
	scripts/signoff_steps.sh $(SIGNOFF_STEPS)

include mk/checks.mk
include mk/handoff.mk
include mk/handoff_gds.mk

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_WORK) $(STAMPS)/top-*
