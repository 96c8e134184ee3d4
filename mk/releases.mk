# RELEASES
# Included by the top-level Makefile after flow/config.mk.
#
# Each release is rebuilt from its own commit in a folder of its own, by that commit's make: 1.0
# and 1.1 to their GDS, 1.2 to the GDS of its functional ECO, 1.3 to its GDS and 1.4 to the GDS
# of its spare stage, each with the hand-off views of both grades where it has them. Their release
# runs (r12, r16, r18, r22 and r24) stay their sign-off. The
# speed-grade plan (specification, section Speed grade at 1 GHz) times the layout of 1.2 at the
# 1 GHz grade: its constraints with the clk_core period and setup uncertainty of the grade,
# sign-off's own extraction, OCV and corners, and, for the IR analysis, the grade's macro powers,
# with the workload's clk_core at the grade's period.

RELEASE_COMMIT_1.0 := e4291fa
RELEASE_COMMIT_1.1 := 17148f4
RELEASE_COMMIT_1.2 := f2a93ee
RELEASE_COMMIT_1.3 := 51efdec
RELEASE_COMMIT_1.4 := 6d7d5a9
RELEASE_TARGET_1.0 := gds
RELEASE_TARGET_1.1 := gds
RELEASE_TARGET_1.2 := eco
RELEASE_TARGET_1.3 := views
RELEASE_TARGET_1.4 := views
RELEASE_GDS_1.0 := build/flow/final.gds
RELEASE_GDS_1.1 := build/flow/final.gds
RELEASE_GDS_1.2 := build/eco/final.gds
RELEASE_GDS_1.3 := build/flow/final.gds
RELEASE_GDS_1.4 := build/spares/final.gds
release_dir = $(DESIGN_ROOT)/build/release_$(subst .,_,$(1))

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 plan-1g-timing

$(foreach release,1.0 1.1 1.2 1.3 1.4,$(eval release-$(release): $(call release_dir,$(release))/$(RELEASE_GDS_$(release))))
$(foreach release,1.0 1.1 1.2 1.3 1.4,$(eval $(call release_dir,$(release))/$(RELEASE_GDS_$(release)): ; \
  rm -rf $(call release_dir,$(release)) && mkdir -p $(call release_dir,$(release)) && \
  git -C $(DESIGN_ROOT) archive $(RELEASE_COMMIT_$(release)) | tar -x -C $(call release_dir,$(release)) && \
  $(MAKE) -C $(call release_dir,$(release)) THREADS=$(THREADS) $(RELEASE_TARGET_$(release))))

RELEASE_1_2 := $(call release_dir,1.2)
RELEASE_1_2_DEF := $(RELEASE_1_2)/build/eco/final.def
RELEASE_1_2_PLAN := $(RELEASE_1_2)/plan
PLAN_1G_OUT ?= build/signoff/plan_1g

# The configuration of the plan run: the 1 GHz limits, release 1.2's common part with the 1 GHz
# functional constraints, and the files of the ECO layout. The constraints are release 1.2's with
# two numbers changed; the run stops if either substitution did not take.
plan-1g-timing: release-1.2 signoff/im2c_1g.limits.toml
	rm -rf $(RELEASE_1_2_PLAN) && mkdir -p $(RELEASE_1_2_PLAN)
	sed -e 's/^create_clock -name clk_core -period 1111 /create_clock -name clk_core -period 1000 /' \
	  -e 's/^set_clock_uncertainty -setup 33.3 \[get_clocks clk_core\]/set_clock_uncertainty -setup 30 [get_clocks clk_core]/' \
	  $(RELEASE_1_2)/constraints/im2c_func.sdc > $(RELEASE_1_2_PLAN)/im2c_func_1g.sdc
	grep -q '^create_clock -name clk_core -period 1000 ' $(RELEASE_1_2_PLAN)/im2c_func_1g.sdc
	grep -q '^set_clock_uncertainty -setup 30 \[get_clocks clk_core\]' $(RELEASE_1_2_PLAN)/im2c_func_1g.sdc
	cp signoff/im2c_1g.limits.toml $(RELEASE_1_2_PLAN)/
	sed -e 's#constraints/im2c_func.sdc#plan/im2c_func_1g.sdc#' \
	  -e 's#^workload = "test=workload"$$#workload = "test=workload +period_ns=1.000"#' \
	  $(RELEASE_1_2)/signoff/im2c.common.toml > $(RELEASE_1_2_PLAN)/common.toml
	grep -q 'plan/im2c_func_1g.sdc' $(RELEASE_1_2_PLAN)/common.toml
	grep -q '+period_ns=1.000' $(RELEASE_1_2_PLAN)/common.toml
	printf '%s\n' 'include = ["plan/im2c_1g.limits.toml", "plan/common.toml"]' 'name = "im2c-1g-plan"' \
	  'design = "build/eco/design.json"' '[files]' 'synth = "build/eco/synth/im2c.v"' \
	  'def = "build/eco/final.def"' 'gds = "build/eco/final.gds"' > $(RELEASE_1_2_PLAN)/im2c_1g_plan.toml
	cd $(RELEASE_1_2) && signoff run plan/im2c_1g_plan.toml --only slack,power,ir --out $(PLAN_1G_OUT) -j $(SIGNOFF_JOBS)

# PATH CLASSES
# The failing setup endpoints of release 1.2 at 1 GHz by unit and class, from the plan run's own
# layout export and SS parasitics; and those of the current layout within 100 ps of missing, from
# the 1 GHz sign-off run.
PLAN_PATHS := $(DESIGN_ROOT)/build/plan
LAYOUT_PATHS_SLACK_PS ?= 100
define plan_paths_run
@mkdir -p $(PLAN_PATHS)
env PLAN_DEF=$(1)/layout/final.def PLAN_SPEF=$(1)/parasitics/SS.spef PLAN_SDC="$(2)" PLAN_LEFS="$(OWN_LEFS)" \
  PLAN_LIBS="$(call own_cell_libs,SS) $(OWN_MACRO_LIBS)" PLAN_OUT=$(PLAN_PATHS)/$(3) PLAN_DELAY=max PLAN_SLACK_PS=$(4) \
  openroad -no_init -threads $(THREADS) -exit scripts/plan_paths.tcl > $(PLAN_PATHS)/$(3).log 2>&1 \
  || { tail -5 $(PLAN_PATHS)/$(3).log; exit 1; }
python3 scripts/plan_paths.py $(PLAN_PATHS)/$(3) 1000 30
endef

.PHONY: plan-1g-paths layout-1g-paths
plan-1g-paths:
	$(call plan_paths_run,$(RELEASE_1_2)/$(PLAN_1G_OUT),$(RELEASE_1_2_PLAN)/im2c_func_1g.sdc,release_1_2_SS,0)
layout-1g-paths:
	$(call plan_paths_run,$(DESIGN_ROOT)/$(SIGNOFF_OUT)_im2c_1g,$(FUNC_SDC),layout_SS,$(LAYOUT_PATHS_SLACK_PS))

# MINIMUM ARCS AGAINST RELEASE 1.2
# The fast timing view of the current layout against release 1.2's, port by port: hold
# requirements that grow and minimum clock-to-output delays that shrink take margin from the chip.
.PHONY: views-compare-1.2
$(RELEASE_1_2)/build/flow/views/im2c_fast.lib: $(RELEASE_1_2_DEF)
	$(MAKE) -C $(RELEASE_1_2) THREADS=$(THREADS) views
views-compare-1.2: $(RELEASE_1_2)/build/flow/views/im2c_fast.lib
	python3 scripts/compare_min_arcs.py $(RELEASE_1_2)/build/flow/views/im2c_fast.lib $(BUILD)/views/im2c_fast.lib

# MINIMUM ARCS AGAINST RELEASE 1.3
# The same comparison with release 1.3's fast view, rebuilt by make release-1.3, to say whether
# the chip must time port hold again when it takes the present layout in place of 1.3.
RELEASE_1_3 := $(call release_dir,1.3)
.PHONY: views-compare-1.3
views-compare-1.3: release-1.3 $(BUILD)/views/im2c_fast.lib
	python3 scripts/compare_min_arcs.py $(RELEASE_1_3)/build/flow/views/im2c_fast.lib $(BUILD)/views/im2c_fast.lib

# MINIMUM ARCS AGAINST RELEASE 1.4
RELEASE_1_4 := $(call release_dir,1.4)
.PHONY: views-compare-1.4
views-compare-1.4: release-1.4 $(BUILD)/views/im2c_fast.lib
	python3 scripts/compare_min_arcs.py $(RELEASE_1_4)/build/flow/views/im2c_fast.lib $(BUILD)/views/im2c_fast.lib

# TESTBENCH OF RELEASE 1.2 AGAINST THE PRESENT ONE
# Both testbenches judge the present RTL with sign-off's bench, coverage and mutants at the
# clk_core period of design.json (1.111 ns). Release 1.2's testbench runs in a copy of the working
# tree that takes tb/im2c_tb.sv from the release commit. The two runs go one after the other. A
# failed run still leaves its report, so the comparison reads it and fails on what is missing, and
# it fails when the present testbench misses a mutant that release 1.2's caught.
COMPARE_OUT := $(DESIGN_ROOT)/build/tb_compare
COMPARE_TREE := $(COMPARE_OUT)/tree_1_2
COMPARE_JOBS ?= 4
COMPARE_CASE := tests/cases/bad_bench_compare

.PHONY: bench-compare-1.2 bench-compare-selftest
bench-compare-1.2:
	rm -rf $(COMPARE_TREE) $(COMPARE_OUT)/old $(COMPARE_OUT)/new $(COMPARE_OUT)/compare.txt
	mkdir -p $(COMPARE_TREE)
	rsync -a --exclude /build --exclude /.git $(DESIGN_ROOT)/ $(COMPARE_TREE)/
	git -C $(DESIGN_ROOT) show $(RELEASE_COMMIT_1.2):tb/im2c_tb.sv > $(COMPARE_OUT)/im2c_tb_1_2.sv
	cp $(COMPARE_OUT)/im2c_tb_1_2.sv $(COMPARE_TREE)/tb/im2c_tb.sv
	-cd $(COMPARE_TREE) && signoff run signoff/im2c.toml --only bench,coverage,mutants --out $(COMPARE_OUT)/old -j $(COMPARE_JOBS)
	-signoff run signoff/im2c.toml --only bench,coverage,mutants --out build/tb_compare/new -j $(COMPARE_JOBS)
	python3 scripts/compare_bench_runs.py $(COMPARE_OUT)/old $(COMPARE_OUT)/new > $(COMPARE_OUT)/compare.txt; \
	  status=$$?; cat $(COMPARE_OUT)/compare.txt; exit $$status

bench-compare-selftest:
	@mkdir -p $(COMPARE_OUT)
	@if python3 scripts/compare_bench_runs.py $(COMPARE_CASE)/old $(COMPARE_CASE)/new > $(COMPARE_OUT)/selftest.log; then \
	  echo "the comparison passed its bad case"; exit 1; fi
	@grep '^  1 (all, old ' $(COMPARE_OUT)/selftest.log
	@grep -q '^BENCH COMPARE FAIL: the new testbench misses 1 ' $(COMPARE_OUT)/selftest.log \
	  || { echo "the comparison failed its bad case for another reason"; cat $(COMPARE_OUT)/selftest.log; exit 1; }
	@if python3 scripts/compare_bench_runs.py $(COMPARE_CASE)/old $(COMPARE_CASE)/absent > $(COMPARE_OUT)/selftest.log; then \
	  echo "the comparison passed without a second run"; exit 1; fi
	@echo "the comparison fails on its bad cases, as it must"
