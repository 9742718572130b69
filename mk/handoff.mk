# Hand-off views
HANDOFF_WORK := build/handoff_work
HANDOFF_SDC := constraints/limpkin_svd.sdc
# Time the model and the SDC on the ECO's own SPEF
# The hand-off SPEF is extracted again from the database.
HANDOFF_SPEF_SOURCE := $(TOP_FINAL)/6_final.spef
# Age late cell delays at the setup corner by this factor
# The model session stops when the constraints give a different factor.
HANDOFF_AGING := 1.07
handoff_env = HANDOFF_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) HANDOFF_SDC=$(HANDOFF_SDC) \
	HANDOFF_DATABASE=$(TOP_FINAL)/6_final.odb HANDOFF_SLICE_VIEWS=$(SLICE_VIEWS)

# Run top-final and top-eco first, because every view reads the ECO database
.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins
handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins

# Write the hand-off GDS with one copy of each cell
# The flow's merge doubles every shape of the cells that both levels use.
handoff-gds: $(TOP_FINAL)/6_final.gds
	@mkdir -p $(TOP_VIEWS)
	$(or $(PYTHON_EXE),python3) scripts/handoff_merge.py $< $(SLICE_VIEWS)/svd_slice.gds $(TOP_VIEWS)/limpkin_svd.gds

handoff-lef: $(TOP_FINAL)/6_final.odb
	@mkdir -p $(TOP_VIEWS)
	$(handoff_env) HANDOFF_OUTPUT=$(TOP_VIEWS)/limpkin_svd.lef $(OPENROAD) -no_splash -exit scripts/handoff_lef.tcl

# Run one openroad session per corner
# With both corners loaded, the fast view gets the slow delays. Views under
# earlier names are removed, so that no model without aging is left beside
# the aged one.
handoff-lib: $(TOP_FINAL)/6_final.odb $(HANDOFF_SPEF_SOURCE)
	@mkdir -p $(TOP_VIEWS) $(HANDOFF_WORK)
	rm -f $(TOP_VIEWS)/limpkin_svd_slow.lib
	for corner in slow fast; do \
	  view=limpkin_svd_$$corner$$( [ $$corner = slow ] && echo _aged ).lib; \
	  $(handoff_env) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_SPEF_SOURCE) HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_AGING=$(HANDOFF_AGING) HANDOFF_OUTPUT=$(TOP_VIEWS)/$$view \
	    $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/handoff_model.tcl || exit 1; \
	done

handoff-netlist: $(TOP_FINAL)/6_final.v
	@mkdir -p $(TOP_VIEWS)
	cp $< $(TOP_VIEWS)/limpkin_svd.v

# Copy one extraction to all three corners
# ASAP7 has one set of extraction rules.
handoff-spef: $(TOP_FINAL)/6_final.odb
	@mkdir -p $(TOP_VIEWS) $(HANDOFF_WORK)
	rm -f $(TOP_VIEWS)/limpkin_svd.spef
	$(handoff_env) HANDOFF_OUTPUT=$(HANDOFF_WORK)/limpkin_svd.spef $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/handoff_spef.tcl
	for corner in slow typical fast; do cp $(HANDOFF_WORK)/limpkin_svd.spef $(TOP_VIEWS)/limpkin_svd_$$corner.spef; done

handoff-sdc: $(TOP_FINAL)/6_final.odb $(HANDOFF_SPEF_SOURCE) $(HANDOFF_SDC)
	@mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/limpkin_svd.sdc
	for mode in func shift; do \
	  $(handoff_env) HANDOFF_MODE=$$mode HANDOFF_SPEF=$(HANDOFF_SPEF_SOURCE) HANDOFF_OUTPUT=$(TOP_VIEWS)/limpkin_svd_$$mode.sdc \
	    $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl || exit 1; \
	done

handoff-pins: $(TOP_FINAL)/6_final.odb
	@mkdir -p $(TOP_VIEWS)
	$(OPENROAD) -python -no_splash -exit scripts/pin_order.py $< $(TOP_VIEWS)/limpkin_svd_pins.csv

# Hand-off checks
# Run every check on build/handoff, even when one fails
HANDOFF_CHECKS := check-handoff-lef check-handoff-pins check-handoff-lib check-handoff-sdc
.PHONY: check-handoff check-handoff-test $(HANDOFF_CHECKS)
check-handoff:
	$(call run_each,check-handoff,$(HANDOFF_CHECKS))

HANDOFF_LEF ?= $(TOP_VIEWS)/limpkin_svd.lef
HANDOFF_PINS ?= $(TOP_VIEWS)/limpkin_svd_pins.csv
check-handoff-lef:
	$(PYTHON) scripts/handoff_check_lef.py --lef $(HANDOFF_LEF) --interface doc/interface.rst

check-handoff-pins:
	$(PYTHON) scripts/handoff_check_pins.py --lef $(HANDOFF_LEF) --pins $(HANDOFF_PINS)

# Compare a model with the routed database's own timing
# Both sides use the same settings. Arguments: corner, model, work folder.
define handoff_compare
	@mkdir -p $(3)
	$(handoff_env) HANDOFF_SIDE=database HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(HANDOFF_SPEF_SOURCE) \
	  HANDOFF_OUTPUT=$(3)/$(1)_database.txt $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/handoff_arcs.tcl
	HANDOFF_ROOT=$(CURDIR) HANDOFF_SIDE=model HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(2) HANDOFF_NETLIST=$(TOP_VIEWS)/limpkin_svd.v \
	  HANDOFF_CLOCKS=$(3)/$(1)_database.clocks HANDOFF_OUTPUT=$(3)/$(1)_model.txt $(STA) -no_splash -exit scripts/handoff_arcs.tcl
	$(PYTHON) scripts/handoff_compare.py --corner $(1) --database $(3)/$(1)_database.txt --model $(3)/$(1)_model.txt \
	  --tolerance doc/integration.rst
endef

HANDOFF_SLOW_LIB ?= $(TOP_VIEWS)/limpkin_svd_slow_aged.lib
HANDOFF_FAST_LIB ?= $(TOP_VIEWS)/limpkin_svd_fast.lib
check-handoff-lib:
	$(call handoff_compare,slow,$(HANDOFF_SLOW_LIB),$(HANDOFF_WORK)/compare)
	$(call handoff_compare,fast,$(HANDOFF_FAST_LIB),$(HANDOFF_WORK)/compare)

# Check each mode's SDC at each corner in a fresh sta session
HANDOFF_SDC_DIR ?= $(TOP_VIEWS)
check-handoff-sdc:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    model=limpkin_svd_$$corner$$( [ $$corner = slow ] && echo _aged ).lib; \
	    HANDOFF_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_CHECK_SDC=$(HANDOFF_SDC_DIR)/limpkin_svd_$$mode.sdc \
	      HANDOFF_NETLIST=$(TOP_VIEWS)/limpkin_svd.v HANDOFF_MODEL=$(TOP_VIEWS)/$$model HANDOFF_CORNER=$$corner \
	      HANDOFF_SLICE_VIEWS=$(SLICE_VIEWS) HANDOFF_WORK=$(HANDOFF_WORK)/check_sdc \
	      $(STA) -no_splash -exit scripts/handoff_check_sdc.tcl || exit 1; \
	  done; \
	done

# Damaged views
# Each is made from the good view by sed or a script and must fail its check:
#   LEF: row_valid moved from M5 to M3
#   pin order: the vec_ready row removed
#   slow model: every setup value made 100 ps later
#   func SDC: vec_data[7] without output delay, and a reference register that
#   is not in the netlist
HANDOFF_DAMAGED := $(HANDOFF_WORK)/damaged

# Expect a check to fail on a damaged view
# It must exit non-zero with its own verdict line, so that a crash does not
# count, and with the line naming the damage where one is given. Arguments:
# target and arguments, log name, verdict, line.
handoff_must_fail = $(MAKE) --no-print-directory $(1) > $(HANDOFF_DAMAGED)/$(2).log 2>&1; status=$$?; \
	grep -v "STA-1212\|^Warning 1212" $(HANDOFF_DAMAGED)/$(2).log | tail -n 15; \
	[ $$status -ne 0 ] && grep -q "^$(3) FAIL$$" $(HANDOFF_DAMAGED)/$(2).log \
	$(if $(4),&& { grep -Eq '$(4)' $(HANDOFF_DAMAGED)/$(2).log || { echo "no line matching '$(4)' in $(2).log"; false; }; })

# Match the compare's line for a setup arc out of tolerance
HANDOFF_ARC_FAILURE := ^FAIL setup +[a-z_]+ +clk_[a-z]+ +database .* difference +\+[0-9.]+ ps \(allowed [0-9.]+\)$$

check-handoff-test:
	@mkdir -p $(HANDOFF_DAMAGED)/output_delay $(HANDOFF_DAMAGED)/reference
	sed '/^  PIN row_valid$$/,/^  END row_valid$$/ s/LAYER M5 ;/LAYER M3 ;/' $(TOP_VIEWS)/limpkin_svd.lef > $(HANDOFF_DAMAGED)/limpkin_svd.lef
	$(call handoff_must_fail,check-handoff-lef HANDOFF_LEF=$(HANDOFF_DAMAGED)/limpkin_svd.lef,lef,HANDOFF_CHECK_LEF)
	sed '/,vec_ready,/d' $(TOP_VIEWS)/limpkin_svd_pins.csv > $(HANDOFF_DAMAGED)/limpkin_svd_pins.csv
	$(call handoff_must_fail,check-handoff-pins HANDOFF_PINS=$(HANDOFF_DAMAGED)/limpkin_svd_pins.csv,pins,HANDOFF_CHECK_PINS)
	$(PYTHON) scripts/handoff_damage_setup.py --later 100 $(TOP_VIEWS)/limpkin_svd_slow_aged.lib $(HANDOFF_DAMAGED)/limpkin_svd_slow_aged.lib
	$(call handoff_must_fail,handoff-compare-damaged,model,HANDOFF_COMPARE,$(HANDOFF_ARC_FAILURE))
	sed '/^set_output_delay .*\[get_ports {vec_data\[7\]}\]$$/d' $(TOP_VIEWS)/limpkin_svd_func.sdc > $(HANDOFF_DAMAGED)/output_delay/limpkin_svd_func.sdc
	cp $(TOP_VIEWS)/limpkin_svd_shift.sdc $(HANDOFF_DAMAGED)/output_delay/
	$(call handoff_must_fail,check-handoff-sdc HANDOFF_SDC_DIR=$(HANDOFF_DAMAGED)/output_delay,sdc_output_delay,HANDOFF_CHECK_SDC)
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/ s//-reference_pin [get_pins {u_missing_register\/CLK}]/' \
	  $(TOP_VIEWS)/limpkin_svd_func.sdc > $(HANDOFF_DAMAGED)/reference/limpkin_svd_func.sdc
	cp $(TOP_VIEWS)/limpkin_svd_shift.sdc $(HANDOFF_DAMAGED)/reference/
	$(call handoff_must_fail,check-handoff-sdc HANDOFF_SDC_DIR=$(HANDOFF_DAMAGED)/reference,sdc_reference,HANDOFF_CHECK_SDC)
	@echo "every hand-off check failed on its damaged view"

.PHONY: handoff-compare-damaged
handoff-compare-damaged:
	$(call handoff_compare,slow,$(HANDOFF_DAMAGED)/limpkin_svd_slow_aged.lib,$(HANDOFF_DAMAGED)/compare)

# Test the compare alone on the arcs in tests/cases
# A matching model passes, a model with one setup arc 100 ps late fails on
# that arc, and a tolerance table with an unreadable row fails before any arc
# is compared.
HANDOFF_COMPARE_CASES := build/handoff_compare_cases
handoff_compare_case = $(PYTHON) scripts/handoff_compare.py --corner slow --database tests/cases/handoff_arcs_database.txt \
	--model tests/cases/handoff_arcs_$(1).txt --tolerance $(2) > $(HANDOFF_COMPARE_CASES)/$(3).log 2>&1; status=$$?; \
	tail -n 4 $(HANDOFF_COMPARE_CASES)/$(3).log

.PHONY: check-handoff-compare-test
check-handoff-compare-test:
	@mkdir -p $(HANDOFF_COMPARE_CASES)
	@echo "== matching model"
	@$(call handoff_compare_case,model,doc/integration.rst,matching); \
	[ $$status -eq 0 ] && grep -q "^HANDOFF_COMPARE PASS$$" $(HANDOFF_COMPARE_CASES)/matching.log
	@echo "== damaged model"
	@$(call handoff_compare_case,model_damaged,doc/integration.rst,damaged); \
	[ $$status -ne 0 ] && grep -q "^HANDOFF_COMPARE FAIL$$" $(HANDOFF_COMPARE_CASES)/damaged.log && \
	grep -Eq '^FAIL setup +row_in +clk_core +database .* difference +\+101\.2 ps \(allowed 5\.0\)$$' $(HANDOFF_COMPARE_CASES)/damaged.log && \
	[ $$(grep -c "^FAIL " $(HANDOFF_COMPARE_CASES)/damaged.log) -eq 1 ]
	@echo "== unreadable tolerance table"
	@$(call handoff_compare_case,model,tests/cases/handoff_tolerance_unreadable.rst,unreadable); \
	[ $$status -ne 0 ] && grep -q "unreadable tolerance row 'clock to output" $(HANDOFF_COMPARE_CASES)/unreadable.log && \
	! grep -q "^PASS " $(HANDOFF_COMPARE_CASES)/unreadable.log
	@echo "the compare passed the matching model and failed the damaged model and the unreadable table"
