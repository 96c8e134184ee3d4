# TEAM TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := poppy
EQUIV_EXE := eqcheck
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
