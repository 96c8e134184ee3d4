# SIMULATION
# One four-state run of a bench from a file list: $(1) file list, $(2) top, $(3) plusargs, $(4) log.
# Files without a time unit (cell and macro models) take 1ps/1ps, and specify blocks are left
# out, so a netlist runs with zero delay. The exit status is the simulator's.
SIM_THREADS ?= 4
SIM_SEED ?= 1
define sim_run
$(SIM_EXE) sim -f $(1) $(3) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ps/1ps -nospecify > $(4) 2>&1
endef

# TESTBENCH IN THE SIMULATOR
# Four-state runs of the top-level testbench from the file list that tb/bench.mk writes. The run
# names come from that include, so they are read when the recipe runs.
.PHONY: bench-sim
bench-sim: bench-list
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(BENCH_OUT)/files.f,im2c_tb,--cache $(BENCH_OUT)/sim_cache +test=$$run +period_ns=1.111,$(BENCH_OUT)/sim_$$run.log); \
	  end=$$(date +%s.%N); \
	  printf "%-16s %7.2f s  %s\n" $$run $$(awk "BEGIN{print $$end - $$start}") "$$(tail -1 $(BENCH_OUT)/sim_$$run.log)"; \
	  tail -1 $(BENCH_OUT)/sim_$$run.log | grep -qx 'BENCH PASS' || failed=$$((failed + 1)); \
	done; echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; test $$failed -eq 0
