# PLAN FIGURES OF THE SPARE CELLS
# The bounds of the specification, section Spare cells. The cluster's content and the tie
# cells' load bound come from the stage's own settings in flow/spares.mk, and the count is that
# of the stage's report on the present layout (build/spares/spares.txt).
SPARE_DEF ?= $(SPARE_FINAL_DEF)
SPARE_REACH_UM ?= 22
SPARE_TIE_LENGTH_UM ?= 15
SPARE_COUNT ?= 99
SPARE_MIN_UNIT ?= 2
SPARE_MIN_DOMAIN ?= clk_tx=2,clk_rx=2,clk_core=20
SPARE_OUT_CLUSTER ?= c0

# SPARE CHECK
SPARE_SCRIPT := $(DESIGN_ROOT)/scripts/spare_check.py
SPARE_WORK ?= $(BUILD)/spare_check
SPARE_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
SPARE_FIGURES = --reach-um $(SPARE_REACH_UM) --tie-loads $(SPARE_TIE_LOADS) --tie-length-um $(SPARE_TIE_LENGTH_UM) \
  --cluster "$(SPARE_CLUSTER)" --min-clusters-unit $(SPARE_MIN_UNIT) --min-clusters-domain "$(SPARE_MIN_DOMAIN)" \
  --count $(SPARE_COUNT)
spare_check = python3 $(SPARE_SCRIPT) --def $(1) --spares $(2) $(foreach lef,$(SPARE_LEFS),--lef $(lef)) $(SPARE_FIGURES)

.PHONY: spare-check spare-check-cluster-out spare-check-selftest

spare-check:
	$(call spare_check,$(SPARE_DEF),$(SPARE_LIST))

# A layout without one of its clusters must fail on the count or on the reach.
SPARE_OUT_EXPECT := ^SPARE CHECK FAIL: (.*, )?(cluster count|reach)(,|$$)
spare-check-cluster-out:
	@mkdir -p $(SPARE_WORK)
	python3 $(SPARE_SCRIPT) --def $(SPARE_DEF) --spares $(SPARE_LIST) --drop-cluster $(SPARE_OUT_CLUSTER) \
	  --write-def $(SPARE_WORK)/cluster_out.def --write-spares $(SPARE_WORK)/cluster_out.csv
	@if $(call spare_check,$(SPARE_WORK)/cluster_out.def,$(SPARE_WORK)/cluster_out.csv) > $(SPARE_WORK)/cluster_out.log 2>&1; then \
	  cat $(SPARE_WORK)/cluster_out.log; echo "FAIL: the spare check passed with cluster $(SPARE_OUT_CLUSTER) taken out"; exit 1; fi
	@grep -qE '$(SPARE_OUT_EXPECT)' $(SPARE_WORK)/cluster_out.log \
	  || { cat $(SPARE_WORK)/cluster_out.log; echo "FAIL: without cluster $(SPARE_OUT_CLUSTER) the spare check failed for another reason"; exit 1; }
	@grep -E '^MISS .*(clusters in the spare list|nearest spare)' $(SPARE_WORK)/cluster_out.log || true
	@echo "cluster $(SPARE_OUT_CLUSTER) taken out: $$(tail -1 $(SPARE_WORK)/cluster_out.log)"

# SELFTEST ON THE SMALL LAYOUT
# Three clusters near 34 registers of u_filter0 (clk_core, half of it gated) and u_ingress (clk_tx).
# In used, unmarked and used_reach an ECO has rewired one spare of c1, and the list marks it used,
# leaves it spare, or marks its flop used_unscanned, which takes the only nearby spare flop.
SPARE_CASES := $(DESIGN_ROOT)/tests/cases/spare_check
SPARE_SELFTEST ?= $(DESIGN_ROOT)/build/checks/spare_check_selftest
SPARE_CASE_FIGURES := --lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --reach-um 10 --tie-loads 6 --tie-length-um 5 \
  --cluster INVx1_ASAP7_75t_R=2,NAND2xp67_ASAP7_75t_R=1,SDFHx1_ASAP7_75t_R=1,TIELOx1_ASAP7_75t_R=1,TIEHIx1_ASAP7_75t_R=1 \
  --min-clusters-unit 2 --min-clusters-domain clk_core=2,clk_tx=1 --count 3
SPARE_EXPECT_good := SPARE CHECK PASS
SPARE_EXPECT_cluster_out := SPARE CHECK FAIL: cluster count, .*reach
SPARE_EXPECT_dropped := $(SPARE_EXPECT_cluster_out)
SPARE_EXPECT_tie_loads := SPARE CHECK FAIL: tie loads
SPARE_EXPECT_used := SPARE CHECK PASS
SPARE_EXPECT_unmarked := SPARE CHECK FAIL: spare inputs
SPARE_EXPECT_used_reach := SPARE CHECK FAIL: reach
SPARE_EXPECT_bad_role := SPARE CHECK FAIL: cannot run: .* role .reserved. is not spare, tie, used or used_unscanned
SPARE_PASSING := good used

# $(1) case, $(2) DEF and spare list without their extension
define spare_case
	@if python3 $(SPARE_SCRIPT) --def $(2).def --spares $(2).csv $(SPARE_CASE_FIGURES) > $(SPARE_SELFTEST)/$(1).log 2>&1; \
	  then status=pass; else status=fail; fi; \
	  if [ -n "$(filter $(1),$(SPARE_PASSING))" ] && [ $$status = fail ]; then \
	  cat $(SPARE_SELFTEST)/$(1).log; echo "FAIL: the spare check failed case $(1), which must pass"; exit 1; fi; \
	  if [ -z "$(filter $(1),$(SPARE_PASSING))" ] && [ $$status = pass ]; then \
	  cat $(SPARE_SELFTEST)/$(1).log; echo "FAIL: the spare check passed its bad case $(1)"; exit 1; fi
	@tail -1 $(SPARE_SELFTEST)/$(1).log | grep -qxE '$(SPARE_EXPECT_$(1))' \
	  || { cat $(SPARE_SELFTEST)/$(1).log; echo "FAIL: case $(1) did not end in '$(SPARE_EXPECT_$(1))'"; exit 1; }
	@echo "$(1): $$(tail -1 $(SPARE_SELFTEST)/$(1).log)"
endef

spare-check-selftest:
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	$(call spare_case,good,$(SPARE_CASES)/good)
	$(call spare_case,cluster_out,$(SPARE_CASES)/cluster_out)
	$(call spare_case,tie_loads,$(SPARE_CASES)/tie_loads)
	$(call spare_case,used,$(SPARE_CASES)/used)
	$(call spare_case,unmarked,$(SPARE_CASES)/unmarked)
	$(call spare_case,used_reach,$(SPARE_CASES)/used_reach)
	$(call spare_case,bad_role,$(SPARE_CASES)/bad_role)
	@python3 $(SPARE_SCRIPT) --def $(SPARE_CASES)/good.def --spares $(SPARE_CASES)/good.csv --drop-cluster c1 \
	  --write-def $(SPARE_SELFTEST)/dropped.def --write-spares $(SPARE_SELFTEST)/dropped.csv > $(SPARE_SELFTEST)/drop.log 2>&1 \
	  || { cat $(SPARE_SELFTEST)/drop.log; echo "FAIL: cluster c1 could not be taken out of the good case"; exit 1; }
	$(call spare_case,dropped,$(SPARE_SELFTEST)/dropped)
	@echo "spare check: the good and used cases pass and every bad case fails for its reason, as it must"
