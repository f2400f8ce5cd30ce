# ----------------------------------------------------------------------
# tru_eco1.toml    Sign-off configuration of the first ECO of tru
# ----------------------------------------------------------------------

include  = "signoff/tru_eco1.limits.toml"
design   = "build/eco1/src/design.json"
patience = 4

# clk_axi is divided from the core PLL, 2:1 with rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# The ECO's sources are the frozen ones with the patches of eco/, copied
# by make eco1-src. Its database is the ECO stage's, on release 1.1's.
[vars]
results = "build/eco1/flow"
source  = "build/eco1/src"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------

# Release 1.1's final database. Removed are the residual input's old logic,
# the three residual_term flops that the new netlist merges into its sign
# bit, and the repair buffers that served only them (placement). The new
# flops are sinks of clock leaves beside the unit (clock_tree). Threshold
# swaps on failing paths keep each cell's place and wires.
[frozen]
start  = "build/flow/results/asap7/tru/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_residual_input._*", "u_residual_input.residual_term[26]$_SDFF_PN0_",
          "u_residual_input.residual_term[27]$_SDFF_PN0_", "u_residual_input.residual_term[28]$_SDFF_PN0_",
          "u_residual_input.place3548", "u_residual_input.place3568", "u_residual_input.place3569",
          "u_residual_input.place3570", "u_residual_input.place3571", "u_residual_input.hold7428", "hold7429",
          "u_residual_input.target*", "u_residual_input.step*", "u_residual_input.applied*",
          "u_residual_input.filtered*"]
reason = "the residual input's logic is replaced: its old cells, three merged flops and the repair buffers that fed only them are removed, and its new flops are sinks of the clock leaves beside it"

# The patch resynthesizes the residual input into 1,208 logic cells and 80
# new flops in place of 224 cells and 3 flops. The bounds leave 600 cells
# for port and repair buffers, and about two touched nets for each new cell.
[[goal]]
figure = "cells_added"
max    = 1900

[[goal]]
figure = "nets_rerouted"
max    = 3800

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tru_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The platform's model ORs writes into the old contents, so ours replaces it
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["$source/sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the interface answers only OKAY and SLVERR, whose bit 0 is 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are at word addresses and address bits 1 and 0 are ignored"

# ----------------------------------------------------------------------
# Crossings between each lane clock and clk_core
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_elastic_buffer.write_gray", "g_lane[*].u_elastic_buffer.read_gray",
          "g_lane[*].u_elastic_buffer.lane_overflow", "g_lane[*].u_lane_capture.lane_count",
          "g_lane[*].u_lane_capture.lane_in_reset"]
reason = "Gray pointers, the sticky overflow flag, the clock-present toggle and the reset acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["lane_reset_n"]
reason = "the core reset, registered once, into each lane's reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_elastic_buffer.storage"]
to     = ["g_lane[*].u_elastic_buffer.read_data"]
reason = "buffer words, read only once the synchronized write pointer shows them written"

# ----------------------------------------------------------------------
# Benches beside the design's own
# ----------------------------------------------------------------------

# The design's own bench stays at the ports. This one wraps it and watches
# the SRAM pins and the elastic buffers' read registers through core resets.
[[extra_bench]]
top       = "tru_tb_probes"
files     = ["$source/tb/tru_tb.sv", "$source/tb/tru_tb_probes.sv"]
inc       = ["$source/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=restart +cases=build/eco1/src/tests/cases/",
             "+test=restart +seed=2 +cases=build/eco1/src/tests/cases/"]

# Full-range residual steps at settings 0, 3, 5, 6 and 7, during hold and
# through a gap in the residual, which the design's bench cannot add to its
# twelve runs
[[extra_bench]]
top       = "tru_tb"
files     = ["$source/tb/tru_tb.sv"]
inc       = ["$source/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=residual_step +cases=build/eco1/src/tests/cases/"]
