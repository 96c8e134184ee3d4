# SIMULATION
# One four-state run of a bench from a file list: $(1) file list, $(2) top, $(3) plusargs, $(4) log.
# Files without a time unit (cell and macro models) take 1ps/1ps, and specify blocks are left
# out, so a netlist runs with zero delay. The exit status is the simulator's.
SIM_THREADS ?= 4
SIM_SEED ?= 1
define sim_run
$(SIM_EXE) sim -f $(1) $(3) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ps/1ps -nospecify > $(4) 2>&1
endef
