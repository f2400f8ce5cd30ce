# ----------------------------------------------------------------------
# tru.toml    Sign-off configuration of the tone recovery block
# ----------------------------------------------------------------------

include  = "signoff/tru.limits.toml"
design   = "design.json"
patience = 4

# clk_axi is divided from the core PLL, 2:1 with rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/flow/results/asap7/tru/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tru/base/6_final.odb"
gds   = "build/flow/results/asap7/tru/base/6_final.gds"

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
model = ["sim/fakeram_256x64.sv"]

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
