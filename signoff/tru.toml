# ----------------------------------------------------------------------
# tru.toml    Sign-off configuration of the tone recovery block
# ----------------------------------------------------------------------

include  = "signoff/tru.limits.toml"
design   = "design.json"
patience = 4

# clk_axi is divided from the core PLL, 2:1 with rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# The routed design after its repair (flow/eco.tcl); -D results=... reads
# another run's folder
[vars]
results = "build/flow/results/asap7/tru/eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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
files     = ["tb/tru_tb.sv", "tb/tru_tb_probes.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=restart", "+test=restart +seed=2"]

# Runs that the design's bench cannot add to its twelve: full-range residual
# steps at settings 0, 3, 5, 6 and 7, reads and writes served in turn, gain
# changes under a standing residual, the loop's pause while the tone is
# absent, and lock on a weak tone of 32 and 25 LSB
[[extra_bench]]
top       = "tru_tb"
files     = ["tb/tru_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=residual_step", "+test=axi_turns", "+test=setting_change", "+test=tone_loss",
             "+test=weak_tone"]
