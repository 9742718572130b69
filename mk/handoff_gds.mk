# Hand-off GDS check and layout pictures

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CONVERT ?= convert
HANDOFF_GDS := $(TOP_VIEWS)/limpkin_svd.gds
SLICE_GDS := $(SLICE_FINAL)/6_final.gds
GDS_WORK := build/handoff_gds
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: check-handoff-gds check-handoff-gds-test pictures

# Check the hand-off GDS
# The slices must be in place with every cell as in the slice's own GDS, and
# the SRAMs placed.
check-handoff-gds:
	@[ -f $(HANDOFF_GDS) ] || { echo "check-handoff-gds: no $(HANDOFF_GDS), run make handoff-gds"; exit 1; }
	$(GDS_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_GDS) --slice-gds $(SLICE_GDS)

# Expect failure on two damaged copies
# This target writes them to build/handoff_gds: one with the svd_slice cell
# emptied, and one with every shape of a kit cell doubled, as the flow's own
# merge leaves the cells that both levels use. Each must fail for its own
# reason.
define GDS_DAMAGE
import sys
import klayout.db as db
source, kind, name, output = sys.argv[1:]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if kind == "empty":
    cell.clear()
else:
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        for shape in list(shapes.each()):
            shapes.insert(shape)
layout.write(output)
print(f"damaged {name} ({kind}) into {output}")
endef
export GDS_DAMAGE

check-handoff-gds-test:
	@[ -f $(HANDOFF_GDS) ] || { echo "check-handoff-gds-test: no $(HANDOFF_GDS), run make handoff-gds"; exit 1; }
	@mkdir -p $(GDS_WORK)
	$(GDS_PYTHON) -c "$$GDS_DAMAGE" $(HANDOFF_GDS) empty svd_slice $(GDS_WORK)/empty_slice.gds
	$(GDS_PYTHON) -c "$$GDS_DAMAGE" $(HANDOFF_GDS) double INVx1_ASAP7_75t_R $(GDS_WORK)/doubled_cell.gds
	@status=0; \
	for case in "empty_slice:svd_slice holds no shapes" "doubled_cell:INVx1_ASAP7_75t_R [0-9]* shapes for"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  echo "check-handoff-gds-test: $$name must fail"; \
	  if $(GDS_PYTHON) scripts/handoff_gds.py --gds $(GDS_WORK)/$$name.gds --slice-gds $(SLICE_GDS) > $(GDS_WORK)/$$name.log 2>&1; then \
	    cat $(GDS_WORK)/$$name.log; echo "check-handoff-gds-test: FAIL, $$name passed"; status=1; \
	  elif ! grep -q "$$reason" $(GDS_WORK)/$$name.log; then \
	    cat $(GDS_WORK)/$$name.log; echo "check-handoff-gds-test: FAIL, $$name failed without '$$reason'"; status=1; \
	  else \
	    grep "FAIL\|$$reason" $(GDS_WORK)/$$name.log; echo "check-handoff-gds-test: $$name failed as expected"; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "check-handoff-gds-test: PASS"; exit $$status

# Draw both routed levels
# The slice picture is cut to 16 colours, because its M2 texture takes about
# 700 kB as a full-colour PNG.
pictures:
	@mkdir -p $(GDS_WORK) runs/img
	$(GDS_PYTHON) scripts/picture_gds.py --gds $(HANDOFF_GDS) --def $(TOP_FINAL)/6_final.def \
	  --macro-lef $(SRAM_LEF) --output runs/img/limpkin_svd_routed.png
	SLICE_PICTURE_DATABASE=$(SLICE_FINAL)/6_final.odb SLICE_PICTURE_OUTPUT=$(GDS_WORK)/svd_slice_routed.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit -threads $(THREADS) scripts/picture_slice.tcl
	$(CONVERT) $(GDS_WORK)/svd_slice_routed.png -strip -define png:exclude-chunk=date,time -colors 16 \
	  PNG8:runs/img/svd_slice_routed.png
	@ls -l runs/img/limpkin_svd_routed.png runs/img/svd_slice_routed.png
