include flow/config.mk
include tools/flow.mk

THREADS ?= 8
BUILD := $(DESIGN_ROOT)/build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/im2c.v
RESULTS := $(WORK_HOME)/results/asap7/im2c/base
REPORTS := $(WORK_HOME)/reports/asap7/im2c/base
LOGS := $(WORK_HOME)/logs/asap7/im2c/base
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
GLOBAL_PLACE_ODB := $(RESULTS)/3_3_place_gp.odb
PLACE_ODB := $(RESULTS)/3_place.odb
PLACED_DEF := $(BUILD)/placed.def
LAYOUT_IMAGE := $(BUILD)/placed.png

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_ROOT)/flow/config.mk \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(NETLIST) VERILOG_FILES=$(NETLIST)

EQUIV_DIR := $(BUILD)/equiv

.PHONY: all synth floorplan global_place place image equiv columns column_run clean FORCE
all: place image

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever the file dates say; a stamp is
# rewritten only when its hash differs.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT_FILE) flow/config.mk tools/flow.mk
FLOORPLAN_INPUTS := $(NETLIST) $(SYNTH_DIR)/synchronizers.txt $(FUNC_SDC) flow/config.mk flow/floorplan.tcl \
  flow/scan_common.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/setrc.tcl
GLOBAL_PLACE_INPUTS := $(FLOORPLAN_ODB) flow/scan_stitch.tcl flow/config.mk
PLACE_INPUTS := $(GLOBAL_PLACE_ODB) flow/place_repair.tcl flow/place_report.tcl flow/config.mk
EQUIV_INPUTS := $(GLOBAL_PLACE_ODB) $(NETLIST) $(RTL_SOURCES) flow/write_netlist.tcl tools/equiv_prepare.tcl tools/flow.mk

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),COLUMNS=$(COLUMNS) $(TOOL_VERSIONS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,global_place,$(GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,equiv,$(EQUIV_INPUTS),COLUMNS=$(COLUMNS) $(TOOL_VERSIONS)))

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST) $(SYNTH_DIR)/synchronizers.txt &: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR))
	tclsh flow/unit_cells.tcl $(NETLIST) | tee $(SYNTH_DIR)/units.txt

# FLOORPLAN
floorplan: $(FLOORPLAN_ODB)
$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha
	rm -rf $(RESULTS) $(REPORTS) $(LOGS)
	$(ORFS) do-yosys do-1_synth do-floorplan

# PLACEMENT
global_place: $(GLOBAL_PLACE_ODB)
$(GLOBAL_PLACE_ODB): $(STAMPS)/global_place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(PLACED_DEF)
$(PLACE_ODB) $(PLACED_DEF) &: $(STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/placed.def $(PLACED_DEF)

# EQUIVALENCE
# The last netlist of the flow that CI runs, after global placement with the chains stitched,
# against the RTL.
equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/passed: $(STAMPS)/equiv.sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	env NETLIST_ODB=$(GLOBAL_PLACE_ODB) NETLIST_OUT=$(EQUIV_DIR)/placed.v $(PNR_RUN) flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log
	$(call equiv_run,$(EQUIV_DIR),$(EQUIV_DIR)/placed.v)
	touch $@

# The picture is drawn at a row height a pixel and then reduced to a small file.
image: $(LAYOUT_IMAGE)
$(LAYOUT_IMAGE): $(PLACED_DEF) scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(BUILD)/placed_full.png \
	  LAYOUT_LEFS="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)" \
	  openroad -no_init -exit scripts/layout_image.tcl
	convert $(BUILD)/placed_full.png -resize 640x -colors 32 $@

# COLUMN COUNT
# Synthesizes every accepted COLUMNS value and tabulates the cells per unit.
COLUMN_VALUES := 2 3 4 5 6
columns: $(foreach n,$(COLUMN_VALUES),$(BUILD)/columns/$(n)/units.txt)
	@for n in $(COLUMN_VALUES); do echo "COLUMNS=$$n"; cat $(BUILD)/columns/$$n/units.txt; done
$(BUILD)/columns/%/units.txt: $(SYNTH_INPUTS)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(MAKE) --no-print-directory column_run COLUMNS=$* COLUMN_DIR=$(dir $@)
column_run:
	$(call synth_run,$(COLUMN_DIR))
	tclsh flow/unit_cells.tcl $(COLUMN_DIR)/im2c.v > $(COLUMN_DIR)/units.txt

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(WORK_HOME) $(BUILD)/columns $(PLACED_DEF) $(LAYOUT_IMAGE)
