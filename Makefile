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

# The closed-loop residual tests of ECO 1 take about four minutes, so they
# run with the ECO's own checks and not in CI
model-test:
	$(PYTHON) -m pytest -q model --ignore=model/test_residual_limit.py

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
include eco/eco1.mk
include formal/formal.mk

# The whole sign-off: the command's checks, recorded in runs/signoff.csv,
# the project's own checks and the hand-off views, side by side on the
# final database, each with its own log
SIGNOFF_LOGS := build/logs

signoff: eco
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record > $(SIGNOFF_LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & checks=$$!; \
	$(MAKE) handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1 & views=$$!; \
	wait $$run || status=1; wait $$checks || status=1; wait $$views || status=1; \
	for log in signoff own-checks handoff; do echo "==== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	exit $$status
