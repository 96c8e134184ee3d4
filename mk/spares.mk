# SPARE CELLS OF RELEASE 1.4
# The RTL, constraints and layout scripts of 1.3 stay as they are, so make rebuilds the 1.3
# database first. The spare stage starts from its routed and repaired database, before filler,
# and the layout is finished in a flow variant of its own.
include flow/spares.mk
SPARE_BUILD := $(DESIGN_ROOT)/build/spares
SPARE_RESULTS := $(WORK_HOME)/results/asap7/im2c/spares
SPARE_REPORTS := $(WORK_HOME)/reports/asap7/im2c/spares
SPARE_LOGS := $(WORK_HOME)/logs/asap7/im2c/spares
SPARE_FINAL_DEF := $(SPARE_BUILD)/final.def
SPARE_FINAL_GDS := $(SPARE_BUILD)/final.gds
SPARE_LIST := $(SPARE_BUILD)/spares.csv
# The grid at stacked macros, mended in the same stage (floorplan note, section Grid at the east
# RX macros)
SPARE_GRID_TCL ?= $(DESIGN_ROOT)/flow/spare_grid.tcl

# The layout that the views hand off and that make signoff judges
HANDOFF_RESULTS := $(SPARE_RESULTS)
HANDOFF_DEF := $(SPARE_FINAL_DEF)
HANDOFF_GDS := $(SPARE_FINAL_GDS)
SPARE_ORFS = $(ORFS) FLOW_VARIANT=spares PRE_FILLCELL_TCL=$(DESIGN_ROOT)/flow/spares.tcl SPARE_GRID_TCL=$(SPARE_GRID_TCL)

$(eval $(call content_stamp,spares,$(ECO_ODB) $(RESULTS)/5_1_grt.sdc flow/spares.tcl flow/spares.mk flow/config.mk $(SPARE_GRID_TCL),$(TOOL_VERSIONS)))

.PHONY: spares
spares: $(SPARE_FINAL_GDS)
$(SPARE_FINAL_DEF) $(SPARE_FINAL_GDS) $(SPARE_LIST) &: $(STAMPS)/spares.sha
	rm -rf $(SPARE_RESULTS) $(SPARE_REPORTS) $(SPARE_LOGS) $(SPARE_BUILD) && mkdir -p $(SPARE_RESULTS) $(SPARE_BUILD)
	cp $(ECO_ODB) $(SPARE_RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(SPARE_RESULTS)/5_1_grt.sdc
	$(SPARE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(SPARE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SPARE_ORFS) do-gds
	cp $(SPARE_REPORTS)/spares.txt $(SPARE_REPORTS)/spares.csv $(SPARE_BUILD)/
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_FINAL_DEF)
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_FINAL_GDS)

# LAYOUT PICTURE
# The 1.4 layout with its clock wires, and a red ring at one spare of each cluster.
.PHONY: spares-image
spares-image: $(SPARE_BUILD)/final.png
$(SPARE_BUILD)/final.png: $(SPARE_FINAL_DEF) $(SPARE_LIST) scripts/layout_image.tcl scripts/mark_cells.py
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARE_FINAL_DEF) LAYOUT_IMAGE=$(SPARE_BUILD)/final_full.png LAYOUT_CLOCKS=1 \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" openroad -no_init -exit scripts/layout_image.tcl
	awk -F, 'NR > 1 && $$4 == "spare" && !seen[$$3]++ { print $$1 }' $(SPARE_LIST) > $(SPARE_BUILD)/marked_cells.txt
	python3 scripts/mark_cells.py $(SPARE_FINAL_DEF) $(SPARE_BUILD)/marked_cells.txt $(SPARE_BUILD)/final_full.png \
	  $(SPARE_BUILD)/final_marked.png 0.2
	convert $(SPARE_BUILD)/final_marked.png -resize 640x -colors 32 $@
