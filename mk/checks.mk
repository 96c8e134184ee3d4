# SIGN-OFF CONFIGURATION AND OWN CHECKS
# Included by the top-level Makefile after flow/config.mk and tools/flow.mk.

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD := $(CHECK_ROOT)/build/checks
CHECK_THREADS ?= 4
SIGNOFF_CONFIG := signoff/im2c_1g.toml
CHECK_SIGNOFF_OUT := build/signoff
CHECK_PLACED_DEF := $(CHECK_ROOT)/build/flow/placed.def
CHECK_NETLIST := $(CHECK_ROOT)/build/flow/synth/im2c.v
CHECK_KIT := $(FLOW_HOME)/platforms/asap7

# Layout views and slow-corner timing views of every threshold the flow may place.
CHECK_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
CHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(ADDITIONAL_LIBS)

.PHONY: ci ci-bench ci-bench-900 ci-probe ci-poll ci-flow check-place check-floorplan check-early check-bad-cases

# CI
# Every step runs, and the last line counts them, so one failure does not hide the others.
CI_STEPS ?= ci-lock ci-bench ci-bench-900 ci-probe ci-poll ci-flow check-place check-floorplan check-frozen-placed check-early equiv \
  check-bad-cases check-frozen-selftest ir-rails-selftest check-design-grade check-design-grade-selftest \
  signoff-programs-selftest spare-check-selftest
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# LOCK
# The locked copies: both limits files, the testbench and the RTL of release 1.3.
.PHONY: ci-lock
ci-lock:
	signoff lock
	@for config in signoff/im2c_1g_spares.toml signoff/im2c_spares.toml; do signoff validate $$config || exit 1; done

# SIGN-OFF ON THE SOURCES
# Each grade's bench runs at the clk_core period of its own design file. Coverage and mutants
# judge rtl/, which both grades share, so they run once.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_SIGNOFF_OUT)/ci_bench_im2c_1g \
	  -j $(CHECK_THREADS)
ci-bench-900:
	signoff run signoff/im2c.toml --only lock,design,bench --out $(CHECK_SIGNOFF_OUT)/ci_bench_im2c -j $(CHECK_THREADS)

# The capture-gate probe on the RTL
ci-probe:
	$(MAKE) --no-print-directory bench-capture-gate

# The status registers' edges in the twelve runs, the poll sweep and the egress fill, on rtl/
ci-poll:
	@mkdir -p $(CHECK_BUILD)
	@status=0; \
	  $(MAKE) --no-print-directory bench-status-edges POLL_THREADS=$(CHECK_THREADS) > $(CHECK_BUILD)/status_edges.log 2>&1 || status=1; \
	  tail -1 $(CHECK_BUILD)/status_edges.log; \
	  $(MAKE) --no-print-directory bench-poll-sweep POLL_THREADS=$(CHECK_THREADS) > $(CHECK_BUILD)/poll_sweep.log 2>&1 || status=1; \
	  grep -v '^verilator' $(CHECK_BUILD)/poll_sweep.log | grep -E '^(===|  MISS|  PROBE)'; \
	  $(MAKE) --no-print-directory bench-egress-fill POLL_THREADS=$(CHECK_THREADS) > $(CHECK_BUILD)/egress_fill.log 2>&1 || status=1; \
	  grep -E '^(===|  MISS)' $(CHECK_BUILD)/egress_fill.log; \
	  exit $$status

# FLOW THROUGH PLACEMENT
ci-flow:
	$(MAKE) --no-print-directory place

# PLACED LAYOUT
check-place:
	@mkdir -p $(CHECK_BUILD)
	@echo "check_place.tcl on $(CHECK_PLACED_DEF)"
	@env CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_SDC=$(CHECK_ROOT)/constraints/im2c_func.sdc \
	  CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)" \
	  openroad -no_init -threads $(CHECK_THREADS) -exit $(CHECK_ROOT)/scripts/check_place.tcl > $(CHECK_BUILD)/place.log 2>&1; \
	  status=$$?; grep -E "MISS|PLACE CHECK" $(CHECK_BUILD)/place.log || tail -20 $(CHECK_BUILD)/place.log; exit $$status

check-floorplan:
	python3 $(CHECK_ROOT)/scripts/check_floorplan.py --def $(CHECK_PLACED_DEF) --netlist $(CHECK_NETLIST) \
	  --config $(CHECK_ROOT)/flow/config.mk

# Both speed grades judge the one placed layout.
check-early:
	@status=0; for config in signoff/im2c_1g.toml signoff/im2c.toml; do \
	  signoff run $$config --early $(CHECK_PLACED_DEF) --out $(CHECK_SIGNOFF_OUT)/ci_early_$$(basename $$config .toml) \
	    -j $(CHECK_THREADS) || status=1; done; exit $$status

# BAD INPUTS
# Each own check must fail on its bad case, with every planted fault named in its report.
BAD_PLACE_MISSES := "matches nothing" "unconstrained endpoints" "lies inside the core" "is upright" \
  "do not overlap" "on no supply net"
BAD_FLOORPLAN_MISSES := "FLOORPLAN_UTILIZATION" "FLOORPLAN_ASPECT" "routing layers" "aspect 3" "floorplan utilization" \
  "orientation R180" "from the south core edge" "flush with the west core edge" "keep-out" "msg_in_tvalid on south" \
  "synchronizer first stages" "chain 6: on clk_core" "scan flops on a chain"

check-bad-cases:
	@mkdir -p $(CHECK_BUILD)/bad_place $(CHECK_BUILD)/bad_floorplan
	env BAD_DEF=$(CHECK_BUILD)/bad_place/tiny.def openroad -no_init -exit \
	  $(CHECK_ROOT)/tests/cases/bad_place/make_def.tcl > $(CHECK_BUILD)/bad_place/make_def.log 2>&1
	@if env CHECK_DEF=$(CHECK_BUILD)/bad_place/tiny.def CHECK_SDC=$(CHECK_ROOT)/tests/cases/bad_place/tiny.sdc \
	  CHECK_LEFS="$(CHECK_KIT)/lef/asap7_tech_1x_201209.lef $(CHECK_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(CHECK_KIT)/lef/fakeram7_256x32.lef" \
	  CHECK_LIBS="$(sort $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) $(CHECK_KIT)/lib/NLDM/fakeram7_256x32.lib" \
	  openroad -no_init -exit $(CHECK_ROOT)/scripts/check_place.tcl > $(CHECK_BUILD)/bad_place/check.log 2>&1; then \
	  echo "check_place passed its bad case"; exit 1; fi
	@grep -E "MISS|PLACE CHECK" $(CHECK_BUILD)/bad_place/check.log
	@for miss in $(BAD_PLACE_MISSES); do \
	  grep -q "MISS.*$$miss" $(CHECK_BUILD)/bad_place/check.log || { echo "check_place missed: $$miss"; exit 1; }; done
	env BAD_DEF=$(CHECK_BUILD)/bad_floorplan/bad.def openroad -no_init -exit \
	  $(CHECK_ROOT)/tests/cases/bad_floorplan/make_def.tcl > $(CHECK_BUILD)/bad_floorplan/make_def.log 2>&1
	@if python3 $(CHECK_ROOT)/scripts/check_floorplan.py --def $(CHECK_BUILD)/bad_floorplan/bad.def \
	  --netlist $(CHECK_ROOT)/tests/cases/bad_floorplan/bad_floorplan.v --config $(CHECK_ROOT)/tests/cases/bad_floorplan/config.mk \
	  > $(CHECK_BUILD)/bad_floorplan/check.log 2>&1; then echo "check_floorplan passed its bad case"; exit 1; fi
	@cat $(CHECK_BUILD)/bad_floorplan/check.log
	@for miss in $(BAD_FLOORPLAN_MISSES); do \
	  grep -q "MISS.*$$miss" $(CHECK_BUILD)/bad_floorplan/check.log || { echo "check_floorplan missed: $$miss"; exit 1; }; done
	@echo "both own checks fail on their bad cases, as they must"

