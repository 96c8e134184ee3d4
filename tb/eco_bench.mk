# CAPTURE ABORT OF RELEASE 1.2
BENCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_OUT ?= $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_RUNS ?= workload burst latency reset_core reset_tx reset_rx reset_all tx_switch gated_writes \
  snapshot_commit adapt_edges fifo_faults

# Design file lists. The patched copy is the one that make eco-rtl writes.
ECO_BENCH_PATCHED ?= $(if $(ECO_RTL),$(ECO_RTL),$(sort $(wildcard $(BENCH_ROOT)/build/eco/rtl/*.sv)))
ECO_BENCH_RELEASE ?= $(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv))
ECO_BENCH_NETLIST ?= $(BENCH_ROOT)/build/eco/synth/im2c.v
ECO_BENCH_CELLS ?= $(BENCH_ROOT)/build/own_checks/cells/cells.v
ECO_BENCH_OUT ?= $(BENCH_OUT)/eco

ECO_BENCH_MODELS := $(sort $(wildcard $(BENCH_ROOT)/models/*.v))
ECO_BENCH_MACROS := $(filter $(BENCH_ROOT)/models/fake%,$(ECO_BENCH_MODELS))
ECO_BENCH_PARTS := $(addprefix $(BENCH_ROOT)/tb/,im2c_tb_map_pkg.sv im2c_tb_clock.sv im2c_tb_msg_port.sv \
  im2c_tb_stream_source.sv im2c_tb_stream_sink.sv trace_ports.sv probe_capture_gate.sv)
ECO_BENCH_LOCKED := $(addprefix $(BENCH_ROOT)/tb/,im2c_tb_map_pkg.sv im2c_tb_model_pkg.sv im2c_tb_scoreboard_pkg.sv \
  im2c_tb_clock.sv im2c_tb_msg_port.sv im2c_tb_stream_source.sv im2c_tb_stream_sink.sv im2c_tb.sv trace_ports.sv)
ECO_BENCH_COMPARE := tclsh $(BENCH_ROOT)/scripts/trace_compare.tcl
ECO_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(BENCH_THREADS) -CFLAGS -O1

.PHONY: bench-capture-gate bench-capture-gate-release bench-capture-gate-netlist bench-capture-gate-guard \
  compare-locked compare-resume compare-selftest compare-stop bench-capture-reset compare-stop-selftest

# $(1) file list, $(2) folder, $(3) top, $(4) extra options. Every file must exist, and a design
# list must not be empty (eco_bench_need), so that a build never goes ahead without its design.
define eco_bench_need
@test -n "$(strip $(1))" || { echo "no $(2) files: run make eco-rtl, or give the list"; exit 1; }
endef

define eco_bench_build
@for file in $(1); do test -f $$file || { echo "missing design file $$file"; exit 1; }; done
@mkdir -p $(2)
@printf '%s\n' $(1) > $(2)/files.f
$(ECO_VERILATOR) --top-module $(3) $(4) -Mdir $(2)/obj -o sim -f $(2)/files.f > $(2)/build.log 2>&1 \
  || { grep -A2 '%Error' $(2)/build.log | head -20; exit 1; }
endef

# Probe builds are shared by every target that compiles the same design list. The folder is named
# by the hash of the list, and a build is kept while no file of it is newer than the simulator.
eco_bench_probe_dir = $(ECO_BENCH_OUT)/probe_build/$(firstword $(shell printf '%s\n' $(1) $(ECO_BENCH_PARTS) | md5sum))

define eco_bench_probe_build
@dir=$(call eco_bench_probe_dir,$(1)); \
  if printf '%s\n' $(1) $(ECO_BENCH_PARTS) | cmp -s - $$dir/files.f && test -x $$dir/obj/sim \
  && test -z "$$(find $(1) $(ECO_BENCH_PARTS) -newer $$dir/obj/sim)"; then echo "$$dir: build is current"; else \
  rm -rf $$dir && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-bench-probe-build \
  PROBE_BUILD_FILES="$(1)" PROBE_BUILD_DIR=$$dir || exit 1; fi
endef

.PHONY: eco-bench-probe-build
eco-bench-probe-build:
	$(call eco_bench_build,$(PROBE_BUILD_FILES) $(ECO_BENCH_PARTS),$(PROBE_BUILD_DIR),probe_capture_gate,)

# PROBE
# One run for each way of stopping the kernel and each stop time (edges after the capture start).
# At 3 edges the stop write meets the kernel swap of the commit that came with the capture, which
# holds it at the port. A run passes only on its own last line.
GATE_PROBE_FILES ?= $(ECO_BENCH_MODELS) $(ECO_BENCH_PATCHED)
GATE_PROBE_DEFINES ?=
GATE_PROBE_OUT ?= $(ECO_BENCH_OUT)/probe_patched
GATE_PROBE_STOPS := tx kernel
GATE_PROBE_STOP_AT ?= 1800 3
GATE_PROBE_SIM = $(if $(GATE_PROBE_DEFINES),$(GATE_PROBE_OUT),$(call eco_bench_probe_dir,$(GATE_PROBE_FILES)))/obj/sim

bench-capture-gate: $(ECO_RTL)
	$(call eco_bench_need,$(filter-out $(ECO_BENCH_MODELS) $(ECO_BENCH_CELLS) $(ECO_BENCH_MACROS),$(GATE_PROBE_FILES)),design)
	$(if $(GATE_PROBE_DEFINES),$(call eco_bench_build,$(GATE_PROBE_FILES) $(ECO_BENCH_PARTS),$(GATE_PROBE_OUT),probe_capture_gate,$(GATE_PROBE_DEFINES)),$(call eco_bench_probe_build,$(GATE_PROBE_FILES)))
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

# Release 1.1 keeps the capture busy and its gate open, so there the probe must fail, and on
# those two checks.
bench-capture-gate-release:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-capture-gate \
	  GATE_PROBE_FILES="$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE)" GATE_PROBE_OUT=$(ECO_BENCH_OUT)/probe_release; then \
	  echo "the probe passed on release 1.1"; exit 1; fi
	@for stop in $(GATE_PROBE_STOPS); do for at in $(GATE_PROBE_STOP_AT); do \
	  log=$(ECO_BENCH_OUT)/probe_release/$$stop.$$at.log; \
	  grep -q 'STATUS.capture busy still 1 after the stop' $$log && grep -q 'capture gate enable still high' $$log \
	    && grep -qx 'BENCH FAIL' $$log || { echo "release 1.1 run $$stop at $$at did not fail on the stalled capture"; exit 1; }; \
	done; done
	@echo "release 1.1: the probe fails on the stalled capture and the open gate, as it must"

# The netlist takes its cells from the Liberty models of the own checks, and the probe reads the
# cells by instance name.
bench-capture-gate-netlist: $(ECO_BENCH_CELLS)
	@test -f $(ECO_BENCH_NETLIST) || { echo "no netlist $(ECO_BENCH_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-capture-gate \
	  GATE_PROBE_FILES="$(ECO_BENCH_CELLS) $(ECO_BENCH_MACROS) $(ECO_BENCH_NETLIST)" GATE_PROBE_DEFINES=-DPROBE_NETLIST \
	  GATE_PROBE_OUT=$(ECO_BENCH_OUT)/probe_netlist

# A cell name that the design lacks must stop the build: the netlist taps on the RTL.
bench-capture-gate-guard:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-capture-gate \
	  GATE_PROBE_DEFINES=-DPROBE_NETLIST GATE_PROBE_OUT=$(ECO_BENCH_OUT)/probe_guard > $(ECO_BENCH_OUT)/guard.log 2>&1; then \
	  echo "the probe built with taps that the design lacks"; exit 1; fi
	@grep -m 3 '%Error' $(ECO_BENCH_OUT)/probe_guard/build.log
	@test ! -e $(ECO_BENCH_OUT)/probe_guard/obj/sim || { echo "a simulator was built"; exit 1; }
	@echo "missing tap names stop the build, as they must"

# COMPARISON OF THE LOCKED RUNS
# Both builds record every port transaction of each run to a trace, with the same seed.
COMPARE_PATCHED ?= $(ECO_BENCH_PATCHED)
COMPARE_OUT ?= $(ECO_BENCH_OUT)/compare

compare-locked: $(ECO_RTL)
	$(call eco_bench_need,$(COMPARE_PATCHED),patched RTL)
	$(call eco_bench_need,$(ECO_BENCH_RELEASE),release RTL)
	$(call eco_bench_build,$(ECO_BENCH_MODELS) $(COMPARE_PATCHED) $(ECO_BENCH_LOCKED),$(COMPARE_OUT)/locked_patched,im2c_tb,-DTRACE_LOCKED_BENCH)
	$(call eco_bench_build,$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE) $(ECO_BENCH_LOCKED),$(COMPARE_OUT)/locked_release,im2c_tb,-DTRACE_LOCKED_BENCH)
	@failed=0; for run in $(BENCH_RUNS); do \
	  for design in patched release; do \
	    ( cd $(BENCH_ROOT) && $(COMPARE_OUT)/locked_$$design/obj/sim +verilator+quiet +verilator+seed+$(BENCH_SEED) \
	      +test=$$run +period_ns=1.111 +trace=$(COMPARE_OUT)/locked_$$design/$$run.trace \
	      > $(COMPARE_OUT)/locked_$$design/$$run.log 2>&1 ) & \
	  done; wait; \
	  for design in patched release; do \
	    last=$$(grep -v '^- ' $(COMPARE_OUT)/locked_$$design/$$run.log | tail -1); \
	    test "$$last" = "BENCH PASS" || { echo "$$run on the $$design RTL: $$last"; failed=$$((failed + 1)); }; \
	  done; \
	  printf "%-16s " $$run; \
	  $(ECO_BENCH_COMPARE) $(COMPARE_OUT)/locked_patched/$$run.trace $(COMPARE_OUT)/locked_release/$$run.trace \
	    > $(COMPARE_OUT)/$$run.compare 2>&1 || failed=$$((failed + 1)); \
	  tail -1 $(COMPARE_OUT)/$$run.compare; \
	  grep -v '^TRACE COMPARE' $(COMPARE_OUT)/$$run.compare | head -8; \
	done; test $$failed -eq 0

# RESUME SWEEP
# The same stop in mid-capture, then the resume write issued at every edge of a group of cases,
# for each way of stopping. The port takes it 4 edges later, so the earliest group (3) resumes
# 7 edges after edge 0, inside the time the abort needs, and the last one after the gate closed.
RESUME_STARTS ?= 3 11 19 27 35 43 2003
RESUME_CASES ?= 8
RESUME_STOPS ?= tx kernel
RESUME_STOP_AT ?= 1800

compare-resume: $(ECO_RTL)
	$(call eco_bench_need,$(COMPARE_PATCHED),patched RTL)
	$(call eco_bench_need,$(ECO_BENCH_RELEASE),release RTL)
	$(call eco_bench_probe_build,$(ECO_BENCH_MODELS) $(COMPARE_PATCHED))
	$(call eco_bench_probe_build,$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE))
	@mkdir -p $(COMPARE_OUT)/resume_patched $(COMPARE_OUT)/resume_release
	@failed=0; for stop in $(RESUME_STOPS); do for group in $(RESUME_STARTS); do \
	  first=$$group; \
	  for design in patched release; do \
	    sim=$(call eco_bench_probe_dir,$(ECO_BENCH_MODELS) $(COMPARE_PATCHED))/obj/sim; \
	    test $$design = patched || sim=$(call eco_bench_probe_dir,$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE))/obj/sim; \
	    ( $$sim +verilator+quiet +verilator+seed+$(BENCH_SEED) +mode=resume \
	      +stop=$$stop +stop_at=$(RESUME_STOP_AT) +first=$$first +cases=$(RESUME_CASES) +trace=$(COMPARE_OUT)/resume_$$design/$$stop.$$group.trace \
	      > $(COMPARE_OUT)/resume_$$design/$$stop.$$group.log 2>&1 ) & \
	  done; wait; \
	  for design in patched release; do \
	    last=$$(grep -v '^- ' $(COMPARE_OUT)/resume_$$design/$$stop.$$group.log | tail -1); \
	    test "$$last" = "BENCH PASS" || { echo "$$stop group $$group on the $$design RTL: $$last"; \
	      grep '^MISS' $(COMPARE_OUT)/resume_$$design/$$stop.$$group.log | head -5; failed=$$((failed + 1)); }; \
	    test $$(grep -c '^CASE' $(COMPARE_OUT)/resume_$$design/$$stop.$$group.log) -eq $(RESUME_CASES) \
	      || { echo "$$stop group $$group on the $$design RTL: not every case ran"; failed=$$((failed + 1)); }; \
	  done; \
	  printf "%-6s resume %4s to %4s edges after edge 0  " $$stop \
	    $$(grep -m 1 '^CASE' $(COMPARE_OUT)/resume_patched/$$stop.$$group.log | awk '{print $$4}' | tr -d :) \
	    $$(grep '^CASE' $(COMPARE_OUT)/resume_patched/$$stop.$$group.log | tail -1 | awk '{print $$4}' | tr -d :); \
	  $(ECO_BENCH_COMPARE) $(COMPARE_OUT)/resume_patched/$$stop.$$group.trace $(COMPARE_OUT)/resume_release/$$stop.$$group.trace \
	    > $(COMPARE_OUT)/resume_$$stop.$$group.compare 2>&1 || failed=$$((failed + 1)); \
	  tail -1 $(COMPARE_OUT)/resume_$$stop.$$group.compare; \
	  grep -v '^TRACE COMPARE' $(COMPARE_OUT)/resume_$$stop.$$group.compare | head -8; \
	done; done; \
	grep -h '^CASE' $(COMPARE_OUT)/resume_patched/*.log > $(COMPARE_OUT)/resume_cases_patched.txt; \
	grep -h '^CASE' $(COMPARE_OUT)/resume_release/*.log > $(COMPARE_OUT)/resume_cases_release.txt; \
	echo "cases: $(COMPARE_OUT)/resume_cases_patched.txt and $(COMPARE_OUT)/resume_cases_release.txt"; \
	test $$failed -eq 0

# STOPS AGAINST THE END OF A CAPTURE, A COMMIT, A RESTART AND WRITES THAT STOP NOTHING
# Each run is a mode of the probe with a way of stopping, on both RTLs with the same seed. The
# end sweep puts edge 0 at every edge from 12 before to 132 after the edge at which the capture's
# last pair arrives; the commit run aims edge 0 at 1 to 30 edges after the start of a capture
# that comes with a commit; the restart run issues COMMAND.restart while the kernel stays
# stopped; the keep run clears adapt alone (adapt) or one transmitter (tx1). The probe judges
# each RTL by its own release, the traces must agree but for the abort, and the end sweep's
# outcomes must agree stop by stop.
STOP_RUNS ?= end.tx end.kernel commit.tx commit.kernel restart.tx restart.kernel keep.adapt keep.tx1
STOP_ARGS ?=
STOP_OUT ?= $(COMPARE_OUT)/stop

compare-stop: SHELL := /bin/bash
compare-stop: $(ECO_RTL)
	$(call eco_bench_need,$(COMPARE_PATCHED),patched RTL)
	$(call eco_bench_need,$(ECO_BENCH_RELEASE),release RTL)
	$(call eco_bench_probe_build,$(ECO_BENCH_MODELS) $(COMPARE_PATCHED))
	$(call eco_bench_probe_build,$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE))
	@mkdir -p $(STOP_OUT)/patched $(STOP_OUT)/release
	@for run in $(STOP_RUNS); do for design in patched release; do echo $$run $$design; done; done \
	  | xargs -P $(BENCH_THREADS) -L 1 bash -c 'mode=$${0%.*}; kind=$${0#*.}; dir=$(STOP_OUT)/$$1; \
	    sim=$(call eco_bench_probe_dir,$(ECO_BENCH_MODELS) $(COMPARE_PATCHED))/obj/sim; \
	    test $$1 = patched || sim=$(call eco_bench_probe_dir,$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE))/obj/sim; \
	    start=$$(date +%s.%N); \
	    $$sim +verilator+quiet +verilator+seed+$(BENCH_SEED) +mode=$$mode +stop=$$kind +design=$$1 \
	      $(STOP_ARGS) +trace=$$dir/$$0.trace > $$dir/$$0.log 2>&1; \
	    awk "BEGIN { printf \"%.1f\n\", $$(date +%s.%N) - $$start }" > $$dir/$$0.time'
	@rm -f $(STOP_OUT)/*.compare $(STOP_OUT)/*.compare_status
	@printf '%s\n' $(STOP_RUNS) | xargs -P $(BENCH_THREADS) -I '{}' sh -c '$(ECO_BENCH_COMPARE) $(STOP_OUT)/patched/{}.trace \
	  $(STOP_OUT)/release/{}.trace > $(STOP_OUT)/{}.compare 2>&1; echo $$? > $(STOP_OUT)/{}.compare_status'
	@failed=0; for run in $(STOP_RUNS); do \
	  for design in patched release; do \
	    log=$(STOP_OUT)/$$design/$$run.log; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    test "$$last" = "BENCH PASS" || { echo "$$run on the $$design RTL: $$last"; grep '^MISS' $$log | head -5; \
	      failed=$$((failed + 1)); }; \
	  done; \
	  printf "%-15s %5s s %5s s  " $$run $$(cat $(STOP_OUT)/patched/$$run.time) $$(cat $(STOP_OUT)/release/$$run.time); \
	  test "$$(cat $(STOP_OUT)/$$run.compare_status)" = 0 || failed=$$((failed + 1)); \
	  tail -1 $(STOP_OUT)/$$run.compare; \
	  grep -v '^TRACE COMPARE' $(STOP_OUT)/$$run.compare | grep -v '^expected' | head -8; \
	  case $$run in end.*) \
	    paste -d ' ' <(grep '^STOP' $(STOP_OUT)/patched/$$run.log) <(grep '^STOP' $(STOP_OUT)/release/$$run.log) \
	      | awk -v run=$$run 'function state(text) { return text == "completed" ? "completed" : "incomplete" } \
	          { n++; if (NF != 44 || $$3 != $$25) { bad++; print "stop " $$3 " has no match in the release run" } \
	            else if (state($$18) != state($$40)) { bad++; print "DIFFERENCE at stop " $$3 ": patched " $$18 ", release 1.1 " $$40 } \
	            if ($$18 == "completed") done++; else if ($$18 == "aborted") aborted++; \
	            if ($$16 ~ /^-?[0-9]+$$/ && $$16 >= -1 && $$16 <= 1) near = near " " $$3 "(done " $$16 ")" } \
	          END { printf "%s outcomes: %d stops, %d completed, %d aborted in the patched RTL, %d disagree; stops at done -1, 0, +1:%s\n", \
	            run, n, done, aborted, bad, near; exit (bad > 0 || n == 0) }' || failed=$$((failed + 1)); \
	    test $$(grep -c '^STOP' $(STOP_OUT)/patched/$$run.log) -eq $$(grep -c '^STOP' $(STOP_OUT)/release/$$run.log) \
	      || { echo "$$run: the two RTLs ran different numbers of stops"; failed=$$((failed + 1)); };; \
	  esac; \
	done; \
	echo "cases: $(STOP_OUT)/patched/*.log and $(STOP_OUT)/release/*.log"; \
	test $$failed -eq 0

# CORE RESET IN THE ABORT WINDOW
# The reset run on the patched RTL must pass; release 1.1 runs the same stimulus, with the abort
# edge that the patched run measured, and the traces are compared.
RESET_KINDS ?= tx kernel
RESET_ARGS ?=

bench-capture-reset: SHELL := /bin/bash
bench-capture-reset: $(ECO_RTL)
	$(call eco_bench_need,$(COMPARE_PATCHED),patched RTL)
	$(call eco_bench_need,$(ECO_BENCH_RELEASE),release RTL)
	$(call eco_bench_probe_build,$(ECO_BENCH_MODELS) $(COMPARE_PATCHED))
	$(call eco_bench_probe_build,$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE))
	@mkdir -p $(STOP_OUT)/patched $(STOP_OUT)/release
	@failed=0; for kind in $(RESET_KINDS); do \
	  log=$(STOP_OUT)/patched/reset.$$kind.log; \
	  start=$$(date +%s.%N); \
	  $(call eco_bench_probe_dir,$(ECO_BENCH_MODELS) $(COMPARE_PATCHED))/obj/sim +verilator+quiet +verilator+seed+$(BENCH_SEED) +mode=reset +stop=$$kind +design=patched \
	    $(RESET_ARGS) +trace=$(STOP_OUT)/patched/reset.$$kind.trace > $$log 2>&1; \
	  middle=$$(date +%s.%N); \
	  after=$$(sed -n 's/^PROBE abort edge A .*, \([0-9]*\) after the last pair.*/\1/p' $$log | head -1); \
	  $(call eco_bench_probe_dir,$(ECO_BENCH_MODELS) $(ECO_BENCH_RELEASE))/obj/sim +verilator+quiet +verilator+seed+$(BENCH_SEED) +mode=reset +stop=$$kind +design=release \
	    +abort_after_pair=$${after:-0} $(RESET_ARGS) +trace=$(STOP_OUT)/release/reset.$$kind.trace \
	    > $(STOP_OUT)/release/reset.$$kind.log 2>&1; \
	  end=$$(date +%s.%N); \
	  awk "BEGIN { printf \"%.1f\", $$middle - $$start }" > $(STOP_OUT)/patched/reset.$$kind.time; \
	  awk "BEGIN { printf \"%.1f\", $$end - $$middle }" > $(STOP_OUT)/release/reset.$$kind.time; \
	  grep -h '^PROBE reset\|^MISS' $$log | head -12; \
	  grep '^RESET' $$log | awk -v kind=$$kind '{ n++; if ($$NF == "yes") open++ } \
	    END { printf "reset %s: %d cases, %d with every gate open through the reset\n", kind, n, open }'; \
	  for design in patched release; do \
	    last=$$(grep -v '^- ' $(STOP_OUT)/$$design/reset.$$kind.log | tail -1); \
	    printf "reset %-6s %-8s %5s s  %s\n" $$kind $$design $$(cat $(STOP_OUT)/$$design/reset.$$kind.time) "$$last"; \
	    test "$$last" = "BENCH PASS" || { grep '^MISS' $(STOP_OUT)/$$design/reset.$$kind.log | head -5; failed=$$((failed + 1)); }; \
	  done; \
	  printf "reset %-6s compare  " $$kind; \
	  $(ECO_BENCH_COMPARE) $(STOP_OUT)/patched/reset.$$kind.trace $(STOP_OUT)/release/reset.$$kind.trace \
	    > $(STOP_OUT)/reset.$$kind.compare 2>&1 || failed=$$((failed + 1)); \
	  tail -1 $(STOP_OUT)/reset.$$kind.compare; \
	  grep -v '^TRACE COMPARE' $(STOP_OUT)/reset.$$kind.compare | grep -v '^expected' | head -8; \
	done; test $$failed -eq 0

# BAD INPUTS
# The resume sweep on a patched copy whose restart waits for the closed capture gate again, and
# the trace comparison on a trace with one RX output word changed, must both fail.
COMPARE_SELFTEST_OUT := $(ECO_BENCH_OUT)/compare_selftest

compare-selftest: $(ECO_RTL)
	$(call eco_bench_need,$(ECO_BENCH_PATCHED),patched RTL)
	@rm -rf $(COMPARE_SELFTEST_OUT) && mkdir -p $(COMPARE_SELFTEST_OUT)/rtl
	cp $(ECO_BENCH_PATCHED) $(COMPARE_SELFTEST_OUT)/rtl/
	sed -i 's/& (ready\[CAPTURE\] | capture_aborted);/\& ready[CAPTURE];/' $(COMPARE_SELFTEST_OUT)/rtl/im2c_control.sv
	@! grep -q 'ready\[CAPTURE\] | capture_aborted' $(COMPARE_SELFTEST_OUT)/rtl/im2c_control.sv \
	  || { echo "the bad case no longer applies to im2c_control.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) compare-resume \
	  COMPARE_PATCHED="$$(echo $(COMPARE_SELFTEST_OUT)/rtl/*.sv)" COMPARE_OUT=$(COMPARE_SELFTEST_OUT)/resume \
	  RESUME_STARTS=19 RESUME_STOPS=tx > $(COMPARE_SELFTEST_OUT)/resume.log 2>&1; then \
	  echo "the resume sweep passed the bad copy"; exit 1; fi
	@grep -E 'DIFFERENCE|TRACE COMPARE' $(COMPARE_SELFTEST_OUT)/resume.log | head -6
	@grep -q '^DIFFERENCE' $(COMPARE_SELFTEST_OUT)/resume.log || { echo "the resume sweep failed without a difference"; exit 1; }
	@test -f $(COMPARE_OUT)/locked_patched/workload.trace || { echo "run compare-locked first"; exit 1; }
	awk '/^rx_out / && ++seen == 100 { $$3 = "0badf00d" } { print }' $(COMPARE_OUT)/locked_patched/workload.trace \
	  > $(COMPARE_SELFTEST_OUT)/altered.trace
	@if $(ECO_BENCH_COMPARE) $(COMPARE_SELFTEST_OUT)/altered.trace $(COMPARE_OUT)/locked_release/workload.trace \
	  > $(COMPARE_SELFTEST_OUT)/altered.log 2>&1; then echo "the comparison passed an altered trace"; exit 1; fi
	@head -4 $(COMPARE_SELFTEST_OUT)/altered.log
	@head -1000 $(COMPARE_OUT)/locked_release/workload.trace | sed '500s/^/garbled /' > $(COMPARE_SELFTEST_OUT)/garbled.trace
	@if $(ECO_BENCH_COMPARE) $(COMPARE_SELFTEST_OUT)/garbled.trace $(COMPARE_OUT)/locked_release/workload.trace \
	  > $(COMPARE_SELFTEST_OUT)/garbled.log 2>&1; then echo "the comparison passed a garbled trace"; exit 1; fi
	@cat $(COMPARE_SELFTEST_OUT)/garbled.log
	@if $(ECO_BENCH_COMPARE) $(COMPARE_SELFTEST_OUT)/absent.trace $(COMPARE_OUT)/locked_release/workload.trace \
	  > $(COMPARE_SELFTEST_OUT)/absent.log 2>&1; then echo "the comparison passed without a trace"; exit 1; fi
	@cat $(COMPARE_SELFTEST_OUT)/absent.log
	@echo "comparison: every bad case failed, as it must"

# BAD INPUTS OF THE STOP RUNS
# Four patched copies with one fault each, and the run that must catch it:
# - the abort no longer waits for the regressor and the kernel to drain, so a capture that the
#   last write in flight completes is aborted (end sweep, stops 36 to 51 after the last pair)
# - the restart waits for the closed capture gate again (restart run and two commit cases)
# - any cleared CONTROL bit counts as a stop (keep runs)
# - the capture gate stays closed in a core reset (reset run, two cases)
STOP_SELFTEST_OUT := $(ECO_BENCH_OUT)/stop_selftest
eco_bench_comma := ,
STOP_SELFTEST_CASES := drain restart keep reset

define stop_selftest_copy
@mkdir -p $(STOP_SELFTEST_OUT)/$(1)/rtl
@cp $(ECO_BENCH_PATCHED) $(STOP_SELFTEST_OUT)/$(1)/rtl/
sed -i '$(2)' $(STOP_SELFTEST_OUT)/$(1)/rtl/im2c_control.sv
@! cmp -s $(STOP_SELFTEST_OUT)/$(1)/rtl/im2c_control.sv $(filter %/im2c_control.sv,$(ECO_BENCH_PATCHED)) \
  || { echo "the bad case $(1) no longer applies to im2c_control.sv"; exit 1; }
endef

# $(1) bad case, $(2) target, $(3) settings, $(4) message that the failure must show.
define stop_selftest_run
@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) \
  COMPARE_PATCHED="$$(echo $(STOP_SELFTEST_OUT)/$(1)/rtl/*.sv)" STOP_OUT=$(STOP_SELFTEST_OUT)/$(1)/run \
  $(3) > $(STOP_SELFTEST_OUT)/$(1).log 2>&1; then \
  echo "$(2) passed the bad case $(1)"; exit 1; fi
@grep -E '$(4)' $(STOP_SELFTEST_OUT)/$(1).log | head -4
@grep -qE '$(4)' $(STOP_SELFTEST_OUT)/$(1).log || { echo "$(2) failed the bad case $(1) for another reason"; \
  tail -5 $(STOP_SELFTEST_OUT)/$(1).log; exit 1; }
@echo "$(2) fails on the bad case $(1), as it must"
endef

compare-stop-selftest: $(ECO_RTL)
	$(call eco_bench_need,$(ECO_BENCH_PATCHED),patched RTL)
	@rm -rf $(STOP_SELFTEST_OUT) && mkdir -p $(STOP_SELFTEST_OUT)
	$(call stop_selftest_copy,drain,s/assign capture_stop = ~kernel_mode & ~stream_q & ~regressor_busy & ~kernel_busy;/assign capture_stop = ~kernel_mode \& ~stream_q;/)
	$(call stop_selftest_copy,restart,s/& (ready\[CAPTURE\] | capture_aborted);/\& ready[CAPTURE];/)
	$(call stop_selftest_copy,keep,s/assign capture_stop = ~kernel_mode & ~stream_q & ~regressor_busy & ~kernel_busy;/assign capture_stop = ~(adapt_on \& tx0_on \& tx1_on);/)
	$(call stop_selftest_copy,reset,s/      enable_q <= 5'\''b11111;/      enable_q <= 5'\''b10111;/)
	$(call stop_selftest_run,drain,compare-stop,STOP_RUNS=end.tx STOP_ARGS="+first=36 +cases=16",^DIFFERENCE at stop)
	$(call stop_selftest_run,restart,compare-stop,STOP_RUNS="restart.tx commit.tx" STOP_ARGS=+cases=2,^DIFFERENCE)
	$(call stop_selftest_run,keep,compare-stop,STOP_RUNS="keep.adapt keep.tx1",keep [0-9]+: the capture did not complete)
	$(call stop_selftest_run,reset,bench-capture-reset,RESET_KINDS=tx RESET_ARGS=+cases=2,reset tx: [0-9]+ cases$(eco_bench_comma) 0 with every gate open)
	@echo "stop runs: every bad case failed, as it must"
