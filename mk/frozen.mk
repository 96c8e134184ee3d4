# FLOORPLAN FROZEN AT RELEASE 1.2
# The chip takes every later release in the place of 1.2, so the outline, the signal pins and the
# M8 and M9 supply grid of a new layout must equal those of release 1.2's routed DEF.
FROZEN_SCRIPT := $(DESIGN_ROOT)/scripts/floorplan_freeze.py
FROZEN_REFERENCE ?= $(DESIGN_ROOT)/flow/floorplan_1_2.txt
FROZEN_DEF ?= $(HANDOFF_DEF)
FROZEN_PLACED_DEF ?= $(DESIGN_ROOT)/build/flow/placed.def
FROZEN_RELEASE_COMMIT := f2a93ee
FROZEN_RELEASE_DEF ?= $(DESIGN_ROOT)/build/release_1_2/build/eco/final.def

.PHONY: check-frozen check-frozen-placed check-frozen-selftest frozen-reference

check-frozen:
	python3 $(FROZEN_SCRIPT) check --reference $(FROZEN_REFERENCE) $(FROZEN_DEF)

check-frozen-placed:
	python3 $(FROZEN_SCRIPT) check --reference $(FROZEN_REFERENCE) $(FROZEN_PLACED_DEF)

# REFERENCE
frozen-reference:
	@test -s $(FROZEN_RELEASE_DEF) || { echo "no routed DEF of release 1.2 at $(FROZEN_RELEASE_DEF): run make release-1.2"; exit 1; }
	python3 $(FROZEN_SCRIPT) extract --source "the routed DEF of release 1.2 (commit $(FROZEN_RELEASE_COMMIT))" \
	  $(FROZEN_RELEASE_DEF) > $(FROZEN_REFERENCE).new
	mv $(FROZEN_REFERENCE).new $(FROZEN_REFERENCE)

# BAD CASES
# The moved pin is compared with a reference taken from the same placed DEF, not with 1.2's, so
# that the pin is the only difference whatever the current layout holds. msg_in_tvalid sits on the
# north edge, where one pin pitch is 96 units (two M5 tracks) in x.
FROZEN_SELFTEST := $(DESIGN_ROOT)/build/checks/frozen_selftest
FROZEN_SELFTEST_PIN := msg_in_tvalid
FROZEN_SELFTEST_SHIFT := 96

check-frozen-selftest:
	@test -s $(FROZEN_PLACED_DEF) || { echo "FAIL cannot run: no placed DEF at $(FROZEN_PLACED_DEF)"; exit 1; }
	@rm -rf $(FROZEN_SELFTEST) && mkdir -p $(FROZEN_SELFTEST)

	@echo "=== reference from the placed DEF"
	python3 $(FROZEN_SCRIPT) extract --source "$(FROZEN_PLACED_DEF)" $(FROZEN_PLACED_DEF) > $(FROZEN_SELFTEST)/reference.txt
	python3 $(FROZEN_SCRIPT) check --reference $(FROZEN_SELFTEST)/reference.txt $(FROZEN_PLACED_DEF)

	@echo "=== $(FROZEN_SELFTEST_PIN) moved by $(FROZEN_SELFTEST_SHIFT) units"
	@awk -v pin='$(FROZEN_SELFTEST_PIN)' -v offset=$(FROZEN_SELFTEST_SHIFT) ' \
	  /^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
	  inside && $$1 == "-" { current = $$2 } \
	  inside && current == pin && ($$2 == "FIXED" || $$2 == "PLACED") && $$3 == "(" { $$4 += offset; moved++ } \
	  { print } END { exit moved != 1 }' $(FROZEN_PLACED_DEF) > $(FROZEN_SELFTEST)/moved_pin.def \
	  || { echo "FAIL: the placement of $(FROZEN_SELFTEST_PIN) was not rewritten exactly once"; exit 1; }
	@if python3 $(FROZEN_SCRIPT) check --reference $(FROZEN_SELFTEST)/reference.txt $(FROZEN_SELFTEST)/moved_pin.def \
	  > $(FROZEN_SELFTEST)/moved_pin.log; then cat $(FROZEN_SELFTEST)/moved_pin.log; \
	  echo "FAIL: the check passed a moved $(FROZEN_SELFTEST_PIN)"; exit 1; fi
	@grep -E "^MISS [a-z ]+ $(FROZEN_SELFTEST_PIN):" $(FROZEN_SELFTEST)/moved_pin.log \
	  || { cat $(FROZEN_SELFTEST)/moved_pin.log; echo "FAIL: no MISS line names $(FROZEN_SELFTEST_PIN)"; exit 1; }
	@grep -E "^FLOORPLAN FREEZE FAIL: [0-9]+ differences" $(FROZEN_SELFTEST)/moved_pin.log \
	  || { cat $(FROZEN_SELFTEST)/moved_pin.log; echo "FAIL: the moved pin did not fail on a difference"; exit 1; }

	@echo "=== missing reference"
	@if python3 $(FROZEN_SCRIPT) check --reference $(FROZEN_SELFTEST)/absent.txt $(FROZEN_PLACED_DEF) \
	  > $(FROZEN_SELFTEST)/absent.log; then cat $(FROZEN_SELFTEST)/absent.log; \
	  echo "FAIL: the check passed without a reference"; exit 1; fi
	@grep "cannot run" $(FROZEN_SELFTEST)/absent.log \
	  || { cat $(FROZEN_SELFTEST)/absent.log; echo "FAIL: a missing reference was not reported"; exit 1; }

	@echo "=== placed DEF without SPECIALNETS"
	@sed '/^SPECIALNETS /,/^END SPECIALNETS/d' $(FROZEN_PLACED_DEF) > $(FROZEN_SELFTEST)/no_grid.def
	@if python3 $(FROZEN_SCRIPT) check --reference $(FROZEN_SELFTEST)/reference.txt $(FROZEN_SELFTEST)/no_grid.def \
	  > $(FROZEN_SELFTEST)/no_grid.log; then cat $(FROZEN_SELFTEST)/no_grid.log; \
	  echo "FAIL: the check passed a DEF without SPECIALNETS"; exit 1; fi
	@grep "cannot run" $(FROZEN_SELFTEST)/no_grid.log \
	  || { cat $(FROZEN_SELFTEST)/no_grid.log; echo "FAIL: a DEF without SPECIALNETS was not reported"; exit 1; }
	@echo "floorplan freeze check: every bad case failed, as it must"
