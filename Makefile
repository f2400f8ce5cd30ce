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

test: model-test mutants flow-ci eco1-prove eco1-prove-negative

# ----------------------------------------------------------------------
# Physical flow and sign-off
# ----------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco1.mk
include formal/formal.mk

# The whole sign-off of release 1.1 and of ECO 1 on its database. The base's
# sign-off, own checks and hand-off views run side by side with the ECO's
# stage, and the ECO's three follow once its stage is done. The ECO's
# sign-off waits for the base's, since both record into runs/signoff.csv.
SIGNOFF_LOGS := build/logs

signoff: eco
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record > $(SIGNOFF_LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & checks=$$!; \
	$(MAKE) handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1 & views=$$!; \
	$(MAKE) eco1-stage > $(SIGNOFF_LOGS)/eco1-stage.log 2>&1 & stage=$$!; \
	wait $$run || status=1; \
	logs="signoff own-checks handoff eco1-stage"; \
	if wait $$stage; then \
	    $(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --record > $(SIGNOFF_LOGS)/eco1-signoff.log 2>&1 & eco_run=$$!; \
	    $(MAKE) eco1-own-checks > $(SIGNOFF_LOGS)/eco1-own-checks.log 2>&1 & eco_checks=$$!; \
	    $(MAKE) eco1-handoff > $(SIGNOFF_LOGS)/eco1-handoff.log 2>&1 & eco_views=$$!; \
	    wait $$eco_run || status=1; wait $$eco_checks || status=1; wait $$eco_views || status=1; \
	    logs="$$logs eco1-signoff eco1-own-checks eco1-handoff"; \
	else \
	    status=1; \
	fi; \
	wait $$checks || status=1; wait $$views || status=1; \
	for log in $$logs; do echo "==== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	exit $$status
