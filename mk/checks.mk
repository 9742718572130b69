# Project checks
# What the sign-off command does not measure: the four-state reset run, the
# clock-trunk share with skew and insertion delay, flat timing across the
# hierarchy and utilization. They read the routed levels.
STA ?= sta
.PHONY: checks check-reset-x check-clock-tree check-flat-timing check-utilization
checks: check-reset-x check-clock-tree check-flat-timing check-utilization check-vt check-handoff

check-reset-x: $(TOP_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.odb
	$(PYTHON) scripts/reset_x.py --top-netlist $(TOP_FINAL)/6_final.v --slice-netlist $(SLICE_FINAL)/6_final.v

# Both levels run even when the first fails.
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

# SLVT share of each level's final netlist
.PHONY: check-vt check-vt-test
check-vt: $(SLICE_FINAL)/6_final.v $(TOP_FINAL)/6_final.v
	$(PYTHON) scripts/vt_share.py $^

# The check must fail on a netlist with too many SLVT cells
check-vt-test:
	! $(PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v
