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

ci: test early check_floorplan check_chains

clean:
	rm -rf build/flow build/signoff
