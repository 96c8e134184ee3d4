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
CTS_ODB := $(RESULTS)/4_cts.odb
CTS_DEF := $(RESULTS)/4_cts.def
GRT_ODB := $(RESULTS)/5_1_grt.odb
ROUTE_ODB := $(RESULTS)/5_2_route.odb
ROUTE_DEF := $(RESULTS)/5_2_route.def
ECO_ODB := $(RESULTS)/5_route.odb
ECO_DEF := $(RESULTS)/5_route.def
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
LAYOUT_IMAGE := $(BUILD)/placed.png

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_ROOT)/flow/config.mk \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(NETLIST) VERILOG_FILES=$(NETLIST)

EQUIV_DIR := $(BUILD)/equiv

# The layout tool's databases are read by OpenROAD and sign-off only as DEF.
define write_def
env DEF_ODB=$(1) DEF_OUT=$(2) $(PNR_RUN) flow/write_def.tcl > $(2).log
endef

.PHONY: all synth floorplan global_place place cts route eco gds views signoff final-image final-utilization final-vt-share image equiv columns column_run clean FORCE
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
  flow/scan_common.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/floorplan_1_2.txt flow/tapcell.tcl flow/pdn.tcl flow/setrc.tcl
GLOBAL_PLACE_INPUTS := $(FLOORPLAN_ODB) flow/scan_stitch.tcl flow/config.mk
PLACE_INPUTS := $(GLOBAL_PLACE_ODB) flow/place_repair.tcl flow/place_report.tcl flow/config.mk
CTS_INPUTS := $(PLACE_ODB) $(FUNC_SDC) flow/config.mk tools/flow.mk flow/clock_common.tcl flow/clock_trunk.tcl \
  flow/clock_post.tcl flow/clock_summary.tcl
ROUTE_INPUTS := $(CTS_ODB) flow/config.mk tools/flow.mk tools/route_layers.tcl
ECO_INPUTS := $(ROUTE_ODB) flow/config.mk flow/eco.tcl
FINISH_INPUTS := $(ECO_ODB) flow/config.mk
EQUIV_INPUTS := $(GLOBAL_PLACE_ODB) $(NETLIST) $(RTL_SOURCES) flow/write_netlist.tcl tools/equiv_prepare.tcl tools/flow.mk

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),COLUMNS=$(COLUMNS) $(TOOL_VERSIONS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,global_place,$(GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(TOOL_VERSIONS)))
$(eval $(call content_stamp,finish,$(FINISH_INPUTS),$(TOOL_VERSIONS)))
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

# CLOCK TREE
cts: $(CTS_DEF)
$(CTS_ODB) $(CTS_DEF) &: $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-4_1_cts do-4_cts
	$(call write_def,$(CTS_ODB),$(CTS_DEF))

# ROUTING
route: $(ROUTE_DEF)
$(ROUTE_ODB) $(ROUTE_DEF) &: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	$(ORFS) do-5_2_route
	$(call write_def,$(ROUTE_ODB),$(ROUTE_DEF))

# TIMING ECO AND FILLER CELLS
eco: $(ECO_DEF)
$(ECO_ODB) $(ECO_DEF) &: $(STAMPS)/eco.sha
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(ECO_ODB),$(ECO_DEF))

# FINAL DATABASE AND GDS
gds: $(FINAL_GDS)
$(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/finish.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)

include tb/probe.mk
include tests/formal/formal.mk
include mk/releases.mk
include mk/frozen.mk
include mk/design_grade.mk
include mk/spares.mk
include mk/spare_check.mk

# HAND-OFF VIEWS
# GDS, abstract, netlist and parasitics of the final layout; a timing model for each corner, the
# constraints of each mode and the regional gate report, each written in a session of its own.
# The view folder holds the views alone: logs and intermediate constraints go to VIEWS_WORK.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
FINAL_ODB := $(RESULTS)/6_final.odb
VIEW_RESULTS ?= $(HANDOFF_RESULTS)
VIEW_GDS ?= $(HANDOFF_GDS)
view_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(ADDITIONAL_LIBS)
VIEW_FILES := $(addprefix $(VIEWS)/im2c,.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc _clock_gates.csv \
  _func_900.sdc _shift_900.sdc _clock_gates_900.csv)
VIEW_RUN = env PLATFORM_DIR=$(KIT) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef $(PNR_RUN) flow/views.tcl

views: $(VIEW_FILES)
	@for file in $(VIEWS)/*; do case " $(VIEW_FILES) " in *" $$file "*) ;; *) echo "removed $$file"; rm -rf $$file;; esac; done
	@ls -l $(VIEW_FILES)
$(VIEWS)/im2c.gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/im2c.v: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.v $@
$(VIEWS)/im2c.spef: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.spef $@
$(VIEWS)/im2c.lef: $(VIEW_GDS) flow/views.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEW_RUN:env=env VIEW_KIND=lef VIEW_LIBS="$(call view_libs,SS)" VIEW_OUT=$@) > $(VIEWS_WORK)/$(@F).log
$(VIEWS_WORK)/no_driving_cell.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	grep -v set_driving_cell $< > $@
$(VIEWS)/im2c_slow.lib $(VIEWS)/im2c_fast.lib: $(VIEWS)/im2c_%.lib: $(VIEW_GDS) $(VIEWS_WORK)/no_driving_cell.sdc flow/views.tcl
	@mkdir -p $(VIEWS)
	$(VIEW_RUN:env=env VIEW_KIND=liberty VIEW_NAME=im2c_$* VIEW_SDC=$(VIEWS_WORK)/no_driving_cell.sdc \
	  VIEW_LIBS="$(call view_libs,$(if $(filter slow,$*),SS,FF))" VIEW_OUT=$@) > $(VIEWS_WORK)/$(@F).log

# The mode constraints must stand alone, so a view that still sources a file is removed.
$(VIEWS)/im2c_func.sdc $(VIEWS)/im2c_shift.sdc: $(VIEWS)/im2c_%.sdc: $(VIEW_GDS) constraints/im2c_%.sdc flow/views.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEW_RUN:env=env VIEW_KIND=sdc VIEW_SDC=$(DESIGN_ROOT)/constraints/im2c_$*.sdc \
	  VIEW_LIBS="$(call view_libs,SS)" VIEW_OUT=$@) > $(VIEWS_WORK)/$(@F).log
	@if grep -nE '^[[:space:]]*source[[:space:]]' $@; then echo "$@ sources another file"; rm -f $@; exit 1; fi

# The 900 MHz grade's constraints: the grade file, then the mode's constraints.
$(VIEWS)/im2c_func_900.sdc $(VIEWS)/im2c_shift_900.sdc: $(VIEWS)/im2c_%_900.sdc: $(VIEW_GDS) constraints/im2c_%.sdc \
  constraints/grade_900mhz.sdc flow/views.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(VIEW_RUN:env=env VIEW_KIND=sdc VIEW_SDC="$(DESIGN_ROOT)/constraints/grade_900mhz.sdc $(DESIGN_ROOT)/constraints/im2c_$*.sdc" \
	  VIEW_LIBS="$(call view_libs,SS)" VIEW_OUT=$@) > $(VIEWS_WORK)/$(@F).log
	@if grep -nE '^[[:space:]]*source[[:space:]]' $@; then echo "$@ sources another file"; rm -f $@; exit 1; fi

# The clock report of the final layout at SS and FF. A missed target is written into the view as
# MISS and fails make clock-report, not the views; a corner that cannot run fails here.
$(VIEWS)/im2c_clock_gates.csv: $(VIEW_GDS) $(FUNC_SDC) scripts/clock_report.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/clock_gates
	-@$(MAKE) --no-print-directory clock-report OWN_STAGE=final CLOCK_DIR=$(VIEWS_WORK)/clock_gates
	@for corner in SS FF; do test -s $(VIEWS_WORK)/clock_gates/report_$$corner.csv \
	  || { echo "no clock report at $$corner"; exit 1; }; done
	cp $(VIEWS_WORK)/clock_gates/clock_report.csv $@
	@awk -F, '$$6 == "MISS"' $@ | wc -l | sed 's/^/rows missed in the gate report: /'
$(VIEWS)/im2c_clock_gates_900.csv: $(VIEW_GDS) $(FUNC_SDC) constraints/grade_900mhz.sdc scripts/clock_report.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/clock_gates_900
	-@$(MAKE) --no-print-directory clock-report OWN_STAGE=final CLOCK_DIR=$(VIEWS_WORK)/clock_gates_900 \
	  CLOCK_GRADE_SDC=$(DESIGN_ROOT)/constraints/grade_900mhz.sdc
	@for corner in SS FF; do test -s $(VIEWS_WORK)/clock_gates_900/report_$$corner.csv \
	  || { echo "no clock report at $$corner"; exit 1; }; done
	cp $(VIEWS_WORK)/clock_gates_900/clock_report.csv $@
	@awk -F, '$$6 == "MISS"' $@ | wc -l | sed 's/^/rows missed in the gate report: /'

# SIGN-OFF
# Release 1.4 is the 1.3 layout with its spare cells (mk/spares.mk). make signoff judges it at
# both speed grades, 1 GHz (signoff/im2c_1g_spares.toml) and 900 MHz (signoff/im2c_spares.toml),
# each run in a folder of its own, and then runs the project's own checks on the 1.4 layout and
# netlist at both grades. Each own check is a make target; SIGNOFF_CHECKS lists them. The 1.3
# configurations (signoff/im2c_1g.toml and signoff/im2c.toml) still judge the start database with
# SIGNOFF_GRADES="im2c_1g im2c". SIGNOFF_OPTIONS passes options to sign-off: --record writes the
# run's figures to runs/signoff.csv, and --release applies the release bars and compares the
# figures with that record, so the two go in separate runs. Releases 1.0 to 1.3 are rebuilt from
# their own commits (mk/releases.mk), and their release runs stay their sign-off.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_OPTIONS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_GRADES ?= im2c_1g_spares im2c_spares
SIGNOFF_CHECKS ?= final-utilization final-vt-share own-checks clock-report-900 ir-rails check-frozen bench-grades \
  bench-status-edges bench-poll-sweep bench-poll-sweep-1.2 bench-egress-fill bench-planted bench-capture-gate \
  bench-capture-gate-netlist \
  bench-capture-reset formal formal-wrong views-check spare-check spare-check-cluster-out
FINAL_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
FINAL_READ = env FINAL_LEFS="$(FINAL_LEFS)" FINAL_DEF=$(HANDOFF_DEF) openroad -no_init -threads $(THREADS) -exit

# PROGRAMS
# make signoff first checks that each program that its stages and own checks run is installed,
# and stops with a plain message that names every one missing: the four tools of tools/flow.mk,
# sign-off, OpenROAD, KLayout (the GDS merge) and a Python with its klayout module (views-check),
# Verilator (probes), SymbiYosys with Yosys, ABC, Yices and Z3 (proofs), patch (planted faults),
# git (release 1.2's testbench) and the shell's tools. signoff-programs-selftest must fail.
SIGNOFF_PROGRAMS ?= $(TEAM_PROGRAMS) signoff openroad klayout verilator sby yosys yosys-smtbmc yosys-abc \
  yices-smt2 z3 python3 tclsh patch timeout git gzip sha256sum awk sed
.PHONY: signoff-programs signoff-programs-selftest
signoff-programs:
	@missing=""; for program in $(SIGNOFF_PROGRAMS); do \
	  command -v $$program > /dev/null 2>&1 || missing="$$missing $$program"; done; \
	  { test -n "$(PYTHON_EXE)" && "$(PYTHON_EXE)" -c "import klayout.db" > /dev/null 2>&1; } \
	    || missing="$$missing PYTHON_EXE(a Python with the klayout module)"; \
	  test -f "$(FLOW_HOME)/Makefile" || missing="$$missing FLOW_HOME(OpenROAD-flow-scripts)"; \
	  if [ -n "$$missing" ]; then \
	    echo "make signoff cannot run: these programs are not installed:$$missing (README.md, section Tools)"; exit 1; fi; \
	  echo "make signoff: all $(words $(SIGNOFF_PROGRAMS)) programs, PYTHON_EXE and FLOW_HOME found"
signoff-programs-selftest:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory signoff-programs SIGNOFF_PROGRAMS="$(SIGNOFF_PROGRAMS) im2c-absent-program" \
	  PYTHON_EXE= > $(BUILD)/signoff_programs_selftest.log 2>&1; then \
	  echo "the program check passed with a program missing"; exit 1; fi
	@grep -q "cannot run: .* im2c-absent-program PYTHON_EXE" $(BUILD)/signoff_programs_selftest.log \
	  || { echo "the program check failed for another reason"; cat $(BUILD)/signoff_programs_selftest.log; exit 1; }
	@echo "the program check fails on a missing program and a missing PYTHON_EXE, as it must"

# The program check runs first: make builds prerequisites in order unless run with -j.
signoff: signoff-programs gds spares views
	@failed=""; for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml --out $(SIGNOFF_OUT)_$$grade -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) \
	    || failed="$$failed $$grade"; done; \
	  for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PROBE_NETLIST=$(HANDOFF_RESULTS)/6_final.v RESET_NETLIST=$(HANDOFF_RESULTS)/6_final.v || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The testbench at both grades' clk_core periods and six seeds (sign-off runs seed 1), with its figures
BENCH_GRADE_SEEDS ?= 1 2 3 4 5 6
.PHONY: bench-grades
bench-grades:
	@status=0; for period in 1.000 1.111; do \
	  echo "=== clk_core at $$period ns"; \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-seeds BENCH_PERIOD_NS=$$period BENCH_SEEDS="$(BENCH_GRADE_SEEDS)" \
	    BENCH_THREADS=$(THREADS) BENCH_OUT=$(DESIGN_ROOT)/build/bench_$$period || status=1; \
	  grep -h '^FIGURE' $(DESIGN_ROOT)/build/bench_$$period/seed_*/*.log | sort | uniq -c; done; exit $$status

# Each rail's static drop at 900 MHz against that of release 1.2 (run r18: 1.3081% and 1.7898% of
# the 630 mV SS supply), from the report of the 900 MHz sign-off run.
IR_RAILS_REPORT ?= $(SIGNOFF_OUT)_im2c_spares/report.json
IR_RAILS_LIMITS := 630 VDD=8.241 VSS=11.276
.PHONY: ir-rails ir-rails-selftest
ir-rails:
	python3 scripts/ir_rails.py $(IR_RAILS_REPORT) $(IR_RAILS_LIMITS)
ir-rails-selftest:
	@if python3 scripts/ir_rails.py tests/cases/bad_ir/report.json $(IR_RAILS_LIMITS); then \
	  echo "the rail check passed its bad case"; exit 1; fi
	@if python3 scripts/ir_rails.py tests/cases/bad_ir/absent.json $(IR_RAILS_LIMITS); then \
	  echo "the rail check passed without a report"; exit 1; fi
	@echo "the rail check fails on its bad cases, as it must"

final-utilization: $(HANDOFF_DEF)
	FINAL_SCRIPT=scripts/utilization.tcl $(FINAL_READ) flow/read_final.tcl
final-vt-share: $(HANDOFF_DEF)
	FINAL_SCRIPT=scripts/vt_share.tcl $(FINAL_READ) flow/read_final.tcl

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
LAYOUT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
image: $(LAYOUT_IMAGE)
final-image: $(BUILD)/final.png
$(BUILD)/placed.png: $(PLACED_DEF) scripts/layout_image.tcl
$(BUILD)/final.png: $(FINAL_DEF) scripts/layout_image.tcl
$(BUILD)/placed.png $(BUILD)/final.png: $(BUILD)/%.png:
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/$*.def LAYOUT_IMAGE=$(BUILD)/$*_full.png LAYOUT_CLOCKS=$(if $(filter final,$*),1,0) \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" openroad -no_init -exit scripts/layout_image.tcl
	convert $(BUILD)/$*_full.png -resize 640x -colors 32 $@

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

# OWN CHECKS
include mk/own_checks.mk
include mk/checks.mk
include mk/views_check.mk
include mk/poll.mk
