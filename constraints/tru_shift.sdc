# ----------------------------------------------------------------------
# tru_shift.sdc    Scan shift mode constraints, in ps and fF
# ----------------------------------------------------------------------

set test_period 10000.0

# ======================================================================
# Clock
# ======================================================================

# test_clk replaces every functional clock through its clock mux
create_clock -name test_clk -period $test_period [get_ports test_clk]

set_clock_uncertainty -setup 25 [get_clocks test_clk]
set_clock_uncertainty -hold  10 [get_clocks test_clk]

# The functional limit holds here too, because test_clk drives the same trees
# and the limit rests on their skew and hold figures, not on the period
set_max_transition -clock_path 80 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Test mode selects test_clk in all six clock muxes. scan_en stays free, so
# that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# ======================================================================
# Drivers, loads and derates
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports {eq_data[*] eq_valid}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the OCV derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

set test_registers [at_mean_arrival test_clk]

# ======================================================================
# Ports
# ======================================================================

# Every port is timed at half the test period. The functional clock pins
# are held off by the clock muxes, so they carry a delay like any input.
set test_half [expr {0.5 * $test_period}]

set_input_delay  {*}$test_registers -max $test_half [all_inputs -no_clocks]
set_input_delay  {*}$test_registers -min 0          [all_inputs -no_clocks]
set_output_delay {*}$test_registers -max $test_half [all_outputs]
set_output_delay {*}$test_registers -min 0          [all_outputs]
