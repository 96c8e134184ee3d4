# FORMAL PROOFS
# Each task passes only with the status PASS, so a failed, undecided or timed-out proof, an
# unreached cover, or a task that does not run fails the target. FORMAL_TASKS=wrong runs the
# wrong property of each proof, which must fail the target (formal-wrong).
FORMAL_TESTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT := $(abspath $(FORMAL_TESTS)/../..)
FORMAL_BUILD ?= $(FORMAL_ROOT)/build/formal
FORMAL_RTL ?= $(FORMAL_ROOT)/rtl
FORMAL_PROOFS ?= adapt_back_new control_capture_start
FORMAL_TASKS ?= prove cover

.PHONY: formal formal-wrong

formal:
	@mkdir -p $(FORMAL_BUILD); \
	failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  for task in $(FORMAL_TASKS); do \
	    work=$(FORMAL_BUILD)/$$proof-$$task; \
	    env FORMAL_RTL=$(abspath $(FORMAL_RTL)) FORMAL_TESTS=$(FORMAL_TESTS) \
	      sby -f -d $$work $(FORMAL_TESTS)/$$proof.sby $$task > $$work.log 2>&1; \
	    result=$$(cut -d ' ' -f 1 $$work/status 2>/dev/null); \
	    echo "$$proof $$task: $${result:-no status}, log $$work.log"; \
	    [ "$$result" = PASS ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	[ $$failed -eq 0 ]

formal-wrong:
	@if $(MAKE) --no-print-directory formal FORMAL_BUILD=$(FORMAL_BUILD)_wrong FORMAL_TASKS=wrong; then \
	  echo "a wrong property was proved"; exit 1; fi
	@echo "both wrong properties fail, as they must"
