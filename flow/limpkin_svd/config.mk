# limpkin_svd flow settings

export DESIGN_NAME = limpkin_svd
export DESIGN_NICKNAME = limpkin_svd
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(PROJECT_DIR)/flow/limpkin_svd

# Design
# The slices are hardened, so synthesis keeps svd_slice as a black box.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/limpkin_svd.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = svd_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/blackbox.tcl

# Slice abstract
# Until the slice flow has written its views, a placeholder LEF of the planned
# size stands in, so that the floorplan can be built. It has no timing.
SLICE_VIEWS ?= $(PROJECT_DIR)/build/svd_slice/views
PLACEHOLDER_LEF = $(PROJECT_DIR)/build/limpkin_svd/placeholder/svd_slice.lef
export SLICE_LEF = $(firstword $(wildcard $(SLICE_VIEWS)/svd_slice.lef) $(PLACEHOLDER_LEF))
SLICE_SLOW_LIB = $(wildcard $(SLICE_VIEWS)/svd_slice_slow.lib)
SLICE_FAST_LIB = $(wildcard $(SLICE_VIEWS)/svd_slice_fast.lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_LEF)
# The slice's views enter timing through the corner lists only. Given to
# synthesis, its Liberty cell turns the black box into a parameterized
# instance that the hierarchy check refuses.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
# ABC's area script (strash, dch, map) maps for delay at this target; the
# flow's speed script left the slice's rotation stages 466 ps slower at
# synthesis (runs/slice_8.rst).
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
# Clock trunks run on M6 and M7, so every clock net is kept there.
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

# Place without the timing-driven mode. Its buffering stops the placer with
# RSZ-2008 on a repeater of a long net, virtual or kept, and the resize step
# repairs those nets afterwards.
export GPL_TIMING_DRIVEN = 0

# Repair slew and capacitance to 80% of their limits
# The extracted route ran up to 50% above the global route's estimate: 214
# pins over the 100 ps limit at SS after the ECO of top run 8, most of them
# between 100 and 125 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_RESIZE_TCL = $(TOP_DIR)/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/evict.tcl

# Clock tree
# The slice's views come from its database with a tree, and give the mean
# clock arrival at its registers (svd_slice_CORNER.arrival), which the tree
# balances the top's registers against. A view written before the slice had
# a tree gave the whole unbuffered clock net as the pin's load.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export CLOCK_RC_LAYER = M6
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Global route
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/clock_ndr.tcl
# After the repair on the global route's parasitics, the clock's trunk nets
# are routed alone on M6 and M7, then its leaf nets, then the signal nets
# around both (make top-final-grt). The clock report flags trunk stages
# longer than the slice's 45 um, a conservative bound on M6 and M7.
export CLOCK_FIRST_ODB = 5_0_grt_repair.odb
# Port registers more than this early against their clock's mean arrival get
# delay buffers after the tree (flow/limpkin_svd/clock_balance.tcl), in ps;
# the port skew limit is 62.5 ps
export CLOCK_PORT_TOLERANCE = 30
export CLOCK_TRUNK_LAYERS = M6 M7
export CLOCK_STAGE_REACH = 45
# What overflow is left after the extra iterations goes to the detailed
# router. The step repairs slew and timing on the global route's parasitics:
# top run 7, which only routed here, left 960 pins over the slew limit at SS
# (worst 1.007 ns on a repeater placed before the tree) and clk_core into
# clk_reg 42.7 ps short at sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# Layout
# The slices' layout comes with their views. The platform ships no layout for
# fakeram_256x128: its cell stays empty, and sign-off's decks treat the kit's
# macro as a black box.
export ADDITIONAL_GDS = $(wildcard $(SLICE_VIEWS)/svd_slice.gds)
export GDS_ALLOW_EMPTY = fakeram_256x128
