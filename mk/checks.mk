# Project checks
STA ?= sta

# Run each check of a list, even when one fails
# $(1) names the list in messages, $(2) holds the targets.
define run_each
	@passed=0; failed=0; failures=""; \
	for check in $(2); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "== $$check passed"; \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; echo "== $$check FAILED"; fi; \
	done; \
	[ -z "$$failures" ] || echo "$(1): failed checks:$$failures"; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

PROJECT_CHECKS := check-reset-x check-clock-tree check-flat-timing check-boundary check-utilization \
	check-vt check-handoff check-handoff-gds
.PHONY: checks check-reset-x check-clock-tree check-flat-timing check-utilization
checks:
	$(call run_each,checks,$(PROJECT_CHECKS))

check-reset-x: $(TOP_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.odb
	$(PYTHON) scripts/reset_x.py --top-netlist $(TOP_FINAL)/6_final.v --slice-netlist $(SLICE_FINAL)/6_final.v

# Run both levels even when the first fails
check-clock-tree: $(TOP_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.odb
	status=0; \
	CLOCK_TREE_DATABASE=$(SLICE_FINAL)/6_final.odb CLOCK_TREE_SPEF=$(SLICE_FINAL)/6_final.spef \
	CLOCK_TREE_SDC=constraints/svd_slice.sdc CLOCK_TREE_LAYERS="M4 M5" CLOCK_TREE_THREADS=$(THREADS) \
	$(OPENROAD) -no_splash -exit scripts/clock_tree.tcl || status=1; \
	CLOCK_TREE_DATABASE=$(TOP_FINAL)/6_final.odb CLOCK_TREE_SPEF=$(TOP_FINAL)/6_final.spef \
	CLOCK_TREE_SDC=constraints/limpkin_svd.sdc CLOCK_TREE_LAYERS="M6 M7" CLOCK_TREE_VIEWS=$(SLICE_VIEWS) \
	CLOCK_TREE_THREADS=$(THREADS) $(OPENROAD) -no_splash -exit scripts/clock_tree.tcl || status=1; \
	exit $$status

check-flat-timing: $(TOP_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.odb
	FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v FLAT_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v \
	FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef FLAT_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
	$(STA) -no_splash -exit scripts/flat_timing.tcl

check-utilization:
	$(OPENROAD) -python -no_splash -exit scripts/utilization.py --level svd_slice --database $(SLICE_RESULTS)/2_floorplan.odb
	$(OPENROAD) -python -no_splash -exit scripts/utilization.py --level limpkin_svd --database $(TOP_FINAL)/6_final.odb

# Check the SLVT share of each level
.PHONY: check-vt check-vt-test
check-vt: $(SLICE_FINAL)/6_final.v $(TOP_FINAL)/6_final.v
	$(PYTHON) scripts/vt_share.py $^

# Expect failure on an SLVT-heavy netlist
check-vt-test:
	! $(PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v

# Check the slice input budgets
# The top's arrival at each slice input is held against the slice's own
# budgets, on the top's ECO database with the slice's final views.
BOUNDARY_WORK := build/boundary_budgets
boundary_env = BOUNDARY_DATABASE=$(TOP_FINAL)/6_final.odb BOUNDARY_SPEF=$(TOP_FINAL)/6_final.spef \
	BOUNDARY_VIEWS=$(SLICE_VIEWS) BOUNDARY_THREADS=$(THREADS) OPENROAD=$(OPENROAD) FLOW_HOME=$(FLOW_HOME)

.PHONY: check-boundary check-boundary-test
check-boundary: $(TOP_FINAL)/6_final.odb
	$(boundary_env) BOUNDARY_WORK=$(BOUNDARY_WORK) $(OPENROAD) -no_splash -exit scripts/flat_timing_budgets.tcl

# Expect failure on damaged slice budgets
# The copy of the slice constraints has a near budget of -1,000 ps (setup of
# the row and result inputs) and a hold budget of 2,000 ps on the result
# handshake, and each must be reported on its own line.
BOUNDARY_DAMAGED := $(BOUNDARY_WORK)/damaged
check-boundary-test: $(TOP_FINAL)/6_final.odb
	@mkdir -p $(BOUNDARY_DAMAGED)
	sed -e 's/\$$shift ? 4000 : 350}/$$shift ? 4000 : -1000}/' \
	  -e 's/-min 0 \[get_ports {res_ready res_sent}\]/-min 2000 [get_ports {res_ready res_sent}]/' \
	  constraints/svd_slice.sdc > $(BOUNDARY_DAMAGED)/svd_slice.sdc
	! cmp -s constraints/svd_slice.sdc $(BOUNDARY_DAMAGED)/svd_slice.sdc
	$(boundary_env) BOUNDARY_WORK=$(BOUNDARY_DAMAGED) BOUNDARY_SLICE_SDC=$(BOUNDARY_DAMAGED)/svd_slice.sdc \
	  $(OPENROAD) -no_splash -exit scripts/flat_timing_budgets.tcl > $(BOUNDARY_DAMAGED)/check.log 2>&1; status=$$?; \
	tail -n 40 $(BOUNDARY_DAMAGED)/check.log; \
	[ $$status -ne 0 ] && grep -q "^FLAT_TIMING_BUDGETS FAIL$$" $(BOUNDARY_DAMAGED)/check.log && \
	grep -Eq "^func +slow +row_data +-1000 .*FAIL: setup" $(BOUNDARY_DAMAGED)/check.log && \
	grep -Eq "^func +fast +res_ready +-1000 +2000 .*FAIL:.* hold" $(BOUNDARY_DAMAGED)/check.log
	@echo "check-boundary failed on the damaged budgets"

# Run the hand-off compare's fixture test in CI too
CI_STEPS += check-handoff-compare-test
CI_SMALL_STEPS += check-handoff-compare-test
