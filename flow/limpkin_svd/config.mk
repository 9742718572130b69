# limpkin_svd flow settings

export DESIGN_NAME = limpkin_svd
export DESIGN_NICKNAME = limpkin_svd
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(PROJECT_DIR)/flow/limpkin_svd

# Design
# Keep the hardened slice as a black box
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/limpkin_svd.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = svd_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/blackbox.tcl

# Slice abstract
# Use a placeholder LEF until the slice views exist
# It has the planned size and no timing, and serves the floorplan only.
SLICE_VIEWS ?= $(PROJECT_DIR)/build/svd_slice/views
PLACEHOLDER_LEF = $(PROJECT_DIR)/build/limpkin_svd/placeholder/svd_slice.lef
export SLICE_LEF = $(firstword $(wildcard $(SLICE_VIEWS)/svd_slice.lef) $(PLACEHOLDER_LEF))
SLICE_SLOW_LIB = $(wildcard $(SLICE_VIEWS)/svd_slice_slow.lib)
SLICE_FAST_LIB = $(wildcard $(SLICE_VIEWS)/svd_slice_fast.lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_LEF)
# Pass the slice views to timing through the corner lists only
# Given to synthesis, the slice Liberty cell turns the black box into a
# parameterized instance, which the hierarchy check rejects.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
# Map with ABC's area script (strash, dch, map)
# It maps for delay at this target. The speed script left the slice's
# rotation stages 466 ps slower at synthesis (runs/slice_8.rst).
export ABC_AREA = 1

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SLICE_FAST_LIB)
export HOLD_SLACK_MARGIN = 10

# Floorplan
export DIE_AREA = $(shell $(PYTHON_EXE) $(TOP_DIR)/outline.py $(SLICE_LEF) die)
export CORE_AREA = $(shell $(PYTHON_EXE) $(TOP_DIR)/outline.py $(SLICE_LEF) core)
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Keep clock nets on the trunk layers
export MIN_CLK_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/regions.tcl

# Scan chains of the top's own flops, stitched by location
export SCAN_CHAINS = 4
export SCAN_FIRST_BIT = 32
export SCAN_CLOCKS = clk_core clk_reg clk_fab
export SCAN_SYNC_FIRST = *reset_sync.stage1_n* u_regs.reg_reset_seen_n* u_regs.command_seen*
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl

# Place without the timing-driven mode
# Its buffering stops the placer with RSZ-2008 on a repeater of a long net
# (virtual or kept). The resize step repairs those nets afterwards.
export GPL_TIMING_DRIVEN = 0

# Repair slew and capacitance to 80% of the limits
# Extracted slew runs up to 50% above the global route's estimate. The routed
# top had 214 pins over the 100 ps limit at SS, most of them between 100 and
# 125 ps (runs/top_9.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_RESIZE_TCL = $(TOP_DIR)/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/evict.tcl

# Clock tree
# Balance the top registers against the slice registers
# The slice views give the mean clock arrival at the slice registers
# (svd_slice_CORNER.arrival). They must be written from the slice database
# with its tree, because a view without one gives the whole unbuffered clock
# net as the pin load.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export CLOCK_RC_LAYER = M6
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Global route
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/clock_ndr.tcl
# Route the clock ahead of the signals
# After the repair on global-route parasitics, the trunk nets are routed alone
# on M6 and M7, then the leaf nets, then the signal nets around both
# (make top-final-grt).
export CLOCK_FIRST_ODB = 5_0_grt_repair.odb
# Delay port registers more than this many ps ahead of their clock's mean
# The buffers are added after the tree (clock_balance.tcl). The port skew
# limit is 62.5 ps.
export CLOCK_PORT_TOLERANCE = 30
export CLOCK_TRUNK_LAYERS = M6 M7
# Flag trunk stages longer than the slice's 45 um
# The bound is conservative on M6 and M7.
export CLOCK_STAGE_REACH = 45
# Leave the remaining overflow to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
# Repair slew and timing on the global route's parasitics
# A top routed without this repair had 960 pins over the slew limit at SS
# (worst 1.007 ns on a repeater placed before the tree) and missed clk_core
# into clk_reg by 42.7 ps at sign-off (runs/top_7.rst).
export SKIP_INCREMENTAL_REPAIR = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# Layout
# Merge the slice layout from its views
# The platform ships no layout for fakeram_256x128. Its cell stays empty, and
# the sign-off decks treat the macro as a black box.
export ADDITIONAL_GDS = $(wildcard $(SLICE_VIEWS)/svd_slice.gds)
export GDS_ALLOW_EMPTY = fakeram_256x128
