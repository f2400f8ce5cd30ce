# ----------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of tru
# ----------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/tru.toml
JOBS    ?= 4

.PHONY: all test cases model-test lint bench mutants signoff clean-signoff

all: test

# ----------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	    --top-module tru sim/fakeram_256x64.sv sim/kit_cells_lint.sv $(RTL_FILES)

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# ----------------------------------------------------------------------
# Test, as run by CI
# ----------------------------------------------------------------------

test: model-test mutants flow-ci

# ----------------------------------------------------------------------
# Physical flow and sign-off
# ----------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

# The whole sign-off: the command's checks, recorded in runs/signoff.csv,
# then the project's own checks and the hand-off views
signoff: eco
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record ; status=$$? ; \
	$(MAKE) own-checks || status=1 ; \
	$(MAKE) handoff || status=1 ; \
	exit $$status
