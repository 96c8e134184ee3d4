# CAPTURE-GATE PROBE
BENCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_OUT ?= $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_RUNS ?= workload burst latency reset_core reset_tx reset_rx reset_all tx_switch gated_writes \
  snapshot_commit adapt_edges fifo_faults

# Design file lists
PROBE_RTL ?= $(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv))
PROBE_NETLIST ?= $(BENCH_ROOT)/build/flow/synth/im2c.v
PROBE_CELLS ?= $(BENCH_ROOT)/build/own_checks/cells/cells.v
PROBE_BENCH_OUT ?= $(BENCH_OUT)/probe

PROBE_MODELS := $(sort $(wildcard $(BENCH_ROOT)/models/*.v))
PROBE_MACROS := $(filter $(BENCH_ROOT)/models/fake%,$(PROBE_MODELS))
PROBE_PARTS := $(addprefix $(BENCH_ROOT)/tb/,im2c_tb_map_pkg.sv im2c_tb_clock.sv im2c_tb_msg_port.sv \
  im2c_tb_stream_source.sv im2c_tb_stream_sink.sv trace_ports.sv probe_capture_gate.sv)
PROBE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(BENCH_THREADS) -CFLAGS -O1

.PHONY: bench-capture-gate bench-capture-gate-netlist bench-capture-gate-guard bench-capture-reset

# $(1) file list, $(2) folder, $(3) top, $(4) extra options. Every file must exist, and a design
# list must not be empty (probe_need), so that a build never goes ahead without its design.
define probe_need
@test -n "$(strip $(1))" || { echo "no $(2) files"; exit 1; }
endef

define probe_build
@for file in $(1); do test -f $$file || { echo "missing design file $$file"; exit 1; }; done
@mkdir -p $(2)
@printf '%s\n' $(1) > $(2)/files.f
$(PROBE_VERILATOR) --top-module $(3) $(4) -Mdir $(2)/obj -o sim -f $(2)/files.f > $(2)/build.log 2>&1 \
  || { grep -A2 '%Error' $(2)/build.log | head -20; exit 1; }
endef

# Probe builds are shared by every target that compiles the same design list. The folder is named
# by the hash of the list, and a build is kept while no file of it is newer than the simulator.
probe_probe_dir = $(PROBE_BENCH_OUT)/probe_build/$(firstword $(shell printf '%s\n' $(1) $(PROBE_PARTS) | md5sum))

define probe_probe_build
@dir=$(call probe_probe_dir,$(1)); \
  if printf '%s\n' $(1) $(PROBE_PARTS) | cmp -s - $$dir/files.f && test -x $$dir/obj/sim \
  && test -z "$$(find $(1) $(PROBE_PARTS) -newer $$dir/obj/sim)"; then echo "$$dir: build is current"; else \
  rm -rf $$dir && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) probe-build \
  PROBE_BUILD_FILES="$(1)" PROBE_BUILD_DIR=$$dir || exit 1; fi
endef

.PHONY: probe-build
probe-build:
	$(call probe_build,$(PROBE_BUILD_FILES) $(PROBE_PARTS),$(PROBE_BUILD_DIR),probe_capture_gate,)

# PROBE
# One run for each way of stopping the kernel and each stop time (edges after the capture start).
# At 3 edges the stop write meets the kernel swap of the commit that came with the capture, which
# holds it at the port. A run passes only on its own last line.
GATE_PROBE_FILES ?= $(PROBE_MODELS) $(PROBE_RTL)
GATE_PROBE_DEFINES ?=
GATE_PROBE_OUT ?= $(PROBE_BENCH_OUT)/probe_patched
GATE_PROBE_STOPS := tx kernel
GATE_PROBE_STOP_AT ?= 1800 3
GATE_PROBE_SIM = $(if $(GATE_PROBE_DEFINES),$(GATE_PROBE_OUT),$(call probe_probe_dir,$(GATE_PROBE_FILES)))/obj/sim

bench-capture-gate:
	$(call probe_need,$(filter-out $(PROBE_MODELS) $(PROBE_CELLS) $(PROBE_MACROS),$(GATE_PROBE_FILES)),design)
	$(if $(GATE_PROBE_DEFINES),$(call probe_build,$(GATE_PROBE_FILES) $(PROBE_PARTS),$(GATE_PROBE_OUT),probe_capture_gate,$(GATE_PROBE_DEFINES)),$(call probe_probe_build,$(GATE_PROBE_FILES)))
	@mkdir -p $(GATE_PROBE_OUT)
	@failed=0; for stop in $(GATE_PROBE_STOPS); do for at in $(GATE_PROBE_STOP_AT); do \
	  log=$(GATE_PROBE_OUT)/$$stop.$$at.log; \
	  start=$$(date +%s.%N); \
	  $(GATE_PROBE_SIM) +verilator+quiet +verilator+seed+$(BENCH_SEED) +mode=probe +stop=$$stop \
	    +stop_at=$$at > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  grep -E '^(MISS|PROBE enable_low [a-z]+ over)' $$log | head -12; \
	  printf "capture gate %-6s at %4d  %6.2f s  %s\n" $$stop $$at $$(awk "BEGIN{print $$end - $$start}") "$$last"; \
	  test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; done; \
	grep -h '^PROBE enable_low offset' $(GATE_PROBE_OUT)/*.log | awk '{ edge = $$5; port = $$10; \
	  if (NR == 1 || edge < el) el = edge; if (NR == 1 || edge > eh) eh = edge; \
	  if (NR == 1 || port < pl) pl = port; if (NR == 1 || port > ph) ph = port } \
	  END { if (NR > 0) printf "PROBE enable_low over %d stops: %d to %d edges after edge 0, %d to %d after the last request word\n", NR, el, eh, pl, ph }'; \
	test $$failed -eq 0

# The netlist takes its cells from the Liberty models of the own checks, and the probe reads the
# cells by instance name.
bench-capture-gate-netlist: $(PROBE_CELLS)
	@test -f $(PROBE_NETLIST) || { echo "no netlist $(PROBE_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-capture-gate \
	  GATE_PROBE_FILES="$(PROBE_CELLS) $(PROBE_MACROS) $(PROBE_NETLIST)" GATE_PROBE_DEFINES=-DPROBE_NETLIST \
	  GATE_PROBE_OUT=$(PROBE_BENCH_OUT)/probe_netlist

# A cell name that the design lacks must stop the build: the netlist taps on the RTL.
bench-capture-gate-guard:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-capture-gate \
	  GATE_PROBE_DEFINES=-DPROBE_NETLIST GATE_PROBE_OUT=$(PROBE_BENCH_OUT)/probe_guard > $(PROBE_BENCH_OUT)/guard.log 2>&1; then \
	  echo "the probe built with taps that the design lacks"; exit 1; fi
	@grep -m 3 '%Error' $(PROBE_BENCH_OUT)/probe_guard/build.log
	@test ! -e $(PROBE_BENCH_OUT)/probe_guard/obj/sim || { echo "a simulator was built"; exit 1; }
	@echo "missing tap names stop the build, as they must"

# CORE RESET DURING AN ABORT
# A core reset at each point of the abort window: every gate open in reset, every register at its
# reset value, and a capture and update after it. A run passes only on its own last line.
RESET_KINDS ?= tx kernel
RESET_ARGS ?=
RESET_OUT ?= $(PROBE_BENCH_OUT)/reset

bench-capture-reset:
	$(call probe_need,$(PROBE_RTL),design)
	$(call probe_probe_build,$(PROBE_MODELS) $(PROBE_RTL))
	@mkdir -p $(RESET_OUT)
	@failed=0; for kind in $(RESET_KINDS); do \
	  log=$(RESET_OUT)/reset.$$kind.log; \
	  $(call probe_probe_dir,$(PROBE_MODELS) $(PROBE_RTL))/obj/sim +verilator+quiet +verilator+seed+$(BENCH_SEED) +mode=reset +stop=$$kind +design=patched \
	    $(RESET_ARGS) +trace=$(RESET_OUT)/reset.$$kind.trace > $$log 2>&1; \
	  grep -h '^PROBE reset\|^MISS' $$log | head -12; \
	  grep '^RESET' $$log | awk -v kind=$$kind '{ n++; if ($$NF == "yes") open++ } \
	    END { printf "reset %s: %d cases, %d with every gate open through the reset\n", kind, n, open }'; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf "reset %-6s %s\n" $$kind "$$last"; \
	  test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# START EVENTS OF FIFO_FAULTS AT 1 GHZ
# The locked testbench's fifo_faults run at clk_core 1.000 ns, with the DUT's start events printed
# beside the testbench's pairing notes. The run fails (a listed miss); the lines show where the
# testbench opened a pairing with the previous pairing's start registers.
START_PROBE_OUT := $(PROBE_BENCH_OUT)/start_events
.PHONY: bench-start-events
bench-start-events:
	@$(MAKE) --no-print-directory -f $(BENCH_ROOT)/tb/bench.mk bench-list BENCH_OUT=$(START_PROBE_OUT)
	$(call probe_build,$$(cat $(START_PROBE_OUT)/files.f) $(BENCH_ROOT)/tb/probe_start_events.sv,$(START_PROBE_OUT)/build,im2c_tb,)
	-@$(START_PROBE_OUT)/build/obj/sim +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=fifo_faults +period_ns=1.000 \
	  > $(START_PROBE_OUT)/fifo_faults.log 2>&1
	@grep -v '^- ' $(START_PROBE_OUT)/fifo_faults.log | grep -E '^(PROBE|NOTE.*pairing|SUMMARY|BENCH)' | sed -n '/pairing 6:/,/pairing 10:/p'
	@grep -v '^- ' $(START_PROBE_OUT)/fifo_faults.log | grep -E '^(SUMMARY|BENCH)'
