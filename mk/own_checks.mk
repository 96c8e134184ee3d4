# OWN CHECKS OF THE LAYOUT AND THE RESETS
OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_BUILD := $(OWN_ROOT)/build/own_checks
OWN_RESULTS := $(OWN_ROOT)/build/flow/orfs/results/asap7/im2c/base
OWN_KIT := $(FLOW_HOME)/platforms/asap7
OWN_THREADS ?= 4
SIM_THREADS := $(OWN_THREADS)
include $(OWN_ROOT)/tools/sim.mk

# Layout stage that the scan shift and the clock report read: placed, cts or final.
OWN_STAGE ?= final

.PHONY: own-checks scan-shift reset-sim clock-report clock-report-900 own-checks-selftest

own-checks:
	$(MAKE) --no-print-directory -k scan-shift reset-sim clock-report

# LIBRARIES
own_cell_libs = $(foreach vt,RVT LVT SLVT, \
  $(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 \
    SIMPLE_$(vt)_$(1)_nldm_211120,$(OWN_KIT)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(OWN_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
OWN_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
OWN_MACRO_LIBS := $(foreach macro,$(OWN_MACROS),$(OWN_KIT)/lib/NLDM/$(macro).lib)
OWN_LEFS := $(OWN_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(OWN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(OWN_MACROS),$(OWN_KIT)/lef/$(macro).lef)

# The kit's cell models are UDPs with timing checks and exist for RVT alone, so every cell of
# every threshold gets a zero-delay model from its Liberty function instead. Netlists take their
# clock gates from there too; the RTL takes the project's model.
OWN_CELLS := $(OWN_BUILD)/cells/cells.v
OWN_MACRO_MODELS := $(foreach macro,$(OWN_MACROS),$(OWN_ROOT)/models/$(macro).v)
OWN_RTL_MODELS := $(OWN_ROOT)/models/ICGx1_ASAP7_75t_L.v $(OWN_MACRO_MODELS)
$(OWN_CELLS): $(OWN_ROOT)/scripts/scan_shift_cells.tcl
	@mkdir -p $(dir $@)
	env CELLS_OUT=$@.new CELLS_LIBS="$(call own_cell_libs,SS)" yosys -q -c $< > $(dir $@)cells.log 2>&1 \
	  || { tail -5 $(dir $@)cells.log; exit 1; }
	mv $@.new $@

# NETLIST OF A STAGE
# Placed and clock tree databases are written out by the layout tool; the final netlist is the flow's own.
own_odb_placed := $(OWN_RESULTS)/3_place.odb
own_final_final := $(HANDOFF_RESULTS)
own_odb_cts := $(OWN_RESULTS)/4_cts.odb
define own_netlist
@mkdir -p $(dir $(2))
@if [ "$(1)" = final ]; then \
  test -f $(own_final_$(1))/6_final.v || { echo "no final netlist $(own_final_$(1))/6_final.v"; exit 1; }; \
  cp $(own_final_$(1))/6_final.v $(2); \
else \
  test -f "$(own_odb_$(1))" || { echo "no database for stage '$(1)' (placed, cts or final)"; exit 1; }; \
  env NETLIST_ODB=$(own_odb_$(1)) NETLIST_OUT=$(2) $(PNR_EXE) -no_init -threads $(OWN_THREADS) -exit \
    $(OWN_ROOT)/flow/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }; \
fi
endef

# SCAN SHIFT
# $(1) netlist, $(2) chain table, $(3) folder, $(4) spare list or empty. Passes only on the bench's
# own PASS line. The final netlist holds the spare flops, which join no chain.
define scan_shift_run
mkdir -p $(3) && tclsh $(OWN_ROOT)/scripts/scan_shift.tcl $(2) $(1) $(3)/plusargs.f $(4) && \
  printf '%s\n' $(OWN_CELLS) $(OWN_MACRO_MODELS) $(1) $(OWN_ROOT)/scripts/scan_shift_tb.sv > $(3)/files.f && \
  { $(call sim_run,$(3)/files.f,scan_shift_tb,-f $(3)/plusargs.f,$(3)/sim.log); status=$$?; \
  grep -E "^chain|SCAN SHIFT|ERROR|FATAL" $(3)/sim.log || tail -20 $(3)/sim.log; \
  [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(3)/sim.log; }
endef

SCAN_DIR := $(OWN_BUILD)/scan_shift/$(OWN_STAGE)
SCAN_TABLE := $(OWN_RESULTS)/scan_chains.tsv
scan-shift: $(OWN_CELLS)
	$(call own_netlist,$(OWN_STAGE),$(SCAN_DIR)/netlist.v)
	@$(call scan_shift_run,$(SCAN_DIR)/netlist.v,$(SCAN_TABLE),$(SCAN_DIR),$(if $(filter final,$(OWN_STAGE)),$(SPARE_LIST)))

# FOUR-STATE RESET RUNS
# $(1) design files, $(2) folder. Passes only on the bench's own PASS line.
define reset_sim_run
mkdir -p $(2) && printf '%s\n' $(1) $(OWN_ROOT)/tb/reset_xcheck.sv > $(2)/files.f && \
  { $(call sim_run,$(2)/files.f,reset_xcheck,,$(2)/sim.log); status=$$?; \
  grep -E "RESET XCHECK|unknown|ERROR|FATAL|error" $(2)/sim.log || tail -20 $(2)/sim.log; \
  [ $$status -eq 0 ] && grep -q "^RESET XCHECK PASS" $(2)/sim.log; }
endef

RESET_DIR := $(OWN_BUILD)/reset_sim
RESET_RTL = $(RTL_SOURCES)
RESET_NETLIST ?= $(OWN_ROOT)/build/flow/synth/im2c.v
reset-sim: $(OWN_CELLS)
	@test -f $(RESET_NETLIST) || { echo "no netlist $(RESET_NETLIST)"; exit 1; }
	@status=0; \
	echo "reset run on the RTL"; \
	( $(call reset_sim_run,$(RESET_RTL) $(OWN_RTL_MODELS),$(RESET_DIR)/rtl) ) || status=1; \
	echo "reset run on the synthesized netlist $(RESET_NETLIST)"; \
	( $(call reset_sim_run,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(RESET_NETLIST),$(RESET_DIR)/netlist) ) || status=1; \
	exit $$status

# CLOCK REPORT
# One timing session a corner; both always run. make views copies the final stage's report into
# the view folder as the regional gate report.
clock_def_placed := $(OWN_ROOT)/build/flow/placed.def
clock_def_cts := $(OWN_RESULTS)/4_cts.def
clock_def_final := $(HANDOFF_DEF)
clock_spef_final := $(HANDOFF_RESULTS)/6_final.spef
CLOCK_DIR := $(OWN_BUILD)/clock_report/$(OWN_STAGE)
# The constraints are those of the 1 GHz grade unless a grade file is read ahead of them.
CLOCK_GRADE_SDC ?=

# $(1) DEF, $(2) SDC, $(3) SPEF or empty, $(4) corner, $(5) libraries, $(6) folder
define clock_report_run
env CLOCK_DEF=$(1) CLOCK_SDC=$(2) CLOCK_GRADE_SDC=$(CLOCK_GRADE_SDC) CLOCK_SPEF=$(3) CLOCK_RC=$(if $(3),,$(OWN_ROOT)/flow/setrc.tcl) \
  CLOCK_CORNER=$(4) CLOCK_LEFS="$(OWN_LEFS)" CLOCK_LIBS="$(5) $(OWN_MACRO_LIBS)" PLATFORM_DIR=$(OWN_KIT) \
  CLOCK_REPORT=$(6)/report_$(4).csv CLOCK_SINKS=$(6)/sinks_$(4).csv \
  openroad -no_init -threads $(OWN_THREADS) -exit $(OWN_ROOT)/scripts/clock_report.tcl > $(6)/report_$(4).log 2>&1; \
  status=$$?; grep -E "MISS|CLOCK REPORT" $(6)/report_$(4).log || tail -20 $(6)/report_$(4).log; exit $$status
endef

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/report_*.csv $(CLOCK_DIR)/clock_report.csv
	@test -n "$(clock_def_$(OWN_STAGE))" || { echo "no layout stage '$(OWN_STAGE)' (placed, cts or final)"; exit 1; }
	@status=0; \
	( $(call clock_report_run,$(clock_def_$(OWN_STAGE)),$(OWN_ROOT)/constraints/im2c_func.sdc,$(clock_spef_$(OWN_STAGE)),SS,$(call own_cell_libs,SS),$(CLOCK_DIR)) ) || status=1; \
	( $(call clock_report_run,$(clock_def_$(OWN_STAGE)),$(OWN_ROOT)/constraints/im2c_func.sdc,$(clock_spef_$(OWN_STAGE)),FF,$(call own_cell_libs,FF),$(CLOCK_DIR)) ) || status=1; \
	for corner in SS FF; do test -f $(CLOCK_DIR)/report_$$corner.csv || status=1; done; \
	{ cat $(CLOCK_DIR)/report_SS.csv; tail -n +2 $(CLOCK_DIR)/report_FF.csv; } > $(CLOCK_DIR)/clock_report.csv 2>/dev/null; \
	echo "report: $(CLOCK_DIR)/clock_report.csv"; \
	exit $$status

# The same report at the 900 MHz grade
clock-report-900:
	$(MAKE) --no-print-directory clock-report CLOCK_GRADE_SDC=$(OWN_ROOT)/constraints/grade_900mhz.sdc \
	  CLOCK_DIR=$(OWN_BUILD)/clock_report/$(OWN_STAGE)_900

# BAD INPUTS
# Each check must fail on its bad case with the planted fault named, and fail when it cannot run.
SELFTEST_DIR := $(OWN_BUILD)/selftest
SELFTEST_STAGE ?= placed
BAD_CLOCK_MISSES := "insertion delay (ps) clk_core" "skew (ps) clk_core" "gated share (%) clk_core" \
  "clock tree cells clk_tx" "gate arrival (ps) u_cg_capture" "enable slack (ps) u_cg_capture" \
  "regional gate u_cg_adapt" "gate spread (ps) all" "clock pin slew (ps)"

own-checks-selftest: $(OWN_CELLS)
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/scan $(SELFTEST_DIR)/reset/rtl $(SELFTEST_DIR)/clock
	@echo "=== scan shift on a netlist with chain 3 broken"
	$(call own_netlist,$(SELFTEST_STAGE),$(SELFTEST_DIR)/scan/netlist.v)
	tclsh $(OWN_ROOT)/tests/cases/bad_scan_shift/break_chain.tcl $(SCAN_TABLE) $(SELFTEST_DIR)/scan/netlist.v \
	  $(SELFTEST_DIR)/scan/broken.v
	@if ( $(call scan_shift_run,$(SELFTEST_DIR)/scan/broken.v,$(SCAN_TABLE),$(SELFTEST_DIR)/scan/run) ) \
	  > $(SELFTEST_DIR)/scan/make.log 2>&1; then \
	  echo "scan shift passed its bad case"; exit 1; fi
	@grep -E "^chain 3|SCAN SHIFT" $(SELFTEST_DIR)/scan/run/sim.log
	@grep -q "SCAN SHIFT FAIL: 1 of 8 chains wrong" $(SELFTEST_DIR)/scan/run/sim.log \
	  || { echo "scan shift missed the broken chain"; exit 1; }
	@if tclsh $(OWN_ROOT)/scripts/scan_shift.tcl $(OWN_ROOT)/tests/cases/bad_scan_shift/bad_table.tsv \
	  $(SELFTEST_DIR)/scan/netlist.v $(SELFTEST_DIR)/scan/plusargs.f > $(SELFTEST_DIR)/scan/table.log 2>&1; then \
	  echo "scan shift took a broken chain table"; exit 1; fi
	@grep "cannot run" $(SELFTEST_DIR)/scan/table.log
	@printf '%s\n' instance,master,cluster,role spare_c0_sdfh_0,SDFHx1_ASAP7_75t_R,c0,spare > $(SELFTEST_DIR)/scan/spares.csv
	@if tclsh $(OWN_ROOT)/scripts/scan_shift.tcl $(SCAN_TABLE) $(SELFTEST_DIR)/scan/netlist.v $(SELFTEST_DIR)/scan/plusargs.f \
	  $(SELFTEST_DIR)/scan/spares.csv > $(SELFTEST_DIR)/scan/spares.log 2>&1; then \
	  echo "scan shift took a spare list that names no flop of the netlist"; exit 1; fi
	@grep "cannot run: spare flop" $(SELFTEST_DIR)/scan/spares.log
	@printf '%s\n' instance,master,cluster,role "$$(sed -n 2p $(SCAN_TABLE) | cut -f3 | tr -d '\\'),SDFHx1_ASAP7_75t_R,c0,used_unscanned" \
	  > $(SELFTEST_DIR)/scan/unscanned.csv
	@if tclsh $(OWN_ROOT)/scripts/scan_shift.tcl $(SCAN_TABLE) $(SELFTEST_DIR)/scan/netlist.v $(SELFTEST_DIR)/scan/plusargs.f \
	  $(SELFTEST_DIR)/scan/unscanned.csv > $(SELFTEST_DIR)/scan/unscanned.log 2>&1; then \
	  echo "scan shift took a chain flop listed as used_unscanned"; exit 1; fi
	@grep "cannot run: spare flop .* stands on chain" $(SELFTEST_DIR)/scan/unscanned.log
	@echo "=== reset run on RTL with the response queue count left unreset"
	sed -f $(OWN_ROOT)/tests/cases/bad_reset/unreset_out_count.sed $(OWN_ROOT)/rtl/im2c_control.sv \
	  > $(SELFTEST_DIR)/reset/rtl/im2c_control.sv
	@! cmp -s $(OWN_ROOT)/rtl/im2c_control.sv $(SELFTEST_DIR)/reset/rtl/im2c_control.sv \
	  || { echo "the reset patch no longer applies to rtl/im2c_control.sv"; exit 1; }
	@if ( $(call reset_sim_run,$(subst $(OWN_ROOT)/rtl/im2c_control.sv,$(SELFTEST_DIR)/reset/rtl/im2c_control.sv,$(RESET_RTL)) $(OWN_RTL_MODELS),$(SELFTEST_DIR)/reset/run) ) \
	  > $(SELFTEST_DIR)/reset/make.log 2>&1; then \
	  echo "reset run passed its bad case"; exit 1; fi
	@grep -E "unknown in|RESET XCHECK" $(SELFTEST_DIR)/reset/run/sim.log
	@grep -q "msg_out_tvalid unknown in" $(SELFTEST_DIR)/reset/run/sim.log \
	  || { echo "reset run missed the unreset register"; exit 1; }
	@if ( $(call reset_sim_run,$(RESET_RTL),$(SELFTEST_DIR)/reset/models) ) \
	  > $(SELFTEST_DIR)/reset/models.log 2>&1; then \
	  echo "reset run passed without its macro and clock gate models"; exit 1; fi
	@echo "reset run without models fails, as it must"
	@echo "=== clock report on a small layout with planted misses"
	env BAD_DEF=$(SELFTEST_DIR)/clock/tiny.def openroad -no_init -exit \
	  $(OWN_ROOT)/tests/cases/bad_clock/make_def.tcl > $(SELFTEST_DIR)/clock/make_def.log 2>&1
	@if ( $(call clock_report_run,$(SELFTEST_DIR)/clock/tiny.def,$(OWN_ROOT)/tests/cases/bad_clock/tiny.sdc,,SS,$(call own_cell_libs,SS),$(SELFTEST_DIR)/clock) ) \
	  > $(SELFTEST_DIR)/clock/check.log; then echo "clock report passed its bad case"; exit 1; fi
	@cat $(SELFTEST_DIR)/clock/check.log
	@for miss in $(BAD_CLOCK_MISSES); do \
	  grep -qF "MISS  SS $$miss" $(SELFTEST_DIR)/clock/check.log || { echo "clock report missed: $$miss"; exit 1; }; done
	@echo "=== clock report with the capture gate's enable at 0 ps minimum input delay"
	@mkdir -p $(SELFTEST_DIR)/clock/hold
	{ cat $(OWN_ROOT)/tests/cases/bad_clock/tiny.sdc; \
	  echo 'set_input_delay -clock clk_core -min 0 [get_ports late_enable]'; } > $(SELFTEST_DIR)/clock/hold/hold.sdc
	@if ( $(call clock_report_run,$(SELFTEST_DIR)/clock/tiny.def,$(SELFTEST_DIR)/clock/hold/hold.sdc,,SS,$(call own_cell_libs,SS),$(SELFTEST_DIR)/clock/hold) ) \
	  > $(SELFTEST_DIR)/clock/hold.log; then echo "clock report passed a hold miss"; exit 1; fi
	@grep -F "enable hold slack" $(SELFTEST_DIR)/clock/hold.log
	@grep -qF "MISS  SS enable hold slack (ps) u_cg_capture" $(SELFTEST_DIR)/clock/hold.log \
	  || { echo "clock report missed: enable hold slack (ps) u_cg_capture"; exit 1; }
	@grep -q "^SS,enable hold slack (ps),u_cg_filter0,[0-9.]*,above 0,met$$" $(SELFTEST_DIR)/clock/hold/report_SS.csv \
	  || { echo "clock report did not pass the hold of u_cg_filter0"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)/clock/spef
	@if ( $(call clock_report_run,$(SELFTEST_DIR)/clock/tiny.def,$(OWN_ROOT)/tests/cases/bad_clock/tiny.sdc,$(OWN_ROOT)/tests/cases/bad_clock/tiny.spef,SS,$(call own_cell_libs,SS),$(SELFTEST_DIR)/clock/spef) ) \
	  > $(SELFTEST_DIR)/clock/spef.log; then echo "clock report passed with bare clock nets"; exit 1; fi
	@grep -F "MISS  SS clock nets without parasitics clk_core" $(SELFTEST_DIR)/clock/spef.log \
	  || { echo "clock report missed the bare clock nets"; exit 1; }
	@if ( $(call clock_report_run,$(SELFTEST_DIR)/clock/absent.def,$(OWN_ROOT)/tests/cases/bad_clock/tiny.sdc,,SS,$(call own_cell_libs,SS),$(SELFTEST_DIR)/clock) ) \
	  > $(SELFTEST_DIR)/clock/absent.log; then echo "clock report passed without a layout"; exit 1; fi
	@grep "cannot run" $(SELFTEST_DIR)/clock/absent.log
	@echo "own checks: every bad case failed, as it must"
