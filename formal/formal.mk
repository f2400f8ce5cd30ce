# ----------------------------------------------------------------------
# formal.mk    Formal comparison of AXI slave mutants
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
