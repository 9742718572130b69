# svd_slice flow

ROOT := $(abspath ../..)
WORK := $(ROOT)/build/svd_slice
VARIANT ?= base
RESULTS := $(WORK)/results/asap7/svd_slice/$(VARIANT)
COMMON := $(ROOT)/flow/common

# Set the don't-use cells
# The whole list goes on the command line, because the platform sets
# DONT_USE_CELLS after reading the design config. DFFHQx4 is listed because it
# has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK) NUM_CORES=$(THREADS) FLOW_VARIANT=$(VARIANT) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place report place-ci cts route global-route detail-route finish eco eco-route grt views clean

synth:
	$(ORFS) synth
	$(PYTHON_EXE) $(ROOT)/scripts/vt_share.py $(WORK)/reports/asap7/svd_slice/$(VARIANT)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place place_repair_timing
	$(MAKE) report

# Report on a placed database
# REPORT_ODB=4_cts.odb reports the built tree with propagated clocks and skew.
REPORT_ODB ?= 3_6_place_repair_timing.odb
report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/report.tcl RUN_LOG_NAME_STEM=report_$(basename $(REPORT_ODB)) \
	  REPORT_ODB=$(REPORT_ODB)
	$(PYTHON_EXE) $(ROOT)/scripts/vt_share.py $(RESULTS)/3_place.v

# Build the tree from the repaired placement
# ORFS's 3_place.odb is the detailed placement before repair_timing, so the
# repaired database is copied over it. The later stages run through do-
# targets, which ignore file dates.
cts:
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts

route:
	$(ORFS) do-route

# Route globally, clock nets first
# The trunk and leaf clock nets are routed globally and in detail in two
# passes, and the signal nets are then routed globally around them.
global-route:
	for pass in trunk leaf; do \
	  $(ORFS) run RUN_SCRIPT=$(COMMON)/global_route_clock.tcl CLOCK_ROUTE_PASS=$$pass \
	    RUN_LOG_NAME_STEM=5_0_grt_$$pass || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(COMMON)/clock_route.tcl CLOCK_ROUTE_PASS=$$pass \
	    RUN_LOG_NAME_STEM=5_0_route_$$pass || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(COMMON)/global_route_signal.tcl RUN_LOG_NAME_STEM=5_1_grt

# Route in detail with jemalloc
# The router holds about 45 GB at the end of its first pass at any thread
# count. With glibc's allocator it keeps that memory into the second pass and
# was killed at 49 GB (runs/slice_15.rst), so jemalloc is preloaded and the
# step stops if the library is missing.
JEMALLOC ?= $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib64/libjemalloc.so.2))
ROUTER_ENV = $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC),$(error jemalloc (libjemalloc.so.2) is needed for the slice's detailed route))
detail-route:
	$(ROUTER_ENV) $(ORFS) run RUN_SCRIPT=$(COMMON)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Write the final report and GDS
finish:
	$(ORFS) do-finish do-gds

# Repair the routed slice by ECO
# The ECO works on a copy of the routed database in a variant of its own
# (base_eco from base). Each round repairs, then routes the released nets
# globally and in detail. Later rounds start from the ECO route and its
# extraction, and the rounds end when a repair finds nothing (eco_clean) or
# after ECO_ROUNDS.
ECO_VARIANT ?= $(VARIANT)_eco
ECO_RESULTS := $(WORK)/results/asap7/svd_slice/$(ECO_VARIANT)
ECO_ROUNDS ?= 3
ECO_ROUTE_TRIES ?= 4
ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco.tcl
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/eco_clean $(ECO_RESULTS)/6_1_fill.odb
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(ECO_RUN) ECO_STEP=repair ECO_ROUND=$$round RUN_LOG_NAME_STEM=eco_repair_$$round || exit 1; \
	  [ -e $(ECO_RESULTS)/eco_clean ] && break; \
	  $(MAKE) --no-print-directory eco-route ECO_ROUND=$$round || exit 1; \
	done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Route one ECO round
# A detailed route that stops on a pin without an access point adds the nets
# of that cell to eco_access_nets.txt. The route then runs again with those
# nets released, up to ECO_ROUTE_TRIES times.
.PHONY: eco-route
eco-route:
	access=$(ECO_RESULTS)/eco_access_nets.txt; \
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  $(ECO_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=eco_route_$(ECO_ROUND)_$$try || exit 1; \
	  before=$$(cat $$access 2>/dev/null | wc -l); \
	  if $(ROUTER_ENV) $(ECO_RUN) ECO_STEP=detail RUN_LOG_NAME_STEM=eco_detail_$(ECO_ROUND)_$$try; then exit 0; fi; \
	  after=$$(cat $$access 2>/dev/null | wc -l); \
	  [ $$after -gt $$before ] || exit 1; \
	  echo "eco: route try $$try stopped on a pin without access point; $$after nets added in all"; \
	done; \
	echo "eco: no clean route in $(ECO_ROUTE_TRIES) tries"; exit 1

place-ci:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/check.tcl CHECK_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=check

# Draw the congestion pictures
# The GUI runs offscreen. A first look can cap the extra iterations
# (make grt CONGESTION_ITERATIONS=5).
CONGESTION_ITERATIONS ?= 50
grt:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion OPENROAD_ARGS=-gui \
	  GRT_ODB=3_6_place_repair_timing.odb PICTURE_DIR=$(ROOT)/runs/img CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS)

# Write the abstract views
# VIEW_ODB=4_cts.odb gives every arc the latency of the built tree.
VIEW_ODB ?= 3_6_place_repair_timing.odb
views:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/views.tcl VIEW_ODB=$(VIEW_ODB) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/views.tcl VIEW_ODB=$(VIEW_ODB) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/views.tcl VIEW_ODB=$(VIEW_ODB) CORNERS=typical RUN_LOG_NAME_STEM=views_typical

clean:
	rm -rf $(WORK)
