# ----------------------------------------------------------------------
# eco1.mk    Sources and function checks of ECO 1
# ----------------------------------------------------------------------

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_CONFIG  := signoff/tru_eco1.toml
ECO1_PATCHES := eco/tru_eco1_rtl.patch eco/tru_eco1_tb.patch

.PHONY: eco1-src eco1-function eco1-synth eco1-stage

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

# ----------------------------------------------------------------------
# Proof of the patched unit
# ----------------------------------------------------------------------

# The patched residual input against the specification's table, written
# out plainly in eco/proof. The negative twin drops the carry of the 1/16
# share and must fail.
ECO1_PROOF := $(ECO1_DIR)/proof

.PHONY: eco1-prove eco1-prove-negative

$(ECO1_PROOF)/unit/tru_residual_input.sv: rtl/tru_residual_input.sv eco/tru_eco1_rtl.patch $(wildcard eco/proof/*)
	rm -rf $(ECO1_PROOF)
	mkdir -p $(ECO1_PROOF)/unit $(ECO1_PROOF)/unit_negative
	cp eco/proof/* $(ECO1_PROOF)/
	patch -s -o - rtl/tru_residual_input.sv < eco/tru_eco1_rtl.patch > $@
	sed "s/ + 28'(filtered\[3:0\] == 4'd0)//" $@ > $(ECO1_PROOF)/unit_negative/tru_residual_input.sv
	! cmp -s $@ $(ECO1_PROOF)/unit_negative/tru_residual_input.sv

eco1-prove: $(ECO1_PROOF)/unit/tru_residual_input.sv
	cd $(ECO1_PROOF) && sby -f residual_equiv.sby proof > proof.log 2>&1 || { tail -20 proof.log; exit 1; }
	grep -q '^PASS' $(ECO1_PROOF)/residual_equiv_proof/status
	@echo "eco1-prove: PASS, the patched residual input equals the specification's table"

eco1-prove-negative: $(ECO1_PROOF)/unit/tru_residual_input.sv
	cd $(ECO1_PROOF) && { sby -f residual_equiv.sby negative > negative.log 2>&1; true; }
	grep -q '^FAIL' $(ECO1_PROOF)/residual_equiv_negative/status
	@echo "eco1-prove-negative: FAIL as expected, the proof finds the missing carry"

# ----------------------------------------------------------------------
# Netlist and layout
# ----------------------------------------------------------------------

# The routed database that the ECO starts from, and the ECO's own flow
# folder, whose top holds the files that the sign-off configuration reads
ECO1_BASE    ?= build/flow/results/asap7/tru/eco
ECO1_FLOW    ?= $(ECO1_DIR)/flow
ECO1_THREADS ?= 8

ECO1_WORK    := $(abspath $(ECO1_FLOW))
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/tru/eco1
ECO1_LOGS    := $(ECO1_WORK)/logs/asap7/tru/eco1
ECO1_OBJECTS := $(ECO1_WORK)/objects/asap7/tru/eco1

ECO1_ORFS = mkdir -p $(ECO1_WORK) && cd $(ECO1_WORK) && \
            $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath eco/eco1_config.mk) \
                ECO1_SOURCE=$(abspath $(ECO1_SRC)) \
                WORK_HOME=$(ECO1_WORK) \
                FLOW_VARIANT=eco1 \
                NUM_CORES=$(ECO1_THREADS) \
                DONT_USE_CELLS='$(FLOW_DONT_USE)'

ECO1_NETLIST := $(ECO1_WORK)/1_2_yosys.v

# The whole patched design through the block's own synthesis, which the
# equivalence check then takes as the ECO's reference netlist
eco1-synth: eco1-src
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_OBJECTS) $(ECO1_WORK)/reports/asap7/tru/eco1
	$(ECO1_ORFS) synth
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_PATCHES) eco/eco1_config.mk flow/config.mk
	$(MAKE) --no-print-directory eco1-synth

# One OpenROAD session a step of eco/eco1_stage.tcl
ECO1_SESSION = cd $(FLOW_HOME) && $(3) \
               TRU_VARS=$(ECO1_OBJECTS)/vars.tcl TRU_ECO1_BASE=$(abspath $(ECO1_BASE)) \
               TRU_ECO1_RESULTS=$(ECO1_RESULTS) TRU_ECO1_EDIT=$(ECO1_RESULTS)/eco1_edit.tcl TRU_ECO1_STEP=$(1) \
               /usr/bin/time -f "eco1: step $(2) took %e s, %M kB" \
               openroad -no_splash -threads $(ECO1_THREADS) -exit $(abspath eco/eco1_stage.tcl) \
               > $(ECO1_LOGS)/$(2).log 2>&1

ECO1_REPORT = $(call ECO1_SESSION,report,$(4),TRU_ECO1_MODE=$(1) TRU_ECO1_DB=$(2) TRU_ECO1_SPEF=$(3))

# The netlist edit on the base's routed database, repair in both modes,
# routing of the touched nets, then the flow's own finishing and stream.
# A detailed route that stops on a pin without access (DRT-1231) is run
# again with the wires of the named pins' nets removed too. The pins that
# stopped it on release 1.1's database are listed in eco/eco1_router_pins.txt
# and rerouted from the start.
eco1-stage: $(ECO1_NETLIST)
	rm -f $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_* $(ECO1_RESULTS)/eco1_* $(ECO1_LOGS)/5_* $(ECO1_LOGS)/6_*
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	$(ECO1_ORFS) vars > /dev/null
	$(PYTHON) eco/eco1_netlist.py --base $(ECO1_BASE)/1_2_yosys.v --netlist $(ECO1_NETLIST) \
	    --instance u_residual_input --output $(ECO1_RESULTS)/eco1_edit.tcl
	$(call ECO1_REPORT,func,$(abspath $(ECO1_BASE))/6_final.odb,$(abspath $(ECO1_BASE))/6_final.spef,5_0_base_func)
	$(call ECO1_REPORT,shift,$(abspath $(ECO1_BASE))/6_final.odb,$(abspath $(ECO1_BASE))/6_final.spef,5_0_base_shift)
	$(call ECO1_SESSION,func,5_1_eco1_func)
	$(call ECO1_SESSION,shift,5_2_eco1_shift)
	cp eco/eco1_router_pins.txt $(ECO1_RESULTS)/eco1_router_pins.txt
	@set -e; for attempt in 1 2 3 4; do \
	    log=$(ECO1_LOGS)/5_3_eco1_route_$$attempt.log; \
	    if $(call ECO1_SESSION,route,5_3_eco1_route_$$attempt); then exit 0; fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	    if [ -z "$$pins" ] || [ $$attempt -eq 4 ]; then echo "eco1-stage: routing failed, see $$log"; exit 1; fi; \
	    echo "$$pins" >> $(ECO1_RESULTS)/eco1_router_pins.txt; \
	    echo "eco1-stage: DRT-1231 in attempt $$attempt on $$pins, routing again"; \
	done
	$(ECO1_ORFS) do-finish do-gds
	$(call ECO1_REPORT,func,$(ECO1_RESULTS)/6_final.odb,$(ECO1_RESULTS)/6_final.spef,6_eco1_func)
	$(call ECO1_REPORT,shift,$(ECO1_RESULTS)/6_final.odb,$(ECO1_RESULTS)/6_final.spef,6_eco1_shift)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds $(ECO1_WORK)/

# ----------------------------------------------------------------------
# Own checks and hand-off views of the ECO's database
# ----------------------------------------------------------------------

.PHONY: eco1-own-checks eco1-handoff

# The checks read the ECO's final database and its patched RTL, and count
# threshold shares from the base's floorplan
eco1-own-checks:
	$(MAKE) --no-print-directory -f scripts/checks.mk own-checks \
	    CHECKS_RESULTS=$(ECO1_RESULTS) CHECKS_OUT=$(abspath $(ECO1_DIR))/checks \
	    VT_START_ODB=$(abspath $(ECO1_BASE))/2_floorplan.odb \
	    FOUR_STATE_DESIGN=$(ECO1_SRC)/design.json FOUR_STATE_RTL=$(ECO1_SRC)/rtl

eco1-handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff \
	    HANDOFF_RESULTS=$(ECO1_RESULTS) HANDOFF_OUT=$(abspath $(ECO1_DIR))/handoff

# Pictures of the ECO's database: new and resized cells against release
# 1.1's, and the routed layout
.PHONY: eco1-image

eco1-image:
	python3 flow/layout_image.py --start $(abspath $(ECO1_BASE))/6_final.odb $(ECO1_RESULTS)/6_final.odb \
	    $(ECO1_WORK)/tru_eco1_cells.png
	python3 flow/routed_image.py $(ECO1_RESULTS)/6_final.gds $(ECO1_WORK)/tru_eco1_routed.png
