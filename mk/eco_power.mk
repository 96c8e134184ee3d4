# CLOCK POWER OF THE CLOSED CAPTURE GATE
# The capture-gate probe stops both transmitters (CONTROL 0xF to 0xC) on the final netlist of each
# release, and tb/probe_power.sv dumps the block's activity over a window of the stopped time.
# OpenROAD then reads each layout with its parasitics at SS and that activity.
POWER_OUT := $(DESIGN_ROOT)/build/eco/power
POWER_THREADS ?= 4
POWER_SEED ?= 1
POWER_STOP_AT ?= 1800
POWER_FROM ?= 100
POWER_EDGES ?= 1000
POWER_SCOPE := probe_capture_gate/dut

# Release 1.1 (before) and the ECO (after)
POWER_DEF_before ?= $(FINAL_DEF)
POWER_DEF_after ?= $(ECO_FINAL_DEF)
POWER_RESULTS_before ?= $(RESULTS)
POWER_RESULTS_after ?= $(ECO_RESULTS)

POWER_BENCH := $(addprefix $(DESIGN_ROOT)/tb/,im2c_tb_map_pkg.sv im2c_tb_clock.sv im2c_tb_msg_port.sv \
  im2c_tb_stream_source.sv im2c_tb_stream_sink.sv trace_ports.sv probe_capture_gate.sv probe_power.sv)

# Most cells of the netlist have names that begin with an underscore, which the dump leaves out
# unless told otherwise. The dump code of every pin then takes an hour to build at -O1, and the
# run is short, so nothing is optimized.
POWER_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --trace --trace-underscore -j $(POWER_THREADS) -CFLAGS -O0

.PHONY: eco-power eco-power-activity eco-power-layouts eco-power-selftest

# Power in mW, frequencies in MHz and pin counts, for each release and the change that the ECO makes
eco-power:
	@$(MAKE) --no-print-directory eco-power-activity
	@$(MAKE) --no-print-directory eco-power-layouts
	@awk -F, 'FNR == 1 { next } \
	  { value = ($$5 != "" ? 1000 * $$5 : $$2); unit = ($$5 != "" ? "mW" : "") } \
	  NR == FNR { before[$$1] = value; units[$$1] = unit; order[++count] = $$1; next } \
	  { after[$$1] = value } \
	  END { printf "%-20s %4s %12s %12s %12s\n", "figure", "unit", "1.1", "1.2 ECO", "difference"; \
	    for (row = 1; row <= count; row++) { name = order[row]; \
	      if (!(name in after)) { print "ECO POWER FAIL: no " name " in the ECO result"; exit 1 } \
	      printf "%-20s %4s %12.6g %12.6g %12.6g\n", name, units[name], before[name], after[name], after[name] - before[name] } }' \
	  $(POWER_OUT)/before.csv $(POWER_OUT)/after.csv > $(POWER_OUT)/summary.txt
	@cat $(POWER_OUT)/summary.txt

# ACTIVITY
# $(1) before or after. The run ends with the window, so the probe's own verdict is not reached.
define power_activity
@for file in $(OWN_CELLS) $(OWN_MACRO_MODELS) $(POWER_RESULTS_$(1))/6_final.v $(POWER_BENCH); do \
  test -f $$file || { echo "ECO POWER FAIL: missing $$file"; exit 1; }; done
@rm -rf $(POWER_OUT)/$(1) && mkdir -p $(POWER_OUT)/$(1)
@printf '%s\n' $(OWN_CELLS) $(OWN_MACRO_MODELS) $(POWER_RESULTS_$(1))/6_final.v $(POWER_BENCH) > $(POWER_OUT)/$(1)/files.f
$(POWER_VERILATOR) --top-module probe_capture_gate -DPROBE_NETLIST -Mdir $(POWER_OUT)/$(1)/obj -o sim \
  -f $(POWER_OUT)/$(1)/files.f > $(POWER_OUT)/$(1)/build.log 2>&1 || { grep -A2 '%Error' $(POWER_OUT)/$(1)/build.log | head -20; exit 1; }
$(POWER_OUT)/$(1)/obj/sim +verilator+quiet +verilator+seed+$(POWER_SEED) +mode=probe +stop=tx +stop_at=$(POWER_STOP_AT) \
  +power_dump=$(POWER_OUT)/$(1)/activity.vcd +power_from=$(POWER_FROM) +power_edges=$(POWER_EDGES) \
  > $(POWER_OUT)/$(1)/sim.log 2>&1 || { tail -5 $(POWER_OUT)/$(1)/sim.log; exit 1; }
@grep -E '^(MISS|POWER)' $(POWER_OUT)/$(1)/sim.log | sed 's/^/$(1): /'
@grep -q '^POWER WINDOW .* $(POWER_EDGES) clk_core edges' $(POWER_OUT)/$(1)/sim.log && test -s $(POWER_OUT)/$(1)/activity.vcd \
  || { echo "ECO POWER FAIL: no activity window in the $(1) run"; exit 1; }
endef

eco-power-activity: $(OWN_CELLS)
	$(call power_activity,before)
	$(call power_activity,after)

# POWER AT SS
# $(1) before or after, $(2) activity file, $(3) scope in that file, $(4) result file
define power_layout
@test -f $(POWER_DEF_$(1)) || { echo "ECO POWER FAIL: no layout $(POWER_DEF_$(1))"; exit 1; }
@mkdir -p $(dir $(4))
env POWER_DEF=$(POWER_DEF_$(1)) POWER_SPEF=$(POWER_RESULTS_$(1))/6_final.spef POWER_SDC=$(FUNC_SDC) \
  POWER_LEFS="$(OWN_LEFS)" POWER_LIBS="$(call own_cell_libs,SS) $(OWN_MACRO_LIBS)" POWER_VCD=$(2) \
  POWER_SCOPE=$(3) POWER_OUT=$(4) \
  openroad -no_init -threads $(POWER_THREADS) -exit $(DESIGN_ROOT)/scripts/eco_power.tcl > $(basename $(4)).log 2>&1 \
  || { grep -E 'FAIL|Error' $(basename $(4)).log | tail -5; exit 1; }
@grep -q '^ECO POWER DONE' $(basename $(4)).log || { echo "ECO POWER FAIL: $(basename $(4)).log did not finish"; exit 1; }
endef

eco-power-layouts:
	$(call power_layout,before,$(POWER_OUT)/before/activity.vcd,$(POWER_SCOPE),$(POWER_OUT)/before.csv)
	$(call power_layout,after,$(POWER_OUT)/after/activity.vcd,$(POWER_SCOPE),$(POWER_OUT)/after.csv)

# BAD INPUT
# The ECO activity read under a scope that the file does not have annotates nothing, so the run
# must fail.
eco-power-selftest:
	@test -s $(POWER_OUT)/after/activity.vcd || { echo "run make eco-power first"; exit 1; }
	@if $(MAKE) --no-print-directory -s power-selftest-run > /dev/null 2>&1; then \
	  echo "the power run passed without activity"; exit 1; fi
	@grep 'ECO POWER FAIL' $(POWER_OUT)/selftest/after.log
	@echo "a run without activity fails, as it must"

.PHONY: power-selftest-run
power-selftest-run:
	$(call power_layout,after,$(POWER_OUT)/after/activity.vcd,probe_capture_gate/absent,$(POWER_OUT)/selftest/after.csv)
