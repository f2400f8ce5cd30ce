# ----------------------------------------------------------------------
# config.mk    OpenROAD-flow-scripts settings of the tru block
# ----------------------------------------------------------------------

TRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TRU_FLOW := $(TRU_ROOT)/flow

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = tru
export DESIGN_NICKNAME = tru

export VERILOG_FILES      = $(addprefix $(TRU_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TRU_ROOT)/design.json'))['files']))"))

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LVT gives the flops and the clock tree, SLVT is left to timing repair.
# RVT is loaded but kept from every stage (flow/flow.mk), so that the
# threshold swap step after the routed repair can slow hold-short paths.
export ASAP7_USE_VT = LVT SLVT RVT

# Setup at SS and hold at SS and FF. The SRAM has one view, which serves both.
export CORNER        = WC
export CORNERS       = SS FF
export SS_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Sign-off also times hold at TT, which the threshold swap step checks
export TT_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888.9
export ABC_AREA                = 0

# The stock full- and half-adder map (FAx1, HAxp5) gives slow carry chains
# at SS, so adders are left to ABC after a plain coarse synthesis.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Synthesis takes its clock period from ABC_CLOCK_PERIOD_IN_PS, so the
# constraints first matter here. The clock tree step reads them again.
export SDC_FILE = $(TRU_ROOT)/constraints/tru_func.sdc
export TRU_SDC  = $(SDC_FILE)

# Outline from the synthesis at PHASOR_WIDTH 8 and 53% utilization
# (flow/size_outline.py): 13,312 um2 of cells and SRAMs over a 25,108 um2 core
export DIE_AREA  = 0 0 230.580 115.290
export CORE_AREA = 2.160 2.160 228.420 113.130

# Width of the pin channel between the two SRAMs of a lane
export TRU_SRAM_CHANNEL = 10.0

export POST_FLOORPLAN_TCL   = $(TRU_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS       = $(TRU_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(TRU_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TRU_FLOW)/regions.tcl
export PDN_TCL              = $(TRU_FLOW)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(TRU_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TRU_FLOW)/supplies.tcl

# The placement improver moves cells out of their lane region (DPL-0008), so
# detailed placement stops at legalization
export ENABLE_DPO = 0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export TRU_SHIFT_SDC          = $(TRU_ROOT)/constraints/tru_shift.sdc
export PRE_CTS_TCL            = $(TRU_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TRU_FLOW)/cts_post.tcl
# Hold is repaired again on the routed design with extracted wires, so the
# tree stage needs only a small margin. At 15 ps it took 4,753 buffers in
# shift mode, mostly on scan hops that met hold with the SDC's 10 ps of
# uncertainty alone.
export HOLD_SLACK_MARGIN      = 5

# Clusters of up to 30 registers within 80 um take one level off the core
# tree: 294 to 346 ps in place of 306 to 403 ps (estimated, SS). Branch
# points that fall on the SRAM row stay there and are legalized into its
# channels. Moved off the row by the tree builder, they drove nets of 106
# and 118 um across it, with up to 105 ps of clock slew at SS. The branches
# also take a buffer every 40 um. ORFS has no variable for
# -no_obstruction_aware, so the arguments are given whole.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
                  -distance_between_buffers 40 -no_obstruction_aware
export SETUP_SLACK_MARGIN     = 0

# Port budgets move with the built tree, so repair waits for the constraints
# to be read again in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Repair after global routing ran for over 25 minutes at 600 iterations on
# -12 ps of crossing and CORDIC paths, so routing goes on from the tree's
# repair, and the remaining slack and slew are left to a repair on the routed design
export SKIP_INCREMENTAL_REPAIR = 1

# The stage reports' reg-to-reg report_checks ran for over six minutes without
# ending after global routing; sign-off and the project's checks report timing
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TRU_FLOW)/final_pre.tcl
