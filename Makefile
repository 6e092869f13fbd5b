# ==============================================================================
# Makefile    Koto-WCB build, test and sign-off
# ==============================================================================

SHELL    := /bin/bash
CONFIG   := signoff/wcb.toml
THREADS  ?= 8
export TMPDIR := /tmp

.PHONY: all ci test bench mutants coverage model signoff views clean

all: place

# ==============================================================================
# Function
# ==============================================================================

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

test:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/test

model:
	sh model/murphi/run_models.sh --variants

# ==============================================================================
# Flow
# ==============================================================================

include flow/flow.mk
include flow/backend.mk

# ==============================================================================
# Continuous integration
# ==============================================================================

# The function checks run beside the flow through global placement, on the
# cores that synthesis leaves idle, and end before placement starts. The
# placed design checks then run together on the stitched database, which
# none of them may rebuild. A target that is not run because an earlier stage
# failed counts as failed.
CI_TEST_THREADS  := 4
CI_EARLY_THREADS := 6
CI_FLOW_STAGES   := synth floorplan place_global
CI_CHECKS        := early check_floorplan check_chains
CI_DB             = $(FLOW_RESULTS)/3_2_place_stitched.odb
CI_LOGS          := build/ci

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@run() { \
	  local target=$$1 begin=$$(date +%s); shift; \
	  $(MAKE) $$target "$$@"; \
	  echo "$$? $$(($$(date +%s) - begin))" > $(CI_LOGS)/$$target.result; \
	}; \
	passed() { [ -f $(CI_LOGS)/$$1.result ] && [ "$$(cut -d' ' -f1 $(CI_LOGS)/$$1.result)" = 0 ]; }; \
	start=$$(date +%s); \
	run test THREADS=$(CI_TEST_THREADS) > $(CI_LOGS)/test.log 2>&1 & \
	for target in $(CI_FLOW_STAGES); do \
	  run $$target; \
	  passed $$target || break; \
	done; \
	if passed $(lastword $(CI_FLOW_STAGES)); then \
	  for target in $(CI_CHECKS); do \
	    threads=1; [ $$target != early ] || threads=$(CI_EARLY_THREADS); \
	    run $$target CHECK_DB=$(CI_DB) --old-file=$(CI_DB) FLOW_THREADS=$$threads \
	      > $(CI_LOGS)/$$target.log 2>&1 & \
	  done; \
	fi; \
	wait; \
	for target in $(CI_CHECKS) test; do \
	  [ ! -f $(CI_LOGS)/$$target.log ] || cat $(CI_LOGS)/$$target.log; \
	done; \
	pass_count=0; fail_count=0; \
	for target in $(CI_FLOW_STAGES) $(CI_CHECKS) test; do \
	  if [ ! -f $(CI_LOGS)/$$target.result ]; then \
	    fail_count=$$((fail_count + 1)); echo "ci: $$target not run"; \
	  elif passed $$target; then \
	    pass_count=$$((pass_count + 1)); echo "ci: $$target passed in $$(cut -d' ' -f2 $(CI_LOGS)/$$target.result) s"; \
	  else \
	    fail_count=$$((fail_count + 1)); echo "ci: $$target failed after $$(cut -d' ' -f2 $(CI_LOGS)/$$target.result) s"; \
	  fi; \
	done; \
	echo "ci: $$(($$(date +%s) - start)) s in all"; \
	echo "ci: $$pass_count passed, $$fail_count failed"; \
	[ $$fail_count -eq 0 ]

clean:
	rm -rf build/flow build/signoff
