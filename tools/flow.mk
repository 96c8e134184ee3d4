# TEAM TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := poppy
EQUIV_EXE := eqcheck
# The four programs by name, for the check that make signoff makes before it starts.
TEAM_PROGRAMS := $(SYNTH_EXE) laypnr $(SIM_EXE) $(EQUIV_EXE)
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1) $(shell $(PNR_EXE) -version 2>/dev/null | tail -1)

# SYNTHESIS
# The script reads its settings from the environment; the stand-in or the RTL, the SDC and the
# libraries come from flow/config.mk.
SYNTH_SCRIPT_FILE := $(DESIGN_ROOT)/tools/synth.tcl
define synth_run
@echo "synthesis in $(1)"; env SYNTH_RESULTS=$(1) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN_NAME) SYNTH_COLUMNS=$(COLUMNS) \
	  SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_SETRC=$(KIT)/setRC.tcl SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_TIEHI="$(SYNTH_TIEHI)" SYNTH_TIELO="$(SYNTH_TIELO)" \
	  $(SYNTH_EXE) --run-record $(1)/run.json $(SYNTH_SCRIPT_FILE) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
# The layout tool takes OpenROAD's command line, so the stock flow runs on it unchanged.
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# EQUIVALENCE
# The reference is the RTL without the scan outputs, which the RTL ties low and the layout
# stitches; scan_en is held at 0 and the three clocks are checked without the pulse rule.
# eqcheck refuses links in its paths and inputs in its own folder, so it runs in the resolved
# folder with the inputs one level below.
define equiv_run
@echo "equivalence in $(1)"
cd $$(realpath $(1)) && $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
  -G COLUMNS=$(COLUMNS) --ignore-assertions --remove-port scan_out --findings in/ref.found -o in/ref.v \
  $(RTL_SOURCES) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
cp -r $(SYNTH_DIR)/stages $$(realpath $(1))/in/stages
EQUIV_THREADS=$(THREADS) tclsh $(DESIGN_ROOT)/tools/equiv_prepare.tcl $$(realpath $(1)) $(2) "$(EQUIV_LIBS) $(SYNTH_MACRO_LIBS)"
cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; tail -5 eqcheck.out; exit $$status
endef

# CLOCK TREE AND ROUTING
# laypnr's tree builder takes a slew aim and a skew limit of its own, and its router keeps the
# trunk nets to M6 and M7 by a command of its own in the global-route hook.
export CLOCK_TREE_OPTIONS = -buf_list {$(CLOCK_BUFFERS)} -root_buf $(CLOCK_TRUNK_CELL) -max_slew 45 -max_skew 40 -no_inverters
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_ROOT)/tools/route_layers.tcl
