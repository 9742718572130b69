# Standalone CORDIC unit

export PLATFORM = asap7
export DESIGN_NAME ?= cordic_vec
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Sources
export SYNTH_HDL_FRONTEND = slang
ifeq ($(DESIGN_NAME),cordic_vec)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/svd_pkg.sv \
                       $(PROJECT_ROOT)/rtl/cordic_stage_vec.sv \
                       $(PROJECT_ROOT)/rtl/cordic_vec.sv
else
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/svd_pkg.sv \
                       $(PROJECT_ROOT)/rtl/cordic_stage_rot.sv \
                       $(PROJECT_ROOT)/rtl/cordic_rot.sv
endif
export SDC_FILE = $(PROJECT_ROOT)/flow/cordic_alone/cordic_alone.sdc

# Synthesis
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ASAP7_USE_VT = LVT RVT

# Replace the flow's Kogge-Stone carry map
# Any SYNTH_OPERATIONS_ARGS replaces it, so the adders start from Yosys's
# Brent-Kung chains, which came out a third smaller for 40 ps less slack
# (runs/cordic_alone.rst). The units have no multiplier for -booth to act on.
export SYNTH_OPERATIONS_ARGS = -booth

# Floorplan and placement
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.60
export MAX_ROUTING_LAYER = M5
