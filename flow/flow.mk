# ----------------------------------------------------------------------
# flow.mk    Physical implementation targets of the tru block
# ----------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TRU_ROOT     := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow

# The repair's OpenROAD sessions read the flow's variables, which name it
export FLOW_HOME
FLOW_WORK    ?= $(TRU_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tru/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/tru/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/tru/base
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/tru/base

FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS in its own config, after ours, so the list
# goes on the command line. DFFHQx4 has no scan twin. The platform's ban on
# SDF* is lifted so that repair can size the scan flops, which synthesis
# cannot map to. RVT cells are left to the threshold swap step.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && \
       $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
           WORK_HOME=$(FLOW_WORK) \
           NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage inputs are compared by content, so an unchanged file with a new date
# restarts nothing, and a changed hook restarts its own stage
STAGES = python3 $(FLOW_DIR)/stages.py --root $(TRU_ROOT) --results $(FLOW_RESULTS) --logs $(FLOW_LOGS) \
             --setting 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# ======================================================================
# Stages
# ======================================================================

.PHONY: synth floorplan place cts route final

synth:
	$(STAGES) synth
	$(ORFS) synth

floorplan:
	$(STAGES) floorplan
	$(ORFS) floorplan

place:
	$(STAGES) place
	$(ORFS) place

cts:
	$(STAGES) cts
	$(ORFS) cts

route:
	$(STAGES) route
	$(ORFS) route

final:
	$(STAGES) final
	$(ORFS) finish

# ======================================================================
# Repair on the routed design
# ======================================================================

# The ECO reads the routed database of the base run and writes its own run
# variant, which the flow then fills, reports and streams. The repair is
# redone when the routed database or a file that it reads changes, and the
# threshold swaps after it when their script or the repaired design does.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/tru/eco
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/tru/eco
ECO_INPUTS  := $(FLOW_DIR)/eco.tcl $(TRU_ROOT)/constraints/tru_func.sdc $(TRU_ROOT)/constraints/tru_shift.sdc
VT_INPUTS   := $(FLOW_DIR)/eco_vt.tcl $(TRU_ROOT)/constraints/tru_func.sdc $(TRU_ROOT)/constraints/tru_shift.sdc

ECO_SESSION = cd $(FLOW_HOME) && TRU_VARS=$(FLOW_OBJECTS)/vars.tcl TRU_ECO_RESULTS=$(ECO_RESULTS) TRU_ECO_STEP=$(2) \
                  openroad -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/$(1) > $(ECO_LOGS)/$(3)_$(2).log 2>&1

.PHONY: eco

eco: final
	@set -e; digest=$$(cat $(ECO_INPUTS) $(FLOW_RESULTS)/5_route.odb | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/5_route.odb ] && [ "$$(cat $(ECO_RESULTS)/eco_inputs 2>/dev/null)" = "$$digest" ]; then \
	    echo "eco: repair inputs unchanged"; \
	else \
	    rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/tru/eco $(FLOW_WORK)/objects/asap7/tru/eco; \
	    mkdir -p $(ECO_RESULTS) $(ECO_LOGS); \
	    $(ORFS) vars; \
	    for step in shift func; do $(call ECO_SESSION,eco.tcl,$$step,5_4_eco); done; \
	    echo $$digest > $(ECO_RESULTS)/eco_inputs; \
	fi; \
	[ -f $(ECO_RESULTS)/5_route_repaired.odb ] || cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_repaired.odb; \
	vt_digest=$$(cat $(VT_INPUTS) $(ECO_RESULTS)/5_route_repaired.odb | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/vt_inputs 2>/dev/null)" = "$$vt_digest" ]; then \
	    echo "eco: threshold swap inputs unchanged"; exit 0; \
	fi; \
	rm -f $(ECO_RESULTS)/vt_inputs $(ECO_RESULTS)/6_*; \
	$(ORFS) vars; \
	for step in extract func_SS func_TT func_FF shift_SS shift_TT shift_FF check; do \
	    $(call ECO_SESSION,eco_vt.tcl,$$step,5_5_vt); done; \
	cp $(ECO_RESULTS)/5_route_vt.odb $(ECO_RESULTS)/5_route.odb; \
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/; \
	rm -rf $(FLOW_WORK)/objects/asap7/tru/eco; \
	cp -a $(FLOW_OBJECTS) $(FLOW_WORK)/objects/asap7/tru/eco; \
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds; \
	echo $$vt_digest > $(ECO_RESULTS)/vt_inputs

# ======================================================================
# Continuous integration
# ======================================================================

.PHONY: flow-ci check-floorplan check-floorplan-negative layout-image

CHECK_FLOORPLAN = python3 $(TRU_ROOT)/scripts/check_floorplan.py

# Placement, then the constraints, macros and supplies on the placed design,
# the early sign-off and the floorplan targets
flow-ci: place
	$(ORFS) vars
	python3 $(FLOW_DIR)/check_flow.py --flow-home $(FLOW_HOME) --vars $(FLOW_OBJECTS)/vars.tcl \
	    --placed $(FLOW_RESULTS)/3_place.odb --logs $(FLOW_LOGS) \
	    --sdc $(TRU_ROOT)/constraints/tru_func.sdc --log $(FLOW_WORK)/check_flow.log
	cd $(TRU_ROOT) && signoff run signoff/tru.toml --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_WORK)/early
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan check-floorplan-negative

check-floorplan:
	$(CHECK_FLOORPLAN) $(FLOW_RESULTS)/3_place.odb --config $(FLOW_DIR)/config.mk \
	    --synth-stat $(FLOW_REPORTS)/synth_stat.txt --pending $(TRU_ROOT)/signoff/pending

# The check must fail on a settings file that routes signals on M8, on a
# placement with one SRAM moved out of its row, and on a pending row for an
# item that passes
NEGATIVE := $(FLOW_WORK)/negative

check-floorplan-negative:
	mkdir -p $(NEGATIVE)
	sed 's/^export MAX_ROUTING_LAYER *=.*/export MAX_ROUTING_LAYER = M8/' $(FLOW_DIR)/config.mk > $(NEGATIVE)/config.mk
	! $(CHECK_FLOORPLAN) $(FLOW_RESULTS)/3_place.odb --config $(NEGATIVE)/config.mk > $(NEGATIVE)/layers.log
	grep -q '^FAIL  layers' $(NEGATIVE)/layers.log
	cd $(NEGATIVE) && openroad -no_splash -exit -python $(FLOW_DIR)/move_macro.py \
	    $(FLOW_RESULTS)/3_place.odb $(NEGATIVE)/moved.odb > move_macro.log
	! $(CHECK_FLOORPLAN) $(NEGATIVE)/moved.odb --config $(FLOW_DIR)/config.mk > $(NEGATIVE)/moved.log
	grep -q '^FAIL  macros' $(NEGATIVE)/moved.log
	echo "floorplan:outline  a row for an item that passes" > $(NEGATIVE)/pending
	! $(CHECK_FLOORPLAN) $(FLOW_RESULTS)/3_place.odb --config $(FLOW_DIR)/config.mk \
	    --pending $(NEGATIVE)/pending > $(NEGATIVE)/pending.log
	grep -q '^FAIL  outline' $(NEGATIVE)/pending.log
	@echo "check-floorplan-negative: the check failed on all three bad inputs, as it must"

# Slack by clock, worst paths and a trial global route, of the placed design
# and of the clock tree
.PHONY: place-report cts-report

stage_report = cd $(FLOW_HOME) && TRU_STAGE=$(1) TRU_VARS=$(FLOW_OBJECTS)/vars.tcl FLOW_HOME=$(FLOW_HOME) \
                   SCRIPTS_DIR=$(FLOW_HOME)/scripts openroad -no_splash -no_init -threads $(FLOW_THREADS) \
                   -exit $(FLOW_DIR)/report_stage.tcl > $(FLOW_REPORTS)/$(1)_timing.rpt 2>&1

place-report:
	$(ORFS) vars
	$(call stage_report,3_place)

cts-report:
	$(ORFS) vars
	$(call stage_report,4_cts)

# Placement and routed pictures for the documents
layout-image:
	python3 $(FLOW_DIR)/layout_image.py $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/tru_placed.png
	python3 $(FLOW_DIR)/routed_image.py $(ECO_RESULTS)/6_final.gds $(FLOW_WORK)/tru_routed.png
