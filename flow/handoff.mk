# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of the tru block
# ----------------------------------------------------------------------

SHELL := /bin/bash

HANDOFF_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_ROOT    := $(abspath $(dir $(HANDOFF_MK))/..)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/handoff
HANDOFF_FLOW    ?= $(or $(FLOW_HOME),/opt/orfs/flow)

# The routed and repaired database, and the folder of the views
HANDOFF_RESULTS ?= $(HANDOFF_ROOT)/build/flow/results/asap7/tru/eco
HANDOFF_OUT     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_DIR     := $(abspath $(HANDOFF_OUT))
HANDOFF_WORK    := $(HANDOFF_DIR)/work

HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS := $(HANDOFF_RESULTS)/6_final.gds

HANDOFF_CORNERS := SS FF
HANDOFF_MODES   := func shift

# KLayout's Python module reads the GDS in the check
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TIMEOUT ?= 1800
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_splash -threads 2 -exit

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,tru.gds tru.lef tru.v tru.pg.v tru_pins.csv \
                     $(foreach mode,$(HANDOFF_MODES),tru_$(mode).sdc) \
                     $(foreach corner,$(HANDOFF_CORNERS),tru_$(corner).lib tru_$(corner).spef))
HANDOFF_TIMES := $(foreach step,arrival slack,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_WORK)/$(step)_$(mode)_$(corner).json)))

.PHONY: handoff handoff-check handoff-check-negative

# With make eco or signoff the database is read only once the repair has
# written it
ifneq ($(filter eco signoff,$(MAKECMDGOALS)),)
$(HANDOFF_ODB) $(HANDOFF_GDS): | eco
endif

handoff: $(HANDOFF_VIEWS) $(HANDOFF_TIMES)
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_RESULTS=$(HANDOFF_RESULTS)
	@$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-check-negative HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_RESULTS=$(HANDOFF_RESULTS)

# ======================================================================
# Settings
# ======================================================================

# Library, extraction and technology files of the flow, taken from its
# settings in the work folder, so that the flow's own folder is left alone.
# The file is replaced only when they change, since a change elsewhere in
# the flow's settings does not touch the views.
HANDOFF_SETTINGS := SS_LIB_FILES FF_LIB_FILES RCX_RULES PLATFORM_DIR TECH_LEF
handoff_empty    :=
handoff_names    := $(subst $(handoff_empty) $(handoff_empty),|,$(HANDOFF_SETTINGS))

$(HANDOFF_WORK)/settings.tcl: $(HANDOFF_ROOT)/flow/config.mk
	@mkdir -p $(HANDOFF_WORK)/orfs
	rm -f $(HANDOFF_WORK)/orfs/objects/asap7/tru/base/vars.*
	cd $(HANDOFF_WORK)/orfs && $(MAKE) --no-print-directory -f $(HANDOFF_FLOW)/Makefile \
	    DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/config.mk WORK_HOME=$(HANDOFF_WORK)/orfs vars > $(HANDOFF_WORK)/vars.log 2>&1
	{ echo 'set env(FLOW_HOME) "$(HANDOFF_FLOW)"'; \
	  grep -E '^set env\(($(handoff_names))\) ' $(HANDOFF_WORK)/orfs/objects/asap7/tru/base/vars.tcl | sort -u; \
	} > $@.new
	test $$(grep -c . $@.new) -eq $(words FLOW_HOME $(HANDOFF_SETTINGS))
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# One openroad session: step, mode, corner, constraints
handoff_session = cd $(HANDOFF_ROOT) && \
    HANDOFF_STEP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) \
    HANDOFF_VARS=$(HANDOFF_WORK)/settings.tcl HANDOFF_ODB=$(HANDOFF_ODB) \
    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 || \
    { tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; exit 1; }

# ======================================================================
# Layout
# ======================================================================

# The flow's GDS already holds the SRAM cells as the kit gives them
$(HANDOFF_DIR)/tru.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tru.lef $(HANDOFF_DIR)/tru.v $(HANDOFF_DIR)/tru.pg.v $(HANDOFF_DIR)/tru_pins.csv &: \
        $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/views.tcl $(HANDOFF_SCRIPTS)/abstract.py
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_DIR)/tru.lef $(HANDOFF_DIR)/tru.v $(HANDOFF_DIR)/tru.pg.v $(HANDOFF_DIR)/tru_pins.csv
	cd $(HANDOFF_ROOT) && HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || \
	    { tail -n 20 $(HANDOFF_WORK)/views.log; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/abstract.py --raw $(HANDOFF_WORK)/tru_raw.lef \
	    --outline $(HANDOFF_WORK)/outline.json --out $(HANDOFF_DIR)/tru.lef

# ======================================================================
# Parasitics and constraints
# ======================================================================

$(HANDOFF_DIR)/tru_%.spef: $(HANDOFF_ODB) $(HANDOFF_WORK)/settings.tcl $(HANDOFF_SCRIPTS)/timing.tcl
	rm -f $@
	$(call handoff_session,extract,none,$*,none)

$(HANDOFF_WORK)/arrival_func_%.json: $(HANDOFF_DIR)/tru_%.spef $(HANDOFF_ROOT)/constraints/tru_func.sdc
	$(call handoff_session,arrival,func,$*,$(HANDOFF_ROOT)/constraints/tru_func.sdc)

$(HANDOFF_WORK)/arrival_shift_%.json: $(HANDOFF_DIR)/tru_%.spef $(HANDOFF_ROOT)/constraints/tru_shift.sdc
	$(call handoff_session,arrival,shift,$*,$(HANDOFF_ROOT)/constraints/tru_shift.sdc)

$(HANDOFF_DIR)/tru_%.sdc: $(HANDOFF_ROOT)/constraints/tru_%.sdc $(HANDOFF_SCRIPTS)/write_sdc.py \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_%_$(corner).json)
	python3 $(HANDOFF_SCRIPTS)/write_sdc.py --sdc $< --out $@ \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(HANDOFF_WORK)/arrival_$*_$(corner).json)

# The hand-off constraints must give the slacks of the project's own
$(HANDOFF_WORK)/slack_func_%.json: $(HANDOFF_DIR)/tru_func.sdc $(HANDOFF_DIR)/tru_%.spef
	$(call handoff_session,slack,func,$*,$(HANDOFF_DIR)/tru_func.sdc)

$(HANDOFF_WORK)/slack_shift_%.json: $(HANDOFF_DIR)/tru_shift.sdc $(HANDOFF_DIR)/tru_%.spef
	$(call handoff_session,slack,shift,$*,$(HANDOFF_DIR)/tru_shift.sdc)

# ======================================================================
# Liberty models, functional mode
# ======================================================================

$(HANDOFF_WORK)/model_func.sdc: $(HANDOFF_ROOT)/constraints/tru_func.sdc $(HANDOFF_SCRIPTS)/write_sdc.py \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_func_$(corner).json)
	python3 $(HANDOFF_SCRIPTS)/write_sdc.py --sdc $< --out $@ --no-driving-cell \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrival $(HANDOFF_WORK)/arrival_func_$(corner).json)

$(HANDOFF_DIR)/tru_%.lib: $(HANDOFF_WORK)/model_func.sdc $(HANDOFF_DIR)/tru_%.spef $(HANDOFF_SCRIPTS)/liberty.py
	rm -f $@ $(HANDOFF_WORK)/tru_$*.raw.lib
	$(call handoff_session,model,func,$*,$(HANDOFF_WORK)/model_func.sdc)
	python3 $(HANDOFF_SCRIPTS)/liberty.py --raw $(HANDOFF_WORK)/tru_$*.raw.lib --out $@

# ======================================================================
# Check
# ======================================================================

HANDOFF_CHECK = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_handoff.py --work $(HANDOFF_WORK) \
                    --gds $(HANDOFF_GDS) --vars $(HANDOFF_WORK)/settings.tcl

handoff-check:
	set -o pipefail; $(HANDOFF_CHECK) --views $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_WORK)/check.txt

# A copy of the views whose pin order lacks eq_valid. The check passes
# here only if it fails on the copy with its own verdict.
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative

handoff-check-negative:
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/views
	@cp -l $(HANDOFF_VIEWS) $(HANDOFF_NEGATIVE)/views/
	@rm $(HANDOFF_NEGATIVE)/views/tru_pins.csv
	@grep -q ',eq_valid,' $(HANDOFF_DIR)/tru_pins.csv
	@grep -v ',eq_valid,' $(HANDOFF_DIR)/tru_pins.csv > $(HANDOFF_NEGATIVE)/views/tru_pins.csv
	@if (set -o pipefail; $(HANDOFF_CHECK) --views $(HANDOFF_NEGATIVE)/views 2>&1 | tee $(HANDOFF_NEGATIVE)/check.txt); then \
	    echo "$@: FAIL, the check passed on a bad input"; exit 1; \
	fi; \
	grep -q "^handoff_check: FAIL," $(HANDOFF_NEGATIVE)/check.txt || { echo "$@: FAIL, the check stopped for another reason"; exit 1; }; \
	echo "$@: PASS, the check failed on the bad input"
