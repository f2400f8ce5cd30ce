# ----------------------------------------------------------------------
# eco1_config.mk    Flow settings of tru on the ECO 1 sources
# ----------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Every setting is the block's own apart from the sources, which are read
# from the patched copy, so that the netlist's registers keep their names
ECO1_SOURCE ?= $(TRU_ROOT)/build/eco1/src

export VERILOG_FILES = $(addprefix $(TRU_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_SOURCE)/design.json'))['files']))"))
