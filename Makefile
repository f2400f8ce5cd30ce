# ----------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of tru
# ----------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/tru.toml
JOBS    ?= 4

.PHONY: all test cases model-test model-loop lint bench mutants signoff rtl-floorplan clean-signoff

all: test

# ----------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

# The closed-loop tests of the residual input and of the loop's repairs take
# several minutes, so they run in model-loop and not in CI
model-test:
	$(PYTHON) -m pytest -q model --ignore=model/test_residual_limit.py --ignore=model/test_loop_repairs.py

model-loop:
	$(PYTHON) -m pytest -q model/test_residual_limit.py model/test_loop_repairs.py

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

test: model-test mutants flow-ci prove-residual prove-residual-negative

# ----------------------------------------------------------------------
# Physical flow and sign-off
# ----------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include formal/formal.mk

# Sign-off's rtl check on the floorplan database of the same synthesis,
# which stands in while the check misreads the repaired netlist (see
# signoff/pending). It reads the database in place of the final one.
RTL_FLOORPLAN := build/signoff/rtl-floorplan-results

rtl-floorplan: floorplan
	rm -rf $(RTL_FLOORPLAN) && mkdir -p $(RTL_FLOORPLAN)
	ln -s $(FLOW_RESULTS)/1_2_yosys.v $(RTL_FLOORPLAN)/1_2_yosys.v
	ln -s $(FLOW_RESULTS)/2_floorplan.odb $(RTL_FLOORPLAN)/6_final.odb
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,rtl -D results=$(abspath $(RTL_FLOORPLAN)) --out build/signoff/rtl-floorplan

# The whole sign-off: the command, the project's own checks and the
# hand-off views run side by side on the repaired database
SIGNOFF_LOGS := build/logs

signoff: eco
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record > $(SIGNOFF_LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & checks=$$!; \
	$(MAKE) handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1 & views=$$!; \
	wait $$run || status=1; wait $$checks || status=1; wait $$views || status=1; \
	for log in signoff own-checks handoff; do echo "==== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	exit $$status
