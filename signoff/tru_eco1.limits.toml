# ----------------------------------------------------------------------
# tru_eco1.limits.toml    Sign-off limits of the first ECO of tru
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling: twice the estimate of 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static IR drop is specified at SS, 0.63 V, with each SRAM at 4 mW
[power]
corner                    = "SS"
macro_mw.fakeram_256x64   = 4.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Longest bound on a crossing, from the Gray pointer budget
[timing]
max_delay_ns = 0.5

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "lane_clk*"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "test_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# ADC lanes, against the lane clock at the pin
[[timing.port]]
name     = "lane*_data*"
modes    = ["func"]
input_ns = [0.120, 0.400]
against  = "pin"

# Equalizer link, 65% of the core period
[[timing.port]]
name      = "eq_data*"
modes     = ["func"]
output_ns = [0.0, 0.578]
load_ff   = 10.0

[[timing.port]]
name      = "eq_valid"
modes     = ["func"]
output_ns = [0.0, 0.578]
load_ff   = 10.0

[[timing.port]]
name     = "eq_phase_err*"
modes    = ["func"]
input_ns = [0.0, 0.578]

# AXI4-Lite
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.889]
output_ns = [0.0, 0.889]

# Resets, test and scan ports in functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Every port in scan shift, against test_clk
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained throughput, one 128-bit word per core cycle
[[goal]]
figure = "bench_words_per_cycle"
min    = 1.0

# Outline fixed at RTL freeze: a 2:1 rectangle of 230.58 x 115.29 um, sized
# for 53% starting utilization of cells and SRAMs over the core
[[goal]]
figure = "die_area_um2"
min    = 26580
max    = 26590
