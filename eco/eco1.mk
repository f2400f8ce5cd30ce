# ----------------------------------------------------------------------
# eco1.mk    Sources and function checks of ECO 1
# ----------------------------------------------------------------------

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_CONFIG  := signoff/tru_eco1.toml
ECO1_PATCHES := eco/tru_eco1_rtl.patch eco/tru_eco1_tb.patch

.PHONY: eco1-src eco1-function

# A copy of the frozen sources with the ECO's patches, its cases made again
# by the model with the rate-limited residual input
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	git ls-files -z rtl tb sim model tests design.json | xargs -0 cp --parents -t $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(ECO1_SRC) && $(PYTHON) model/make_cases.py --residual-limit > /dev/null
	$(PYTHON) eco/eco1_design.py --design design.json --copy $(ECO1_SRC) --output $(ECO1_SRC)/design.json

# The model's residual tests, then the bench, coverage and mutants on the
# patched RTL
eco1-function: eco1-src
	$(PYTHON) -m pytest -q model/test_residual_limit.py
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(ECO1_DIR)/signoff/function
