# ----------------------------------------------------------------------
# checks.mk    The project's own checks beside sign-off
# ----------------------------------------------------------------------

SHELL := /bin/bash

CHECKS_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT    := $(abspath $(dir $(CHECKS_MK))/..)
CHECKS_OUT     ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/tru/eco

# Databases read by the checks
GRAY_ODB     ?= $(CHECKS_RESULTS)/6_final.odb
CLOCK_ODB    ?= $(CHECKS_RESULTS)/6_final.odb
SLEW_ODB     ?= $(CHECKS_RESULTS)/6_final.odb
SCAN_ODB     ?= $(CHECKS_RESULTS)/6_final.odb
VT_START_ODB ?= $(CHECKS_RESULTS)/2_floorplan.odb
VT_END_ODB   ?= $(CHECKS_RESULTS)/6_final.odb

# RTL of the four-state simulation
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_RTL    ?= rtl

# Propagated after the clock tree, ideal only for a dry run on a placed database
CHECK_CLOCKS ?= propagated

CHECK_MODES   := func shift
CHECK_CORNERS := SS FF

CHECK_PYTHON   ?= python3
CHECK_TIMEOUT  ?= 3600
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -threads 2 -exit -no_splash

OWN_CHECKS := gray-report clock-report vt-report scan-shift four-state clock-slew

.PHONY: own-checks $(OWN_CHECKS) $(addsuffix -negative,$(OWN_CHECKS))

# Every check and its negative twin run, and the summary fails if any failed
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS) $(addsuffix -negative,$(OWN_CHECKS)); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# A negative twin passes only when its check fails on the bad input with
# its own FAIL verdict, not on an error of another kind
define expect_fail
	@mkdir -p $(dir $(2)); \
	if (set -o pipefail; $(1) 2>&1 | tee $(2)); then \
	    echo "$@: FAIL, the check passed on a bad input"; exit 1; \
	fi; \
	grep -q "^$(3): FAIL," $(2) || { echo "$@: FAIL, the check stopped for another reason"; exit 1; }; \
	echo "$@: PASS, the check failed on the bad input"
endef

# ----------------------------------------------------------------------
# Gray pointers
# ----------------------------------------------------------------------

gray-report:
	@mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	    ODB=$(GRAY_ODB) CLOCKS=$(CHECK_CLOCKS) $(CHECK_OPENROAD) scripts/gray_report.tcl 2>&1 | tee $(CHECKS_OUT)/gray_report.txt

# A delay bound of 1 ps
gray-report-negative:
	$(call expect_fail,cd $(CHECKS_ROOT) && ODB=$(GRAY_ODB) CLOCKS=$(CHECK_CLOCKS) GRAY_DELAY_PS=1 \
	    $(CHECK_OPENROAD) scripts/gray_report.tcl,$(CHECKS_OUT)/negative/gray_report.txt,gray_report)

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# The insertion and skew limits are the functional clocks' own. In shift
# mode every tree starts at test_clk on the west edge, so its figures are
# reported without a bound.
clock-report:
	@mkdir -p $(CHECKS_OUT)/clock_report
	@cd $(CHECKS_ROOT) && failed=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    ODB=$(CLOCK_ODB) MODE=$$mode CORNER=$$corner CLOCKS=$(CHECK_CLOCKS) \
	        $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS_OUT)/clock_report/$${mode}_$${corner}.txt 2>&1; \
	    report=$(CHECKS_OUT)/clock_report/$${mode}_$${corner}.txt; \
	    if grep -q "^clock_report: database" $$report; then sed -n '/^clock_report: database/,$$p' $$report; else tail -n 20 $$report; fi; \
	    tail -n 1 $$report | grep -q "^clock_report: PASS" || failed=1; \
	done; done; \
	exit $$failed

# clk_core insertion bounded at 1 ps, functional mode at SS
clock-report-negative:
	$(call expect_fail,cd $(CHECKS_ROOT) && ODB=$(CLOCK_ODB) MODE=func CORNER=SS CLOCKS=$(CHECK_CLOCKS) CORE_INSERTION_PS=1 \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl,$(CHECKS_OUT)/negative/clock_report.txt,clock_report)

# Every clock tree pin against each mode's clock-path transition limit
clock-slew:
	@mkdir -p $(CHECKS_OUT)/clock_slew
	@cd $(CHECKS_ROOT) && failed=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    ODB=$(SLEW_ODB) MODE=$$mode CORNER=$$corner CLOCKS=$(CHECK_CLOCKS) \
	        $(CHECK_OPENROAD) scripts/clock_slew.tcl > $(CHECKS_OUT)/clock_slew/$${mode}_$${corner}.txt 2>&1 || failed=1; \
	    report=$(CHECKS_OUT)/clock_slew/$${mode}_$${corner}.txt; \
	    if grep -q "^clock_slew: database" $$report; then sed -n '/^clock_slew: database/,$$p' $$report; else tail -n 20 $$report; fi; \
	    tail -n 1 $$report | grep -q "^clock_slew: PASS" || failed=1; \
	done; done; \
	exit $$failed

# A copy of the functional constraints with a 20 ps clock-path limit, far
# below the slew at most tree pins
clock-slew-negative:
	@mkdir -p $(CHECKS_OUT)/negative
	cp $(CHECKS_ROOT)/constraints/tru_func.sdc $(CHECKS_OUT)/negative/tight_slew.sdc
	printf '\nset_max_transition -clock_path 20 [get_clocks {clk_core lane_clk*}]\n' >> $(CHECKS_OUT)/negative/tight_slew.sdc
	$(call expect_fail,cd $(CHECKS_ROOT) && ODB=$(SLEW_ODB) MODE=func CORNER=SS CLOCKS=$(CHECK_CLOCKS) \
	    SDC=$(CHECKS_OUT)/negative/tight_slew.sdc $(CHECK_OPENROAD) scripts/clock_slew.tcl,$(CHECKS_OUT)/negative/clock_slew.txt,clock_slew)

# ----------------------------------------------------------------------
# Vt mix and utilization
# ----------------------------------------------------------------------

vt-report:
	@mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	    $(CHECK_PYTHON) scripts/vt_report.py --start $(VT_START_ODB) --end $(VT_END_ODB) \
	        --out $(CHECKS_OUT)/vt_report $(VT_OPTIONS) 2>&1 | tee $(CHECKS_OUT)/vt_report.txt

# An SLVT bound of 0%
vt-report-negative:
	$(call expect_fail,cd $(CHECKS_ROOT) && $(CHECK_PYTHON) scripts/vt_report.py --start $(VT_START_ODB) \
	    --end $(VT_END_ODB) --out $(CHECKS_OUT)/negative/vt_report --slvt-max 0 $(VT_OPTIONS),$(CHECKS_OUT)/negative/vt_report.txt,vt_report)

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

scan-shift:
	@mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	    $(CHECK_PYTHON) scripts/scan_shift/scan_shift.py --odb $(SCAN_ODB) --out $(CHECKS_OUT)/scan_shift \
	        2>&1 | tee $(CHECKS_OUT)/scan_shift.txt

# Two copies of the netlist: one flop of chain 6 with scan enable tied low,
# which only the simulation sees, and one with its scan input tied low,
# which breaks the chain as traced
scan-shift-negative:
	$(call expect_fail,cd $(CHECKS_ROOT) && $(CHECK_PYTHON) scripts/scan_shift/scan_shift.py --odb $(SCAN_ODB) \
	    --out $(CHECKS_OUT)/negative/scan_shift_se --tie-low 6 SE,$(CHECKS_OUT)/negative/scan_shift_se.txt,scan_shift)
	$(call expect_fail,cd $(CHECKS_ROOT) && $(CHECK_PYTHON) scripts/scan_shift/scan_shift.py --odb $(SCAN_ODB) \
	    --out $(CHECKS_OUT)/negative/scan_shift_si --tie-low 6 SI,$(CHECKS_OUT)/negative/scan_shift_si.txt,scan_shift)

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

four-state:
	@mkdir -p $(CHECKS_OUT)
	cd $(CHECKS_ROOT) && set -o pipefail && \
	    $(CHECK_PYTHON) scripts/four_state/four_state.py --design $(FOUR_STATE_DESIGN) --out $(CHECKS_OUT)/four_state \
	        2>&1 | tee $(CHECKS_OUT)/four_state.txt

# The register file's clock gate without the reset in its enable
four-state-negative:
	$(call expect_fail,cd $(CHECKS_ROOT) && $(CHECK_PYTHON) scripts/four_state/four_state.py --design $(FOUR_STATE_DESIGN) \
	    --out $(CHECKS_OUT)/negative/four_state --replace $(FOUR_STATE_RTL)/tru_registers.sv \
	    "assign config_enable = serve_write || !rst_n;" "assign config_enable = serve_write;",$(CHECKS_OUT)/negative/four_state.txt,four_state)
