# STATUS POLL ACROSS START EVENTS AND COMMITS
# bench-status-edges traces the status registers in the twelve runs at both periods and checks
# their edges against the interface note's row (Where requests meet, READ of status words across
# a start event). bench-poll-sweep splices the sweep (tb/probe_poll_sweep.svh) into a copy of a
# testbench as its run poll_sweep, which places start events, first pairs, first RX samples and
# commits at every point of the poll's reads. SWEEP_RTL takes another design, SWEEP_TB another
# testbench. A run passes only on its own last line, and the sweep also on no wrong record and
# no edge against the row (the edge trace is bound into the sweep too).
POLL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POLL_OUT ?= $(POLL_ROOT)/build/poll
POLL_THREADS ?= 4
POLL_SEED ?= 1
POLL_PERIODS ?= 1.000 1.111
SWEEP_RTL ?= $(sort $(wildcard $(POLL_ROOT)/rtl/*.sv))
SWEEP_TB ?= $(POLL_ROOT)/tb/im2c_tb.sv
SWEEP_NAME ?= current
POLL_PARTS := $(sort $(wildcard $(POLL_ROOT)/models/*.v)) $(addprefix $(POLL_ROOT)/tb/,im2c_tb_map_pkg.sv \
  im2c_tb_model_pkg.sv im2c_tb_scoreboard_pkg.sv im2c_tb_clock.sv im2c_tb_msg_port.sv im2c_tb_stream_source.sv \
  im2c_tb_stream_sink.sv)
POLL_RUNS := workload burst latency reset_core reset_tx reset_rx reset_all tx_switch gated_writes \
  snapshot_commit adapt_edges fifo_faults
POLL_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module im2c_tb \
  --x-initial unique --x-assign unique -j $(POLL_THREADS) -CFLAGS -O1

# $(1) folder, $(2) testbench file, $(3) extra files
define poll_build
@for file in $(SWEEP_RTL) $(2) $(3); do test -f $$file || { echo "missing file $$file"; exit 1; }; done
@test -n "$(strip $(SWEEP_RTL))" || { echo "no design files"; exit 1; }
@mkdir -p $(1)
@printf '%s\n' $(POLL_PARTS) $(SWEEP_RTL) $(2) $(3) > $(1)/files.f
$(POLL_VERILATOR) -Mdir $(1)/obj -o sim -f $(1)/files.f > $(1)/build.log 2>&1 || { grep -A2 '%Error' $(1)/build.log | head -20; exit 1; }
endef

.PHONY: bench-status-edges bench-poll-sweep bench-poll-sweep-1.2 bench-poll-sweep-selftest
bench-status-edges:
	$(call poll_build,$(POLL_OUT)/edges_$(SWEEP_NAME),$(SWEEP_TB),$(POLL_ROOT)/tb/probe_status_edges.sv)
	@cd $(POLL_ROOT) && for period in $(POLL_PERIODS); do for run in $(POLL_RUNS); do echo $$period $$run; done; done | \
	  xargs -P $(POLL_THREADS) -n 2 sh -c '$(POLL_OUT)/edges_$(SWEEP_NAME)/obj/sim +verilator+quiet +verilator+seed+$(POLL_SEED) \
	    +test=$$1 +period_ns=$$0 > $(POLL_OUT)/edges_$(SWEEP_NAME)/$$1.$$0.log 2>&1; true'
	@failed=0; for period in $(POLL_PERIODS); do for run in $(POLL_RUNS); do \
	  log=$(POLL_OUT)/edges_$(SWEEP_NAME)/$$run.$$period.log; last=$$(grep -v '^- ' $$log | grep -v '^PROBE' | tail -1); \
	  edges=$$(grep '^PROBE EDGES' $$log); \
	  printf "%-16s %s  %-12s %3d start events %3d commits  %s\n" $$run $$period "$$last" $$(grep -c 'start event:' $$log) \
	    $$(grep -c ' commit:' $$log) "$${edges:-PROBE EDGES missing}"; \
	  grep -m 2 '^PROBE MISS' $$log; \
	  test "$$last" = "BENCH PASS" && test "$$edges" = "PROBE EDGES 0 rule misses" || failed=$$((failed + 1)); \
	done; done; echo "status edges ($(SWEEP_NAME)): $$failed of $(words $(POLL_RUNS) $(POLL_RUNS)) runs failed"; test $$failed -eq 0

# A probe goes in before the testbench's last endmodule, and its run joins the list of runs.
# $(1) testbench, $(2) probe, $(3) run name, $(4) output
define poll_splice
@mkdir -p $(dir $(4))
@test "$$(grep -c '"fifo_faults"}))' $(1))" = 1 && test "$$(grep -c '^endmodule' $(1))" = 1 \
  || { echo "$(1): no single run list or endmodule to splice $(3) into"; exit 1; }
@sed -e 's/"fifo_faults"}))/"fifo_faults", "$(3)"}))/' -e '/^endmodule/{r $(2)' -e 'd}' $(1) > $(4)
@echo endmodule >> $(4)
endef

$(POLL_OUT)/sweep_$(SWEEP_NAME)/im2c_tb.sv: $(SWEEP_TB) $(POLL_ROOT)/tb/probe_poll_sweep.svh FORCE
	$(call poll_splice,$<,$(POLL_ROOT)/tb/probe_poll_sweep.svh,poll_sweep,$@)

bench-poll-sweep: $(POLL_OUT)/sweep_$(SWEEP_NAME)/im2c_tb.sv
	$(call poll_build,$(POLL_OUT)/sweep_$(SWEEP_NAME),$<,$(POLL_ROOT)/tb/probe_status_edges.sv)
	@cd $(POLL_ROOT) && for period in $(POLL_PERIODS); do echo $$period; done | xargs -P $(POLL_THREADS) -n 1 sh -c \
	  '$(POLL_OUT)/sweep_$(SWEEP_NAME)/obj/sim +verilator+quiet +verilator+seed+$(POLL_SEED) +test=poll_sweep +period_ns=$$0 \
	    > $(POLL_OUT)/sweep_$(SWEEP_NAME)/sweep.$$0.log 2>&1; true'
	@failed=0; for period in $(POLL_PERIODS); do log=$(POLL_OUT)/sweep_$(SWEEP_NAME)/sweep.$$period.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^PROBE' | tail -1); result=$$(grep '^SWEEP [0-9]* pairings' $$log); \
	  edges=$$(grep '^PROBE EDGES' $$log); \
	  echo "=== $(SWEEP_NAME) testbench, clk_core $$period ns: $${result:-no sweep result}, $${edges:-PROBE EDGES missing}, $$last"; \
	  grep -m 3 '^PROBE MISS' $$log | sed 's/^/  /'; \
	  grep '^SWEEP point' $$log | sed 's/^SWEEP point /  /'; grep '^SWEEP D' $$log | sed 's/^/  /'; \
	  grep -E '^SWEEP [ABC] .*(WRONG|[1-9][0-9]* misses)' $$log | head -6 | sed 's/^/  /'; grep -m 3 '^MISS' $$log | sed 's/^/  /'; \
	  echo "$$result" | grep -q ' 0 wrong$$' && test "$$last" = "BENCH PASS" && test "$$edges" = "PROBE EDGES 0 rule misses" \
	    || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# EGRESS FILL
# The RX overflow of fifo_faults with bursts 0 to 15 RX beats longer, at both periods, so that the
# egress FIFO fills at every position of its pointers (mutant 13, a bit of the write side's
# synchronized read pointer, survives fifo_faults at 1.000 ns).
.PHONY: bench-egress-fill
$(POLL_OUT)/egress_$(SWEEP_NAME)/im2c_tb.sv: $(SWEEP_TB) $(POLL_ROOT)/tb/probe_egress_fill.svh FORCE
	$(call poll_splice,$<,$(POLL_ROOT)/tb/probe_egress_fill.svh,egress_fill,$@)

bench-egress-fill: $(POLL_OUT)/egress_$(SWEEP_NAME)/im2c_tb.sv
	$(call poll_build,$(POLL_OUT)/egress_$(SWEEP_NAME),$<,)
	@cd $(POLL_ROOT) && for period in $(POLL_PERIODS); do echo $$period; done | xargs -P $(POLL_THREADS) -n 1 sh -c \
	  '$(POLL_OUT)/egress_$(SWEEP_NAME)/obj/sim +verilator+quiet +verilator+seed+$(POLL_SEED) +test=egress_fill +period_ns=$$0 \
	    > $(POLL_OUT)/egress_$(SWEEP_NAME)/egress.$$0.log 2>&1; true'
	@failed=0; for period in $(POLL_PERIODS); do log=$(POLL_OUT)/egress_$(SWEEP_NAME)/egress.$$period.log; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  echo "=== egress fill ($(SWEEP_NAME)), clk_core $$period ns: $$(grep -c '^EGRESS round' $$log) rounds, $$last"; \
	  grep -m 3 '^MISS' $$log | sed 's/^/  /'; test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# Release 1.2's testbench must fail the sweep: it records a pairing from words that a start event
# split.
POLL_TB_1_2 := $(POLL_OUT)/tb_1_2/im2c_tb.sv
bench-poll-sweep-1.2:
	@mkdir -p $(dir $(POLL_TB_1_2))
	@git -C $(POLL_ROOT) show f2a93ee:tb/im2c_tb.sv > $(POLL_TB_1_2).new || { echo "no testbench of release 1.2"; exit 1; }
	@cmp -s $(POLL_TB_1_2).new $(POLL_TB_1_2) || mv $(POLL_TB_1_2).new $(POLL_TB_1_2); rm -f $(POLL_TB_1_2).new
	@if $(MAKE) --no-print-directory -f $(POLL_ROOT)/mk/poll.mk bench-poll-sweep SWEEP_TB=$(POLL_TB_1_2) SWEEP_NAME=release_1_2; then \
	  echo "release 1.2's testbench passed the sweep"; exit 1; fi
	@echo "release 1.2's testbench fails the sweep, as it must"

.PHONY: FORCE
FORCE:
