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
# The testbench's fifo_faults run at clk_core 1.000 ns, with the DUT's start events printed beside
# the testbench's pairing notes. Release 1.2's testbench opened pairing 8 there with pairing 7's
# start registers (design review, row D17); the present one passes.
START_PROBE_OUT := $(PROBE_BENCH_OUT)/start_events
.PHONY: bench-start-events
bench-start-events:
	@$(MAKE) --no-print-directory -f $(BENCH_ROOT)/tb/bench.mk bench-list BENCH_OUT=$(START_PROBE_OUT)
	$(call probe_build,$$(cat $(START_PROBE_OUT)/files.f) $(BENCH_ROOT)/tb/probe_start_events.sv,$(START_PROBE_OUT)/build,im2c_tb,)
	-@$(START_PROBE_OUT)/build/obj/sim +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=fifo_faults +period_ns=1.000 \
	  > $(START_PROBE_OUT)/fifo_faults.log 2>&1
	@grep -v '^- ' $(START_PROBE_OUT)/fifo_faults.log | grep -E '^(PROBE|NOTE.*pairing|SUMMARY|BENCH)' | sed -n '/pairing 6:/,/pairing 10:/p'
	@grep -v '^- ' $(START_PROBE_OUT)/fifo_faults.log | grep -E '^(SUMMARY|BENCH)'

# PLANTED FAULTS
# Each patch of tests/faults is applied to its own copy of rtl/, and the testbench runs on every
# copy at both grades' clk_core periods. The clean copy runs first and must pass every run. A run
# catches a fault only when the testbench ends it with BENCH FAIL after a miss of its own: a
# crash, a time-out and the testbench's watchdog are reported but catch nothing. The value faults
# must be caught at both periods. PLANTED_SWEEP names a make target that is run on every copy with
# its files in SWEEP_RTL (a failure is a catch). It is the poll sweep, which must pass the clean
# copy and catch every fault, the timing faults included, since the runs cannot see them. The
# testbench files are copied once at the start, so every copy runs the same testbench even when
# tb/ changes during the run.
PLANTED_VALUE := start_rx_late start_pair_late
PLANTED_TIMING := start_rx_delayed restarts_delayed
PLANTED_PERIODS := 1.000 1.111
PLANTED_OUT := $(BENCH_ROOT)/build/planted
PLANTED_TIMEOUT ?= 900
PLANTED_SWEEP ?= bench-poll-sweep
PLANTED_NAME ?= clean
PLANTED_PERIOD ?= 1.111
PLANTED_BENCH = $(PLANTED_OUT)/$(PLANTED_NAME)/bench_$(PLANTED_PERIOD)
PLANTED_RTL = $(sort $(wildcard $(PLANTED_OUT)/$(PLANTED_NAME)/rtl/*.sv))
PLANTED_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: bench-planted planted-summary planted-copy planted-bench planted-build planted-sweep $(addprefix planted-run-,$(BENCH_RUNS))

bench-planted:
	@command -v patch > /dev/null || { echo "no patch command"; exit 1; }
	@command -v timeout > /dev/null || { echo "no timeout command"; exit 1; }
	@rm -rf $(PLANTED_OUT) && mkdir -p $(PLANTED_OUT)
	@$(MAKE) --no-print-directory -f $(BENCH_ROOT)/tb/bench.mk bench-list BENCH_OUT=$(PLANTED_OUT)/tb
	@for file in $$(grep '^$(BENCH_ROOT)/tb/' $(PLANTED_OUT)/tb/files.f); do \
	  cp $$file $(PLANTED_OUT)/tb/ && echo $(PLANTED_OUT)/tb/$$(basename $$file) || exit 1; done > $(PLANTED_OUT)/tb.f
	@grep -q '/im2c_tb.sv$$' $(PLANTED_OUT)/tb.f || { echo "no testbench in $(PLANTED_OUT)/tb.f"; exit 1; }
	@for name in clean $(PLANTED_VALUE) $(PLANTED_TIMING); do \
	  $(PLANTED_MAKE) planted-copy PLANTED_NAME=$$name || exit 1; \
	  for period in $(PLANTED_PERIODS); do \
	    $(PLANTED_MAKE) -j $(BENCH_THREADS) planted-bench PLANTED_NAME=$$name PLANTED_PERIOD=$$period || exit 1; \
	  done; \
	  if [ -n "$(PLANTED_SWEEP)" ]; then $(PLANTED_MAKE) planted-sweep PLANTED_NAME=$$name; fi; \
	done
	@$(PLANTED_MAKE) planted-summary

# A run that fails on the clean copy too catches nothing at that period.
planted-summary:
	@echo "=== planted faults, seed $(BENCH_SEED), testbench im2c_tb.sv sha256 $$(sha256sum $(PLANTED_OUT)/tb/im2c_tb.sv | cut -c 1-16)"
	@status=0; for name in clean $(PLANTED_VALUE) $(PLANTED_TIMING); do \
	  caught=0; \
	  for period in $(PLANTED_PERIODS); do \
	    dir=$(PLANTED_OUT)/$$name/bench_$$period; \
	    runs=""; spoilt=""; other=""; first=""; \
	    for run in $(BENCH_RUNS); do \
	      result=$$(cut -d ' ' -f 2 $$dir/$$run.result 2>/dev/null); \
	      clean=$$(cut -d ' ' -f 2 $(PLANTED_OUT)/clean/bench_$$period/$$run.result 2>/dev/null); \
	      case "$$result" in \
	        pass) ;; \
	        fail) if [ "$$clean" = pass ]; then runs="$$runs $$run"; \
	                test -n "$$first" || first="$$run: $$(cut -d ' ' -f 3- $$dir/$$run.result)"; \
	              else spoilt="$$spoilt $$run"; fi;; \
	        "") other="$$other $$run (no result)"; status=1;; \
	        *) other="$$other $$run ($$result)";; \
	      esac; \
	    done; \
	    if [ $$name = clean ]; then \
	      if [ -n "$$spoilt$$other" ]; then verdict="FAILS, so no fault counts by$$spoilt$$other"; status=1; \
	      else verdict="passes every run"; fi; \
	    else \
	      if [ -n "$$runs" ]; then verdict="caught by$$runs; first MISS in $$first"; caught=$$((caught + 1)); \
	      else verdict="not caught"; fi; \
	      test -z "$$spoilt" || verdict="$$verdict; fails on the clean copy too:$$spoilt"; \
	      test -z "$$other" || verdict="$$verdict; not run to the end:$$other"; \
	    fi; \
	    printf "%-17s %s ns  %s\n" $$name $$period "$$verdict"; \
	  done; \
	  if [ -n "$(PLANTED_SWEEP)" ]; then \
	    sweep=$$(cat $(PLANTED_OUT)/$$name/sweep.status 2>/dev/null); \
	    if [ $$name = clean ]; then \
	      test "$$sweep" = 0 || { echo "clean sweep $(PLANTED_SWEEP) fails (status $$sweep), so no fault counts by it"; status=1; }; \
	    elif [ "$$sweep" = 0 ]; then echo "$$name sweep $(PLANTED_SWEEP): not caught"; status=1; \
	    else echo "$$name sweep $(PLANTED_SWEEP): caught (status $$sweep)"; fi; \
	  fi; \
	  case " $(PLANTED_VALUE) " in *" $$name "*) \
	    test $$caught -eq $(words $(PLANTED_PERIODS)) || { echo "$$name: a value fault that the testbench misses"; status=1; };; \
	  esac; \
	done; exit $$status

planted-copy:
	@rm -rf $(PLANTED_OUT)/$(PLANTED_NAME) && mkdir -p $(PLANTED_OUT)/$(PLANTED_NAME)
	@cp -r $(BENCH_ROOT)/rtl $(PLANTED_OUT)/$(PLANTED_NAME)/rtl
	@if [ $(PLANTED_NAME) != clean ]; then \
	  test -f $(BENCH_ROOT)/tests/faults/$(PLANTED_NAME).patch || { echo "no patch tests/faults/$(PLANTED_NAME).patch"; exit 1; }; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(PLANTED_OUT)/$(PLANTED_NAME) \
	    < $(BENCH_ROOT)/tests/faults/$(PLANTED_NAME).patch > $(PLANTED_OUT)/$(PLANTED_NAME)/patch.log 2>&1 \
	    || { cat $(PLANTED_OUT)/$(PLANTED_NAME)/patch.log; echo "tests/faults/$(PLANTED_NAME).patch does not apply"; exit 1; }; \
	fi

planted-build:
	@$(MAKE) --no-print-directory -f $(BENCH_ROOT)/tb/bench.mk bench-build BENCH_RTL="$(PLANTED_RTL)" \
	  BENCH_TB="$$(tr '\n' ' ' < $(PLANTED_OUT)/tb.f)" BENCH_OUT=$(PLANTED_BENCH) \
	  || { echo "the testbench does not build on $(PLANTED_NAME)"; exit 1; }

planted-bench: $(addprefix planted-run-,$(BENCH_RUNS))

# Exit status 124 is the time-out's.
$(addprefix planted-run-,$(BENCH_RUNS)): planted-run-%: planted-build
	@cd $(BENCH_ROOT) && log=$(PLANTED_BENCH)/$*.log; \
	  timeout $(PLANTED_TIMEOUT) $(PLANTED_BENCH)/obj/im2c_tb +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=$* \
	    +period_ns=$(PLANTED_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 124 ]; then result=time-out; \
	  elif [ $$code -ne 0 ]; then result=crash; \
	  elif [ "$$last" = "BENCH PASS" ]; then result=pass; \
	  elif [ "$$last" != "BENCH FAIL" ]; then result=crash; \
	  elif grep '^MISS' $$log | grep -qv ': watchdog: '; then result=fail; \
	  elif grep -q ': watchdog: ' $$log; then result=watchdog; \
	  else result=crash; fi; \
	  echo "$* $$result $$(grep -m 1 '^MISS' $$log)" > $(PLANTED_BENCH)/$*.result; \
	  printf "%-17s %s ns  %-16s %s\n" $(PLANTED_NAME) $(PLANTED_PERIOD) $* $$result

planted-sweep:
	@$(PLANTED_MAKE) $(PLANTED_SWEEP) SWEEP_RTL="$(PLANTED_RTL)" SWEEP_NAME=planted_$(PLANTED_NAME) \
	  > $(PLANTED_OUT)/$(PLANTED_NAME)/sweep.log 2>&1; \
	  echo $$? > $(PLANTED_OUT)/$(PLANTED_NAME)/sweep.status

# BEATS LOST AFTER RESETS TOGETHER
# Power-ups at both clk_core periods with random clock phases, the resets at their minimum lengths
# and held longer at random; prints the most TX and RX edges after the last release edge at which a
# beat was lost. It is a measurement for the interface note, not a check.
RESET_LOSS_OUT ?= $(BENCH_OUT)/reset_loss
RESET_LOSS_SEEDS ?= 150
.PHONY: bench-reset-loss
bench-reset-loss:
	$(call probe_build,$(PROBE_MODELS) $(PROBE_RTL) $(BENCH_ROOT)/tb/reset_loss_tb.sv,$(RESET_LOSS_OUT),reset_loss_tb,)
	@for half in 0.5 0.5555; do for spread in 0 1; do \
	  seq 1 $(RESET_LOSS_SEEDS) | xargs -P $(BENCH_THREADS) -I{} $(RESET_LOSS_OUT)/obj/sim +seed={} +spread=$$spread \
	    +core_half_ns=$$half +verilator+seed+{} > $(RESET_LOSS_OUT)/runs_$${half}_$$spread.log 2>&1; \
	  awk -v half=$$half -v spread=$$spread '/^RESET LOSS seed/ {n++; if ($$8 > tx) tx = $$8; if ($$10 > rx) rx = $$10; last[$$6]++} \
	    /FAIL/ {bad++} END {printf "clk_core half period %s ns, spread %s: %d power-ups, %d failed, TX lost up to edge %d, RX up to edge %d after the last release (last:", \
	    half, spread, n, bad, tx, rx; for (k in last) printf " %s %d", k, last[k]; print ")"}' $(RESET_LOSS_OUT)/runs_$${half}_$$spread.log; \
	done; done
