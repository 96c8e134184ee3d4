# VIEW READ-BACK
# Reads every hand-off view once, as chip integration will: the files and the gate report, the
# netlist with its SPEF and SDC, the abstract and each timing model around a one-instance top in
# OpenROAD, and the GDS in KLayout. Included after mk/own_checks.mk, whose library lists it takes.
VIEWS_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_CHECK_DIR := $(VIEWS_CHECK_ROOT)/build/views_work/check
VIEWS_SELFTEST_DIR := $(VIEWS_CHECK_ROOT)/build/views_work/selftest
VIEWS_CHECK_VIEWS := $(VIEWS_CHECK_ROOT)/build/flow/views
VIEWS_CHECK_DEF ?= $(HANDOFF_DEF)
VIEWS_CHECK_LAYERS := $(OWN_KIT)/KLayout/asap7.lyt
VIEWS_CHECK_THREADS ?= 4

.PHONY: views-check views-check-selftest

# $(1) view folder, $(2) SS or FF, $(3) figures file. A warning fails the read, except the kit
# libraries' own timing groups from output ports (STA-1212).
define views_block_run
env VIEWS_DIR=$(1) CHECK_CORNER=$(2) CHECK_LEFS="$(OWN_LEFS)" CHECK_LIBS="$(call own_cell_libs,$(2)) $(OWN_MACRO_LIBS)" \
  CHECK_OUT=$(3) openroad -no_init -threads $(VIEWS_CHECK_THREADS) -exit $(VIEWS_CHECK_ROOT)/scripts/views_check_block.tcl \
  > $(basename $(3)).log 2>&1; \
  status=$$?; grep -E "^(MATCH|FAIL)" $(basename $(3)).log || tail -20 $(basename $(3)).log; \
  if grep -E "^\[(WARNING|ERROR)" $(basename $(3)).log | grep -v STA-1212; then \
    echo "FAIL block $(2): the views read with warnings"; exit 1; fi; \
  [ $$status -eq 0 ] && test -s $(3)
endef

# $(1) view folder, $(2) slow or fast, $(3) block figures, $(4) the other model's figures or empty, $(5) folder
define views_model_run
env VIEWS_DIR=$(1) CHECK_CORNER=$(2) CHECK_LEFS="$(OWN_LEFS)" CHECK_CELL_LIBS="$(call own_cell_libs,$(if $(filter slow,$(2)),SS,FF))" \
  CHECK_RTL=$(VIEWS_CHECK_ROOT)/rtl/im2c.sv CHECK_PINS=$(VIEWS_CHECK_ROOT)/flow/floorplan_1_2.txt CHECK_DEF=$(VIEWS_CHECK_DEF) \
  CHECK_BLOCK=$(3) CHECK_OTHER=$(4) CHECK_WORK=$(5) \
  openroad -no_init -threads $(VIEWS_CHECK_THREADS) -exit $(VIEWS_CHECK_ROOT)/scripts/views_check.tcl > $(5)/$(2).log 2>&1; \
  status=$$?; grep -E "^(MATCH|FAIL|NOTE|VIEWS CHECK)|^(slow|fast) |^(RTL|pin table|top)" $(5)/$(2).log || tail -20 $(5)/$(2).log; \
  [ $$status -eq 0 ] && grep -q "^VIEWS CHECK PASS" $(5)/$(2).log
endef

# $(1) view folder
define views_gds_run
test -n "$(PYTHON_EXE)" || { echo "FAIL cannot run: PYTHON_EXE is not set"; exit 1; }; \
$(PYTHON_EXE) $(VIEWS_CHECK_ROOT)/scripts/views_check_gds.py --gds $(1)/im2c.gds --lef $(1)/im2c.lef \
  --def $(VIEWS_CHECK_DEF) --layers $(VIEWS_CHECK_LAYERS)
endef

views-check: views
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@failed=""; \
	echo "=== view files and gate report"; \
	tclsh $(VIEWS_CHECK_ROOT)/scripts/views_check_files.tcl $(VIEWS_CHECK_VIEWS) || failed="$$failed files"; \
	echo "=== netlist, SPEF and SDC views at SS"; \
	( $(call views_block_run,$(VIEWS_CHECK_VIEWS),SS,$(VIEWS_CHECK_DIR)/block_SS.txt) ) || failed="$$failed block_SS"; \
	echo "=== netlist, SPEF and SDC views at FF"; \
	( $(call views_block_run,$(VIEWS_CHECK_VIEWS),FF,$(VIEWS_CHECK_DIR)/block_FF.txt) ) || failed="$$failed block_FF"; \
	echo "=== abstract and slow model"; \
	( $(call views_model_run,$(VIEWS_CHECK_VIEWS),slow,$(VIEWS_CHECK_DIR)/block_SS.txt,,$(VIEWS_CHECK_DIR)) ) || failed="$$failed slow"; \
	echo "=== fast model"; \
	( $(call views_model_run,$(VIEWS_CHECK_VIEWS),fast,$(VIEWS_CHECK_DIR)/block_FF.txt,$(VIEWS_CHECK_DIR)/model_slow.txt,$(VIEWS_CHECK_DIR)) ) \
	  || failed="$$failed fast"; \
	echo "=== GDS"; \
	( $(call views_gds_run,$(VIEWS_CHECK_VIEWS)) ) || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "VIEWS CHECK FAIL:$$failed"; exit 1; fi; \
	echo "VIEWS CHECK PASS: every view read back"

# BAD VIEWS
# A copy of the view folder with planted faults; every part of the read-back must fail on it with
# the fault named. It takes the block figures of the last views-check run.
BAD_VIEW_FILES_FAILS := "im2c_func.sdc line [0-9]* reads another file" "view im2c_shift.sdc is missing" \
  "no_driving_cell.sdc in the view folder is no view" "gate report has no SS row 'enable hold slack (ps)' for u_cg_filter0" \
  "gate report has no FF row 'enable hold slack (ps)' for u_cg_adapt"
BAD_VIEW_SLOW_FAILS := "LEF pin msg_out_tvalid is on M5 at the bottom edge" "RTL port scan_en is no pin of the LEF macro" \
  "LEF pin msg_out_tvalid at M5"
BAD_VIEW_FAST_FAILS := "im2c_fast carries the other corner's clock-to-output on msg_out_tvalid" \
  "msg_out_tvalid clock-to-output max: model [0-9.]* ps, block [0-9.]* ps, pessimistic"
BAD_VIEW_GDS_FAILS := "GDS top cell box (0.000 0.000) (219.268 173.530) um, LEF SIZE" "pin msg_out_tvalid: no M5.PIN" \
  "pin msg_out_tvalid: no M5.LABEL"

# $(1) part, $(2) log, $(3) expected lines
define views_bad_expect
for fault in $(3); do grep -q "^FAIL.*$$fault" $(2) || { echo "$(1) missed: $$fault"; exit 1; }; done; \
  echo "$(1) failed on its bad views, as it must:"; grep "^FAIL" $(2) | head -8
endef

views-check-selftest:
	@for corner in SS FF; do test -s $(VIEWS_CHECK_DIR)/block_$$corner.txt \
	  || { echo "no block figures at $$corner: run make views-check first"; exit 1; }; done
	@rm -rf $(VIEWS_SELFTEST_DIR) && mkdir -p $(VIEWS_SELFTEST_DIR)/check
	test -n "$(PYTHON_EXE)" && $(PYTHON_EXE) $(VIEWS_CHECK_ROOT)/scripts/views_check_bad.py $(VIEWS_CHECK_VIEWS) \
	  $(VIEWS_SELFTEST_DIR)/views
	@if tclsh $(VIEWS_CHECK_ROOT)/scripts/views_check_files.tcl $(VIEWS_SELFTEST_DIR)/views > $(VIEWS_SELFTEST_DIR)/files.log; then \
	  echo "the file check passed its bad views"; exit 1; fi
	@$(call views_bad_expect,file check,$(VIEWS_SELFTEST_DIR)/files.log,$(BAD_VIEW_FILES_FAILS))
	@if ( $(call views_model_run,$(VIEWS_SELFTEST_DIR)/views,slow,$(VIEWS_CHECK_DIR)/block_SS.txt,,$(VIEWS_SELFTEST_DIR)/check) ) \
	  > /dev/null; then echo "the abstract check passed its bad views"; exit 1; fi
	@$(call views_bad_expect,abstract check,$(VIEWS_SELFTEST_DIR)/check/slow.log,$(BAD_VIEW_SLOW_FAILS))
	@if ( $(call views_model_run,$(VIEWS_SELFTEST_DIR)/views,fast,$(VIEWS_CHECK_DIR)/block_FF.txt,$(VIEWS_CHECK_DIR)/model_slow.txt,$(VIEWS_SELFTEST_DIR)/check) ) \
	  > /dev/null; then echo "the fast model check passed its bad views"; exit 1; fi
	@$(call views_bad_expect,fast model check,$(VIEWS_SELFTEST_DIR)/check/fast.log,$(BAD_VIEW_FAST_FAILS))
	@if ( $(call views_gds_run,$(VIEWS_SELFTEST_DIR)/views) ) > $(VIEWS_SELFTEST_DIR)/gds.log; then \
	  echo "the GDS check passed its bad views"; exit 1; fi
	@$(call views_bad_expect,GDS check,$(VIEWS_SELFTEST_DIR)/gds.log,$(BAD_VIEW_GDS_FAILS))
	@if tclsh $(VIEWS_CHECK_ROOT)/scripts/views_check_files.tcl $(VIEWS_SELFTEST_DIR)/absent > $(VIEWS_SELFTEST_DIR)/absent.log; then \
	  echo "the file check passed an empty folder"; exit 1; fi
	@grep -c "^FAIL view .* is missing" $(VIEWS_SELFTEST_DIR)/absent.log | sed 's/^/views missing from an absent folder: /'
	@echo "views check: every bad case failed, as it must"
