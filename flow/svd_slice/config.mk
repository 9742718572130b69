# svd_slice flow settings

export DESIGN_NAME = svd_slice
export DESIGN_NICKNAME = svd_slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_DIR := $(PROJECT_DIR)/flow/svd_slice

# Design
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/svd_slice.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/svd_slice.sdc
export SLICE_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# LVT is listed first, so that flops, clock buffers and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
# Map with ABC's area script (strash, dch, map), which maps for delay at this
# target. The speed script left the rotation stages 466 ps slower at synthesis
# (runs/slice_8.rst).
export ABC_AREA = 1

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Floorplan
# Size the core from the first synthesis
# outline.tcl sets core = (cells + 5 x 1,404 um2) / 0.52 at W:H = 1.6, with
# the standard-cell area below (runs/slice_synth_first.rst).
export FIRST_SYNTH_CELL_AREA = 18485
export CORE_ASPECT = 1.6
export CORE_START_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/outline.tcl
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/channel_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/supply.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(SLICE_DIR)/supply.tcl

# Repair after placement, with margins
# The repair aims 30% below the slew limit and 20% below the capacitance
# limit, as the ECO's first round does, because routed slew is a median 1.9
# times the placement estimate. Of the 4,746 pins that failed once routed
# without margins, 58% were over 70 ps on the estimate (runs/slice_17.rst).
# Nets detoured to several times their length are left to the ECO.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Scan
export SCAN_CHAINS = 8
export SCAN_FIRST_BIT = 0
export SCAN_CLOCKS = clk_core

# Clock tree
export CLOCK_RC_LAYER = M5
export PRE_CTS_TCL = $(SLICE_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/post_cts.tcl

# Global route
# The trunk nets are routed first on M4 and M5, then the leaf nets, then the
# signal nets around them (flow/common/global_route_clock.tcl). The clock
# report flags trunk stages longer than the planned 45 um (doc/floorplan.rst).
# The route steps keep a quarter of M2 and M3 free for pin access and give the
# router all of M4 and M5 (grt_layers.tcl, runs/slice_congestion.rst).
export GRT_LAYERS_TCL = $(SLICE_DIR)/grt_layers.tcl
export CLOCK_FIRST_ODB = 4_cts.odb
export CLOCK_TRUNK_LAYERS = M4 M5
export CLOCK_STAGE_REACH = 45
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/clock_ndr.tcl
# Allow up to 50 extra iterations, because the slice needed 42 to clear its
# overflow (runs/slice_12.rst). What is left goes to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose

# Layout
# The platform ships no layout for fakeram_256x128, so its cell stays empty in
# the GDS. The sign-off decks treat the macro as a black box.
export GDS_ALLOW_EMPTY = fakeram_256x128

# Detailed route
# Stop the search after 30 passes and one round of antenna repair, because
# each pass over 150,000 cells takes long. What is left stands in the DRC
# report.
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Repair on the global route
# Both repairs on the global route are off. The flow's own repair stalls,
# because its incremental route runs without -allow_congestion and reroutes
# every net across an overflowing edge up to 30 times (runs/slice_14.rst).
# The slice's repair (flow/common/grt_repair.tcl, GRT_REPAIR = 1) puts its
# 3,683 new cells where the engine is already full. Its detailed route kept
# 53,162 violations after the second pass, and a whole route of the repaired
# netlist overflowed by 465 (runs/slice_15.rst). The ECO repairs the routed
# slice instead.
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_REPAIR = 0
export GRT_REPAIR_SLEW_MARGIN = 20
export GRT_REPAIR_CAP_MARGIN = 20
export GRT_REPAIR_SETUP_MARGIN = 20
export GRT_REPAIR_ITERATIONS = 5
