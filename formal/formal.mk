# ----------------------------------------------------------------------
# formal.mk    Proofs of the AXI slave mutant and residual input
# ----------------------------------------------------------------------

SHELL := /bin/bash

FORMAL_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
FORMAL_DIR    := $(abspath $(dir $(FORMAL_MK)))
FORMAL_ROOT   := $(abspath $(FORMAL_DIR)/..)
FORMAL_OUT    := $(FORMAL_ROOT)/build/formal
FORMAL_PYTHON ?= python3

.PHONY: prove-m93 prove-m93-negative cover-m93

# Mutant copy of the slave, and its equivalence with the same mutation made
# in the netlist. Arguments: work folder, case label, bit.
define formal_mutant
	mkdir -p $(FORMAL_OUT)/$(1)
	$(FORMAL_PYTHON) $(FORMAL_DIR)/mutate_axi_slave.py --rtl $(FORMAL_ROOT)/rtl/tru_axi_slave.sv \
	    --label $(2) --bit $(3) \
	    --output $(FORMAL_OUT)/$(1)/tru_axi_slave_mutant.sv --match $(FORMAL_OUT)/$(1)/match.ys
	yosys -q -l $(FORMAL_OUT)/$(1)/match.log -s $(FORMAL_OUT)/$(1)/match.ys > /dev/null
endef

# Survivor 93 of the sign-off draw, which must prove equal to the original
prove-m93:
	$(call formal_mutant,m93,COLLECT,0)
	cd $(FORMAL_DIR) && sby -f -d $(FORMAL_OUT)/m93/proof axi_mutant.sby m93
	grep -q '^PASS' $(FORMAL_OUT)/m93/proof/status

# A mutant of the same logic that changes behaviour, which must fail
prove-m93-negative:
	$(call formal_mutant,m93_negative,WRITE,0)
	cd $(FORMAL_DIR) && sby -f -d $(FORMAL_OUT)/m93_negative/proof axi_mutant.sby negative
	grep -q '^FAIL' $(FORMAL_OUT)/m93_negative/proof/status

# Reachability of the mutant's case under the same assumptions
cover-m93:
	$(call formal_mutant,m93,COLLECT,0)
	cd $(FORMAL_DIR) && sby -f -d $(FORMAL_OUT)/m93/cover axi_mutant.sby cover
	grep -q '^PASS' $(FORMAL_OUT)/m93/cover/status

# ----------------------------------------------------------------------
# Residual input against specification 4.6
# ----------------------------------------------------------------------

# The unit against the specification's table, written out plainly in
# residual/. The negative copy drops the carry of the 1/16 share and must
# fail.
RESIDUAL_PROOF := $(FORMAL_OUT)/residual

.PHONY: prove-residual prove-residual-negative

$(RESIDUAL_PROOF)/unit/tru_residual_input.sv: $(FORMAL_ROOT)/rtl/tru_residual_input.sv $(wildcard $(FORMAL_DIR)/residual/*)
	rm -rf $(RESIDUAL_PROOF)
	mkdir -p $(RESIDUAL_PROOF)/unit $(RESIDUAL_PROOF)/unit_negative
	cp $(FORMAL_DIR)/residual/* $(RESIDUAL_PROOF)/
	cp $< $@
	sed "s/ + 28'(filtered\[3:0\] == 4'd0)//" $@ > $(RESIDUAL_PROOF)/unit_negative/tru_residual_input.sv
	! cmp -s $@ $(RESIDUAL_PROOF)/unit_negative/tru_residual_input.sv

prove-residual: $(RESIDUAL_PROOF)/unit/tru_residual_input.sv
	cd $(RESIDUAL_PROOF) && sby -f residual_equiv.sby proof > proof.log 2>&1 || { tail -20 proof.log; exit 1; }
	grep -q '^PASS' $(RESIDUAL_PROOF)/residual_equiv_proof/status
	@echo "prove-residual: PASS, the residual input equals the specification's table"

prove-residual-negative: $(RESIDUAL_PROOF)/unit/tru_residual_input.sv
	cd $(RESIDUAL_PROOF) && { sby -f residual_equiv.sby negative > negative.log 2>&1; true; }
	grep -q '^FAIL' $(RESIDUAL_PROOF)/residual_equiv_negative/status
	@echo "prove-residual-negative: FAIL as expected, the proof finds the missing carry"
