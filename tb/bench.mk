# TESTBENCH
# Verilator build and runs of the top-level testbench, one run per name.
BENCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_OUT ?= $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_PLUSARGS ?=                # for example +verilator+rand+reset+1, every variable from ones
BENCH_PERIOD_NS ?= 1.111         # clk_core: 1.111 at 900 MHz, 1.000 at 1 GHz
BENCH_RUNS := workload burst latency reset_core reset_tx reset_rx reset_all tx_switch gated_writes \
  snapshot_commit adapt_edges fifo_faults
BENCH_MODELS := $(sort $(wildcard $(BENCH_ROOT)/models/*.v))
BENCH_RTL ?= $(if $(RTL_SOURCES),$(RTL_SOURCES),$(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv)))
BENCH_TB := $(addprefix $(BENCH_ROOT)/tb/,im2c_tb_map_pkg.sv im2c_tb_model_pkg.sv im2c_tb_scoreboard_pkg.sv \
  im2c_tb_clock.sv im2c_tb_msg_port.sv im2c_tb_stream_source.sv im2c_tb_stream_sink.sv im2c_tb.sv)
BENCH_FILES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
BENCH_EXE := $(BENCH_OUT)/obj/im2c_tb

.PHONY: bench bench-build bench-list $(addprefix bench-,$(BENCH_RUNS))

bench-list: $(BENCH_OUT)/files.f
$(BENCH_OUT)/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_OUT)
	@printf '%s\n' $(BENCH_FILES) > $@

bench-build: $(BENCH_EXE)
$(BENCH_EXE): $(BENCH_OUT)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module im2c_tb \
	  --x-initial unique --x-assign unique --output-groups $(BENCH_THREADS) --output-split-cfuncs 1000 \
	  -j $(BENCH_THREADS) -CFLAGS -O1 -Mdir $(BENCH_OUT)/obj -o im2c_tb -f $< > $(BENCH_OUT)/build.log 2>&1 \
	  || { tail -20 $(BENCH_OUT)/build.log; exit 1; }

# A run passes only on its own last line, BENCH PASS. Lines that the simulator prints after
# $finish begin with "- " and are not the bench's.
define bench_rule
bench-$(1): $(BENCH_EXE)
	@cd $(BENCH_ROOT) && start=$$$$(date +%s.%N) && \
	  $(BENCH_EXE) +verilator+quiet +verilator+seed+$(BENCH_SEED) $(BENCH_PLUSARGS) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/$(1).log 2>&1; \
	  end=$$$$(date +%s.%N); \
	  last=$$$$(grep -v '^- ' $(BENCH_OUT)/$(1).log | tail -1); \
	  printf "%-16s %6.2f s  %s\n" $(1) $$$$(awk "BEGIN{print $$$$end - $$$$start}") "$$$$last"; \
	  test "$$$$last" = "BENCH PASS"
endef
$(foreach run,$(BENCH_RUNS),$(eval $(call bench_rule,$(run))))

bench: $(BENCH_EXE)
	@failed=0; for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); done; \
	  echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# SEEDS
# Every run at every seed of BENCH_SEEDS from one build, BENCH_THREADS runs at a time, each in
# $(BENCH_OUT)/seed_N/RUN.log. A run passes only on its own last line.
BENCH_SEEDS ?= $(BENCH_SEED)
.PHONY: bench-seeds
bench-seeds: $(BENCH_EXE)
	@for seed in $(BENCH_SEEDS); do mkdir -p $(BENCH_OUT)/seed_$$seed; for run in $(BENCH_RUNS); do echo $$seed $$run; done; done | \
	  xargs -P $(BENCH_THREADS) -n 2 sh -c 'cd $(BENCH_ROOT) && $(BENCH_EXE) +verilator+quiet +verilator+seed+$$0 $(BENCH_PLUSARGS) \
	    +test=$$1 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/seed_$$0/$$1.log 2>&1; true'
	@failed=0; for seed in $(BENCH_SEEDS); do for run in $(BENCH_RUNS); do \
	  log=$(BENCH_OUT)/seed_$$seed/$$run.log; last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); \
	    printf "seed %s %-16s %s %s\n" $$seed $$run "$$last" "$$(grep -m1 '^MISS' $$log)"; fi; \
	done; done; \
	echo "clk_core $(BENCH_PERIOD_NS) ns, seeds $(BENCH_SEEDS): $$(( $(words $(BENCH_SEEDS)) * $(words $(BENCH_RUNS)) - failed )) runs passed, $$failed failed"; \
	test $$failed -eq 0

# UPDATE COUNTER PROBE
# The workload checks UPDATE_COUNT only against the commits it saw, so this build binds a probe
# into the testbench that prints the counter when the run ends; the run must report 4 updates.
PROBE_OUT := $(BENCH_OUT)/probe
.PHONY: bench-update-count
bench-update-count: $(BENCH_OUT)/files.f
	@mkdir -p $(PROBE_OUT)
	@{ cat $<; echo $(BENCH_ROOT)/tb/probe_update_count.sv; } > $(PROBE_OUT)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module im2c_tb \
	  --x-initial unique --x-assign unique -j $(BENCH_THREADS) -CFLAGS -O1 -Mdir $(PROBE_OUT)/obj -o im2c_tb \
	  -f $(PROBE_OUT)/files.f > $(PROBE_OUT)/build.log 2>&1 || { tail -20 $(PROBE_OUT)/build.log; exit 1; }
	@cd $(BENCH_ROOT) && $(PROBE_OUT)/obj/im2c_tb +verilator+quiet +verilator+seed+$(BENCH_SEED) +test=workload \
	  +period_ns=1.111 > $(PROBE_OUT)/workload.log 2>&1; \
	  grep -v '^- ' $(PROBE_OUT)/workload.log | tail -2; \
	  grep -qx 'BENCH PASS' $(PROBE_OUT)/workload.log && grep -qx 'PROBE UPDATE_COUNT 4' $(PROBE_OUT)/workload.log

# ADAPTATION UNIT BENCH
# The engine alone against the model's vectors at every accepted COLUMNS value; each run checks
# the results bit for bit and the update cycles against the budget and the testbench window.
ADAPT_COLUMNS := 2 3 4 5 6
ADAPT_OUT := $(BENCH_OUT)/adapt_unit
ADAPT_RTL := $(addprefix $(BENCH_ROOT)/rtl/,im2c_adapt_multiplier.sv im2c_adapt_column.sv \
  im2c_adapt_reciprocal.sv im2c_adapt_rls.sv im2c_adapt.sv)
.PHONY: bench-adapt-unit
bench-adapt-unit:
	@failed=0; for columns in $(ADAPT_COLUMNS); do \
	  mkdir -p $(ADAPT_OUT)/$$columns; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module adapt_unit_tb -GCOLUMNS=$$columns \
	    -j $(BENCH_THREADS) -CFLAGS -O1 -Mdir $(ADAPT_OUT)/$$columns -o adapt_unit_tb $(ADAPT_RTL) \
	    $(BENCH_ROOT)/tb/unit/adapt_unit_tb.sv > $(ADAPT_OUT)/$$columns/build.log 2>&1 || { failed=$$((failed + 1)); continue; }; \
	  (cd $(BENCH_ROOT) && $(ADAPT_OUT)/$$columns/adapt_unit_tb > $(ADAPT_OUT)/$$columns/run.log 2>&1); \
	  last=$$(grep -v '^- ' $(ADAPT_OUT)/$$columns/run.log | grep -E 'BENCH (PASS|FAIL)' | tail -1); \
	  echo "COLUMNS=$$columns $$(grep -c '^update' $(ADAPT_OUT)/$$columns/run.log) updates, $$last"; \
	  test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; test $$failed -eq 0
