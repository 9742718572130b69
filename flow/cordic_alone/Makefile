# Standalone CORDIC synthesis and timing

PROJECT_ROOT := $(abspath ../..)
UNIT ?= cordic_vec
THREADS ?= 4
WORK := $(PROJECT_ROOT)/build/cordic_alone
RESULTS := $(WORK)/results/asap7/$(UNIT)/base
REPORTS := $(WORK)/reports/cordic_alone

# Keep DFFHQx4 out, as in the slice flow, because it has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk \
  DESIGN_NAME=$(UNIT) PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(WORK) \
  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS)

.PHONY: all synth place timing clean

all: timing

synth:
	$(ORFS) synth

place: synth
	$(ORFS) place

timing: place
	mkdir -p $(REPORTS)
	NETLIST=$(RESULTS)/1_2_yosys.v UNIT=$(UNIT) SDC=$(CURDIR)/cordic_alone.sdc \
	  sta -no_init -exit $(CURDIR)/sta_synth.tcl | tee $(REPORTS)/$(UNIT)_synth.txt
	ODB=$(RESULTS)/3_place.odb SDC=$(CURDIR)/cordic_alone.sdc \
	  openroad -no_init -threads $(THREADS) -exit $(CURDIR)/sta_placed.tcl | tee $(REPORTS)/$(UNIT)_placed.txt

clean:
	$(ORFS) clean_all
