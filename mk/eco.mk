# FUNCTIONAL ECO OF RELEASE 1.2
# The RTL of release 1.1 stays in rtl/, and make rebuilds its database as before. The change is
# an RTL patch in eco/, applied to a copy of rtl/ in the build folder. The copy is synthesized,
# the cones of the changed registers are carried into the routed database of 1.1, and the layout
# is finished in a flow variant of its own.
ECO_BUILD := $(DESIGN_ROOT)/build/eco
ECO_PATCH := $(DESIGN_ROOT)/eco/capture_abort.patch
ECO_REGISTERS := $(DESIGN_ROOT)/flow/eco_registers.txt
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_RTL := $(patsubst $(DESIGN_ROOT)/rtl/%,$(ECO_RTL_DIR)/%,$(RTL_SOURCES))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/im2c.v
ECO_CONES := $(ECO_BUILD)/cones
ECO_RESULTS := $(WORK_HOME)/results/asap7/im2c/eco
ECO_REPORTS := $(WORK_HOME)/reports/asap7/im2c/eco
ECO_LOGS := $(WORK_HOME)/logs/asap7/im2c/eco
ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco PRE_FILLCELL_TCL=$(DESIGN_ROOT)/flow/eco_functional.tcl ECO_CONES=$(ECO_CONES)
ECO_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)

.PHONY: eco-rtl eco-synth eco-cones eco-layout eco

$(eval $(call content_stamp,eco_rtl,$(RTL_SOURCES) $(ECO_PATCH),))
$(eval $(call content_stamp,eco_synth,$(ECO_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT_FILE) flow/config.mk tools/flow.mk,COLUMNS=$(COLUMNS) $(TOOL_VERSIONS)))
$(eval $(call content_stamp,eco_cones,$(ECO_NETLIST) $(ECO_ODB) $(ECO_REGISTERS) flow/eco_cones.py flow/write_netlist.tcl,$(TOOL_VERSIONS)))
$(eval $(call content_stamp,eco_layout,$(ECO_CONES)/cones.tcl $(ECO_ODB) flow/eco_functional.tcl flow/config.mk,$(TOOL_VERSIONS)))

# PATCHED RTL
# The design description of the ECO's sign-off is the project's, with the patched copies of the
# RTL in place of rtl/.
ECO_DESIGN := $(ECO_BUILD)/design.json
eco-rtl: $(ECO_RTL) $(ECO_DESIGN)
$(ECO_RTL) $(ECO_DESIGN) &: $(STAMPS)/eco_rtl.sha design.json
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_BUILD)
	cp -r $(DESIGN_ROOT)/rtl $(ECO_RTL_DIR)
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["build/eco/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): RTL_SOURCES := $(ECO_RTL)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call synth_run,$(ECO_SYNTH))
	tclsh flow/unit_cells.tcl $(ECO_NETLIST) | tee $(ECO_SYNTH)/units.txt

# CONES OF THE CHANGED REGISTERS
# The start netlist is written from the routed and repaired database of 1.1, before its filler.
eco-cones: $(ECO_CONES)/cones.tcl
$(ECO_CONES)/cones.tcl: $(STAMPS)/eco_cones.sha
	rm -rf $(ECO_CONES) && mkdir -p $(ECO_CONES)
	env NETLIST_ODB=$(ECO_ODB) NETLIST_OUT=$(ECO_CONES)/start.v $(PNR_RUN) flow/write_netlist.tcl > $(ECO_CONES)/start.log
	grep -v '^#' $(ECO_REGISTERS) | grep . > $(ECO_CONES)/registers.txt
	python3 flow/eco_cones.py $(ECO_CONES)/start.v $(ECO_NETLIST) $(ECO_CONES)/registers.txt $(ECO_CONES) $(ECO_LEFS) \
	  | tee $(ECO_CONES)/cones.log

# LAYOUT
# The variant starts from the routed database of 1.1 with its timing ECO and filler cells, and the
# hook before the filler step makes the edits. The rest of the variant is the stock finish.
eco-layout: $(ECO_FINAL_GDS)
$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) &: $(STAMPS)/eco_layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS)
	cp $(ECO_ODB) $(ECO_RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)

eco: $(ECO_FINAL_GDS)

# PATHS OF THE CHANGED REGISTERS
# The worst setup and hold path into each changed register and into the capture gate's enable,
# at SS and FF, on the layout of 1.1 (before) and on the ECO layout (after).
ECO_PATHS := $(ECO_BUILD)/paths
define eco_paths_run
env PATHS_DEF=$(1) PATHS_SPEF=$(2) PATHS_SDC=$(FUNC_SDC) PATHS_LEFS="$(OWN_LEFS)" \
  PATHS_LIBS="$(call own_cell_libs,$(3)) $(OWN_MACRO_LIBS)" PATHS_REGISTERS=$(ECO_REGISTERS) \
  PATHS_OUT=$(ECO_PATHS)/$(4)_$(3).csv PLATFORM_DIR=$(OWN_KIT) \
  openroad -no_init -threads $(OWN_THREADS) -exit scripts/eco_paths.tcl > $(ECO_PATHS)/$(4)_$(3).log 2>&1 \
  || { tail -5 $(ECO_PATHS)/$(4)_$(3).log; exit 1; }
endef
.PHONY: eco-paths
eco-paths: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_PATHS)
	@$(call eco_paths_run,$(FINAL_DEF),$(RESULTS)/6_final.spef,SS,before)
	@$(call eco_paths_run,$(FINAL_DEF),$(RESULTS)/6_final.spef,FF,before)
	@$(call eco_paths_run,$(ECO_FINAL_DEF),$(ECO_RESULTS)/6_final.spef,SS,after)
	@$(call eco_paths_run,$(ECO_FINAL_DEF),$(ECO_RESULTS)/6_final.spef,FF,after)
	@for file in $(ECO_PATHS)/*.csv; do echo "$$file"; cat $$file; done

# OWN CHECKS OF THE ECO
# Scan shift through every chain and the clock report on the ECO layout, the four-state reset run
# on the patched RTL and the ECO's final netlist, utilization and threshold shares of the ECO
# layout, the paths of the changed registers, the except list against the removed cells, and the
# capture-gate probe on the patched RTL and the ECO netlist.
ECO_OWN_CHECKS ?= eco-layout-checks eco-utilization eco-vt-share eco-except-check eco-paths eco-probe eco-formal
.PHONY: eco-formal eco-probe eco-own-checks eco-layout-checks eco-utilization eco-vt-share eco-except-check eco-except-selftest
eco-own-checks:
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi
eco-layout-checks: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory own-checks OWN_STAGE=eco RESET_NETLIST=$(ECO_RESULTS)/6_final.v RTL_SOURCES="$(ECO_RTL)"
eco-utilization: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory final-utilization FINAL_DEF=$(ECO_FINAL_DEF)
eco-vt-share: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory final-vt-share FINAL_DEF=$(ECO_FINAL_DEF)
eco-probe: $(ECO_FINAL_DEF) $(OWN_CELLS)
	$(MAKE) --no-print-directory bench-capture-gate
	$(MAKE) --no-print-directory bench-capture-gate-release
	$(MAKE) --no-print-directory bench-capture-gate-netlist ECO_BENCH_NETLIST=$(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory bench-capture-reset compare-locked compare-resume compare-stop
	$(MAKE) --no-print-directory compare-selftest compare-stop-selftest
# The unit proofs of the two mutant survivors on the patched RTL, and their wrong properties,
# which must fail.
eco-formal: $(ECO_RTL)
	$(MAKE) --no-print-directory formal FORMAL_RTL=$(ECO_RTL_DIR) FORMAL_BUILD=$(ECO_BUILD)/formal
	@if $(MAKE) --no-print-directory formal FORMAL_RTL=$(ECO_RTL_DIR) FORMAL_BUILD=$(ECO_BUILD)/formal_wrong \
	  FORMAL_TASKS=wrong; then echo "a wrong property was proved"; exit 1; fi
	@echo "both wrong properties fail, as they must"
eco-except-check: $(ECO_CONES)/cones.tcl
	python3 scripts/eco_except_check.py signoff/im2c_eco.toml $(ECO_CONES)/removed.txt
eco-except-selftest:
	@if python3 scripts/eco_except_check.py signoff/im2c_eco.toml tests/cases/bad_eco_except/removed.txt; then \
	  echo "the except check passed its bad case"; exit 1; fi
	@echo "the except check fails on its bad case, as it must"

# LAYOUT PICTURE
# The final ECO layout with its clock wires, and a red ring around each cell that the ECO added.
.PHONY: eco-image
eco-image: $(ECO_BUILD)/final.png
$(ECO_BUILD)/final.png: $(ECO_FINAL_DEF) scripts/layout_image.tcl scripts/mark_cells.py
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_IMAGE=$(ECO_BUILD)/final_full.png LAYOUT_CLOCKS=1 \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" openroad -no_init -exit scripts/layout_image.tcl
	python3 scripts/mark_cells.py $(ECO_FINAL_DEF) $(ECO_REPORTS)/eco_added_cells.txt $(ECO_BUILD)/final_full.png \
	  $(ECO_BUILD)/final_marked.png 0.2
	convert $(ECO_BUILD)/final_marked.png -resize 640x -colors 32 $@
