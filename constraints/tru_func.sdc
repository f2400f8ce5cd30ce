# ----------------------------------------------------------------------
# tru_func.sdc    Functional mode constraints, in ps and fF
# ----------------------------------------------------------------------

set core_period 888.9
set axi_period  1777.8
set lane_period 888.9

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi is divided 2:1 from the core PLL with rising edges aligned, so the
# two are timed as synchronous
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]

# Each lane clock is forwarded by its ADC slice and is asynchronous to the core
# and to the other lanes. Their crossings are bounded below.
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 25 [get_clocks {clk_core lane_clk*}]
set_clock_uncertainty -setup 40 [get_clocks clk_axi]
set_clock_uncertainty -hold  10 [all_clocks]

# Above 80 ps the slower edge at a leaf buffer and its flops would take more
# than a third of the 80 ps skew budget at SS
set_max_transition -clock_path 80 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Functional mode: every clock mux passes its own clock and every scan flop
# takes its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

set core_registers [at_mean_arrival clk_core]
set axi_registers  [at_mean_arrival clk_axi]

# ======================================================================
# ADC lanes
# ======================================================================

# Lane data is timed against its clock at the pin, not at the registers
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 400 [get_ports lane${lane}_data[*]]
    set_input_delay -clock lane_clk$lane -min 120 [get_ports lane${lane}_data[*]]
}

# ======================================================================
# Equalizer link
# ======================================================================

set_output_delay {*}$core_registers -max 578 [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$core_registers -min 0   [get_ports {eq_data[*] eq_valid}]

set_input_delay {*}$core_registers -max 578 [get_ports {eq_phase_err[*] eq_phase_err_valid}]
set_input_delay {*}$core_registers -min 0   [get_ports {eq_phase_err[*] eq_phase_err_valid}]

# ======================================================================
# AXI4-Lite
# ======================================================================

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# The AXI budgets count from clk_core's mean arrival at the registers, as
# the equalizer's do, and the limits count them from clk_axi's. Each budget
# is therefore set twice, the second time moved by the lag of clk_axi's mean
# arrival behind clk_core's, and the timer keeps the tighter of the two.
# The delays keep clk_axi and its register as reference, because OpenSTA
# drops a port delay whose -reference_pin its clock does not reach. With
# several corners loaded, each delay takes the lag that times it tighter.
# The lag is measured when the file is read, so read it after the
# parasitics.
set axi_lags [lmap scene [get_scenes] {
    expr {[mean_clock_arrival clk_axi $scene] - [mean_clock_arrival clk_core $scene]}
}]
set axi_lag_least [tcl::mathfunc::min {*}$axi_lags]
set axi_lag_most  [tcl::mathfunc::max {*}$axi_lags]

set_input_delay  {*}$axi_registers -max 889 $axi_inputs
set_input_delay  {*}$axi_registers -min 0   $axi_inputs
set_output_delay {*}$axi_registers -max 889 $axi_outputs
set_output_delay {*}$axi_registers -min 0   $axi_outputs

set_input_delay  {*}$axi_registers -max [expr {889 - $axi_lag_least}] -add_delay $axi_inputs
set_input_delay  {*}$axi_registers -min [expr {-$axi_lag_most}]       -add_delay $axi_inputs
set_output_delay {*}$axi_registers -max [expr {889 + $axi_lag_most}]  -add_delay $axi_outputs
set_output_delay {*}$axi_registers -min $axi_lag_least                -add_delay $axi_outputs

# ======================================================================
# Resets and test
# ======================================================================

set core_half [expr {0.5 * $core_period}]
set axi_half  [expr {0.5 * $axi_period}]

# test_clk reaches only the clock muxes, which block it in this mode
set_input_delay {*}$core_registers -max $core_half [get_ports {rst_core_n test_clk test_mode scan_en}]
set_input_delay {*}$core_registers -min 0          [get_ports {rst_core_n test_clk test_mode scan_en}]
set_input_delay {*}$axi_registers  -max $axi_half  [get_ports axi_aresetn]
set_input_delay {*}$axi_registers  -min 0          [get_ports axi_aresetn]
set_input_delay {*}$axi_registers  -max [expr {$axi_half - $axi_lag_least}] -add_delay [get_ports axi_aresetn]
set_input_delay {*}$axi_registers  -min [expr {-$axi_lag_most}]             -add_delay [get_ports axi_aresetn]

# ======================================================================
# Scan ports
# ======================================================================

# Every chain starts and ends on a clk_core flop. Chains 0 to 4 enter and
# leave a lane or the AXI interface through lockup latches, on scan paths
# that scan_en holds off in this mode.
set_input_delay  {*}$core_registers -max $core_half [get_ports {scan_in[*]}]
set_input_delay  {*}$core_registers -min 0          [get_ports {scan_in[*]}]
set_output_delay {*}$core_registers -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_registers -min 0          [get_ports {scan_out[*]}]

# ======================================================================
# Lane to core crossings
# ======================================================================

# Every path between a lane clock and clk_core ends on a synchronizer's first
# stage, or, for the buffer's read data, on a word that the synchronized write
# pointer has shown to be stable for two core cycles. Setup is bounded at
# 500 ps from launch to capture without the clock trees, which keeps each
# Gray pointer within one lane period, and hold is not checked.
set crossing_bound 500

foreach lane {0 1 2 3} {
    set capture "g_lane\[$lane\].u_lane_capture"
    set buffer  "g_lane\[$lane\].u_elastic_buffer"

    # Write pointer, from its Gray register alone. The binary count runs
    # eight ahead, so no binary bit equals a Gray bit and synthesis keeps
    # every Gray register.
    set from [get_cells $buffer/write_gray*]
    set to   [get_cells $buffer/g_write_gray*/first_stage*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to

    # Read pointer, seen by the lane only for the overflow flag
    set from [get_cells $buffer/read_gray*]
    set to   [get_cells $buffer/g_read_gray*/first_stage*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to

    # Buffer read data, from the lane's storage to the core read register
    set from [get_cells $buffer/storage*]
    set to   [get_cells $buffer/read_data*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to

    # Lane reset synchronizer, from the core register that samples rst_core_n
    set from [get_cells lane_reset_n*]
    set to   [get_cells $capture/u_reset_sync/first_stage*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to

    # Lane reset acknowledge
    set from [get_cells $capture/lane_in_reset*]
    set to   [get_cells $buffer/u_acknowledge_sync/first_stage*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to

    # Clock-present toggle, bit 3 of the free-running lane count
    set from [get_cells "$capture/lane_count\[3\]*"]
    set to   [get_cells $buffer/u_toggle_sync/first_stage*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to

    # Lane overflow flag
    set from [get_cells $buffer/lane_overflow*]
    set to   [get_cells $buffer/u_overflow_sync/first_stage*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}
